#!/usr/bin/env tclsh
# No cell of a dont-use list in a netlist
#
# usage: tclsh checks/banned_cells.tcl -list FILE [-list FILE ..] NETLIST..

source [file join [file dirname [info script]] netlist_cells.tcl]

set lists {}
set netlists {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {$word eq "-list"} {
        incr i
        lappend lists [lindex $argv $i]
    } else {
        lappend netlists $word
    }
}
if {[llength $lists] == 0 || [llength $netlists] == 0} {
    netlist_fail "usage: banned_cells.tcl -list FILE .. NETLIST .."
}

# Banned cells, with the list that names them
set banned [dict create]
foreach list_file $lists {
    if {![file isfile $list_file] || [catch {open $list_file r} channel]} {
        netlist_fail "cannot read list $list_file"
    }
    set entries 0
    foreach line [split [read $channel] "\n"] {
        set cell [string trim $line]
        if {$cell eq "" || [string index $cell 0] eq "#"} {
            continue
        }
        if {![regexp {^[A-Za-z0-9_]+$} $cell]} {
            netlist_fail "$list_file: '$cell' is no cell name"
        }
        dict lappend banned $cell [file tail $list_file]
        incr entries
    }
    close $channel
    if {$entries == 0} {
        netlist_fail "list $list_file is empty"
    }
}

set failed 0
foreach netlist $netlists {
    set counts [netlist_cell_counts $netlist]
    set total 0
    set hits {}
    dict for {type count} $counts {
        incr total $count
        if {[dict exists $banned $type]} {
            lappend hits [format "  %6d %-32s (%s)" $count $type [join [dict get $banned $type] ", "]]
        }
    }
    if {[llength $hits] > 0} {
        puts "FAIL: $netlist holds banned cells"
        puts [join [lsort $hits] "\n"]
        set failed 1
    } else {
        puts "PASS: $netlist, $total cells, none of [dict size $banned] banned"
    }
}
exit $failed
