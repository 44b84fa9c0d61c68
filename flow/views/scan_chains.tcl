# Scan chains of one level as ScanDEF and as a plain table. Each chain is traced from
# its scan input port through the scan inputs (SI) of its flops, and at the top through
# the slice chain that it enters, to its scan output port.

set design $::env(VIEW_DESIGN)
set views $::env(VIEWS_DIR)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Loads that a net reaches directly or through the buffers and inverters that repair
# added: {kind object inversions}, where kind is flop, block or port.
proc scan_loads {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $iterm $inversions]
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
      lappend found [list block $iterm $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend found {*}[scan_loads [$output getNet] [expr {$inversions + [string match INV* $master]}]]
    }
  }
  return $found
}

# Port that a clock pin is driven from, through the tree's buffers and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

# Chains of a slice, from its own table: {chain {clock length inversions}}
set block_chains {}
if {$design eq "stats_engine"} {
  set channel [open $views/stats_slice_scan.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+(\S+)} $line -> chain clock length parity]} {
      dict set block_chains $chain [list $clock $length [expr {$parity eq "inverted"}]]
    }
  }
  close $channel
  if {[dict size $block_chains] == 0} { error "no chains in $views/stats_slice_scan.txt" }
}

# Scan flops, and the elements that a chain can pass: those flops and each scan input
# of a slice
set scan_flops 0
set scan_elements 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
    incr scan_elements
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] { incr scan_elements [string match {scan_in\[*\]} [[$iterm getMTerm] getName]] }
  }
}

# Trace
set chains {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  set elements {}
  set clocks {}
  set length 0
  set inversions 0
  set end ""
  while {$net ne "NULL" && [llength $elements] <= $scan_elements} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -regexp $loads {^(flop|block) }]
    if {[llength $next] > 1} { error "scan_in\[$index\]: a net after $length flops feeds [llength $next] scan inputs" }
    if {[llength $next] == 0} {
      set end [lsearch -all -inline -index 0 $loads port]
      break
    }
    lassign [lindex $next 0] kind iterm path_inversions
    incr inversions $path_inversions
    set inst [$iterm getInst]
    if {$kind eq "flop"} {
      lappend elements [list [$inst getName] SI QN 0]
      lappend clocks [clock_port [$inst findITerm CLK]]
      incr length
      incr inversions
      set net [[$inst findITerm QN] getNet]
    } else {
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> inner
      if {![dict exists $block_chains $inner]} { error "[$inst getName] has no chain $inner in its table" }
      lassign [dict get $block_chains $inner] inner_clock inner_length inner_inversions
      lappend elements [list [$inst getName] "scan_in\[$inner\]" "scan_out\[$inner\]" $inner_length]
      lappend clocks [clock_port [$inst findITerm $inner_clock]]
      incr length $inner_length
      incr inversions $inner_inversions
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
  }
  # The last flop may also drive a functional output port of its own, beside the scan
  # output that its buffer feeds.
  set scan_end [lsearch -exact -inline -index 1 $end "scan_out\[$index\]"]
  if {$scan_end eq ""} {
    error "chain $index stops after $length flops, at [expr {[llength $end] ? [lmap item $end { lindex $item 1 }] : {no port}}]"
  }
  incr inversions [lindex $scan_end 2]
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks eq ""} { error "chain $index is clocked from '$clocks'" }
  lappend chains [list $index [lindex $clocks 0] $length [expr {$inversions % 2}] $elements]
}
set flops_on_chains 0
foreach chain $chains {
  foreach element [lindex $chain 4] { incr flops_on_chains [expr {[lindex $element 3] ? 0 : 1}] }
}
if {[llength $chains] == 0} { error "$design has no scan_in\[0\]" }
if {[$block findBTerm "scan_out\[[llength $chains]\]"] ne "NULL"} { error "more scan outputs than scan inputs" }
if {$flops_on_chains != $scan_flops} { error "$flops_on_chains of $scan_flops scan flops of $design are on the chains" }

# ScanDEF
# A chain of flops is one ordered segment. A chain that only passes through a slice is
# that slice's chain as one element with its length in bits. The database keeps the
# bus characters inside a component name escaped, as DEF writes them.
set channel [open $views/${design}_scan.def w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $design ;\n"
puts $channel "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  lassign $chain index clock length parity elements
  puts $channel "- chain$index\n  + PARTITION $clock\n  + START PIN scan_in\[$index\]"
  if {[llength $elements] == 1} {
    lassign [lindex $elements 0] name in out bits
    puts $channel "  + FLOATING $name ( IN $in ) ( OUT $out )[expr {$bits ? " ( BITS $bits )" : ""}]"
  } else {
    puts $channel "  + ORDERED"
    foreach element $elements {
      lassign $element name in out bits
      puts $channel "    $name ( IN $in ) ( OUT $out )[expr {$bits ? " ( BITS $bits )" : ""}]"
    }
  }
  puts $channel "  + STOP PIN scan_out\[$index\] ;"
}
puts $channel "END SCANCHAINS\n\nEND DESIGN"
close $channel

# Table
set channel [open $views/${design}_scan.txt w]
puts $channel [format "%-5s  %-8s  %-12s  %-13s  %6s  %-8s  %s" chain clock scan_in scan_out length polarity through]
foreach chain $chains {
  lassign $chain index clock length parity elements
  set through {}
  foreach element $elements {
    if {[lindex $element 3]} { lappend through "[lindex $element 0]/[lindex $element 1]" }
  }
  puts $channel [format "%-5s  %-8s  %-12s  %-13s  %6d  %-8s  %s" $index $clock "scan_in\[$index\]" "scan_out\[$index\]" $length \
    [expr {$parity ? "inverted" : "true"}] [expr {[llength $through] ? [join $through {, }] : "-"}]]
}
close $channel
puts "scan chains: $design has [llength $chains] chains, [tcl::mathop::+ {*}[lmap chain $chains { lindex $chain 2 }]] bits, $scan_flops scan flops of its own"
