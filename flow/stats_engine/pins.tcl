source flow/stats_engine/setup.tcl
load_stage grid $sdc_file

set block [ord::get_db_block]
set south_slice [[$block findInst u_slice0] getBBox]
set north_slice [[$block findInst u_slice1] getBBox]
set east_slice [[$block findInst u_slice2] getBBox]

# Ports of one interface, and one group per bus with its bits in order
proc ports_matching {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {[llength $names] == 0} { error "no port matches $pattern" }
  return $names
}
proc group_buses {names} {
  set buses {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus [list $bit $name] }
  }
  dict for {bus bits} $buses {
    set_io_pin_constraint -group -order -pin_names [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  }
}
proc microns {dbu} { return [expr {$dbu / 1000.0}] }
set spine_left [expr {[microns [$south_slice xMax]] + 2.0}]
set spine_right [expr {[microns [$east_slice xMin]] - 2.0}]

# Update ports, west edge
# Pipeline p takes the p-th half slice from the south, the height at which its bus
# crosses the west slice to the spine.
for {set pipe 0} {$pipe < 4} {incr pipe} {
  set slice [expr {$pipe < 2 ? $south_slice : $north_slice}]
  set half [expr {([$slice yMax] - [$slice yMin]) / 2}]
  set low [microns [expr {[$slice yMin] + ($pipe % 2) * $half + 1000}]]
  set high [microns [expr {[$slice yMin] + ($pipe % 2 + 1) * $half - 1000}]]
  set names [ports_matching upd${pipe}_*]
  set_io_pin_constraint -region left:$low-$high -pin_names $names
  group_buses $names
}

# Export stream and register port, east edge
# The stream crosses the south-east slice and the register port the north-east one, so
# neither slice carries both.
set names [ports_matching exp_*]
set_io_pin_constraint -region right:[microns [expr {[$south_slice yMin] + 1000}]]-[microns [expr {[$south_slice yMax] - 1000}]] \
  -pin_names $names
group_buses $names
set names [ports_matching csr_*]
set_io_pin_constraint -region right:[microns [expr {[$north_slice yMin] + 1000}]]-[microns [expr {[$north_slice yMax] - 1000}]] \
  -pin_names $names
group_buses $names

# Clocks, resets and scan, south edge under the spine
set names [concat [ports_matching {core_clk reg_clk core_rst_n reg_rst_n scan_en}] [ports_matching scan_*]]
set_io_pin_constraint -region bottom:$spine_left-$spine_right -pin_names [lsort -unique $names]

# Three M4 or M5 tracks between pins leave the router two free tracks at each.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks -corner_avoidance 1.0

save_stage pins
