# Slow and fast corners with the dont-use lists, for the stages from the clock tree on

define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${suffix}_nldm_211120.lib.gz
  }
}

# Counter macro
# It has one typical view, which the SDC derates. The timer keeps one library of a
# name, so the fast corner reads a copy under another library name.
set macro_view $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner slow $macro_view
set channel [open $macro_view]
set text [read $channel]
close $channel
if {![regsub {library\s*\(\s*fakeregfile_128x64\s*\)} $text {library (fakeregfile_128x64_fast)} text]} {
  error "$macro_view has no library fakeregfile_128x64"
}
file mkdir build/lib/views
set channel [open build/lib/views/fakeregfile_128x64_fast.lib w]
puts -nonewline $channel $text
close $channel
read_liberty -corner fast build/lib/views/fakeregfile_128x64_fast.lib

# Restricted list and the flow's own exclusions
set dont_use_cells {}
foreach list_file {build/lib/restricted_dont_use.txt build/lib/flow_dont_use.txt} {
  set channel [open $list_file]
  set cells [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $cells] == 0} { error "$list_file is empty" }
  lappend dont_use_cells {*}$cells
}
set_dont_use [get_lib_cells -quiet [lmap cell $dont_use_cells { string cat */ $cell }]]

# Loads a saved stage with both corners. The fast RVT library carries an unconditional
# XOR arc that the slow one lacks, and the timer says so when it first times the fast
# corner. A first estimate takes those notices before the constraint check reads its own.
proc load_corner_stage {stage sdc_file} {
  read_db $::stage_root/$stage/$::design.odb
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  if {$stage ni {floorplan grid pins global_place place}} {
    set ::clock_tree_built 1
  }
  read_constraints $sdc_file
}
