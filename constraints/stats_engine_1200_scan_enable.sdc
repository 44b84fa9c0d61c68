# stats_engine, scan enable timing, 1.2 GHz speed grade (ps, fF)
# Shift mode's clocks and port delays with scan_en left free

# core_clk and reg_clk at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The counter, FIFO and profile macros have a typical view only, so they carry a 10%
# derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# The functional and shift modes hold scan_en at 0 and 1, so neither times a path from
# it. Here it is left free, and its tree to the SE pin of every scan flop and the test
# enable of every clock gate, in the spine and through the four slices, is timed at the
# shift rate. Both the data and the scan input of each flop are timed as well, which the
# other two modes already cover.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Functional ports keep their functional delays
set update_inputs [get_ports {upd*_valid upd*_id* upd*_class* upd*_length*}]
set_input_delay {*}$core_outside -max 375 $update_inputs
set_input_delay {*}$core_outside -min 0 $update_inputs
set_output_delay {*}$core_outside -max 375 [get_ports upd*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports upd*_ready]
set_input_delay {*}$core_outside -max 416 [get_ports exp_tready]
set_input_delay {*}$core_outside -min 0 [get_ports exp_tready]
set export_outputs [get_ports {exp_tvalid exp_tdata* exp_tlast}]
set_output_delay {*}$core_outside -max 416 $export_outputs
set_output_delay {*}$core_outside -min 0 $export_outputs
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$reg_outside -max 3200 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set register_outputs [get_ports {csr_ack csr_rdata* csr_error csr_irq}]
set_output_delay {*}$reg_outside -max 3200 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan ports, a fifth of the period. Chains 0 to 19 are clocked by core_clk and chain 20
# by reg_clk.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[20]}]

# The enable also reaches chain 20 and the clock gates of the register domain, so it
# counts from reg_clk as well. Each flop then has a launch on its own clock, and the
# crossing bounds below take the other.
set_input_delay {*}$reg_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$reg_outside -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[20]}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside 0 [get_ports reg_rst_n]

# Both reset pins are asynchronous and enter through a synchronizer in their own domain.
# The wire to the first stage is bounded to one core period and has no hold check. The
# zero input delays above only give the bound a start.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Clock domain crossings
# The two clocks stay asynchronous while shifting. Paths between them keep the same
# bound as in functional mode, one core period, and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
