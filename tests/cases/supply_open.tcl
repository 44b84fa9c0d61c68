# Cuts the supply of one counter macro in the finished grid, which the flow's grid
# check must refuse.
source flow/stats_slice/setup.tcl
load_stage grid $sdc_file
set macro [lindex [lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
[$macro findITerm VDD] disconnect
check_supplies
