# LEF abstract of stats_engine for the chip: the outline, every signal pin as placed,
# the supply mesh on M8 and M9 as the supply pins, and obstructions that keep the
# chip's signal routing off the whole block on M1 to M9

set views $::env(VIEWS_DIR)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The abstract as written gives the header and the signal pins. Its obstructions
# cover each layer in use over the whole die, pins included, and are replaced below.
file mkdir $views/work
set raw_file $views/work/stats_engine_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_file
set channel [open $raw_file]
set text [read $channel]
close $channel

proc microns {value} {
  set text [format %.3f [expr {double($value) / $::units}]]
  regsub {\.?0+$} $text "" text
  expr {$text eq "" || $text eq "-" ? "0" : $text}
}
proc rect_line {indent box} {
  return "${indent}RECT [join [lmap value $box { microns $value }] { }] ;"
}

# Supply pins
# The chip connects to the block's mesh from above, so each supply pin is the set of
# its net's straps on M8 and M9. The database's own supply pins are short pieces of
# the M9 straps at the die edge.
set routing_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set supply_layers {M8 M9}
set holes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set port ""
  foreach layer $supply_layers {
    if {![dict exists $straps $layer]} { error "$net_name has no strap on $layer" }
    append port "      LAYER $layer ;\n"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique [dict get $straps $layer]]]] {
      append port "[rect_line {        } $box]\n"
      dict lappend holes $layer $box
    }
  }
  if {![regexp "\n  PIN $net_name\n(.*?)    PORT\n.*?\n  END $net_name\n" $text whole head]} {
    error "the abstract has no pin $net_name"
  }
  set text [string map [list $whole "\n  PIN $net_name\n$head    PORT\n$port    END\n  END $net_name\n"] $text]
  dict set strap_counts $net_name [lmap layer $supply_layers { llength [lsort -unique [dict get $straps $layer]] }]
}

# Signal pins as placed
set pin_count 0
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pin_count
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $routing_layers} { error "pin [$bterm getName] lies on $layer" }
      dict lappend holes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Obstructions
# Each routing layer is covered over the whole die but for its pin shapes, each cut out
# with the layer's minimum spacing around it, so that the chip's wire that lands on a pin
# keeps its spacing. The gap is narrower than a wire with its spacing, so no wire of the
# chip passes through it.
proc subtract {outline holes} {
  lassign $outline left bottom right top
  set levels [list $bottom $top]
  foreach hole $holes { lappend levels [lindex $hole 1] [lindex $hole 3] }
  set levels [lsort -integer -unique $levels]
  set rects {}
  set open {}
  for {set i 0} {$i < [llength $levels] - 1} {incr i} {
    set low [lindex $levels $i]
    set high [lindex $levels $i+1]
    set spans {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} { lappend spans [list [lindex $hole 0] [lindex $hole 2]] }
    }
    set free {}
    set x $left
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start > $x} { lappend free "$x $start" }
      set x [expr {max($x, $end)}]
    }
    if {$x < $right} { lappend free "$x $right" }
    set next {}
    foreach span $free {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rects [list [lindex $span 0] $start [lindex $span 1] $low] }
    }
    set open $next
  }
  dict for {span start} $open { lappend rects [list [lindex $span 0] $start [lindex $span 1] $top] }
  return $rects
}

set obs ""
set summary {}
foreach layer $routing_layers {
  set spacing [[$tech findLayer $layer] getSpacing]
  set cut {}
  if {[dict exists $holes $layer]} {
    foreach hole [dict get $holes $layer] {
      lassign $hole x1 y1 x2 y2
      lappend cut [list [expr {max($x1 - $spacing, [lindex $outline 0])}] [expr {max($y1 - $spacing, [lindex $outline 1])}] \
        [expr {min($x2 + $spacing, [lindex $outline 2])}] [expr {min($y2 + $spacing, [lindex $outline 3])}]]
    }
  }
  set rects [subtract $outline $cut]
  append obs "    LAYER $layer ;\n"
  foreach rect $rects { append obs "[rect_line {      } $rect]\n" }
  lappend summary "$layer [llength $rects]"
}
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[string trimright $obs \n]\n  END\n" text]} {
  error "the abstract has no OBS section"
}

set channel [open $views/stats_engine.lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: [microns [lindex $outline 2]] x [microns [lindex $outline 3]] um, $pin_count signal pins, supply straps on M8 and M9: VDD [dict get $strap_counts VDD], VSS [dict get $strap_counts VSS]; obstruction rectangles by layer: [join $summary {, }]"
