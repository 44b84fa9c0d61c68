# stats_slice layout, 1.2 GHz speed grade: global placement
# Runs flow/stats_slice/global_place.tcl of release 1.0 with the spare cell clusters
# added right after its global placement, so that its scan stitching takes the spare
# flops into the chains by location.
source flow/lib/grade.tcl
source flow/lib/spares.tcl

# Sixteen clusters on a 4 x 4 grid over the logic east of the bank islands. The islands
# (both banks' macro columns, the channels between them that hold the forwarding loops,
# and the rows between upper and lower macros) get none.
proc slice_spares {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set island_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set island_east [expr {max($island_east, [[$inst getBBox] xMax])}] }
  }
  set units [$block getDbUnitsPerMicron]
  set region [list [expr {$island_east / double($units) + 3.0}] [expr {[$core yMin] / double($units) + 1.0}] \
    [expr {[$core xMax] / double($units) - 8.0}] [expr {[$core yMax] / double($units) - 1.5}]]
  set points [spare_points $region 4 4 {} 8.0]
  file mkdir $::stage_root/global_place
  insert_spare_clusters $points [[$block findBTerm core_clk] getNet] [[$block findBTerm scan_en] getNet] \
    $::stage_root/global_place/spares.txt
}

grade_source flow/stats_slice/global_place.tcl -after {^global_placement } slice_spares
