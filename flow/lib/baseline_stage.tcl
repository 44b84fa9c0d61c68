# One stage of release 2.0's top layout on the baseline netlist of release 3.0's
# attempts (flow/lib/low_power.tcl)
set env(LP_BASELINE) 1
source flow/lib/low_power.tcl
lp_source flow/stats_engine_1200/$::env(BASELINE_STAGE).tcl
