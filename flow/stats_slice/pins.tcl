source flow/stats_slice/setup.tcl
load_stage grid $sdc_file

# Signal pins on the east edge
# Every pin faces the spine. A trial placement picks where each bus goes, and its bits
# stay together and in order.
set scan_ports {scan_in scan_out}
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regsub {\[\d+\]$} $name {}] ni $scan_ports} { lappend east_pins $name }
}
set_io_pin_constraint -region right:* -pin_names $east_pins

set buses {}
foreach name $east_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus [list $bit $name] }
}
dict for {bus bits} $buses {
  set ordered [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  set_io_pin_constraint -group -order -pin_names $ordered
}

# Scan pins
# The pins of chain i sit in the i-th quarter of the east edge, beside the band of flops
# that the chain stitches.
set chains 4
set die [ord::get_die_area]
set quarter [expr {([lindex $die 3] - [lindex $die 1]) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set low [expr {[lindex $die 1] + $chain * $quarter + 1.0}]
  set high [expr {$low + $quarter - 2.0}]
  set_io_pin_constraint -region right:$low-$high -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Three M4 tracks between pins leave the router two free tracks at each.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks -corner_avoidance 1.0

save_stage pins
