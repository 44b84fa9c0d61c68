# Reads the constraint file named by CASE_SDC onto the floorplan, as every stage does.
source flow/stats_slice/setup.tcl
load_stage floorplan $::env(CASE_SDC)
