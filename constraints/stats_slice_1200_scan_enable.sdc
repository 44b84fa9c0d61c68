# stats_slice, scan enable timing, 1.2 GHz speed grade (ps, fF)
# Shift mode's clock and port delays with scan_en left free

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

# The functional and shift modes hold scan_en at 0 and 1, so neither times a path from
# it. Here it is left free, and its tree to the SE pin of every scan flop and the test
# enable of every clock gate is timed at the shift rate. Both the data and the scan input
# of each flop are timed as well, which the other two modes already cover.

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
