# Layout picture of a saved stage of release 3.0's top: release 2.0's picture script with
# release 3.0's slice views (flow/lib/low_power.tcl)
source flow/lib/low_power.tcl
lp_source flow/stats_engine_1200/picture.tcl
