# Netlist and estimated parasitics of a placed database (VIEW_DB, VIEW_NETLIST, VIEW_SPEF)

foreach name {FLOW_HOME VIEW_DB VIEW_NETLIST VIEW_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file readable $::env(VIEW_DB)]} { error "cannot read $::env(VIEW_DB)" }

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
# The top reads the slice's slow timing view (VIEW_BLOCK_LIB).
if {[info exists ::env(VIEW_BLOCK_LIB)] && $::env(VIEW_BLOCK_LIB) ne ""} {
  read_liberty $::env(VIEW_BLOCK_LIB)
}

read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl
file mkdir [file dirname $::env(VIEW_NETLIST)] [file dirname $::env(VIEW_SPEF)]
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
write_verilog $::env(VIEW_NETLIST)
