# stats_engine layout, release 3.0: eco
# Runs release 2.0's stage unchanged, with release 3.0's folders and netlist
# (flow/lib/low_power.tcl).
source flow/lib/low_power.tcl
lp_source flow/stats_engine_1200/eco.tcl
