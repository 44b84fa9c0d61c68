# stats_slice layout, 1.2 GHz speed grade: pins
# Follows flow/stats_slice/pins.tcl of release 1.0. What differs: every pin is put where
# release 1.0's slice has it, shape for shape. The released script's trial
# placement follows the netlist, and on the grade's netlist it moved 394 pins and
# changed the order of 23.
source flow/lib/grade.tcl
grade_source flow/stats_slice/setup.tcl
load_stage grid $sdc_file

source flow/lib/copy_pins.tcl
copy_pins $::env(RELEASED_PINS)

save_stage pins
