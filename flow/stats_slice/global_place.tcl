source flow/stats_slice/setup.tcl
load_stage pins $sdc_file

# Global placement
set_routing_layers -signal M2-M6 -clock M2-M6
# The router counts M6 capacity from its track grid, which already lacks the top's tracks.
set_global_routing_layer_adjustment M2-M6 0.2
global_placement -timing_driven -density 0.65

# Scan chains
# The slice has no synchronizer today, but the rule holds for any that is added.
stitch_scan_chains 4 scan_in scan_out BUFx4_ASAP7_75t_R {*sync*stage*0*}
global_connect
check_constraints

save_stage global_place
write_verilog $stage_root/global_place/$design.v
estimate_parasitics -placement
report_stage global_place
