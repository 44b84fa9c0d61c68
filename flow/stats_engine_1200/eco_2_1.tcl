# Release 2.1 on release 2.0's routed top: spare cells become one armed flag a slice,
# and the read of ECC_INJECT bit 31 moves onto their OR. Only wires and vias change.

set timing_corners {slow fast}
source flow/lib/grade.tcl
lappend grade_path_map {build/stats_engine_1200\M} build/eco21/stats_engine
grade_source flow/stats_engine/setup.tcl
set ::clock_tree_built 1
file mkdir $stage_root/edit $stage_root/final

read_db build/stats_engine_1200/final/$design.odb
set_top_routing_layers
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_constraints $sdc_file
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# Spare clusters of the flags, one beside each slice's corner of the spine, and of the OR
# (the specification, section Release 2.1)
set flag_clusters {0 spare_04 1 spare_12 2 spare_07 3 spare_15}
set pair_gates {spare_08_nand2 spare_11_nand2}
set or_gate spare_11_nor2

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in release 2.0's top" }
  return $inst
}

# The spare gates are dont-touch against repair. Each one used is freed for its edit
# and held again afterwards.
set freed {}
proc free_inst {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::freed $inst
  }
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is on no net" }
  return $net
}

# A net that loses a pin, and every new net, is routed again from scratch. A net that
# only gains a pin keeps its wires, and the router adds the branch, so that the long
# nets to the slices' pins keep their upper layers.
set touched_nets {}
set grown_nets {}
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}
proc grow {net} {
  dict set ::grown_nets [$net getName] $net
}

# A spare input leaves its tie cell for the given net. Anything else on the pin stops
# the run, since only tied spare inputs and the one read pin may be moved.
set joins {}
proc join_pin {inst_name pin net} {
  set inst [find_inst $inst_name]
  free_inst $inst
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {[string match spare_* $inst_name] && ($old eq "NULL" || ![string match spare_*_tie_lo [$old getName]])} {
    error "eco: $inst_name/$pin is not tied off"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  grow $net
  lappend ::joins [list $inst_name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A spare gate's open output gets a net of its own
proc output_net {inst_name pin} {
  set inst [find_inst $inst_name]
  free_inst $inst
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { error "eco: output $inst_name/$pin is already connected" }
  set net [odb::dbNet_create [ord::get_db_block] eco21_$inst_name]
  $iterm connect $net
  touch $net
  return $net
}

# The read pin: the one load of the old flag that is neither its own next-state gate
# nor the next scan input
set old_flag [find_inst {u_csr.u_core_regs.inject_armed$_DFFE_PP_}]
set old_output [[$old_flag findITerm QN] getNet]
set old_next [[[$old_flag findITerm D] getNet] getITerms]
set next_gates [lmap iterm $old_next { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
set read_pins {}
foreach iterm [$old_output getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $next_gates} continue
  lappend read_pins $iterm
}
if {[llength $read_pins] != 1} { error "eco: the old flag has [llength $read_pins] read pins, not one" }
set read_pin [lindex $read_pins 0]
set read_inst [[$read_pin getInst] getName]
set read_term [[$read_pin getMTerm] getName]
puts "eco: ECC_INJECT bit 31 is read at $read_inst/$read_term from [$old_output getName]"

# One flag a slice
# flag D = reset_n & (arm | ~(done & ~arm_last | ~flag)), built as AO21, INV and OA21.
# The flag flop stores the flag and the sent flop the arm of the cycle before, so their
# QN outputs give ~flag and ~arm_last.
foreach {slice cluster} $flag_clusters {
  set arm [pin_net u_slice$slice inject_valid]
  set done [pin_net u_slice$slice inject_done]
  set reset_n [pin_net u_slice$slice core_rst_n]
  set flag_n [pin_net ${cluster}_sdfh0 QN]
  set sent_n [pin_net ${cluster}_sdfh1 QN]

  join_pin ${cluster}_sdfh1 D $arm
  join_pin ${cluster}_ao21 A1 $done
  join_pin ${cluster}_ao21 A2 $sent_n
  join_pin ${cluster}_ao21 B $flag_n
  set stale [output_net ${cluster}_ao21 Y]
  join_pin ${cluster}_inv A $stale
  set kept [output_net ${cluster}_inv Y]
  join_pin ${cluster}_oa21 A1 $arm
  join_pin ${cluster}_oa21 A2 $kept
  join_pin ${cluster}_oa21 B $reset_n
  join_pin ${cluster}_sdfh0 D [output_net ${cluster}_oa21 Y]
}

# Their OR, inverted, onto the read pin; the old flag keeps its place and drives nothing
lassign [dict values $flag_clusters] cluster0 cluster1 cluster2 cluster3
lassign $pair_gates low_pair high_pair
join_pin $low_pair A [pin_net ${cluster0}_sdfh0 QN]
join_pin $low_pair B [pin_net ${cluster1}_sdfh0 QN]
join_pin $high_pair A [pin_net ${cluster2}_sdfh0 QN]
join_pin $high_pair B [pin_net ${cluster3}_sdfh0 QN]
join_pin $or_gate A [output_net $low_pair Y]
join_pin $or_gate B [output_net $high_pair Y]
join_pin $read_inst $read_term [output_net $or_gate Y]

foreach inst $freed { $inst setDoNotTouch 1 }
if {[llength [$block getInsts]] != $start_cells} { error "eco: the cell count changed" }

# Hold and setup at the new pins before routing
proc report_pins {file pins} {
  set channel [open $file w]
  set misses {}
  foreach pin $pins {
    set sta_pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $pin]]
    if {[llength $sta_pin] != 1} { error "eco: no timing pin $pin" }
    foreach {check kind} {setup max hold min} {
      set slack [get_property $sta_pin slack_$kind]
      puts $channel [format "%-44s %-5s %8.1f" $pin $check $slack]
      if {$slack < 0} { lappend misses "$pin $check $slack" }
    }
  }
  close $channel
  return $misses
}
set capture_pins {}
foreach {slice cluster} $flag_clusters { lappend capture_pins ${cluster}_sdfh0/D ${cluster}_sdfh1/D }
set read_capture [get_pins -of_objects [get_cells {u_csr.u_core_side.cross_rdata[31]*}] -filter "direction == input && name == D"]
if {[llength $read_capture] != 1} { error "eco: no single capture register of read data bit 31" }
lappend capture_pins [get_full_name $read_capture]
estimate_parasitics -placement
report_pins $stage_root/edit/eco_pins.rpt $capture_pins

# Edited design, then the changed nets routed again
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $stage_root/edit/changes.txt w]
puts $channel "# spare pin, net before, net after"
foreach join $joins { puts $channel [join $join \t] }
puts $channel "# nets routed again"
foreach name [lsort [dict keys $touched_nets]] { puts $channel $name }
puts $channel "# nets that keep their wires and gain a branch"
foreach name [lsort [dict keys $grown_nets]] {
  if {![dict exists $touched_nets $name]} { puts $channel $name }
}
close $channel
puts "eco: [llength $joins] pins joined, [dict size $touched_nets] nets routed again, [dict size $grown_nets] nets with a new branch"
save_stage edit

# New wires stay on M2 to M4, the slices' pin layer, so that M5 and above keep their masks.
set_routing_layers -signal M2-M4 -clock $signal_layers
global_route -end_incremental -congestion_report_file $stage_root/edit/congestion.rpt
detailed_route -output_drc $stage_root/final/drc.rpt -verbose 1

check_placement -verbose
check_supplies
save_stage final
write_verilog $stage_root/final/$design.v
write_verilog -include_pwr_gnd $stage_root/final/${design}_supplies.v
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_root/final/$design.spef
report_stage final
report_corners final
report_clock_skew -digits 1 > $stage_root/final/clock_skew.rpt

# The new cells carry no repair, so a miss at their pins stops the run
set misses [report_pins $stage_root/final/eco_pins.rpt $capture_pins]
if {[llength $misses]} { error "eco: negative slack at [join $misses {, }]" }
