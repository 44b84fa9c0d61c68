#!/usr/bin/env tclsh
# Number of scan flops in a netlist, with hardened blocks counted from their own netlists
#
# usage: tclsh checks/scan_flops.tcl NETLIST [BLOCK_NETLIST ..]

source [file join [file dirname [info script]] netlist_cells.tcl]

if {[llength $argv] == 0} {
    netlist_fail "usage: scan_flops.tcl NETLIST \[BLOCK_NETLIST ..\]"
}

proc scan_flop_count {counts} {
    set flops 0
    dict for {type count} $counts {
        if {[string match SDF* $type]} {
            incr flops $count
        }
    }
    return $flops
}

set counts [netlist_cell_counts [lindex $argv 0]]
set flops [scan_flop_count $counts]
foreach block_netlist [lrange $argv 1 end] {
    set channel [open $block_netlist r]
    set names [regexp -all -inline {\mmodule\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $channel]]
    close $channel
    set block ""
    foreach {- name} $names {
        if {[dict exists $counts $name]} {
            set block $name
        }
    }
    if {$block eq ""} {
        netlist_fail "$block_netlist defines no block that [lindex $argv 0] instantiates"
    }
    set copies [dict get $counts $block]
    incr flops [expr {$copies * [scan_flop_count [netlist_cell_counts $block_netlist $block]]}]
}
if {$flops == 0} {
    netlist_fail "no scan flops in [join $argv {, }]"
}
puts $flops
