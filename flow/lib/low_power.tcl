# Runs release 2.0's layout scripts for release 3.0, the grade with gated macro clocks.
#
# lp_source reads one of release 2.0's stage scripts and evaluates it with release 3.0's
# folders and netlists in place of release 2.0's. The scripts of release 1.0 that it runs
# in turn through flow/lib/grade.tcl get the same folders, since the map of grade.tcl is
# extended right after that file is read. Constraints stay release 2.0's.
#
#   build/stats_slice_1200   -> build/stats_slice_1200_lp   (stages, slice views)
#   build/stats_engine_1200  -> build/stats_engine_1200_lp  (top stages)
#   build/grade/synth/       -> build/lp/synth/             (release 3.0's netlists)

set lp_path_map {
  {build/stats_slice_1200\M} build/stats_slice_1200_lp
  {build/stats_engine_1200\M} build/stats_engine_1200_lp
  {build/grade/synth/} build/lp/synth/
}

# The baseline of the attempts (LP_BASELINE=1) is release 2.1's top netlist, without
# the gates, laid out by release 2.0's scripts beside release 2.0's slices, whose RTL
# release 2.1 does not change.
if {[info exists ::env(LP_BASELINE)] && $::env(LP_BASELINE)} {
  set lp_path_map {
    {build/stats_engine_1200\M} build/stats_engine_1200_base
    {build/grade/synth/stats_engine/} build/eco21/synth/stats_engine/
  }
}

proc lp_map_text {text} {
  foreach {pattern replacement} $::lp_path_map {
    regsub -all $pattern $text $replacement text
  }
  return $text
}

# Called right after flow/lib/grade.tcl has set its map
proc lp_extend_grade_map {} {
  set map {}
  foreach {released grade} $::grade_path_map {
    lappend map $released [lp_map_text $grade]
  }
  set ::grade_path_map $map
}

proc lp_source {file} {
  if {![string match flow/stats_slice_1200/* $file] && ![string match flow/stats_engine_1200/* $file]} {
    error "lp_source maps release 2.0's layout scripts only, not $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set mapped [lp_map_text $text]
  set count [regsub -all -line {^source flow/lib/grade\.tcl$} $mapped "source flow/lib/grade.tcl\nlp_extend_grade_map" mapped]
  if {$count != 1} { error "$file reads flow/lib/grade.tcl $count times, not once" }
  puts "release 3.0: $file (release 2.0) with the folders of release 3.0"
  uplevel #0 $mapped
}
