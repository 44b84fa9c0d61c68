# Statistics engine, top level, 1.2 GHz speed grade: limits from the specification.
# The grade has release 1.1's function, the released outline, pins and pin order,
# and a faster core clock; the register port and scan shift are unchanged.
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
period_ns = 8.0                # 125 MHz, asynchronous to core_clk, as in release 1.0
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

# Port budgets in functional mode: the same shares of the core period as in
# release 1.0 (45% for the update ports, 50% for the export stream); the register
# port keeps its 3.2 ns of reg_clk.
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

# The released top outline, 349.44 x 174.72 um (61,054.2 um2): the grade drops
# into the chip's floorplan unchanged.
[[goal]]
figure = "die_area_um2"
min = 61050
max = 61060
