# Read-back of the written constraints in the timer. On the top as sign-off times it,
# they must give the same slack as the project's constraints. On the netlists of both
# levels they must be read alone and leave nothing unconstrained.

source flow/views/corner.tcl
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set design_form $::env(VIEW_FORM)
set source_form $::env(VIEW_SDC)
set out_dir $views/readback
file mkdir $out_dir

if {$design_form eq "signed"} {
  read_liberty $::env(VIEW_SLICE_VIEWS)/stats_slice_$corner.lib
  read_db $::env(VIEW_DB)
  source $platform_dir/setRC.tcl
  read_spef $views/stats_engine.spef
} else {
  read_verilog $views/stats_slice.v
  read_verilog $views/stats_engine.v
  link_design -hier stats_engine
  read_spef $views/stats_engine.spef
  foreach slice [get_cells -filter "ref_name == stats_slice" *] {
    read_spef -path [get_full_name $slice] $views/stats_slice.spef
  }
}

if {$source_form eq "project"} {
  set ::clock_tree_built 1
  if {[info exists ::env(VIEW_CONSTRAINTS)] && $::env(VIEW_CONSTRAINTS) ne ""} {
    read_sdc $::env(VIEW_CONSTRAINTS)_$mode.sdc
  } else {
    read_sdc constraints/stats_engine_$mode.sdc
  }
} else {
  read_sdc $views/stats_engine_${mode}_$corner.sdc
}
with_output_to_variable report { check_setup -verbose }
set problems [join [lsearch -all -inline -not -regexp [split $report \n] {^\s*$|^\[INFO}] \n]

set figures {}
foreach delay {max min} {
  lappend figures [format %.2f [worst_slack -$delay]] [format %.2f [total_negative_slack -$delay]]
}
set name ${design_form}_${mode}_${corner}_$source_form
set channel [open $out_dir/constraints_$name.txt w]
puts $channel $figures
close $channel

lassign $figures setup setup_total hold hold_total
set line [format "constraints %-5s %-7s on the %s: setup %7.1f ps (TNS %.1f), hold %6.1f ps (TNS %.1f)" \
  $mode $corner [dict get {signed "top as signed off" flat "netlists of both levels"} $design_form] $setup $setup_total $hold $hold_total]
set failures {}
if {[string trim $problems] ne ""} { lappend failures "check_setup: [string trim $problems]" }
if {$design_form eq "signed" && $source_form eq "written"} {
  set channel [open $out_dir/constraints_signed_${mode}_${corner}_project.txt]
  set project [string trim [read $channel]]
  close $channel
  append line ", project's own [lindex $project 0] / [lindex $project 2] ps"
  foreach ours $figures theirs $project {
    if {abs($ours - $theirs) > 0.05} { lappend failures "slack differs from the project's constraints ($figures against $project)" ; break }
  }
}
if {$source_form eq "written"} {
  set line "$line: [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "pass"}]"
  set channel [open $out_dir/$name.log w]
  puts $channel $line
  close $channel
}
puts $line
if {[llength $failures]} { error [join $failures {; }] }
