# Statistics engine, top level, release 1.1: the dropped-update interrupt as an ECO on
# the released top, with the top's locked limits.
include = ["signoff/stats_engine.limits.toml", "signoff/stats_engine_power.toml"]
design = "designs/stats_engine_eco.json"

[files]
synth = "build/eco/synth/stats_engine/synth.v"
def = "build/eco/stats_engine/final/stats_engine.def"
gds = "build/eco/stats_engine/final/stats_engine.gds"

# The ECO against the released routed top
[frozen]
start = "build/stats_engine/final/stats_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9", "V8"]
except = [
  # The two new registers, status and enable bit 3, and their places on the clock tree
  "u_csr.u_core_regs.irq_status[3]",
  "u_csr.u_core_regs.irq_enable[3]",
  "u_csr.u_core_regs.irq_status[3]$_DFF_P_",
  "u_csr.u_core_regs.irq_enable[3]$_DFFE_PP_",
  # Registers that take the new bits: the interrupt level and read data bit 3
  "u_csr.u_core_regs.irq",
  "u_csr.u_core_side.cross_rdata[3]",
  # Scan inputs now fed from the new flops, which go into the chain ahead of them
  "u_csr.u_core_regs.preset_packets[19]",
  "u_csr.u_core_regs.recovery_packets[3]",
  # Gates of the old cones of the interrupt level and read data bit 3, which drive
  # nothing once the new cones are in
  "_14191_", "_14192_", "_14193_", "_14194_", "_14195_", "_14196_", "_14197_",
  "_14198_", "_14199_", "_14200_", "_20832_", "_20833_", "_20834_",
]
reason = "release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 3 (the specification, section Release 1.1)"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 120                      # the cones' 92 cells and room for repair buffers

[[goal]]
figure = "nets_rerouted"
max = 230                      # the nets whose pins changed and the neighbours the router moved aside

[[goal]]
figure = "setup_slack_ns"
min = 0.065                    # release 1.0's +70.0 ps, less 5 ps

[[goal]]
figure = "hold_slack_ns"
min = 0.0054                   # release 1.0's +10.4 ps, less 5 ps

[[mode]]
name = "func"
sdc = ["constraints/stats_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stats_engine_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Hardened slice, placed four times
[[macro]]
name = "stats_slice"
lef = "build/stats_slice/abstract/stats_slice.lef"
gds = "build/stats_slice/finish/stats_slice.gds"
lib = { slow = "build/stats_slice/abstract/stats_slice_slow.lib", typical = "build/stats_slice/abstract/stats_slice_typical.lib", fast = "build/stats_slice/abstract/stats_slice_fast.lib" }

# Every port is driven and loaded like a short board trace with its buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional port delays.
[[timing.port]]
name = ["upd*"]
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["exp_*"]
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# Scan ports get a fifth of their clock's period in each mode.
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.190]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.190]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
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
modes = ["func"]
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
