source flow/stats_slice/setup.tcl
load_stage global_place $sdc_file
set_routing_layers -signal M2-M6 -clock M2-M6
# The router counts M6 capacity from its track grid, which already lacks the top's tracks.
set_global_routing_layer_adjustment M2-M6 0.2

# Electrical repair
# The fanout limit also gives the scan enable and the reset their buffer trees.
estimate_parasitics -placement
set_max_fanout 24 [current_design]
buffer_ports
repair_design
detailed_placement

# Setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# Congestion
file mkdir $stage_root/place
global_route -congestion_report_file $stage_root/place/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

save_stage place
report_stage place
