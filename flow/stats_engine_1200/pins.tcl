# stats_engine layout, 1.2 GHz speed grade: pins
# Follows flow/stats_engine/pins.tcl of release 1.0. What differs: every pin is put
# where release 1.0's top has it, shape for shape, since the released script's
# trial placement follows the netlist.
source flow/lib/grade.tcl
grade_source flow/stats_engine/setup.tcl
load_stage grid $sdc_file

source flow/lib/copy_pins.tcl
copy_pins $::env(RELEASED_PINS)

save_stage pins
