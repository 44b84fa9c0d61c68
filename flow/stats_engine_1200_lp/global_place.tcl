# stats_engine layout, release 3.0: global placement
# Follows flow/stats_engine_1200/global_place.tcl of release 2.0. What differs: the
# sixteen spare clusters are set out four to each quarter of the spine, so that the
# quarter with the export merge and FIFO gets its share. Release 2.0's one grid over
# the spine left that quarter two.
source flow/lib/low_power.tcl
source flow/lib/grade.tcl
lp_extend_grade_map
source flow/lib/spares.tcl

# Macros keep their halos and 3 um more, and a cluster (about 6 um of row) starts no
# nearer than that to a macro's west edge. Release 2.0 kept 10 um around the export
# FIFO macros, which leaves no room for four clusters in their quarter, so they now
# keep the same margin as the other macros.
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
    set margin 4.1
    lappend keepouts [list [expr {[$box xMin] / $units - $margin - 6.0}] [expr {[$box yMin] / $units - $margin}] \
      [expr {[$box xMax] / $units + $margin}] [expr {[$box yMax] / $units + $margin}]]
  }
  set x0 [expr {$spine_west / $units + 3.0}]
  set y0 [expr {[$core yMin] / $units + 1.5}]
  set x1 [expr {$spine_east / $units - 9.0}]
  set y1 [expr {[$core yMax] / $units - 1.5}]
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]

  # Four clusters in each quarter
  set points {}
  foreach quarter [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
    lappend points {*}[spare_points $quarter 2 2 $keepouts 8.0]
  }
  file mkdir $::stage_root/global_place
  insert_spare_clusters $points [[$block findBTerm core_clk] getNet] [[$block findBTerm scan_en] getNet] \
    $::stage_root/global_place/spares.txt
}

grade_source flow/stats_engine/global_place.tcl -after {^global_placement } top_spares
