# Statistics slice partition, release 3.0: the 1.2 GHz grade with its power recovered,
# on the released outline, pins and pin order. The workload, period, corners and
# macro figures are release 2.0's, so its power is compared like for like.
kind = "block"
kit = "asap7"
cells = 27000                  # ceiling: twice the corrected 13,400 at QUEUE_DEPTH 16

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; the top's drop adds to it

[routing]
top_layer = "M6"
top_supply_layer = "M5"        # the slice grid ends on M5, so no strap covers the top's M6 tracks

[power]
macro_mw.fakeregfile_128x64 = 2.86   # 2.5 mW at 1.05 GHz, scaled to 1.2 GHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Power on the sustained workload at TT, against release 2.0's 83.4 mW a slice
[[goal]]
figure = "power_mw"
max = 50.0

# Margins kept near release 2.0's (+52.7 ps setup, +9.8 ps hold)
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The released slice outline, 131.60 x 76.80 um (10,106.9 um2)
[[goal]]
figure = "die_area_um2"
min = 10100
max = 10110
