# Writes every signal pin of a database as name, layer and box in database units, one
# line a shape, so that a later layout can put its pins exactly there.

foreach name {PIN_DB PIN_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set channel [open $::env(PIN_TABLE) w]
puts $channel "# pins of [$block getName] in $::env(PIN_DB), database units of [$block getDbUnitsPerMicron] a micron"
set shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { error "pin [$bterm getName] has no shape" }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]] \t]
      incr shapes
    }
  }
}
close $channel
puts "pin table: $shapes shapes of [llength [$block getBTerms]] terminals written to $::env(PIN_TABLE)"
