# Liberty view of stats_engine at one corner, from the routed netlists of both levels
# and their extracted parasitics

source flow/views/corner.tcl
set views $::env(VIEWS_DIR)

# Both levels as one design
# The slices are linked from their routed netlist and parasitics, not from their own
# timing views, so that every arc runs through the real cells and wires as in the flat
# timing of the two levels. A model written over the slices' views missed the flat
# timing by up to 10 ps on the scan paths through a slice.
read_verilog $views/stats_slice.v
read_verilog $views/stats_engine.v
link_design -hier stats_engine
read_spef $views/stats_engine.spef
set slices [get_cells -filter "ref_name == stats_slice" *]
if {[llength $slices] != 4} { error "the top holds [llength $slices] slices, not 4" }
foreach slice $slices {
  read_spef -path [get_full_name $slice] $views/stats_slice.spef
}

# Functional constraints of this corner without the driving cell, which the model would
# count into every arc of an input
file mkdir $views/work
set sdc_file $views/work/stats_engine_func_${corner}_model.sdc
set channel [open $views/stats_engine_func_$corner.sdc]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} { error "no set_driving_cell line in stats_engine_func_$corner.sdc" }
set channel [open $sdc_file w]
puts -nonewline $channel [join $kept \n]
close $channel
read_sdc $sdc_file

set lib_file $views/stats_engine_$corner.lib
write_timing_model -library_name stats_engine_$corner $lib_file

# Header
set estimate [expr {$corner eq "typical" ? "which is this corner" : "so at this corner the view is an estimate"}]
set comment [expr {$corner eq "typical" ? "SRAM macros typical-only" : "estimate: SRAM macros typical-only"}]
set note [join [list \
  "/* stats_engine, functional mode, $corner corner ($conditions)." \
  "   Written from the routed netlists of the top and its four slices with their extracted" \
  "   parasitics, under the functional constraints resolved for this corner, without the" \
  "   driving cell. The setup and hold arcs include the constraints' derates (5% for" \
  "   on-chip variation, 10% on the macros). The delay arcs, from a clock to an output and" \
  "   through the clock tree, are nominal, so a timer that derates cell delays by 5%, as" \
  "   the constraints do, times the ports as the flat timing of the netlists does." \
  "   The bounds between core_clk and reg_clk are not part of the model." \
  "   The SRAM macros fakeregfile_128x64 and fakeram7_256x32 have typical figures only," \
  "   $estimate. */"] \n]
set channel [open $lib_file]
set text [read $channel]
close $channel
if {![regsub {\n(library\s*\([^)]*\)\s*\{\n\s*comment\s*:\s*)""} $text "\n$note\n\\1\"$comment\"" text]} {
  error "$lib_file has no library comment to fill"
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
puts "timing model: $lib_file, [regexp -all {\n\s*pin\s*\(} $text] pins, [regexp -all {timing_type\s*:\s*setup_rising} $text] setup arcs"
