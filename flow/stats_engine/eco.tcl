set timing_corners {slow fast}
source flow/stats_engine/setup.tcl
set ::clock_tree_built 1
load_corner_stage route
file mkdir $stage_root/eco

# The routed design is kept as it is unless extraction shows a miss. It is saved before
# extraction, which drops the router's patches.
save_stage eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_corners eco
file rename -force $stage_root/eco/corners.rpt $stage_root/eco/corners_before.rpt

# Repair on extracted wires
# The router takes up the nets that repair touched from what is left of their wires.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 3
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_root/eco/drc.rpt -verbose 1
  save_stage eco
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

report_stage eco
report_corners eco
