# Scan insertion by database edits, since the placer has no scan commands

# Replace every flop by the scan flop of the same edge, drive and threshold voltage, or
# the next stronger one where that is dont-use, under the same name, and tie its enable
# to the scan enable. The masters differ in pin count, so the instance is made anew.
proc swap_scan_flops {enable_port dont_use_cells} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} continue
    set scan_master ""
    for {set size $drive} {$size <= 4} {incr size} {
      set name SDF${edge}x${size}_ASAP7_75t_$flavour
      if {$name ni $dont_use_cells && [$db findMaster $name] ne "NULL"} {
        set scan_master [$db findMaster $name]
        break
      }
    }
    if {$scan_master eq ""} {
      error "no allowed scan flop replaces [$inst getName] ([[$inst getMaster] getName])"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net

    # The scan input is parked on the flop's own output until the chains are stitched,
    # so that no input floats and every endpoint stays timed.
    set output_net [[$scan_flop findITerm QN] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block "${name}_scan_park"]
      [$scan_flop findITerm QN] connect $output_net
    }
    [$scan_flop findITerm SI] connect $output_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# Driver of a port net that synthesis left in place of the scan output (a tie cell, or
# a buffer behind one). It is removed with anything that then drives nothing.
proc remove_port_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend inputs [$other getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach load [$input getITerms] { if {[$load isInputSignal]} { incr loads } }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} { remove_port_driver $input }
    }
  }
}

# Stitch the scan flops into chains by location. The flops are cut into bands of equal
# count from south to north, one band a chain. Each chain runs west along the lower half
# of its band and back east along the upper half, so that both ends sit near the pins on
# the east edge. A flop whose name matches one of avoid_end_patterns (a synchronizer's
# first stage) never ends a chain. The last flop drives its scan output through a
# buffer, since its own output net also carries functional loads.
proc stitch_scan_chains {chains in_port out_port buffer_cell avoid_end_patterns} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  if {[llength $flops] < $chains} { error "scan: only [llength $flops] placed scan flops" }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $band $half end]]
    set order [lmap flop [concat $lower $upper] { lindex $flop 0 }]

    set last [lindex $order end]
    foreach pattern $avoid_end_patterns {
      if {[string match $pattern [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 $last]
        break
      }
    }

    set from_net [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $from_net
      set from_net [[$inst findITerm QN] getNet]
    }

    set out_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
    remove_port_driver $out_net
    set last_iterm [[lindex $order end] findITerm QN]
    if {[[$last_iterm getNet] getBTerms] ne ""} { error "scan: chain $chain ends on another port" }
    set old_net [$last_iterm getNet]
    set buffer_master [[ord::get_db] findMaster $buffer_cell]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops"
  }
}
