set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice
set sdc_file constraints/stats_slice_func.sdc
source flow/lib/stage.tcl
source flow/lib/corners.tcl
load_corner_stage eco $sdc_file

# Supply pins in pieces
# The slice's supply pins are its M5 straps, each one full-height shape. The top's IR-drop
# analysis takes a hard macro's load at the centre of each of its supply pin shapes, so
# with whole straps the slice current entered each strap at its middle and its ends and
# ran along the 0.12 um strap to the top's via stacks, a drop that the slice's own
# analysis already counts from the stack sites. The cells draw that current from the M2
# rails all along the strap, so each strap's pin is written as pieces 1.08 um long that
# tile it end to end (the last one takes the remainder). The metal and its nets are
# unchanged; only the pin shapes that the abstract and the DEF carry are split.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set piece [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { error "the slice has no $net_name pin" }
  set pieces 0
  set straps 0
  foreach bpin [$bterm getBPins] {
    set whole {}
    set kept {}
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m5 && [$box yMax] - [$box yMin] >= 2 * $piece} {
        lappend whole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $whole] == 0} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    if {[llength $kept]} {
      set rest [odb::dbBPin_create $bterm]
      $rest setPlacementStatus $status
      foreach shape $kept { odb::dbBox_create $rest {*}$shape }
    }
    foreach shape $whole {
      lassign $shape x1 y1 x2 y2
      incr straps
      for {set y $y1} {$y < $y2} {set y $top} {
        set top [expr {$y + $piece}]
        if {$y2 - $top < $piece} { set top $y2 }
        set part [odb::dbBPin_create $bterm]
        $part setPlacementStatus $status
        odb::dbBox_create $part $m5 $x1 $y $x2 $top
        incr pieces
      }
    }
  }
  if {$straps == 0} { error "no M5 strap among the $net_name pins" }
  puts "finish: $net_name pin written as $pieces pieces on $straps M5 straps"
}

# Final database, DEF and netlist, written before any extraction
save_stage finish
write_verilog $stage_root/finish/$design.v

# Routed checks
check_placement -verbose
check_supplies

# Timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_root/finish/$design.spef
read_spef $stage_root/finish/$design.spef
report_stage finish
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout \
    > $stage_root/finish/checks_$corner.rpt
}
report_clock_skew > $stage_root/finish/clock_skew.rpt
report_clock_skew -hold >> $stage_root/finish/clock_skew.rpt
report_clock_latency >> $stage_root/finish/clock_skew.rpt
