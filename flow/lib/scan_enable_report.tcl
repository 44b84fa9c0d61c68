# Scan enable tree at one corner: delay from the scan_en pin to every SE pin of a scan
# flop, every test enable of a clock gate and, at the top, every slice's scan_en pin, and
# the setup and hold slack there under the scan enable mode's constraints
# (REPORT_DESIGN, REPORT_DB, REPORT_SPEF, REPORT_SDC, REPORT_CORNER slow or fast)
set design $::env(REPORT_DESIGN)
set corner $::env(REPORT_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/lib/stage.tcl

if {$design eq "stats_slice"} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
} else {
  # Release 3.0's top, with its own slice views of this corner
  set timing_corners [list $corner]
  source flow/lib/low_power.tcl
  source flow/lib/grade.tcl
  lp_extend_grade_map
  grade_source flow/stats_engine/setup.tcl
}
read_db $::env(REPORT_DB)
source $platform_dir/setRC.tcl
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)

# The enable's own arrival at the pin, which the endpoint arrivals count from
set enable [sta::find_pin scan_en]
if {$enable eq "NULL" || $enable eq ""} { error "no scan_en port" }
set max_corner [expr {$corner eq "slow"}]
proc arrival {pin} {
  if {$::max_corner} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}
set start [arrival $enable]

# Endpoints by kind
set kinds {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "stats_slice"} {
    set kind "slice scan_en pin"
  } elseif {[string match ICG* $master]} {
    set kind "clock gate test enable"
  } elseif {[get_property $pin lib_pin_name] eq "SE"} {
    set kind "scan flop SE"
  } else {
    set kind "other ([get_property $pin lib_pin_name] of $master)"
  }
  set delay [expr {[arrival $pin] - $start}]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [list 0 $delay $delay $setup $hold]
  }
  lassign [dict get $kinds $kind] count low high worst_setup worst_hold
  dict set kinds $kind [list [incr count] [expr {min($low, $delay)}] [expr {max($high, $delay)}] \
    [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
}
if {[dict size $kinds] == 0} { error "scan_en reaches no timing endpoint under $::env(REPORT_SDC)" }

puts [format "scan_en tree of %s at %s, %s delay from the pin" $design $corner [expr {$max_corner ? "latest" : "earliest"}]]
dict for {kind figures} $kinds {
  lassign $figures count low high worst_setup worst_hold
  puts [format "enable %-24s %5d pins  delay %6.1f to %6.1f ps  worst slack setup %8.1f hold %6.1f ps" \
    $kind $count $low $high $worst_setup $worst_hold]
}
