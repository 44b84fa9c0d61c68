# Channels between the north and south slice of each column (CHECK_DEF, CHECK_SLICE_LEF)

set max_channel_um 12.0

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
set micron [$block getDbUnitsPerMicron]
set center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# Slices by column
set columns {west {} east {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stats_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $center} {
    dict lappend columns west $inst
  } elseif {[$box xMin] >= $center} {
    dict lappend columns east $inst
  } else {
    puts "MISS [$inst getName] straddles the center line"
    exit 1
  }
}

set misses 0
dict for {side column} $columns {
  if {[llength $column] != 2} {
    puts "MISS the $side column holds [llength $column] slices, not 2"
    incr misses
    continue
  }
  lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $column] south north
  set channel [expr {double([[$north getBBox] yMin] - [[$south getBBox] yMax]) / $micron}]
  set pass [expr {$channel >= 0 && $channel <= $max_channel_um}]
  puts [format "%-4s %s channel %.3f um between %s and %s (at most %.1f um)" [expr {$pass ? "ok" : "MISS"}] \
    $side $channel [$south getName] [$north getName] $max_channel_um]
  if {!$pass} { incr misses }
}
exit [expr {$misses > 0}]
