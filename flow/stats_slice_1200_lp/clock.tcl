# stats_slice layout, release 3.0: clock
# Follows flow/stats_slice/clock.tcl of release 1.0. What differs: each macro clock pin
# is now driven by a clock gate of its own, so the early tap moves to the gates.
set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice_1200_lp
set sdc_file constraints/stats_slice_1200_func.sdc
source flow/lib/stage.tcl
source flow/lib/corners.tcl
load_corner_stage place $sdc_file

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.2
set_wire_rc -clock -layer M5

# Macro clock pins
# The macros take their clock ahead of the registers for hold at their inputs (R12). In
# release 1.0 they were 30 ps ahead and had +6.7 ps of hold at FF. Behind their gates
# they came out 23 to 33 ps ahead with the same target, so the target is now 35 ps, and
# the stage stops on a pin outside 28 to 45 ps ahead (R42). The tree builds the
# latency through the gates, which it taps about 60 ps earlier still.
set macro_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
  -filter "name == rclk || name == wclk"]
if {[llength $macro_clock_pins] != 16} { error "found [llength $macro_clock_pins] macro clock pins, expected 16" }
set_clock_latency -35 $macro_clock_pins

# Tree
clock_tree_synthesis {*}$tree_options

set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Macro pins against the registers' mean arrival at the slow corner
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count}]
foreach pin $macro_clock_pins {
  set ahead [expr {$mean - [get_property $pin arrival_max_rise]}]
  puts [format "macro clock: %s %.1f ps ahead of the registers' mean" [get_full_name $pin] $ahead]
  if {$ahead < 28.0 || $ahead > 45.0} { error "[get_full_name $pin] is [format %.1f $ahead] ps ahead, outside 28 to 45 ps" }
}

# Repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

save_stage clock
estimate_parasitics -placement
report_stage clock
report_clock_skew > $stage_root/clock/clock_skew.rpt
report_clock_skew -hold >> $stage_root/clock/clock_skew.rpt
report_clock_latency >> $stage_root/clock/clock_skew.rpt
