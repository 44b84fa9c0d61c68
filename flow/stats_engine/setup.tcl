# stats_engine layout: libraries and settings shared by every stage

set design stats_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_engine
set sdc_file constraints/stats_engine_func.sdc
set slice_views build/stats_slice/abstract

source flow/lib/stage.tcl
source flow/lib/scan.tcl

# Slow corner libraries, the spine's macros and the slice's own timing view
foreach flavour {RVT LVT SLVT} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_liberty $slice_views/stats_slice_slow.lib

# Restricted list and the flow's own exclusions
set dont_use_cells {}
foreach list_file {build/lib/restricted_dont_use.txt build/lib/flow_dont_use.txt} {
  set channel [open $list_file]
  set cells [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $cells] == 0} { error "$list_file is empty" }
  lappend dont_use_cells {*}$cells
}
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells { string cat */ $cell }]]

# Routing layers
# M8 and M9 carry only the supply mesh. Over a slice only one M6 track in three is the
# top's, so two thirds of M6 are taken out there. The slice's abstract shows no M6 until
# the slice is routed.
set signal_layers M2-M7
proc set_top_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_global_routing_layer_adjustment M2-M7 0.2
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "stats_slice"} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }] \
      -layer M6 -adjustment 0.67
  }
}

# Reserved M6 tracks over a slice, in nm from the slice's own origin
set reserved_offset 144
set reserved_period 192
