# Spare cell clusters for later metal-only changes
#
# Each cluster holds one cell of each kind below and a tie cell that holds every input
# low. Gate outputs stay open. The two scan flops take the core clock and the scan
# enable and join the chains like any other flop, so that they are tested and an ECO
# can use them without a new clock branch. The kit has no multiplexer, so AO22 with
# the cluster's inverter stands in for one. Names are spare_<cluster>_<kind>.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R
  buf   BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  ao21  AO21x2_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  ao22  AO22x2_ASAP7_75t_R
  sdfh0 SDFHx2_ASAP7_75t_R
  sdfh1 SDFHx2_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A cluster point is free inside the region, outside every keep-out box and at least
# min_gap from the clusters before it.
proc spare_free {x y region keepouts taken min_gap} {
  if {![spare_inside $x $y $region]} { return 0 }
  foreach box $keepouts {
    if {[spare_inside $x $y $box]} { return 0 }
  }
  foreach point $taken {
    lassign $point px py
    if {hypot($x - $px, $y - $py) < $min_gap} { return 0 }
  }
  return 1
}

# Cluster points on a columns x rows grid over the region (um), each moved to the
# nearest free point on a 0.5 um lattice where the grid point is not free
proc spare_points {region columns rows keepouts min_gap} {
  lassign $region x0 y0 x1 y1
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set gx [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
      set gy [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $rows}]
      set found ""
      for {set radius 0.0} {$radius <= 40.0 && $found eq ""} {set radius [expr {$radius + 0.5}]} {
        set best ""
        for {set dx -$radius} {$dx <= $radius} {set dx [expr {$dx + 0.5}]} {
          foreach dy [list [expr {-$radius}] $radius] {
            foreach {px py} [list [expr {$gx + $dx}] [expr {$gy + $dy}] [expr {$gx + $dy}] [expr {$gy + $dx}]] {
              if {[spare_free $px $py $region $keepouts $points $min_gap]} {
                set distance [expr {hypot($px - $gx, $py - $gy)}]
                if {$best eq "" || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
              }
            }
          }
        }
        if {$best ne ""} { set found [lrange $best 0 1] }
      }
      if {$found eq ""} { error "spares: no free point within 40 um of grid point ($gx, $gy)" }
      lappend points $found
    }
  }
  return $points
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spares: [[$inst getMaster] getName] has no pin $pin" }
  $iterm connect $net
}

# Creates the clusters at the given points (um), placed for legalization later, and
# writes one line a cell to report_file
proc insert_spare_clusters {points clock_net enable_net report_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report "# cluster\tcell\tmaster\tx_um\ty_um"
  set cluster 0
  foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $cluster]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    spare_connect $tie L $tie_net
    set cells [list $tie]
    foreach {kind master_name} $::spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      if {[string match sdfh* $kind]} {
        spare_connect $inst D $tie_net
        spare_connect $inst CLK $clock_net
        spare_connect $inst SE $enable_net
        # Parked on its own output until the chains are stitched, as every scan flop is
        set output_net [odb::dbNet_create $block ${prefix}_${kind}_q]
        spare_connect $inst QN $output_net
        spare_connect $inst SI $output_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
    }
    # Side by side in one row from the cluster point; detailed placement legalizes them.
    set offset 0
    foreach inst $cells {
      $inst setLocation [expr {round($x * $units) + $offset}] [expr {round($y * $units)}]
      $inst setPlacementStatus PLACED
      puts $report [join [list $cluster [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {$x + $offset / double($units)}]] [format %.3f $y]] \t]
      incr offset [[$inst getMaster] getWidth]
    }
    incr cluster
  }
  close $report
  # Repair keeps its hands off the gates. The flops stay free, since the clock tree
  # builder stops on a dont-touch sink.
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} { lappend gates [$inst getName] }
  }
  set_dont_touch [get_cells $gates]
  puts "spares: [llength $points] clusters of [expr {[llength $::spare_kinds] / 2}] cells and a tie cell"
}
