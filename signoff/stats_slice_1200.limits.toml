# Statistics slice partition, 1.2 GHz speed grade: limits from the specification.
# The grade has release 1.1's function, the released outline, pins and pin order,
# and a faster core clock. Port budgets of the partition follow the top's
# floorplan and live in the slice's own configuration.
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
period_ns = 10.0               # scan shift at 100 MHz, as in release 1.0
uncertainty_ns = [0.008, 0.030]

# The released slice outline, 131.60 x 76.80 um (10,106.9 um2): the grade drops
# into the chip's floorplan unchanged.
[[goal]]
figure = "die_area_um2"
min = 10100
max = 10110
