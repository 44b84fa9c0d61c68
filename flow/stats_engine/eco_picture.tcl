# Placement picture of the release 1.1 top, its ECO cells apart, and a close view of
# the register block that holds them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef build/stats_slice/abstract/stats_slice.lef
read_def $::env(PICTURE_DEF)

source flow/lib/picture_view.tcl

# The ECO's cells first, so that they keep their own colour
set units {
  "release 1.1 cells" lime      {{^eco_cell_} {^u_csr\.u_core_regs\.irq_status\\?\[3\\?\]} {^u_csr\.u_core_regs\.irq_enable\\?\[3\\?\]}}
  "port stages"     cyan      {{^g_pipe\[\d\]\.u_port\.} {^g_pipe\[\d\]\.u_spine\.}}
  "profile lookups" yellow    {{^g_pipe\[\d\]\.u_lookup\.} {^u_profile_access\.} {^u_profile_sweep\.}}
  "crossbar"        orange    {{^g_pipe\[\d\]\.u_route\.}}
  "export merge"    magenta   {{^u_export_merge\.}}
  "export FIFO"     pink      {{^u_export_fifo\.}}
  "export output"   green     {{^u_export_output\.}}
  "register port"   red       {{^u_csr\.}}
  "command, epoch"  turquoise {{^u_command\.} {^u_epoch\.} {^u_core_reset\.} {^u_reg_reset\.}}
}

save_layout_picture stats_engine $units

# Close view: the ECO cells lime and the register port's named cells red, with 12 um
# around the ECO cells
proc draw_close_view {} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[string match eco_cell_* $name] || [string match {*irq_*\[3\]*} $name]} {
      gui::highlight_inst [$inst getName] [lindex [dict get $::highlight_colours lime] 0]
      set inst_box [$inst getBBox]
      set corners [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    } elseif {[string match u_csr.* $name]} {
      gui::highlight_inst [$inst getName] [lindex [dict get $::highlight_colours red] 0]
    }
  }
  if {$box eq ""} { error "no ECO cell in $::env(PICTURE_DEF)" }
  common_display_controls
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin 12.0
  set area [list [expr {[lindex $box 0] / $microns - $margin}] [expr {[lindex $box 1] / $microns - $margin}] \
    [expr {[lindex $box 2] / $microns + $margin}] [expr {[lindex $box 3] / $microns + $margin}]]
  save_image -resolution [expr {([lindex $area 2] - [lindex $area 0]) / 900.0}] -area $area $::env(PICTURE_CLOSE_FILE)
  puts "picture: close view of the ECO cells, $area um"
}
gui::show draw_close_view false
