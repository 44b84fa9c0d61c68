# Close view of the release 2.1 ECO on the top's spine: the spares that it takes, the
# nets that it joins or routes again, the free spares, and every other cell grey

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(PICTURE_SLICE_LEF)
read_def $::env(PICTURE_DEF)

source flow/lib/picture_view.tcl

# Changed nets, as the wire report lists them
set channel [open $::env(PICTURE_NETS)]
set changed_nets {}
foreach line [split [read $channel] \n] {
  if {[llength $line] > 0} { lappend changed_nets [lindex $line 0] }
}
close $channel
if {[llength $changed_nets] == 0} { error "no changed net in $::env(PICTURE_NETS)" }

proc draw_eco_view {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set used {}
  set box {}
  foreach net_name $::changed_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name in $::env(PICTURE_DEF)" }
    gui::highlight_net $net_name [lindex [dict get $::highlight_colours cyan] 0]
    if {[string match spare_*_tie_lo $net_name]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] && [$iterm isInputSignal]} {
        dict set used [$inst getName] $inst
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name]} {
      set colour [expr {[string match *_sdfh* $name] ? "red" : "lime"}]
      set inst_box [$inst getBBox]
      set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    } elseif {[string match spare_* $name]} {
      set colour yellow
    } elseif {[[$inst getMaster] isBlock]} {
      set colour blue
    } else {
      continue
    }
    gui::highlight_inst $name [lindex [dict get $::highlight_colours $colour] 0]
  }
  puts "picture: [dict size $used] used spares, [llength $::changed_nets] changed nets"

  common_display_controls
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  set margin 8.0
  set area [list [expr {[lindex $box 0] / $microns - $margin}] [expr {[lindex $box 1] / $microns - $margin}] \
    [expr {[lindex $box 2] / $microns + $margin}] [expr {[lindex $box 3] / $microns + $margin}]]
  save_image -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 900.0}] -area $area $::env(PICTURE_FILE)
  puts "picture: used spares (lime gates, red flops), free spares yellow, changed nets cyan, $area um"
}
gui::show draw_eco_view false
