# The worst setup endpoints of one level, timed at the slow corner against a given SDC,
# one line a path: slack, startpoint, endpoint and the instances that the path crosses,
# each as name:cell.
# PATHS_LEVEL slice times the slice alone (its netlist and parasitics); top times the top
# flat with its four slices. The path classes are assigned by flow/lib/path_classes.py.

proc fail {text} {
  puts "worst paths: $text"
  exit 1
}

foreach name {FLOW_HOME PATHS_LEVEL PATHS_SDC PATHS_SLICE_NETLIST PATHS_SLICE_SPEF PATHS_OUT PATHS_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set level $::env(PATHS_LEVEL)
if {$level ni {slice top}} { fail "PATHS_LEVEL must be slice or top" }
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set files [list $::env(PATHS_SDC) $::env(PATHS_SLICE_NETLIST) $::env(PATHS_SLICE_SPEF)]
if {$level eq "top"} {
  foreach name {PATHS_TOP_NETLIST PATHS_TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    lappend files $::env($name)
  }
}
foreach file $files {
  if {![file readable $file]} { fail "cannot read $file" }
}

foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef

read_verilog $::env(PATHS_SLICE_NETLIST)
if {$level eq "slice"} {
  link_design stats_slice
  read_spef $::env(PATHS_SLICE_SPEF)
} else {
  read_verilog $::env(PATHS_TOP_NETLIST)
  if {![link_design -hier -no_black_boxes stats_engine]} { fail "the netlists do not link" }
  read_spef $::env(PATHS_TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(PATHS_SLICE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Many paths per group, so that the worst endpoints of every clock group are among them;
# one path an endpoint.
set count $::env(PATHS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count [expr {$count * 4}] -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} { fail "no paths found" }
set channel [open $::env(PATHS_OUT) w]
puts $channel "# level $level, SDC $::env(PATHS_SDC), slow corner, propagated clocks"
puts $channel "# slack_ps\tstartpoint\tendpoint\tinstance:cell ..."
set written 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set instances {}
  foreach point [get_property $path points] {
    set pin [$point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst "[get_full_name $cell]:[get_property $cell ref_name]"
    if {[lindex $instances end] ne $inst} { lappend instances $inst }
  }
  puts $channel [format "%.1f\t%s\t%s\t%s" $slack $start $end [join $instances " "]]
  incr written
}
close $channel
puts "worst paths: $written endpoints written to $::env(PATHS_OUT)"
