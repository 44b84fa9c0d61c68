# Statistics engine, top level, release 3.0: the 1.2 GHz grade with its power recovered,
# on the released outline, pins and pin order. The workload, period, corners and
# macro figures are release 2.0's, so its power is compared like for like.
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; each slice's own drop adds to it

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.86   # 2.5 mW at 1.05 GHz, scaled to 1.2 GHz
macro_mw.fakeram7_256x32 = 1.72      # 1.5 mW at 1.05 GHz, scaled to 1.2 GHz

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 8.0                # 125 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode, as in release 2.0
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Throughput, from the sustained-workload and hammer runs of the testbench
[[goal]]
figure = "bench_ready_low_pct"
max = 1.99

[[goal]]
figure = "bench_updates_per_cycle"
min = 3.92

[[goal]]
figure = "bench_hammer_updates_per_cycle"
min = 0.998

# Power of the whole block on the sustained workload at TT, with its four slices,
# against release 2.0's 378.6 mW
[[goal]]
figure = "power_mw"
max = 230.0

# Margins kept near release 2.0's (+23.7 ps setup, +5.1 ps hold)
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The released top outline, 349.44 x 174.72 um (61,054.2 um2)
[[goal]]
figure = "die_area_um2"
min = 61050
max = 61060
