# Spare cells of one level as placed in its final database: name, cell, location and
# orientation, for the metal-only changes that may use them

set design $::env(VIEW_DESIGN)
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spares {}
# A spare is used once an ECO has moved one of its data inputs off the tie net or
# connected its output
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin in {CLK SE SI QN}} continue
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_*_tie_lo [$net getName]]} { return 1 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_lo [$net getName]])} { return 1 }
  }
  return 0
}
set used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set state [expr {[string match *_tie [$inst getName]] ? "" : [spare_used $inst] ? "used" : ""}]
  if {$state eq "used"} { incr used }
  lappend spares [list [$inst getName] [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient] $state]
}
if {[llength $spares] == 0} { error "$design has no spare cells" }
set out_file $::env(VIEWS_DIR)/${design}_spares.txt
set channel [open $out_file w]
puts $channel "# Spare cells of $design, from $::env(VIEW_DB): name, cell, x and y of the lower left corner (um), orientation."
puts $channel "# Inputs are tied low by the cluster's tie cell (spare_NN_tie, net spare_NN_tie_lo); gate outputs are open."
puts $channel "# The two flops of a cluster take the core clock and the scan enable and sit on the scan chains."
if {$used > 0} {
  puts $channel "# Cells marked used are taken by a metal-only change and are no longer free."
}
foreach spare [lsort -index 0 $spares] {
  lassign $spare name cell x y orientation state
  puts $channel [string trimright [format "%-18s %-22s %9.3f %9.3f %-2s %s" $name $cell $x $y $orientation $state]]
}
close $channel
puts "spares: [llength $spares] cells of $design written to $out_file, $used of them used"
