# Map of the spare cells of one level of release 2.0, from its DEF: the spares in lime,
# the scan flops among them in red, every other cell grey

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
if {[info exists ::env(PICTURE_SLICE_LEF)] && $::env(PICTURE_SLICE_LEF) ne ""} { read_lef $::env(PICTURE_SLICE_LEF) }
read_def $::env(PICTURE_DEF)

source flow/lib/picture_view.tcl
set picture_by_name_only 1

set units {
  "spare scan flops" red  {{^spare_\d+_sdfh\d$}}
  "spare gates"      lime {{^spare_\d+_}}
}
save_layout_picture $::env(PICTURE_DESIGN) $units
