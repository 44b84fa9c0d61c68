# Statistics engine, top level: limits from the specification.
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the planned 13,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; each slice's own drop adds to it

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.952              # 1.05 GHz at SS, 0.63 V, 100 C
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

# Port budgets in functional mode
[[timing.port]]
name = ["upd*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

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

# Outline from four slices at 52% utilization, the spine and the port strips, at
# 2:1: about 349.4 x 174.7 um, with 1% above it.
[[goal]]
figure = "die_area_um2"
max = 61660
