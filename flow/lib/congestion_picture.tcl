# Global-route congestion map of a saved stage of either level, from its DEF

set channel [open $::env(PICTURE_DEF)]
set head [read $channel 4096]
close $channel
if {![regexp {DESIGN\s+(\S+)\s*;} $head match design]} { error "$::env(PICTURE_DEF) names no design" }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {$design eq "stats_engine"} {
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef build/stats_slice/abstract/stats_slice.lef
}
read_def $::env(PICTURE_DEF)

source flow/lib/picture_view.tcl

# Routing layers as in the level's own route stage
if {$design eq "stats_engine"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.2
  # A placed slice's abstract leaves its M6 open, so two thirds of it come off here as
  # in the flow. A routed slice's abstract covers those tracks itself.
  set m6 [[ord::get_db_tech] findLayer M6]
  set slice_m6 0
  foreach obstruction [[[ord::get_db] findMaster stats_slice] getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} { set slice_m6 1 }
  }
  if {!$slice_m6} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "stats_slice"} continue
      set box [$inst getBBox]
      set_global_routing_region_adjustment \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }] \
        -layer M6 -adjustment 0.67
    }
  }
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
  set_global_routing_layer_adjustment M2-M6 0.2
}

# The map is recomputed here, since the gui fills it from the router's own grid and not
# from a guide file. The rip-up passes are capped to keep the picture quick, so a map of a
# congested stage shows somewhat more overflow than the flow's own run ends with.
set iterations [expr {[info exists ::env(PICTURE_ITERATIONS)] ? $::env(PICTURE_ITERATIONS) : 10}]
global_route -allow_congestion -congestion_iterations $iterations -verbose

# Macros and blocks by name over the map. The gui puts its colour scale in the top right
# corner of the picture, so a strip on the right keeps it off the layout.
proc draw_congestion_picture {design} {
  set frame [picture_frame 2 100]
  common_display_controls
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing Alpha 220
  shade_blocks
  label_macros [dict get $frame resolution]
  text_row $frame 0 0 white "[picture_title $design]: global-route congestion, usage over capacity on M2 and up, worse direction"
  text_row $frame 1 0 white "Macros and blocks (shaded blue) read as full, since the router counts their obstructions as used."
  save_image -resolution [dict get $frame resolution] -area [dict get $frame area] $::env(PICTURE_FILE)
}

puts "picture: congestion map of $::env(PICTURE_DEF) after at most $iterations rip-up passes"
gui::show [list draw_congestion_picture $design] false
