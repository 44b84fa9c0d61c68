set timing_corners {slow fast}
source flow/stats_engine/setup.tcl
load_corner_stage place
set block [ord::get_db_block]

# Spine SRAMs off the tree
# The tree builder would put the six spine SRAMs on one macro tree with the slices, whose
# pins it drives early by their insertion delay. The SRAMs' clock pins are taken off
# before the tree is built and each is hung on the leaf net of the nearest register of
# its own clock afterwards, so that an SRAM is clocked with the registers around it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName] has an open clock pin" }
    set registers {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "CLK" && [[$other getInst] findITerm SI] ne "NULL"} {
        lappend registers [$other getInst]
      }
    }
    if {[llength $registers] == 0} { error "no register shares the clock net of [$inst getName]" }
    lappend sram_clock_pins [list $iterm $registers]
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 8} { error "found [llength $sram_clock_pins] SRAM clock pins, expected 8" }

# Clock tree
# Clock wires are estimated as M5, where the tree's upper levels run, and not with the
# platform's mean value, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_size 24 -max_skew 25
set_propagated_clock [all_clocks]

# SRAMs back on the tree
proc distance {inst iterm} {
  lassign [$inst getLocation] x y
  lassign [$iterm getAvgXY] - pin_x pin_y
  return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}
foreach entry $sram_clock_pins {
  lassign $entry iterm registers
  set nearest [lindex [lsort -integer -index 0 [lmap register $registers { list [distance $register $iterm] $register }]] 0 1]
  set leaf [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf
  puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName] with [$nearest getName]"
}

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup and hold repair at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage clock
report_stage clock
report_corners clock
