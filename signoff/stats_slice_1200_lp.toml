# Statistics slice partition, release 3.0 (the 1.2 GHz grade with gated macro clocks):
# implementation settings on top of release 3.0's locked limits.
include = ["signoff/stats_slice_1200_lp.limits.toml", "signoff/stats_slice_power.toml"]
design = "designs/stats_slice_1200_lp.json"

[files]
synth = "build/lp/synth/stats_slice/synth.v"
def = "build/stats_slice_1200_lp/finish/stats_slice.def"
gds = "build/stats_slice_1200_lp/finish/stats_slice.gds"

# Release 3.0 drops into the chip's floorplan in place of release 2.1.
[frozen]
start = "build/stats_slice_1200/finish/stats_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 keeps release 2.0's slice outline, pins and pin order (the specification, section Release 3.0)"

[[mode]]
name = "func"
sdc = ["constraints/stats_slice_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stats_slice_1200_shift.sdc"]

# Shift mode with scan_en free, which times the enable's own tree
[[mode]]
name = "scan_enable"
sdc = ["constraints/stats_slice_1200_scan_enable.sdc"]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_enable"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Every port is driven and loaded like a spine wire of about 30 um with its buffer.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Spine interface budgets, at release 1.0's shares of the period: the top takes 40% of
# it ahead of a slice input and 45% after an output, so the slice keeps 470 ps and
# 428 ps for its side. The two shift-rate modes keep the same delays.
[[timing.port]]
name = ["core_rst_n", "upd_*", "cmd_*", "inject_valid", "inject_bank", "inject_entry", "inject_double", "epoch_swap", "rec_credit"]
modes = ["func", "shift", "scan_enable"]
input_ns = [0.020, 0.333]

[[timing.port]]
name = ["credit_return", "rsp_*", "inject_done", "ecc_*", "rec_valid", "rec_data", "init_done"]
modes = ["func", "shift", "scan_enable"]
output_ns = [0.0, 0.375]

# Scan ports get a fifth of the period in each mode.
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

# Scan is stitched in layout. The RTL ties scan_out low and leaves scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched by location after global placement"

# The grade has release 1.0's outline, grid and pins, so the slice is fed at the same
# points as release 1.0's (signoff/stats_slice_power.toml).
