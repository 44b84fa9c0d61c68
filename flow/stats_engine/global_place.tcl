source flow/stats_engine/setup.tcl
load_stage pins $sdc_file
set_top_routing_layers
set block [ord::get_db_block]

# Global placement
global_placement -timing_driven -density 0.6

# Scan chains
# Each flop's clock is traced back through clock gates to its port, so that no chain
# mixes core_clk and reg_clk.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# A synchronizer's first stage takes its D straight from a port or from a flop of the
# other clock. Such a flop never ends a chain, where it would drive a scan output.
proc first_sync_stage {inst domain domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[dict exists $domains $driver] && [dict get $domains $driver] ne $domain} { return 1 }
  }
  return 0
}

set domains {}
set flops {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
  dict set domains $inst $port
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# The chain runs north through the west half of its flops and back south through the
# east half, so that both ends sit near the scan pins on the south edge.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
file mkdir $stage_root/global_place
set chain_report [open $stage_root/global_place/scan_chains.txt w]
proc stitch_chain {chain members domain} {
  global block domains buffer_master chain_report
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  set order [lmap flop [concat $north $south] { lindex $flop 0 }]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_sync_stage [lindex $order $index] $domain $domains]} break
  }
  if {$index < 0} { error "scan chain $chain holds only synchronizer first stages" }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set from_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $from_net
    set from_net [[$inst findITerm QN] getNet]
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  remove_port_driver $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  puts $chain_report "chain $chain $domain [llength $order] flops: [lmap inst $order { $inst getName }]"
  puts "scan: chain $chain ($domain) has [llength $order] flops"
}

# Four core chains of equal length, side by side from west to east, and one reg chain
set core_flops [lsort -integer -index 1 [dict get $flops core_clk]]
set core_chains 4
set total [llength $core_flops]
for {set index 0} {$index < $core_chains} {incr index} {
  set members [lrange $core_flops [expr {$index * $total / $core_chains}] [expr {($index + 1) * $total / $core_chains - 1}]]
  stitch_chain [expr {16 + $index}] $members core_clk
}
stitch_chain 20 [dict get $flops reg_clk] reg_clk
close $chain_report
global_connect
check_constraints

save_stage global_place
write_verilog $stage_root/global_place/$design.v
estimate_parasitics -placement
report_stage global_place
