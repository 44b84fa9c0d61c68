source flow/stats_slice/setup.tcl
load_stage floorplan $sdc_file

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The grid stops at M5 and its straps are the slice's supply pins. An M6 strap wider
# than the minimum would cover tracks that the top reserves.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each counter macro draws 2.5 mW through the M5 straps that cross it. At a 5.4 um pitch
# only one or two of each net did, and they dropped 1.4% between the macros and the
# top's feed points, so the pitch is 2.7 um. The offset keeps every pair 0.5 um or more
# from the pin columns of the macros.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.41 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Counter macros
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps above.
define_pdn_grid -name counter_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid counter_macros -layers {M4 M5}

pdngen

check_supplies

save_stage grid
