# Holds a placed stats_engine DEF to the floorplan targets of the top. Run in openroad
# with CHECK_DEF and CHECK_GUIDES set. Exits with an error on the first input it can't
# read and after listing every target that is missed.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slice_lef build/stats_slice/abstract/stats_slice.lef
foreach name {CHECK_DEF CHECK_GUIDES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} { error "$name is not set or not readable" }
}
if {![file readable $slice_lef]} { error "no slice abstract at $slice_lef" }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $slice_lef
read_def $::env(CHECK_DEF)

# Targets
set max_slice_channel 12000
set reserved_offset 144
set reserved_period 192
set m6_half_width 16
set min_free_tracks 217
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc um {dbu} { return [format %.3f [expr {$dbu / 1000.0}]] }

# A master's rectangle in the top's coordinates, for the orientations a block may take
proc placed_rect {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { set xs [list $x1 $x2]; set ys [list $y1 $y2] }
    MY { set xs [list [expr {$width - $x2}] [expr {$width - $x1}]]; set ys [list $y1 $y2] }
    MX { set xs [list $x1 $x2]; set ys [list [expr {$height - $y2}] [expr {$height - $y1}]] }
    R180 {
      set xs [list [expr {$width - $x2}] [expr {$width - $x1}]]
      set ys [list [expr {$height - $y2}] [expr {$height - $y1}]]
    }
    default { error "[$inst getName] has orientation [$inst getOrient], which no block may take" }
  }
  return [list [expr {[$box xMin] + [lindex $xs 0]}] [expr {[$box yMin] + [lindex $ys 0]}] \
    [expr {[$box xMin] + [lindex $xs 1]}] [expr {[$box yMin] + [lindex $ys 1]}]]
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
puts "outline: [um [$die dx]] x [um [$die dy]] um, ratio [format %.4f $ratio]"
if {abs($ratio - 2.0) > 0.002} { miss "outline ratio [format %.4f $ratio] is not 2:1" }

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stats_slice"} { dict set slices [$inst getName] $inst }
}
if {[lsort [dict keys $slices]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  error "expected slices u_slice0 to u_slice3, found: [dict keys $slices]"
}
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set columns {west {} east {}}
dict for {name inst} $slices {
  set box [$inst getBBox]
  set side [expr {[$box xMax] <= $die_center ? "west" : ([$box xMin] >= $die_center ? "east" : "")}]
  if {$side eq ""} {
    miss "$name straddles the die's center line"
    continue
  }
  dict lappend columns $side $inst
}

# Channels between the north and south slice of each column
dict for {side column} $columns {
  if {[llength $column] != 2} {
    miss "the $side column holds [llength $column] slices, not 2"
    continue
  }
  lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $column] south north
  set channel [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]
  puts "channel: $side [um $channel] um between [$south getName] and [$north getName]"
  if {$channel < 0 || $channel > $max_slice_channel} { miss "$side channel of [um $channel] um is outside 0 to [um $max_slice_channel] um" }
}

# Every signal pin of a slice must face the spine.
dict for {side column} $columns {
  foreach inst $column {
    set box [$inst getBBox]
    set facing [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    set wrong 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lassign [placed_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 - x2 -
          if {$x1 > $facing || $x2 < $facing} { incr wrong }
        }
      }
    }
    if {$wrong > 0} { miss "[$inst getName] has $wrong signal pins away from the spine (orientation [$inst getOrient])" }
  }
}

# Spine macros stand upright between the slice columns, and each profile SRAM's pins
# face west for pipelines 0 and 2 and east for 1 and 3. The FIFO's pins face west.
set spine_left [tcl::mathfunc::max {*}[lmap inst [dict get $columns west] { [$inst getBBox] xMax }]]
set spine_right [tcl::mathfunc::min {*}[lmap inst [dict get $columns east] { [$inst getBBox] xMin }]]
set spine_macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_256x32 fakeregfile_128x64}} continue
  incr spine_macros
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < $spine_left || [$box xMax] > $spine_right} { miss "$name lies outside the spine" }
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    miss "$name is not upright ($orientation)"
    continue
  }
  set facing [expr {$orientation eq "R0" ? "west" : "east"}]
  if {[regexp {g_pipe\[(\d)\]} $name -> pipe]} {
    set wanted [expr {$pipe % 2 ? "east" : "west"}]
  } else {
    set wanted west
  }
  if {$facing ne $wanted} { miss "$name has its pins facing $facing, not $wanted" }
}
if {$spine_macros != 6} { miss "the spine holds $spine_macros macros, not 6" }

# Pin sides
proc edge_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set wanted_edges {
  {upd*} west
  {exp_* csr_*} east
  {core_clk reg_clk core_rst_n reg_rst_n scan_en scan_in* scan_out*} south
}
set pipe_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  foreach {patterns edge} $wanted_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $edge }
    }
  }
  if {$wanted eq ""} {
    miss "port $name has no edge assigned"
    continue
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    miss "port $name is on the $edge edge, not $wanted"
    continue
  }
  set box [$bterm getBBox]
  if {$edge eq "south" && ([$box xMin] < $spine_left || [$box xMax] > $spine_right)} {
    miss "port $name is on the south edge but not under the spine"
  }
  if {[regexp {^upd(\d)_} $name -> pipe]} {
    set y [$box yMin]
    if {![dict exists $pipe_span $pipe]} { dict set pipe_span $pipe [list $y $y] }
    lassign [dict get $pipe_span $pipe] low high
    dict set pipe_span $pipe [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  }
}
for {set pipe 1} {$pipe < 4} {incr pipe} {
  if {![dict exists $pipe_span $pipe] || ![dict exists $pipe_span [expr {$pipe - 1}]]} {
    miss "update port $pipe or [expr {$pipe - 1}] has no pins"
    continue
  }
  if {[lindex [dict get $pipe_span $pipe] 0] <= [lindex [dict get $pipe_span [expr {$pipe - 1}]] 1]} {
    miss "update port $pipe does not lie north of update port [expr {$pipe - 1}]"
  }
}

# Reserved M6 tracks
# Every third M6 track over a slice, 144 nm plus multiples of 192 nm from the slice's own
# origin, belongs to the top. Such a track is free when no M6 shape of the slice, of the
# supply grid or of a routing blockage touches it anywhere over the slice.
set m6 [$tech findLayer M6]
set track_grid [$block findTrackGrid $m6]
if {$track_grid eq "NULL"} { error "the DEF has no M6 tracks" }
set top_tracks {}
foreach y [$track_grid getGridY] { dict set top_tracks $y 1 }

set top_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] ne $m6} continue
          lappend top_shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      } elseif {[$box getTechLayer] eq $m6} {
        lappend top_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} { lappend top_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

# The top's own M6 wires, from a routed DEF. Over a slice they may lie on reserved
# tracks only.
set top_wires {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] ne $m6} continue
          lappend top_wires [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      } elseif {[$shape getTechLayer] eq $m6} {
        lappend top_wires [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

puts "reserved M6 tracks over each slice:"
dict for {name inst} $slices {
  set box [$inst getBBox]
  set shapes {}
  set slice_shapes [[$inst getMaster] getObstructions]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend slice_shapes {*}[$mpin getGeometry]
    }
  }
  foreach shape $slice_shapes {
    if {[$shape getTechLayer] ne $m6} continue
    lappend shapes [placed_rect $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  foreach shape $top_shapes {
    lassign $shape x1 y1 x2 y2
    if {$x2 > [$box xMin] && $x1 < [$box xMax] && $y2 > [$box yMin] && $y1 < [$box yMax]} { lappend shapes $shape }
  }

  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set reserved 0
  set off_grid 0
  set free 0
  for {set local $reserved_offset} {$local < [$box getDY]} {incr local $reserved_period} {
    incr reserved
    set y [expr {$flipped ? [$box yMax] - $local : [$box yMin] + $local}]
    if {![dict exists $top_tracks $y]} {
      incr off_grid
      continue
    }
    set blocked 0
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$y2 > $y - $m6_half_width && $y1 < $y + $m6_half_width} {
        set blocked 1
        break
      }
    }
    if {!$blocked} { incr free }
  }

  # Each top wire over the slice must sit on a reserved track, which it then uses.
  set used {}
  set astray 0
  foreach wire $top_wires {
    lassign $wire x1 y1 x2 y2
    if {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]} continue
    set center [expr {($y1 + $y2) / 2}]
    set local [expr {$flipped ? [$box yMax] - $center : $center - [$box yMin]}]
    if {($local - $reserved_offset) % $reserved_period == 0 && $y2 - $y1 <= 2 * $m6_half_width} {
      dict set used $center 1
    } else {
      incr astray
    }
  }
  set wired [dict size $used]
  puts [format "  %-9s %s  %3d reserved  %3d free  %3d carry top wires  %3d left free  %3d off the top's grid  %5d M6 shapes" \
    $name [$inst getOrient] $reserved $free $wired [expr {$free - $wired}] $off_grid [llength $shapes]]
  if {$astray > 0} { miss "$name has $astray M6 shapes of the top's wires off its reserved tracks" }
  if {$off_grid > 0} { miss "$name has $off_grid reserved tracks off the top's M6 grid" }
  if {$free < $min_free_tracks} { miss "$name keeps $free reserved tracks free, fewer than $min_free_tracks" }
}

# Routing layers
# Signals route on M1 to M7 only, and M8 and M9 carry both supplies.
set channel [open $::env(CHECK_GUIDES)]
set guides 0
set layers {}
foreach line [split [read $channel] \n] {
  if {[llength $line] != 5} continue
  set layer [lindex $line 4]
  if {[$tech findLayer $layer] eq "NULL"} { error "unknown layer in guide line: $line" }
  dict incr layers $layer
  incr guides
}
close $channel
if {$guides == 0} { error "no routing guides in $::env(CHECK_GUIDES)" }
puts "guides by layer: $layers"
dict for {layer count} $layers {
  if {$layer ni $signal_layers} { miss "$count routing guides on $layer" }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    miss "no $net_name net"
    continue
  }
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set found [[$box getTechLayer] getName] 1 }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $found $layer]} { miss "$net_name has no straps on $layer" }
  }
}

if {[llength $misses] > 0} { error "[llength $misses] floorplan targets missed" }
puts "floorplan check: every target met"
