# stats_slice layout, release 3.0: abstract
# Runs release 2.0's views unchanged, with release 3.0's folders (flow/lib/low_power.tcl).
source flow/lib/low_power.tcl
lp_source flow/stats_slice_1200/abstract.tcl
