# Layout picture of a saved stage of the top, from its DEF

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

# Units in the order of the data flow, with the gui colour of each
set units {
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
