# Leakage of both levels by threshold voltage at one corner, from the Liberty views:
# the top and its four slices as one design, each leaf cell's leakage summed by its
# flavour (RVT, LVT, SLVT), with the SRAM macros apart. Leakage does not depend on the
# workload, so no activity is read.

proc fail {text} {
  puts "leakage: $text"
  exit 1
}
foreach name {FLOW_HOME LEAK_CORNER LEAK_TOP_NETLIST LEAK_SLICE_NETLIST LEAK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(LEAK_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib
foreach file [list $::env(LEAK_SLICE_NETLIST) $::env(LEAK_TOP_NETLIST)] {
  if {![file readable $file]} { fail "cannot read $file" }
}
read_verilog $::env(LEAK_SLICE_NETLIST)
read_verilog $::env(LEAK_TOP_NETLIST)
if {![link_design -hier -no_black_boxes stats_engine]} { fail "the netlists do not link" }

set sums {}
set counts {}
set unknown {}
foreach inst [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} continue
  set name [get_full_name $lib_cell]
  if {[string match fake* $name]} {
    set class macros
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    set class [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    lappend unknown $name
    continue
  }
  set level [expr {[string match u_slice*/* [get_full_name $inst]] ? "slices" : "top"}]
  set leakage [lindex [sta::instance_power $inst [sta::cmd_corner]] 2]
  dict set sums $level $class [expr {[dict exists $sums $level $class] ? [dict get $sums $level $class] + $leakage : $leakage}]
  dict incr counts $level,$class
}
if {[llength $unknown] > 0} { fail "cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]" }

set channel [open $::env(LEAK_OUT) w]
puts $channel [format "# leakage at %s, uW, from %s and %s" $corner $::env(LEAK_TOP_NETLIST) $::env(LEAK_SLICE_NETLIST)]
puts $channel [format "%-7s %-7s %8s %12s" level flavour cells leakage_uw]
set total 0.0
foreach level {top slices} {
  foreach class {RVT LVT SLVT macros} {
    set value [expr {[dict exists $sums $level $class] ? [dict get $sums $level $class] * 1e6 : 0.0}]
    set count [expr {[dict exists $counts $level,$class] ? [dict get $counts $level,$class] : 0}]
    set total [expr {$total + $value}]
    puts $channel [format "%-7s %-7s %8d %12.2f" $level $class $count $value]
  }
}
puts $channel [format "%-7s %-7s %8s %12.2f" all all "" $total]
close $channel
puts "leakage: written to $::env(LEAK_OUT), [format %.1f $total] uW in all"
