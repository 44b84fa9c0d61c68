# Release 3.0's slice, with the power of the export test in place of the workload's: the
# test swaps epochs under traffic and exports with updates running. Its power is an
# estimate beside the specification's workload figure, and only the power check is read
# (signoff run --only power).
include = ["signoff/stats_slice_1200_lp.toml"]
name = "stats_slice_1200_lp_export"

[power]
workload = "+test=export"
