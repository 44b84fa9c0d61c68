# Statistics slice partition: implementation settings on top of the locked limits.
include = ["signoff/stats_slice.limits.toml", "signoff/stats_slice_power.toml"]
design = "designs/stats_slice.json"

[files]
synth = "build/synth/stats_slice/synth.v"
def = "build/stats_slice/finish/stats_slice.def"
gds = "build/stats_slice/finish/stats_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/stats_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stats_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Every port is driven and loaded like a spine wire of about 30 um with its buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Spine interface budgets. Every slice input is launched by a register in the spine
# (T5, the command and injection registers, the record credit) and every output is
# captured by one. The top's share of an input is the spine register's clock to output
# and up to about 100 um of buffered spine wiring, so it gets 40% of the period. An
# output also needs the spine register's setup and, for the export merge, one arbiter
# decision, so it gets 45%. The slice keeps 542 ps and 492 ps for its side, where the
# S0 registers and the output registers stand beside the pins. The 20 ps minimum is
# less than any spine register's clock to output at the fast corner. Shift mode keeps
# the same delays.
[[timing.port]]
name = ["core_rst_n", "upd_*", "cmd_*", "inject_valid", "inject_bank", "inject_entry", "inject_double", "epoch_swap", "rec_credit"]
modes = ["func", "shift"]
input_ns = [0.020, 0.380]

[[timing.port]]
name = ["credit_return", "rsp_*", "inject_done", "ecc_*", "rec_valid", "rec_data", "init_done"]
modes = ["func", "shift"]
output_ns = [0.0, 0.430]

# Scan ports get a fifth of the period in each mode.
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

# Scan is stitched in layout. The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched by location after global placement"

# The IR drop is measured with the grid fed where the top's via stacks land on the M5
# straps of u_slice0 (signoff/stats_slice_power.toml, written by make slice-power-sources).
# The other slices see the same stacks shifted by their place under the M8 straps.
