# Synthesis of one level at the SS corner, run as: gatesyn tools/synth.tcl -top T -out DIR ...

array set option {
    -top {} -out {} -sdc {} -sdc_dir {} -threads {} -effort {} -leak_price {}
    -lib {} -dont_use {} -blackbox {} -rtl {}
}
if {[llength $argv] % 2} {
    error "synth.tcl: options come in pairs: $argv"
}
foreach {name value} $argv {
    if {![info exists option($name)]} {
        error "synth.tcl: unknown option $name"
    }
    lappend option($name) $value
}
foreach name {-top -out -sdc -threads -effort -leak_price -lib -rtl} {
    if {[llength $option($name)] == 0} {
        error "synth.tcl: $name is missing"
    }
}
set top [lindex $option(-top) 0]
set out [lindex $option(-out) 0]
file mkdir $out

set_thread_count [lindex $option(-threads) 0]

# Libraries: the first sets the units, so the standard cells (ps) go ahead of the macros (ns)
read_liberty {*}$option(-lib)

# Restricted list and the flow's own entries
set barred {}
foreach list_file $option(-dont_use) {
    set channel [open $list_file r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend barred $line
        }
    }
    close $channel
}
set barred [lsort -unique $barred]
if {[llength $barred] == 0} {
    error "synth.tcl: the dont-use lists are empty"
}

# The lists cover every threshold flavour of the kit, and only some are read here
set present {}
foreach cell $barred {
    if {[llength [get_lib_cells -quiet $cell]] > 0} {
        lappend present $cell
    }
}
puts "synth.tcl: [llength $present] of [llength $barred] dont-use entries are in the libraries read"

# Scan flops come in at layout, where each plain flop is swapped for its twin
lappend present SDF*
set_dont_use $present

# Registers as written, for the rtl check of sign-off and for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Estimate of the layout
set_layout_estimate -figures [list leak_price [lindex $option(-leak_price) 0]]

set rtl_options {}
foreach module $option(-blackbox) {
    lappend rtl_options -blackbox $module
}
read_rtl -top $top {*}$rtl_options {*}$option(-rtl)
set sdc_options {}
foreach folder $option(-sdc_dir) {
    lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options [lindex $option(-sdc) 0]

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical *u_icg]
foreach gate $gates {
    if {![string match ICG* [get_property $gate ref_name]]} {
        error "synth.tcl: [get_full_name $gate] is no clock gate cell"
    }
}
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] instantiated clock gates held"

synthesize -effort [lindex $option(-effort) 0] -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
