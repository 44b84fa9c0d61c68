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

# Wiring and the supply mesh would hide the cells.
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$hidden $::env(PICTURE_FILE)
