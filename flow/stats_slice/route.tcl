set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice
set sdc_file constraints/stats_slice_func.sdc
source flow/lib/stage.tcl
source flow/lib/corners.tcl
load_corner_stage clock $sdc_file
file mkdir $stage_root/route

# Layers
# The slice routes M2 to M6. Its own M6 track grid lacks every third track, which the
# top keeps for its buses, so the router never sees those tracks.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.2
set_wire_rc -clock -layer M5

# Global route
# Overflow stops the stage here, ahead of any detailed routing.
global_route -congestion_report_file $stage_root/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $stage_root/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_route

# Detailed routing starts only with timing nearly met, since the router does not
# repair timing and a far miss would be routed for nothing.
set setup_floor -10.0
set hold_floor -5.0
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  error "timing on global routes is too far from met to route in detail"
}

# Detailed route
detailed_route -output_drc $stage_root/route/route_drc.rpt -verbose 1

# Fill
# Each threshold voltage needs fillers of its own implant.
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before any extraction, which drops the router's patches.
save_stage route
write_verilog $stage_root/route/$design.v

# Timing on extracted wires, for the ECO stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_root/route/$design.spef
read_spef $stage_root/route/$design.spef
report_stage route
