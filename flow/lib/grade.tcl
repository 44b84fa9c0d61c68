# Runs release 1.0's layout scripts for the 1.2 GHz speed grade (release 2.0).
#
# The released scripts are locked and name their folders, netlists and constraints by
# path. grade_source reads a released script and evaluates its text with those paths
# mapped to the grade's, so that a stage that the grade takes unchanged runs the
# released file itself. A nested 'source' of a released setup or stage file goes through
# the same map. The map is the whole difference; it is printed at the first use.
#
#   build/stats_slice              -> build/stats_slice_1200    (stages, slice views)
#   build/stats_engine             -> build/stats_engine_1200   (top stages)
#   build/synth/                   -> build/grade/synth/        (the grade's netlists)
#   constraints/stats_*_func.sdc   -> constraints/stats_*_1200_func.sdc
#   source flow/stats_slice/... and source flow/stats_engine/... -> grade_source

set grade_path_map {}
foreach {released grade} {
  {build/stats_slice\M} build/stats_slice_1200
  {build/stats_engine\M} build/stats_engine_1200
  {build/synth/} build/grade/synth/
  {constraints/stats_slice_func\.sdc} constraints/stats_slice_1200_func.sdc
  {constraints/stats_engine_func\.sdc} constraints/stats_engine_1200_func.sdc
  {\msource (flow/stats_(slice|engine)/)} {grade_source \1}
} {
  lappend grade_path_map $released $grade
}

proc grade_map_text {text} {
  foreach {pattern replacement} $::grade_path_map {
    regsub -all $pattern $text $replacement text
  }
  return $text
}

# With -after PATTERN COMMAND, COMMAND runs right after the one line of the released
# script that PATTERN matches, as the grade's own step inside a released stage.
proc grade_source {file args} {
  if {![string match flow/stats_slice/* $file] && ![string match flow/stats_engine/* $file]} {
    error "grade_source maps release 1.0's layout scripts only, not $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set mapped [grade_map_text $text]
  if {[llength $args] > 0} {
    if {[llength $args] != 3 || [lindex $args 0] ne "-after"} { error "usage: grade_source FILE ?-after PATTERN COMMAND?" }
    lassign $args - pattern command
    set lines [split $mapped \n]
    set matches [lsearch -all -regexp $lines $pattern]
    if {[llength $matches] != 1} { error "$file has [llength $matches] lines matching '$pattern', not one" }
    set mapped [join [linsert $lines [expr {[lindex $matches 0] + 1}] $command] \n]
    puts "grade: $file runs '$command' after its line '[string trim [lindex $lines [lindex $matches 0]]]'"
  }
  if {![info exists ::grade_map_shown]} {
    set ::grade_map_shown 1
    puts "grade: release 1.0 scripts run with the paths mapped: [join [lmap {a b} $::grade_path_map { string cat $a " -> " $b }] {, }]"
  }
  puts "grade: $file (released) with [expr {$mapped eq $text ? {no path changed} : {its paths mapped}}]"
  uplevel #0 $mapped
}
