# stats_slice layout: libraries and settings shared by every stage

set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_slice
set sdc_file constraints/stats_slice_func.sdc

source flow/lib/stage.tcl
source flow/lib/scan.tcl

# Slow corner libraries, all three threshold voltages, and the counter macro
foreach flavour {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Restricted list and the flow's own exclusions
set dont_use_cells {}
foreach list_file {build/lib/restricted_dont_use.txt build/lib/flow_dont_use.txt} {
  set channel [open $list_file]
  set cells [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $cells] == 0} { error "$list_file is empty" }
  lappend dont_use_cells {*}$cells
}
# Names of flavours that are not loaded here (SRAM, multi-bit) are left out quietly.
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells { string cat */ $cell }]]

