# Release 1.1 on the released routed top: the new cones, the two new scan flops, their
# placement beside the register block, and incremental routing of the nets that changed

set timing_corners {slow fast}
source flow/stats_engine/setup.tcl
set ::clock_tree_built 1
set released build/stats_engine/final/$design.odb
set stage_root $::env(ECO_ROOT)
file mkdir $stage_root/edit $stage_root/final

read_db $released
set_top_routing_layers
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_constraints $sdc_file
set_wire_rc -clock -layer M5
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
global_route -start_incremental

# Nets whose pins change keep no wire, so that the router takes them up again
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] $net }
}

proc register_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name in the released design" }
  return $inst
}

# Scan twin of a synthesized flop, as the scan swap of the flow picks it
proc scan_master {master_name} {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    error "eco: $master_name is no flop with a scan twin"
  }
  for {set size $drive} {$size <= 4} {incr size} {
    set name SDF${edge}x${size}_ASAP7_75t_$flavour
    if {$name ni $::dont_use_cells && [$::db findMaster $name] ne "NULL"} { return [$::db findMaster $name] }
  }
  error "eco: no allowed scan flop for $master_name"
}

# New registers take clock and scan enable from the register of the next lower bit
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name kind data
  if {$kind ne "new"} continue
  if {[$block findInst $name] ne "NULL"} { error "eco: $name is already in the released design" }
  if {![regexp {^(.*)\[(\d+)\](\$.*)$} $name -> base bit suffix]} { error "eco: $name has no bit index" }
  set sibling [register_inst "$base\[[expr {$bit - 1}]\]$suffix"]

  # The name is written as the sibling's is, escaped brackets and all
  if {![regexp {^(.*\[)\d+(\\?\].*)$} [$sibling getName] -> head tail]} { error "eco: [$sibling getName] has no bit index" }
  set name $head$bit$tail
  set flop [odb::dbInst_create $block [scan_master $master_name] $name]
  foreach pin {CLK SE} {
    set net [[$sibling findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $block "eco_q_[llength $new_registers]"]
  [$flop findITerm QN] connect $output
  lassign [$sibling getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend new_registers $flop
}

# Cone inputs in the released design, found by register, port or pin
proc input_net {reference} {
  switch [lindex $reference 0] {
    net { return [dict get $::cone_nets [lindex $reference 1]] }
    reg {
      set net [[[register_inst [lindex $reference 1]] findITerm [lindex $reference 2]] getNet]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $reference 1]" }
      set net [$bterm getNet]
    }
    pin {
      set inst [[ord::get_db_block] findInst [lindex $reference 1]]
      if {$inst eq "NULL"} { error "eco: no instance [lindex $reference 1]" }
      set net [[$inst findITerm [lindex $reference 2]] getNet]
    }
    default { error "eco: unknown reference $reference" }
  }
  if {$net eq "NULL"} { error "eco: $reference is on no net" }
  touch $net
  return $net
}

# Gates of the new cones, each net made once
set cone_nets {}
foreach entry $eco_gates {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] eq "net" && ![dict exists $cone_nets [lindex $reference 1]]} {
      dict set cone_nets [lindex $reference 1] [odb::dbNet_create $block [lindex $reference 1]]
    }
  }
}
set new_gates {}
foreach entry $eco_gates {
  lassign $entry name master_name connections
  if {$master_name in $dont_use_cells} { error "eco: $master_name is not on the restricted list" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set gate [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$gate findITerm $pin] connect [input_net $reference]
  }
  lappend new_gates $gate
}

# Data inputs onto the new cones; the old cones are swept below
set old_data_nets {}
foreach entry $eco_registers {
  lassign $entry name master_name kind data
  set data_pin [[register_inst $name] findITerm D]
  set old [$data_pin getNet]
  if {$old ne "NULL"} {
    $data_pin disconnect
    lappend old_data_nets $old
  }
  $data_pin connect [input_net $data]
}

# Sweep: a gate that drives nothing goes, and then its inputs are looked at again
set removed {}
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set other [$iterm getNet]
      if {$other eq "NULL" || $other eq $net} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$other getITerms] {
          if {[$load isInputSignal]} { error "eco: [$inst getName] still drives [$other getName]" }
        }
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend ::removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      sweep $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach net $old_data_nets { sweep $net }

# A second output of a cone gate that nothing reads is left open
foreach net [dict values $cone_nets] {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads == 0} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_registers] registers and [llength $new_gates] gates added, [llength $removed] gates removed"

# New gates start at the mean place of the cells they connect to, a few rounds over
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      if {[[$neighbour getMaster] isBlock]} continue
      lappend places [$neighbour getLocation]
    }
  }
  return $places
}
foreach round {1 2 3 4} {
  foreach gate $new_gates {
    set places [connected_places $gate]
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $gate setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $gate setPlacementStatus PLACED
  }
}
foreach gate $new_gates {
  if {![$gate isPlaced]} { error "eco: [$gate getName] has no placed neighbour" }
}

# Legalize the new cells alone: every other cell is locked meanwhile
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_gates || $inst in $new_registers} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [concat $new_gates $new_registers] {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Scan: each new flop goes into its nearest flop's chain just ahead of it
proc nearest_scan_flop {flop} {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $::new_registers || [$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_registers {
  set next [nearest_scan_flop $flop]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $scan_net
  touch $scan_net
  puts "eco: [$flop getName] goes into the scan chain ahead of [$next getName]"
}

# Edited design, before routing
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched_nets] nets to route"
set channel [open $stage_root/edit/changes.txt w]
puts $channel "added registers: [lmap inst $new_registers { $inst getName }]"
puts $channel "added gates: [lmap inst $new_gates { list [$inst getName] [[$inst getMaster] getName] }]"
puts $channel "removed gates: $removed"
puts $channel "rerouted nets: [lsort [dict keys $touched_nets]]"
close $channel
save_stage edit

global_route -end_incremental -congestion_report_file $stage_root/edit/congestion.rpt
detailed_route -output_drc $stage_root/final/drc.rpt -verbose 1

# Fill and supplies, as the release did
filler_placement [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
global_connect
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

# Slack at every pin of the new and changed registers; the new cones carry no repair,
# so a miss here stops the run
set channel [open $stage_root/final/eco_registers.rpt w]
set worst {}
foreach inst [lmap entry $eco_registers { register_inst [lindex $entry 0] }] {
  foreach pin {D SI} {
    set sta_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} [$inst getName]]/$pin"]
    if {[llength $sta_pin] != 1} { error "eco: no timing pin [$inst getName]/$pin" }
    foreach {check kind} {setup max hold min} {
      set slack [get_property $sta_pin slack_$kind]
      puts $channel [format "%-50s %-3s %-5s %8.1f" [$inst getName] $pin $check $slack]
      if {$slack < 0} { lappend worst "[$inst getName]/$pin $kind $slack" }
    }
  }
}
close $channel
if {[llength $worst]} { error "eco: negative slack at [join $worst {, }]" }
