# stats_slice layout, 1.2 GHz speed grade: pins
# Runs flow/stats_slice/pins.tcl of release 1.0 unchanged, with the grade's folders,
# netlist and constraints (flow/lib/grade.tcl).
source flow/lib/grade.tcl
grade_source flow/stats_slice/pins.tcl
