# M6 reservation over every slice of the routed top (CHECK_DEF, CHECK_SLICE_LEF)

set reserved_offset 144
set reserved_period 192
set track_half_width 16
set pad_half_height 32
set min_free_tracks 217

foreach name {FLOW_HOME CHECK_DEF CHECK_SLICE_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "MISS cannot read $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
    exit 1
  }
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(CHECK_SLICE_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

# M6 parts of a via placed at x y
proc via_boxes {via x y} {
  set boxes {}
  foreach part [$via getBoxes] {
    if {[$part getTechLayer] ne $::m6} continue
    lappend boxes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
  }
  return $boxes
}

# Top shapes on M6: supply and other special wires, blockages, and routed signals
set supply_shapes {}
set signal_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lappend supply_shapes {*}[via_boxes $via {*}[$box getViaXY]]
      } elseif {[$box getTechLayer] eq $m6} {
        lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lappend signal_shapes {*}[via_boxes $via {*}[$shape getViaXY]]
    } elseif {[$shape getTechLayer] eq $m6} {
      lappend signal_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} { lappend supply_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

# The reserved track that a shape sits on, or "" where it spans another track
proc reserved_track {y1 y2 tracks} {
  foreach y $tracks {
    if {$y1 >= $y - $::pad_half_height && $y2 <= $y + $::pad_half_height} { return $y }
  }
  return ""
}

# One M6 track in three over a slice is the top's, 144 nm plus multiples of 192 nm from
# the slice's own origin. Every M6 shape of the top over a slice must sit on one of them,
# and at least 217 must stay clear of the slice, the top's supply and blockages.
set misses 0
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stats_slice"} continue
  incr slices
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation in {R0 MY}} {
    set flipped 0
  } elseif {$orientation in {MX R180}} {
    set flipped 1
  } else {
    puts "MISS $name has orientation $orientation"
    incr misses
    continue
  }

  set tracks {}
  for {set local $reserved_offset} {$local < [$box getDY]} {incr local $reserved_period} {
    lappend tracks [expr {$flipped ? [$box yMax] - $local : [$box yMin] + $local}]
  }

  # Slice shapes on M6, in the top's coordinates. Only their height matters here.
  set blocked {}
  set slice_shapes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] { lappend slice_shapes {*}[$mpin getGeometry] }
  }
  foreach shape $slice_shapes {
    if {[$shape getTechLayer] ne $m6} continue
    set y1 [expr {$flipped ? [$box yMax] - [$shape yMax] : [$box yMin] + [$shape yMin]}]
    set y2 [expr {$flipped ? [$box yMax] - [$shape yMin] : [$box yMin] + [$shape yMax]}]
    foreach y $tracks {
      if {$y2 > $y - $track_half_width && $y1 < $y + $track_half_width} { dict set blocked $y slice }
    }
  }
  set by_slice [dict size $blocked]

  # Top shapes over the slice
  set off_track {}
  set used {}
  foreach {kind shapes} [list supply $supply_shapes signal $signal_shapes] {
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
      set y [reserved_track $y1 $y2 $tracks]
      if {$y eq ""} {
        lappend off_track "$kind ($x1 $y1) ($x2 $y2)"
      } elseif {$kind eq "supply"} {
        if {![dict exists $blocked $y]} { dict set blocked $y supply }
      } else {
        dict set used $y 1
      }
    }
  }
  set free [expr {[llength $tracks] - [dict size $blocked]}]
  set pass [expr {[llength $off_track] == 0 && $free >= $min_free_tracks}]
  puts [format "%-4s %-9s %3d reserved, %3d free (at least %d), %3d taken by the slice, %3d by supply or blockages, %3d carry top signals, %d top shapes off them" \
    [expr {$pass ? "ok" : "MISS"}] $name [llength $tracks] $free $min_free_tracks $by_slice \
    [expr {[dict size $blocked] - $by_slice}] [dict size $used] [llength $off_track]]
  foreach shape [lrange $off_track 0 4] { puts "     off the reserved tracks: $shape" }
  if {!$pass} { incr misses }
}
if {$slices != 4} {
  puts "MISS the top holds $slices slices, not 4"
  incr misses
}
exit [expr {$misses > 0}]
