# Clock arrival at each macro clock pin and at its gate, against the registers' mean, and
# the setup and hold slack of the gate's enable, at the slow corner with the tree as
# built (REPORT_DB, REPORT_SDC, REPORT_DESIGN, and REPORT_SPEF once routed)
set design $::env(REPORT_DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/lib/stage.tcl
if {$design eq "stats_slice"} {
  source flow/lib/corners.tcl
} else {
  # Release 3.0's top, with its own slice views
  set timing_corners {slow}
  source flow/lib/low_power.tcl
  source flow/lib/grade.tcl
  lp_extend_grade_map
  grade_source flow/stats_engine/setup.tcl
}
read_db $::env(REPORT_DB)
source $platform_dir/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)

# Registers' mean arrival
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} { error "no register clock pin has an arrival" }
set mean [expr {$sum / $count}]
puts [format "registers: %d clock pins, mean arrival %.1f ps" $count $mean]

# Macros and their gates, found in the database, since the timer's nets end at the wrappers
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk clk}} continue
    incr found
    # Walk up through any buffers that the tree put between the gate and the pin
    set gate ""
    set net [$iterm getNet]
    set buffers 0
    while {$gate eq "" && $buffers < 4} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} { set gate $driver; break }
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
      incr buffers
    }
    set pin [sta::find_pin [$iterm getName]]
    set gate_text none
    if {$gate ne ""} {
      set gate_pin [sta::find_pin [[$gate findITerm CLK] getName]]
      set enable_pin [sta::find_pin [[$gate findITerm ENA] getName]]
      lassign [$iterm getAvgXY] - pin_x pin_y
      lassign [$gate getLocation] gate_x gate_y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set gate_text [format "%+6.1f ps, %.1f um from the pin, %d buffers after it, enable slack setup %.1f hold %.1f ps" \
        [expr {[get_property $gate_pin arrival_max_rise] - $mean}] \
        [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($units)}] $buffers \
        [get_property $enable_pin slack_max] [get_property $enable_pin slack_min]]
    }
    puts [format "macro clock %-70s pin %+6.1f ps  gate %s" [$iterm getName] [expr {[get_property $pin arrival_max_rise] - $mean}] $gate_text]
  }
}
if {$found == 0} { error "no macro clock pin found" }
