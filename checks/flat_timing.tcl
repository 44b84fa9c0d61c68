# Flat timing of the top with its four slices, one mode and corner a session

proc fail {text} {
  puts "flat timing: $text"
  exit 1
}

foreach name {FLOW_HOME FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_PARASITICS FLAT_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set sdc_file constraints/stats_engine_$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} { set sdc_file $::env(FLAT_SDC) }
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $sdc_file] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Libraries of the corner, all three threshold voltages and the macros' typical views
foreach flavour {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Both levels as one design. The cells' LEF views let tap and filler cells link.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -hier -no_black_boxes stats_engine]} { fail "the netlists do not link" }

set channel [open $::env(FLAT_TOP_NETLIST)]
set slices [lmap {- name} [regexp -all -inline {\mstats_slice\s+(\S+)\s*\(} [read $channel]] { set name }]
close $channel
if {[llength $slices] != 4} { fail "the top holds [llength $slices] slices, not 4" }

# Parasitics of each level, the slice's once for every instance
lassign $parasitics top_spef slice_spef
foreach file [list $top_spef $slice_spef] {
  if {$file eq "" || ![file readable $file]} { fail "cannot read $file" }
}
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# Constraints, with the clocks as built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parasitics must cover every driver that has a load, tie cells aside.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially} $annotation -> partial]} { fail "no parasitic annotation report" }
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 0} continue
  lappend missing $name
}
puts "parasitics: [llength $missing] loaded drivers without them, $partial in part"
if {[llength $missing] > 0 || $partial > 0} {
  fail "parasitics miss [llength $missing] loaded drivers, such as [lrange $missing 0 4], and $partial in part"
}

# Slack
set figures {}
foreach {side limit} {setup -max hold -min} {
  with_output_to_variable text { report_worst_slack $limit -digits 1 }
  if {![regexp {(-?[0-9.]+)} $text -> worst]} { fail "no worst $side slack in '$text'" }
  with_output_to_variable text { report_tns $limit -digits 1 }
  if {![regexp {(-?[0-9.]+)} $text -> total]} { fail "no $side TNS in '$text'" }
  dict set figures $side [list $worst $total]
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

lassign [dict get $figures setup] setup_worst setup_total
lassign [dict get $figures hold] hold_worst hold_total
set pass [expr {$setup_worst >= 0 && $hold_worst >= 0}]
set line [format "%-5s %-2s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps   %s" \
  $mode $corner $setup_worst $setup_total $hold_worst $hold_total [expr {$pass ? "ok" : "MISS"}]]
set channel [open $::env(FLAT_RESULT) w]
puts $channel $line
close $channel
puts "flat timing: $line"
exit [expr {$pass ? 0 : 1}]
