# stats_slice layout, release 3.0: floorplan
# Runs release 2.0's stage unchanged, with release 3.0's folders and netlist
# (flow/lib/low_power.tcl).
source flow/lib/low_power.tcl
lp_source flow/stats_slice_1200/floorplan.tcl
