# Runs one layout stage under laypnr. The run ends by the checks named for the stage,
# and --no-guess stops it where a constraint matches nothing or a value is guessed.
# Placed cells are legal only after detailed placement, so the grid is judged again there.
set stage_checks {
  floorplan {clocked timed}
  grid {power_grid clocked timed}
  pins {power_grid clocked timed}
  global_place {clocked timed}
  place {placement power_grid clocked timed}
}
check_run [dict get $stage_checks $::env(LAYOUT_STAGE)]
source flow/$::env(LAYOUT_DESIGN)/$::env(LAYOUT_STAGE).tcl
