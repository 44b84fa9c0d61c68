# Statistics engine, top level, release 3.0 (the 1.2 GHz grade with gated macro clocks):
# implementation settings on top of release 3.0's locked limits.
include = ["signoff/stats_engine_1200_lp.limits.toml", "signoff/stats_engine_power.toml"]
design = "designs/stats_engine_1200_lp.json"

[files]
synth = "build/lp/synth/stats_engine/synth.v"
def = "build/stats_engine_1200_lp/final/stats_engine.def"
gds = "build/stats_engine_1200_lp/final/stats_engine.gds"

# Release 3.0 drops into the chip's floorplan in place of release 2.1.
[frozen]
start = "build/stats_engine_1200/final/stats_engine.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 keeps release 2.0's top outline, pins and pin order (the specification, section Release 3.0)"

[[mode]]
name = "func"
sdc = ["constraints/stats_engine_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stats_engine_1200_shift.sdc"]

# Shift mode with scan_en free, which times the enable's own tree
[[mode]]
name = "scan_enable"
sdc = ["constraints/stats_engine_1200_scan_enable.sdc"]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Hardened slice, placed four times
[[macro]]
name = "stats_slice"
lef = "build/stats_slice_1200_lp/abstract/stats_slice.lef"
gds = "build/stats_slice_1200_lp/finish/stats_slice.gds"
lib = { slow = "build/stats_slice_1200_lp/abstract/stats_slice_slow.lib", typical = "build/stats_slice_1200_lp/abstract/stats_slice_typical.lib", fast = "build/stats_slice_1200_lp/abstract/stats_slice_fast.lib" }

# Every port is driven and loaded like a short board trace with its buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Both shift-rate modes keep the functional port delays.
[[timing.port]]
name = ["upd*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["exp_*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["csr_*"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Scan ports get a fifth of their clock's period in each mode.
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.167]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.167]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["shift", "scan_enable"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift", "scan_enable"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# The IR drop is measured with the grid fed at the chip's bumps over the M9 straps
# (signoff/stats_engine_power.toml, written by make top-power-sources).

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "scan_enable"]
reason = "asynchronous reset pins, each sampled by a synchronizer in its own domain before the stretch"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_reg_side.cross_req", "u_csr.u_core_side.cross_ack"]
reason = "four-phase request and acknowledge of the register port, three stages into core_clk and two into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_reg_side.cross_write", "u_csr.u_reg_side.cross_addr", "u_csr.u_reg_side.cross_wdata", "u_csr.u_reg_side.cross_delivered"]
reason = "held by the register side while cross_req is up and taken by the core on the synchronized request, cross_delivered on its fall"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core_side.cross_rdata", "u_csr.u_core_side.cross_error"]
reason = "held by the core side while cross_ack is up and taken by the register side on the synchronized acknowledge"

# Core state seen in the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n[8]", "u_csr.u_core_regs.irq"]
reason = "the stretched core reset, which tells the register side to withdraw an access, and the interrupt level, each a level through two reg_clk stages"
