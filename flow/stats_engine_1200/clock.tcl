# stats_engine layout, 1.2 GHz speed grade: clock tree
# Runs flow/stats_engine/clock.tcl of release 1.0 unchanged, with the grade's folders,
# netlist, constraints and slice views (flow/lib/grade.tcl).
source flow/lib/grade.tcl
grade_source flow/stats_engine/clock.tcl
