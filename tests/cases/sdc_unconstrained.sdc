# The clock alone, so that no port has a delay
create_clock -name core_clk -period 952 [get_ports core_clk]
