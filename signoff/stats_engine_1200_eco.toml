# Statistics engine, top level, release 2.1: ECC_INJECT bit 31 from one armed flag a
# slice, as a metal-only ECO with the spare cells of release 2.0's routed top, under the
# grade's locked limits.
include = ["signoff/stats_engine_1200.limits.toml", "signoff/stats_engine_power.toml"]
design = "designs/stats_engine_1200_eco.json"

[files]
synth = "build/eco21/synth/stats_engine/synth.v"
def = "build/eco21/stats_engine/final/stats_engine.def"
gds = "build/eco21/stats_engine/final/stats_engine.gds"

# The ECO against release 2.0's routed top
[frozen]
start = "build/stats_engine_1200/final/stats_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree", "logic"]
# The ECO's new wires run on M2 to M4, and three long nets that gain a pin lose their
# M5 and M6 segments when the router takes them up again, so the layers from V6 up keep
# their masks.
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  # The flag and sent flops of each slice, spare flops whose data inputs are no longer
  # tied low. The check names registers, so the spare gates of their next state are
  # covered by these names.
  "spare_04_sdfh0", "spare_04_sdfh1", "spare_12_sdfh0", "spare_12_sdfh1",
  "spare_07_sdfh0", "spare_07_sdfh1", "spare_15_sdfh0", "spare_15_sdfh1",
  # The register that takes ECC_INJECT bit 31, whose read mux input moves from the old
  # flag to the OR of the new ones (two NAND2 and a NOR2 of the spares)
  "u_csr.u_core_side.cross_rdata[31]",
]
reason = "release 2.1 turns spare cells into one armed flag a slice and moves the read of ECC_INJECT bit 31 onto them (the specification, section Release 2.1)"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60                       # the plan's 42 changed nets and room for 18 neighbours that the router moves

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[mode]]
name = "func"
sdc = ["constraints/stats_engine_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stats_engine_1200_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# Hardened slice, placed four times
[[macro]]
name = "stats_slice"
lef = "build/stats_slice_1200/abstract/stats_slice.lef"
gds = "build/stats_slice_1200/finish/stats_slice.gds"
lib = { slow = "build/stats_slice_1200/abstract/stats_slice_slow.lib", typical = "build/stats_slice_1200/abstract/stats_slice_typical.lib", fast = "build/stats_slice_1200/abstract/stats_slice_fast.lib" }

# Every port is driven and loaded like a short board trace with its buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode keeps the functional port delays.
[[timing.port]]
name = ["upd*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["exp_*"]
modes = ["shift"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name = ["csr_*"]
modes = ["shift"]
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
