set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice
set sdc_file constraints/stats_slice_func.sdc
source flow/lib/stage.tcl
source flow/lib/corners.tcl
load_corner_stage route $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.2

# Timing of the routed slice, from the route stage's extraction
read_spef $stage_root/route/$design.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Repair only what misses, and route only the nets that it touched.
if {$setup_slack < 0 || $hold_slack < 0} {
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} { repair_timing -setup -setup_margin 3 }
  repair_timing -hold -hold_margin 3
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_root/eco/route_drc.rpt -verbose 1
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
} else {
  puts "eco: setup and hold are met at both corners, so the routed slice stays as it is"
}

save_stage eco
write_verilog $stage_root/eco/$design.v
