# stats_engine layout, 1.2 GHz speed grade: global placement
# Runs flow/stats_engine/global_place.tcl of release 1.0 with the spare cell clusters
# added right after its global placement, so that its scan stitching takes the spare
# flops into the core chains by location.
source flow/lib/grade.tcl
source flow/lib/spares.tcl

# Sixteen clusters on a 4 x 4 grid over the spine between the slices. Macros keep their
# halos and 3 um more, a cluster (about 6 um of row) starts no nearer than that to a
# macro's west edge, and the export FIFO macros and the merge beside them keep 10 um.
proc top_spares {} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set spine_west 0
  set spine_east [$core xMax]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "stats_slice"} {
      if {[$box xMin] < [$core xMax] / 2} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
      } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
      }
      continue
    }
    set margin [expr {[string match u_export_fifo* [$inst getName]] ? 10.0 : 4.1}]
    lappend keepouts [list [expr {[$box xMin] / $units - $margin - 6.0}] [expr {[$box yMin] / $units - $margin}] \
      [expr {[$box xMax] / $units + $margin}] [expr {[$box yMax] / $units + $margin}]]
  }
  set region [list [expr {$spine_west / $units + 3.0}] [expr {[$core yMin] / $units + 1.5}] \
    [expr {$spine_east / $units - 9.0}] [expr {[$core yMax] / $units - 1.5}]]
  set points [spare_points $region 4 4 $keepouts 8.0]
  file mkdir $::stage_root/global_place
  insert_spare_clusters $points [[$block findBTerm core_clk] getNet] [[$block findBTerm scan_en] getNet] \
    $::stage_root/global_place/spares.txt
}

grade_source flow/stats_engine/global_place.tcl -after {^global_placement } top_spares
