# Copies the top's DEF with a supply strap across u_slice0 on one of the slice's own M6
# tracks, which the M6 reservation check must refuse. Run with CASE_DEF, CASE_SLICE_LEF
# and CASE_OUT.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(CASE_SLICE_LEF)
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
set slice [$block findInst u_slice0]
set box [$slice getBBox]
set y [expr {[$box yMin] + 16 + 10 * 192}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M6] [$box xMin] [expr {$y - 16}] [$box xMax] [expr {$y + 16}] STRIPE
write_def $::env(CASE_OUT)
