# Runs one layout stage under laypnr. The run ends by the checks named for the stage,
# and --no-guess stops it where a constraint matches nothing or a value is guessed.
# Placed cells are legal only after detailed placement, so the grid is judged again there.
set stage_checks {
  floorplan {clocked timed}
  grid {power_grid clocked timed}
  pins {power_grid clocked timed}
  global_place {clocked timed}
  place {placement power_grid clocked timed}
  clock {placement power_grid clocked timed}
  route {placement power_grid routed route_violations antennas clocked timed}
  eco {placement power_grid routed route_violations antennas clocked timed}
  finish {placement power_grid routed route_violations antennas clocked timed limits}
}

# Messages that are expected in a stage. From the clock tree on both corners are loaded,
# and the fast RVT library of the kit has an unconditional XOR arc that the slow one
# lacks (STA-1122), which the timer passes by. The tree builder says that it has taken
# over the latency set on the macro clock pins (CTS-9357). The checks that end a run name
# no corner and so judge the slow one (STA-1556); the stage reports cover both. The
# router names the density rules of the technology LEF on M5 and Pad, which no step of
# the slice holds, since the kit's sign-off judges no density (DRT-9890).
set stage_allowed {
  clock {STA-1122 STA-1556 CTS-9357}
  route {STA-1122 STA-1556 DRT-9890}
  eco {STA-1122 STA-1556 DRT-9890}
  finish {STA-1122 STA-1556 DRT-9890}
}
set allowed {}
if {[dict exists $stage_allowed $::env(LAYOUT_STAGE)]} {
  set allowed [dict get $stage_allowed $::env(LAYOUT_STAGE)]
}
check_run -allow $allowed [dict get $stage_checks $::env(LAYOUT_STAGE)]

# Options of laypnr's own that the stage scripts pass on. The tree is held to 25 ps of
# skew, or it spends skew on timing and moves the port registers off the mean arrival,
# and it builds the latency that the clock stage sets on the macro clock pins as skew.
set tree_options {-max_skew 25 -latency_as_skew}

source flow/$::env(LAYOUT_DESIGN)/$::env(LAYOUT_STAGE).tcl
