set timing_corners {slow fast}
source flow/stats_engine/setup.tcl
set ::clock_tree_built 1
load_corner_stage clock
file mkdir $stage_root/global_route $stage_root/route

# Global route
# It must end without overflow, so congestion is not allowed here.
global_route -congestion_report_file $stage_root/global_route/congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $stage_root/global_route/congestion.rpt
estimate_parasitics -global_routing
check_placement -verbose

save_stage global_route
write_guides $stage_root/global_route/$design.guide
report_stage global_route
report_corners global_route

# Detailed routing waits for timing within 2% of the period at both corners and for
# the routed slice, whose abstract shows its own M6 wires beside the strips that cover
# its M6 tracks from edge to edge. Routed over a placed slice, the top's wires would
# not be held to the slice's real shapes.
set setup_floor -19.0
set hold_floor -5.0
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < $setup_floor || $worst_hold < $hold_floor} {
  error [format "global route ends at setup %.1f ps and hold %.1f ps, short of %.1f and %.1f" \
    $worst_setup $worst_hold $setup_floor $hold_floor]
}
set m6 [[ord::get_db_tech] findLayer M6]
set slice_master [[ord::get_db] findMaster stats_slice]
set slice_m6_wires 0
foreach obstruction [$slice_master getObstructions] {
  if {[$obstruction getTechLayer] eq $m6 && [$obstruction getDX] < [$slice_master getWidth]} { incr slice_m6_wires }
}
if {$slice_m6_wires == 0} { error "the slice abstract has no M6 wires, so the slice is not routed yet" }
puts "route: the slice abstract has $slice_m6_wires M6 wires"

# Detailed route
detailed_route -output_drc $stage_root/route/drc.rpt -verbose 1

save_stage route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route
report_corners route
