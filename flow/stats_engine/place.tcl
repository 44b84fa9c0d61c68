source flow/stats_engine/setup.tcl
load_stage global_place $sdc_file
set_top_routing_layers

# Electrical repair
# The fanout limit also gives the scan enable and the reset fan-out their buffer trees.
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

# Congestion
file mkdir $stage_root/place
global_route -congestion_report_file $stage_root/place/congestion.rpt -allow_congestion
write_guides $stage_root/place/$design.guide
estimate_parasitics -global_routing

save_stage place
report_stage place
