# stats_slice, scan shift mode, 1.2 GHz speed grade (ps, fF)
# Follows constraints/stats_slice_shift.sdc of release 1.0. What differs: the functional
# ports keep the grade's functional delays (333 ps in, 375 ps out); shift itself is
# unchanged at 100 MHz.

# core_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The counter macros have a typical view only, so they carry a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Functional ports keep their functional delays
set from_spine [get_ports {core_rst_n upd_* cmd_* inject_valid inject_bank inject_entry* inject_double epoch_swap rec_credit}]
set_input_delay {*}$core_outside -max 333 $from_spine
set_input_delay {*}$core_outside -min 20 $from_spine
set to_spine [get_ports {credit_return* rsp_* inject_done ecc_* rec_valid rec_data* init_done}]
set_output_delay {*}$core_outside -max 375 $to_spine
set_output_delay {*}$core_outside -min 0 $to_spine

# Scan ports, a fifth of the period
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
