# Release 3.0's top, with the power of the export test in place of the workload's: the
# test swaps epochs under traffic and exports with updates running. Each slice counts
# with the power of the same test in its own run (signoff/stats_slice_1200_lp_export.toml,
# 34.57 mW). The figure is an estimate beside the specification's workload figure, and
# only the power check is read (signoff run --only power).
include = ["signoff/stats_engine_1200_lp.toml"]
name = "stats_engine_1200_lp_export"

[power]
workload = "+test=export"
macro_mw.stats_slice = 34.57
