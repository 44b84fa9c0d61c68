set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice
set sdc_file constraints/stats_slice_func.sdc
source flow/lib/stage.tcl
source flow/lib/corners.tcl
load_corner_stage place $sdc_file

set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.2
# The platform prices clock wires at 51 ohm/um, and the tree will run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Macro clock pins
# The registers that drive the macro inputs have about 45 ps of clock to output at the
# fast corner, against the macros' 50 ps hold, 8 ps of uncertainty and the derates. The
# macros therefore take the clock 30 ps ahead of the registers, which the tree builds
# as skew, and the channel keeps room for delay cells where that is not enough.
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64"] \
  -filter "name == rclk || name == wclk"]
if {[llength $macro_clock_pins] != 16} { error "found [llength $macro_clock_pins] macro clock pins, expected 16" }
set_clock_latency -30 $macro_clock_pins

# Tree
clock_tree_synthesis {*}$tree_options

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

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
