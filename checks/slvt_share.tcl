#!/usr/bin/env tclsh
# SLVT share of the standard cells of one level
#
# usage: tclsh checks/slvt_share.tcl -max PERCENT NETLIST..

source [file join [file dirname [info script]] netlist_cells.tcl]

set limit ""
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-max"} {
        incr i
        set limit [lindex $argv $i]
    } else {
        lappend netlists $word
    }
}
if {![string is double -strict $limit] || [llength $netlists] == 0} {
    netlist_fail "usage: slvt_share.tcl -max PERCENT NETLIST .."
}

set failed 0
foreach netlist $netlists {
    set by_threshold [dict create RVT 0 LVT 0 SLVT 0 SRAM 0]
    set others {}
    dict for {type count} [netlist_cell_counts $netlist] {
        if {[cell_is_physical $type]} {
            continue
        }
        set threshold [cell_threshold $type]
        if {$threshold eq ""} {
            lappend others "$type x$count"
        } else {
            dict incr by_threshold $threshold $count
        }
    }
    set total [tcl::mathop::+ {*}[dict values $by_threshold]]
    if {$total == 0} {
        netlist_fail "$netlist holds no standard cells"
    }
    set share [expr {100.0 * [dict get $by_threshold SLVT] / $total}]
    set mix {}
    dict for {threshold count} $by_threshold {
        lappend mix [format "%s %d (%.1f%%)" $threshold $count [expr {100.0 * $count / $total}]]
    }
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s: %s, SLVT %.1f%% of %d standard cells (limit %s%%)" $verdict $netlist $share $total $limit]
    puts "  [join $mix {, }]"
    if {[llength $others] > 0} {
        puts "  not counted: [join [lsort $others] {, }]"
    }
    if {$verdict eq "FAIL"} {
        set failed 1
    }
}
exit $failed
