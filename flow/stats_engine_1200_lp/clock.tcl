# stats_engine layout, release 3.0: clock
# Follows flow/stats_engine/clock.tcl of release 1.0. What differs: each spine SRAM
# clock pin is driven by a clock gate of its own, and the tree taps the gates like
# registers, so the SRAM pins are no longer taken off the tree and hung on a leaf.
set timing_corners {slow fast}
source flow/lib/low_power.tcl
source flow/lib/grade.tcl
lp_extend_grade_map
grade_source flow/stats_engine/setup.tcl
load_corner_stage place
set block [ord::get_db_block]

# Every SRAM clock pin must hang on a gate.
set sram_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeregfile_128x64}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gates 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} { incr gates }
    }
    if {$gates != 1} { error "[$iterm getName] is not driven by a clock gate" }
    incr sram_pins
  }
}
if {$sram_pins != 8} { error "found $sram_pins SRAM clock pins, expected 8" }

# Clock tree
# Clock wires are estimated as M5, where the tree's upper levels run, and not with the
# platform's mean value, which is more than twice as resistive.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_R \
  -sink_clustering_size 24 -max_skew 25
set_propagated_clock [all_clocks]

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup and hold repair at both corners
# The register port's inputs set the worst hold at sign-off in the baseline (+2.1 ps at
# FF, csr_addr[8] to its crossing register), 4 ps below the flow's figure. Those paths
# run on reg_clk with about 3 ns of setup slack, so for the hold repair alone the
# register clock's hold uncertainty is raised by 12 ps, which pads them without taking
# setup slack from core_clk paths. The constraints are read again afterwards.
repair_timing -setup -setup_margin 10
set_clock_uncertainty -hold 20 [get_clocks reg_clk]
repair_timing -hold -hold_margin 5
read_constraints $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage clock
report_stage clock
report_corners clock
