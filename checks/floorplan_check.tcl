# Floorplan and scan targets of the routed slice. Reads LEF and the DEF named by
# CHECK_DEF, prints one line a target and exits 1 on any miss.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir flow/stats_slice

# Targets
# Utilization is 52% of the core within half a point, counted on the routed slice,
# since the clock tree and the hold buffers add about 1.6 points after placement.
set utilization_range {51.5 52.5}
# A layout with a bar of its own (release 2.0 in release 1.0's outline) gives it here.
if {[info exists ::env(CHECK_UTILIZATION)] && [string trim $::env(CHECK_UTILIZATION)] ne ""} {
  set utilization_range [string trim $::env(CHECK_UTILIZATION)]
  if {[llength $utilization_range] != 2 || ![string is double [lindex $utilization_range 0]] || ![string is double [lindex $utilization_range 1]]} {
    puts "MISS utilization bar '$::env(CHECK_UTILIZATION)' is not two numbers"
    exit 1
  }
}
set macro_halo_x 1.0
set macro_halo_y 0.54
set reserved_offset 144
set reserved_period 192
set reserved_needed 217
set top_layer M6
set supply_top_layer M5
set scan_chains 4

set misses 0
proc result {name pass text} {
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "MISS"}] $name $text]
  if {!$pass} { incr ::misses }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "MISS cannot read the DEF named by CHECK_DEF"
  exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0 || [llength [$block getRows]] == 0} {
  puts "MISS the DEF has no rows"
  exit 1
}

# Utilization
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set percent [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
lassign $utilization_range low high
result utilization [expr {$percent >= $low && $percent <= $high}] [format "%.1f%% of the core (target %s to %s%%)" $percent $low $high]

# Macro orientation and arrangement
# Copy A (g_copy[0]) is flipped (MY) and copy B stands upright (R0), so that both face
# the channel between them, and each bank's channel lies between its two columns.
set orientation_misses {}
set islands {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {bank\w*?\[?(\d)\]?\..*g_copy\[(\d)\].*g_deep\[(\d)\]} $name -> bank copy deep]} {
    lappend orientation_misses "$name (no bank, copy and deep in its name)"
    continue
  }
  set wanted [expr {$copy == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} { lappend orientation_misses "$name is [$inst getOrient]" }
  dict lappend islands $bank [list $copy [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
dict for {bank columns} $islands {
  set west [lmap column $columns { if {[lindex $column 0] == 0} { lindex $column 2 } else continue }]
  set east [lmap column $columns { if {[lindex $column 0] == 1} { lindex $column 1 } else continue }]
  if {[llength $west] != 2 || [llength $east] != 2 || [lsort -unique $west] ne [lindex $west 0] ||
      [lsort -unique $east] ne [lindex $east 0] || [lindex $west 0] >= [lindex $east 0]} {
    lappend orientation_misses "bank $bank is not two columns of two around a channel"
  }
}
result macro_orientation [expr {[llength $macros] == 8 && [llength $orientation_misses] == 0}] \
  "[llength $macros] macros[expr {[llength $orientation_misses] ? ": [join $orientation_misses {, }]" : ""}]"

# Macro keep-outs
set intruders 0
set halo_x [expr {round($macro_halo_x * $micron)}]
set halo_y [expr {round($macro_halo_y * $micron)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {$inst eq $macro || ![$inst isPlaced]} continue
    set other [$inst getBBox]
    if {[$other xMin] < $x1 && $x0 < [$other xMax] && [$other yMin] < $y1 && $y0 < [$other yMax]} {
      if {[[$inst getMaster] isBlock]} {
        if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
          incr intruders
        }
      } else {
        incr intruders
      }
    }
  }
}
result macro_keepout [expr {$intruders == 0}] "$intruders cells or macros inside a macro's keep-out"

# Pin sides
set off_edge {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend off_edge "[$bterm getName] (unplaced)"; continue }
  foreach pin $pins {
    if {[[$pin getBBox] xMax] != [$die xMax]} { lappend off_edge [$bterm getName] }
  }
}
result pin_side [expr {[llength $off_edge] == 0}] "[llength $off_edge] signal pins off the east edge[expr {[llength $off_edge] ? ": [lrange $off_edge 0 4]" : ""}]"

# Routing layers
# Shapes of a net's routed wire, one dbShape each
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set found {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    lappend found $shape
    set shape [odb::dbShape]
  }
  return $found
}

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_top_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} { incr high_shapes }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
  }
}
set flow_layers {}
foreach script [glob $flow_dir/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+\S+-(\S+)} $line -> highest]} { lappend flow_layers $highest }
  }
  close $channel
}
set layer_pass [expr {$high_shapes == 0 && [llength $flow_layers] > 0 && [lsort -unique $flow_layers] eq $top_layer}]
result routing_layers $layer_pass "$high_shapes shapes above their layer (signals $top_layer, supply $supply_top_layer), flow routes up to [lsort -unique $flow_layers]"

# Reserved M6 tracks
# The slice's own M6 tracks must miss every reserved position, and no M6 shape may
# cover one.
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set reserved_with_track 0
if {$grid ne "NULL"} {
  foreach y [$grid getGridY] {
    if {($y - [$die yMin] - $reserved_offset) % $reserved_period == 0} { incr reserved_with_track }
  }
}
set reserved {}
for {set y [expr {[$die yMin] + $reserved_offset}]} {$y < [$die yMax]} {incr y $reserved_period} { lappend reserved $y }
set covered {}
set half_width [expr {[$m6 getWidth] / 2}]
proc cover {y0 y1} {
  foreach y $::reserved {
    if {$y + $::half_width > $y0 && $y - $::half_width < $y1} { dict set ::covered $y 1 }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m6} { cover [$shape yMin] [$shape yMax] }
    }
  }
  foreach shape [wire_shapes $net] {
    if {![$shape isVia] && [$shape getTechLayer] eq $m6} { cover [$shape yMin] [$shape yMax] }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} { cover [$box yMin] [$box yMax] }
    }
  }
}
set free [expr {[llength $reserved] - [dict size $covered]}]
result reserved_m6_tracks [expr {$reserved_with_track == 0 && $free >= $reserved_needed}] \
  "$free of [llength $reserved] reserved tracks free (at least $reserved_needed), $reserved_with_track own tracks on reserved positions"

# Scan chains
# Each chain runs from scan_in[i] through scan inputs (SI) to scan_out[i], and every
# scan flop is on exactly one chain. A net may reach its next scan input or port through
# buffers and inverters that repair added, and it may have functional loads and ports.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] { if {[$inst findITerm SI] ne "NULL"} { incr scan_flops } }
set chained 0
set complete 0
set broken {}
set index 0
while {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set ending ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lmap load [lsearch -all -inline -index 0 $loads port] { lindex $load 1 }]
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
    } else {
      if {[llength $flops] == 0} { set ending $ports }
      break
    }
  }
  if {$length > 0 && "scan_out\[$index\]" in $ending} {
    incr complete
  } else {
    lappend broken "chain $index stops after $length flops"
  }
  incr chained $length
  incr index
}
result scan_chains [expr {$complete == $scan_chains && $index == $scan_chains && $chained == $scan_flops}] \
  "$complete of $index chains run from scan_in to scan_out (target $scan_chains), $chained of $scan_flops scan flops on them[expr {[llength $broken] ? ": [join $broken {, }]" : ""}]"

if {$misses} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: pass"
exit 0
