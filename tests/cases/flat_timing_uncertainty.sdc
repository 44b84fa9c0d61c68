# Functional constraints with 2 ns of clock uncertainty, more than the core period, so
# that flat timing must report negative setup and hold slack.
source constraints/stats_engine_func.sdc
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
set_clock_uncertainty -hold 2000 [get_clocks core_clk]
