# Stage loading, saving and reports shared by the layout scripts

proc read_constraints {sdc_file} {
  # Keep the scan enable open so that shift paths get hold repair as well.
  set ::scan_enable_free 1
  read_sdc $sdc_file
  source $::platform_dir/setRC.tcl
  check_constraints
}

# Every endpoint and input must be constrained before a stage goes on.
proc check_constraints {} {
  with_output_to_variable problems { check_setup -verbose }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "constraints are incomplete"
  }
}

# Macros must stand inside the core, on the placement grid, and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} { error "macro $name is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $step != 0} { error "macro $name is off the site grid" }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin must be on a supply net, and each net must be one piece.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins on no net, such as [lrange $open 0 2]" }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

proc load_stage {stage sdc_file} {
  read_db $::stage_root/$stage/$::design.odb
  read_constraints $sdc_file
}

proc save_stage {stage} {
  set folder $::stage_root/$stage
  file mkdir $folder
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
}

proc report_stage {stage} {
  set folder $::stage_root/$stage
  file mkdir $folder
  report_worst_slack -max -digits 1 > $folder/timing.rpt
  report_tns -digits 1 >> $folder/timing.rpt
  report_worst_slack -min -digits 1 >> $folder/timing.rpt
  report_checks -path_delay max -group_path_count 10 -format end >> $folder/timing.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $folder/setup_paths.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $folder/hold_paths.rpt
  report_design_area > $folder/area.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
}
