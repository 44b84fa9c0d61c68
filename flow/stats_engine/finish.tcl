set timing_corners {slow fast}
source flow/stats_engine/setup.tcl
set ::clock_tree_built 1
load_corner_stage eco
file mkdir $stage_root/final

# Fill every row, with fillers of each threshold voltage so that implants stay whole
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
check_placement -verbose
check_supplies

# Database, DEF and netlists before extraction, which drops the router's patches
save_stage final
write_verilog $stage_root/final/$design.v
write_verilog -include_pwr_gnd $stage_root/final/${design}_supplies.v

# Parasitics and reports
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_root/final/$design.spef
report_stage final
report_corners final
report_clock_skew -digits 1 > $stage_root/final/clock_skew.rpt
