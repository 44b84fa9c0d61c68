# Read-back of the abstract in the layout tool: a chip netlist that places stats_engine
# as a block, linked against the abstract, and the abstract's pins and obstructions

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set out_dir $views/readback
file mkdir $out_dir
set failures {}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $views/stats_engine.lef
read_liberty $views/stats_engine_slow.lib

# Chip netlist
# It declares the ports of the block's own netlist and ties each to the block's pin of
# that name, so that linking proves that the two agree.
set channel [open $views/stats_engine.v]
set text [read $channel]
close $channel
set ports {}
set declarations ""
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\w+);} $text] {
  if {$direction eq "inout"} { lappend failures "inout port $name" }
  append declarations " $direction $range $name;\n"
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
  }
  lappend names $name
}
set channel [open $out_dir/views_chip.v w]
puts $channel "module views_chip ([join $names {, }]);\n$declarations\n stats_engine u_engine ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);\nendmodule"
close $channel
read_verilog $out_dir/views_chip.v
link_design views_chip

# Pins against the netlist's ports
set master [[ord::get_db] findMaster stats_engine]
if {![$master isBlock]} { lappend failures "stats_engine is no block" }
set width [$master getWidth]
set height [$master getHeight]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_boxes {}
set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {!$supply} {
    if {![dict exists $ports $name]} { lappend failures "pin $name is no port of the netlist" }
    set direction [string tolower [$mterm getIoType]]
    if {[dict exists $ports $name] && $direction ne [dict get $ports $name]} {
      lappend failures "pin $name is $direction, the port [dict get $ports $name]"
    }
    dict unset ports $name
  }
  regexp {^[a-z]+} $name group
  if {[string match scan_* $name] || $name in {core_clk reg_clk core_rst_n reg_rst_n}} { set group "clock, reset, scan" }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend pin_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$supply} {
        dict incr supplies "$name $layer"
        continue
      }
      set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" : [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
      dict set sides $group "$side $layer" 1
    }
  }
}
dict for {name direction} $ports { lappend failures "port $name has no pin" }

# Floorplan sides
set expected {upd {west} exp {east} csr {east} {clock, reset, scan} {south}}
set side_lines {}
dict for {group places} $sides {
  set found [lsort -unique [lmap place [dict keys $places] { lindex $place 0 }]]
  lappend side_lines "$group: [join [lsort [dict keys $places]] {, }]"
  if {![dict exists $expected $group] || $found ne [dict get $expected $group]} { lappend failures "$group pins on $found" }
}

# Obstructions
# Every routing layer must be covered but for the pin shapes and their spacing, and no
# obstruction may touch a pin shape. The area left open may not exceed that of the pin
# shapes grown by the layer's minimum spacing within the outline.
set obstruction_lines {}
set die_area [expr {double($width) * $height}]
set obstructions {}
foreach obstruction [$master getObstructions] {
  dict lappend obstructions [[$obstruction getTechLayer] getName] [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $obstructions $layer]} {
    lappend failures "no obstruction on $layer"
    continue
  }
  set area 0.0
  foreach box [dict get $obstructions $layer] {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set touching 0
  set pin_area 0.0
  set allowed_area 0.0
  set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
  if {[dict exists $pin_boxes $layer]} {
    foreach pin [lsort -unique [dict get $pin_boxes $layer]] {
      lassign $pin px1 py1 px2 py2
      set pin_area [expr {$pin_area + double($px2 - $px1) * ($py2 - $py1)}]
      set allowed_area [expr {$allowed_area + double(min($px2 + $spacing, $width) - max($px1 - $spacing, 0)) \
        * (min($py2 + $spacing, $height) - max($py1 - $spacing, 0))}]
      foreach box [dict get $obstructions $layer] {
        lassign $box x1 y1 x2 y2
        if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} { incr touching }
      }
    }
  }
  if {$touching} { lappend failures "$touching obstructions overlap pins on $layer" }
  set open [expr {$die_area - $area}]
  if {$open < $pin_area - 1} { lappend failures "$layer: obstructions overlap each other" }
  if {$open > $allowed_area + 1} { lappend failures "$layer: [format %.2f [expr {($open - $allowed_area) / $units / $units}]] um2 open beyond the pins" }
  lappend obstruction_lines [format "%s %d rectangles, open %.2f um2 (pins %.2f um2)" $layer [llength [dict get $obstructions $layer]] \
    [expr {$open / $units / $units}] [expr {$pin_area / $units / $units}]]
}

set channel [open $out_dir/abstract.txt w]
puts $channel [format "abstract: stats_engine %.2f x %.2f um, %d signal pins, every netlist port linked" \
  [expr {double($width) / $units}] [expr {double($height) / $units}] [expr {[llength [$master getMTerms]] - [llength [lsort -unique [lmap {key count} $supplies { lindex $key 0 }]]]}]]
foreach line $side_lines { puts $channel "abstract: pins $line" }
puts $channel "abstract: supply shapes [join [lmap {key count} $supplies { string cat $key " " $count }] {, }]"
foreach line $obstruction_lines { puts $channel "abstract: obstruction $line" }
puts $channel "abstract: [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "pass"}]"
close $channel
set channel [open $out_dir/abstract.txt]
puts [string trim [read $channel]]
close $channel
if {[llength $failures]} { error "abstract read-back: [join $failures {; }]" }
