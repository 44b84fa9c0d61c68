set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice
set sdc_file constraints/stats_slice_func.sdc
source flow/lib/stage.tcl
source flow/lib/corners.tcl
load_corner_stage eco $sdc_file

# Final database, DEF and netlist, written before any extraction
save_stage finish
write_verilog $stage_root/finish/$design.v

# Routed checks
check_placement -verbose
check_supplies

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_root/finish/$design.spef
read_spef $stage_root/finish/$design.spef
report_stage finish
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    > $stage_root/finish/checks_$corner.rpt
}
report_clock_skew > $stage_root/finish/clock_skew.rpt
report_clock_skew -hold >> $stage_root/finish/clock_skew.rpt
report_clock_latency >> $stage_root/finish/clock_skew.rpt
