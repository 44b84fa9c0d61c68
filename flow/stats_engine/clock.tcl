set timing_corners {slow fast}
source flow/stats_engine/setup.tcl
load_corner_stage place
set block [ord::get_db_block]

# Spine SRAMs off the tree
# The tree builder would put the six spine SRAMs on one macro tree with the slices, whose
# pins it drives early by their insertion delay. The SRAMs' clock pins are taken off
# before the tree is built and clocked afterwards from the level of the leaves of the
# nearest register of their own clock, so that an SRAM is clocked with the registers
# around it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeregfile_128x64}} continue
  set pins {}
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName] has an open clock pin" }
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "CLK" && [[$other getInst] findITerm SI] ne "NULL"} {
        lappend registers [$other getInst]
      }
    }
    lappend pins $iterm
    $iterm disconnect
  }
  if {[llength $registers] == 0} { error "no register shares the clock net of [$inst getName]" }
  lappend sram_clock_pins [list $inst $pins [lsort -unique $registers]]
}
if {[llength $sram_clock_pins] != 6} { error "found [llength $sram_clock_pins] SRAMs with clock pins, expected 6" }

# Clock tree
# Clock wires are estimated as M5, where the tree's upper levels run, and not with the
# platform's mean value, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_size 24 -max_skew 25
set_propagated_clock [all_clocks]

# SRAMs back on the tree
# Each SRAM gets a buffer of its own beside its clock pins, the size of the leaf buffer
# of its nearest register and driven from the same net. Hung on that leaf itself, the
# two FIFO halves' 25 fF clock pins slowed the leaf's edges to 105 ps at TT and made
# its registers 54 ps late.
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
set sram_buffers 0
foreach entry $sram_clock_pins {
  lassign $entry inst pins registers
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y
  set nearest [lindex [lsort -integer -index 0 [lmap register $registers { list [distance $register $pin_x $pin_y] $register }]] 0 1]
  set leaf [[$nearest findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
  }
  if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} { error "the clock leaf of [$nearest getName] has no buffer" }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer$sram_buffers]
  set net [odb::dbNet_create $block sram_clock$sram_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  set box [$inst getBBox]
  set outside [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - 2000 : [$box xMax] + 1000}]
  $buffer setLocation $outside $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock: [$inst getName] from [[[$leaf_buffer findITerm A] getNet] getName] beside [$leaf_buffer getName]"
  incr sram_buffers
}
global_connect
detailed_placement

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
