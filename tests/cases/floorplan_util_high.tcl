# Writes the placement of a routed slice without its wires, nets, pins and fill, with
# the instances renumbered, as a bad input for the floorplan check's utilization window.
# tests/cases/floorplan_util_high.def.gz was written from the routed slice of commit
# cf78218 (128.52 x 76.80 um, 53.3%). Run with CASE_DEF and CASE_OUT, then gzip -n.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(CASE_DEF)
set block [ord::get_db_block]

foreach net [$block getNets] {
  odb::dbNet_destroy $net
}
foreach bterm [$block getBTerms] {
  odb::dbBTerm_destroy $bterm
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst }
}

# Macros keep their names, which carry the bank, copy and deep indices
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst rename "c[incr index]"
}
write_def $::env(CASE_OUT)
