# Routed netlists of one level: a logical one without fillers and taps, which have no
# timing view, and one with every cell and the supply pins for LVS

set design $::env(VIEW_DESIGN)
read_db $::env(VIEW_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/${design}_supplies.v
