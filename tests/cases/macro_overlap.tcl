# Moves one counter macro onto its neighbour in the floorplan, which the flow's macro
# check must refuse.
source flow/stats_slice/setup.tcl
load_stage floorplan $sdc_file
set macros [lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 0] setPlacementStatus PLACED
[lindex $macros 0] setLocation [expr {$x + 2052}] $y
check_macros
