# Copies the top's DEF with u_slice1 moved 5 um north, which widens the west channel
# past 12 um. The channel check must refuse the copy. Run with CASE_DEF, CASE_SLICE_LEF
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

set slice [[ord::get_db_block] findInst u_slice1]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation $x [expr {$y + 5000}]
write_def $::env(CASE_OUT)
