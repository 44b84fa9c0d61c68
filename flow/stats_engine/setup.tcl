# stats_engine layout: libraries and settings shared by every stage

set design stats_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_root build/stats_engine
set sdc_file constraints/stats_engine_func.sdc
set slice_views build/stats_slice/abstract

source flow/lib/stage.tcl
source flow/lib/scan.tcl

# Libraries by corner: the cells, the spine's macros and the slice's own timing view
# Placement times the slow corner alone. The clock tree and later stages set
# timing_corners to {slow fast} before this file, so that hold is repaired at FF too.
# The macros have a typical view only, which the derate in the constraints covers. A
# library is read once a session, so with several corners each corner reads a run-time
# copy of it under a name of its own.
proc macro_view {lib_file corner} {
  if {[llength $::timing_corners] == 1} { return $lib_file }
  set name [file rootname [file tail $lib_file]]
  set copy $::stage_root/views/${name}_$corner.lib
  file mkdir [file dirname $copy]
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regsub "library\\s*\\(\\s*$name\\s*\\)" $text "library (${name}_$corner)" text]} {
    error "$lib_file does not name its library $name"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

if {![info exists timing_corners]} { set timing_corners slow }
if {[llength $timing_corners] > 1} { define_corners {*}$timing_corners }
foreach corner $timing_corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  set corner_option [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavour {RVT LVT SLVT} {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty {*}$corner_option [macro_view $platform_dir/lib/NLDM/fakeregfile_128x64.lib $corner]
  read_liberty {*}$corner_option [macro_view $platform_dir/lib/NLDM/fakeram7_256x32.lib $corner]
  read_liberty {*}$corner_option $slice_views/stats_slice_$corner.lib
}

# Loads a stage for timing at every corner. Parasitics are estimated once before the
# constraints are read. That links the corners' views to the design and brings out
# their warnings ahead of the constraint check, which would count them as faults.
proc load_corner_stage {stage} {
  read_db $::stage_root/$stage/$::design.odb
  set_top_routing_layers
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  read_constraints $::sdc_file
  set_wire_rc -clock -layer M5
}

# Setup and hold at each corner, one line each, beside the stage's own reports
proc report_corners {stage} {
  set channel [open $::stage_root/$stage/corners.rpt w]
  foreach corner $::timing_corners {
    set line [format "%-5s setup %7.1f tns %9.1f hold %7.1f tns %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $channel $line
    puts "$stage: $line"
  }
  close $channel
}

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
# top's. The routed slice's abstract covers the other two, and until it is routed two
# thirds of M6 are taken out there for global routing.
set signal_layers M2-M7
proc set_top_routing_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
  set_global_routing_layer_adjustment M2-M7 0.2
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [[[ord::get_db] findMaster stats_slice] getObstructions] {
    if {[$obstruction getTechLayer] eq $m6} return
  }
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
