# Constraints of one mode at one corner as the timer holds them, with the port budgets'
# reference registers resolved, so that they read without the sign-off command's SDC
# procedures

source flow/views/corner.tcl
set mode $::env(VIEW_MODE)
set out_file $::env(VIEWS_DIR)/stats_engine_${mode}_$corner.sdc

# The top as sign-off times it, with the slices' own timing views
read_liberty $::env(VIEW_SLICE_VIEWS)/stats_slice_$corner.lib
read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl
read_spef $::env(VIEWS_DIR)/stats_engine.spef

# Sign-off form: scan_enable_free stays unset, so the functional mode holds the scan
# enable low. The port budgets are taken from the register nearest the mean arrival
# of the built clock tree, which differs from corner to corner.
set ::clock_tree_built 1
# A release's own constraints come in by VIEW_CONSTRAINTS (the name up to the mode).
set sdc_file constraints/stats_engine_$mode.sdc
if {[info exists ::env(VIEW_CONSTRAINTS)] && $::env(VIEW_CONSTRAINTS) ne ""} { set sdc_file $::env(VIEW_CONSTRAINTS)_$mode.sdc }
read_sdc $sdc_file
write_sdc -digits 4 $out_file

# The written file must stand alone and keep the sign-off form of the scan enable.
set channel [open $out_file]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\M} $text]} { error "$out_file still sources a file" }
# The scan enable mode leaves it free, so that its own paths are timed.
if {$mode eq "scan_enable"} {
  if {[regexp -line {^set_case_analysis .*scan_en} $text]} { error "$out_file holds scan_en at a value" }
} else {
  set enable_value [dict get {func 0 shift 1} $mode]
  if {![regexp -line "^set_case_analysis $enable_value \\\[get_ports \\{scan_en\\}\\\]\$" $text]} {
    error "$out_file does not hold scan_en at $enable_value"
  }
}
if {[regexp -line {^set_false_path -setup.*scan_en} $text] || [regexp {\-from \[get_ports \{scan_en\}\]} $text]} {
  error "$out_file carries the layout flow's exception on scan_en"
}
set references {}
foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
if {[dict size $references] == 0} { error "no port delay of $out_file counts from a register of the tree" }

# Header for the reader
set lines [split $text \n]
set header [list "# stats_engine, $mode mode, resolved at the $corner corner ($conditions)." \
  "# Port delays count from the clock's arrival at one register, the one nearest the mean" \
  "# arrival of the built tree at this corner, as sign-off chooses it:"]
dict for {clock pin} $references { lappend header [format "#   %-9s %s" $clock $pin] }
lappend header "# The other values are those of $sdc_file."
set channel [open $out_file w]
puts $channel [join [concat [lrange $lines 0 0] $header [lrange $lines 1 end]] \n]
close $channel
puts "constraints: $mode at $corner, [regexp -all -line {^set_(input|output)_delay} $text] port delays from [join [dict values $references] {, }]"
