# Layout picture of a saved stage of the grade's top: flow/stats_engine/picture.tcl of
# release 1.0 with the grade's slice views
source flow/lib/grade.tcl
grade_source flow/stats_engine/picture.tcl
