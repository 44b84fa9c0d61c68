# GDS of the finished top with the kit's cell layouts, under the platform's layer map

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(GDS_DATABASE)
write_gds -tech $platform_dir/KLayout/asap7.lyt \
  -cells [lmap flavour {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }] \
  -allow_empty {^(fakeram7_256x32|fakeregfile_128x64|stats_slice)$} \
  $::env(GDS_FILE)
