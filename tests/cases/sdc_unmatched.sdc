# Functional constraints plus a delay on a port that the slice does not have
source constraints/stats_slice_func.sdc
set_input_delay -clock core_clk 100 [get_ports upd_priority]
