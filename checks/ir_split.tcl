#!/usr/bin/env tclsh
# Static IR drop of the slice and the top added per rail, from each level's sign-off report
#
# usage: tclsh checks/ir_split.tcl -max PERCENT REPORT_JSON REPORT_JSON..

package require json

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

set limit ""
set reports {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    if {[lindex $argv $i] eq "-max"} {
        incr i
        set limit [lindex $argv $i]
    } else {
        lappend reports [lindex $argv $i]
    }
}
if {![string is double -strict $limit] || [llength $reports] < 2} {
    fail "usage: ir_split.tcl -max PERCENT REPORT_JSON REPORT_JSON.."
}

# Drop of each level, by rail
# A level's drop is its figure ir_drop_pct_NET where the report gives one a rail, else
# its worst figure ir_drop_pct, which then bounds every rail of that level ("*").
set levels {}
foreach path $reports {
    if {![file readable $path] || [catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    if {[catch {json::json2dict [read $channel]} report]} {
        fail "$path is no JSON report: $report"
    }
    close $channel
    if {![dict exists $report checks ir status]} {
        fail "$path has no ir check"
    }
    set status [dict get $report checks ir status]
    if {$status ni {pass fail}} {
        fail "the ir check of $path did not run to a verdict ($status)"
    }
    set figures [dict merge [dict get $report checks ir figures] [dict get $report figures]]
    set drops {}
    dict for {name value} $figures {
        if {[regexp {^ir_drop_pct_(\w+)$} $name -> rail] && [string is double -strict $value]} {
            dict set drops $rail $value
        }
    }
    if {[dict size $drops] == 0} {
        if {![dict exists $figures ir_drop_pct] || ![string is double -strict [dict get $figures ir_drop_pct]]} {
            fail "$path has no figure ir_drop_pct"
        }
        dict set drops * [dict get $figures ir_drop_pct]
    }
    set name [expr {[dict exists $report name] ? [dict get $report name] : $path}]
    dict set levels $name $drops
    puts "$name: [join [lmap {rail value} $drops { format "%s %.3f%%" [expr {$rail eq "*" ? "worst rail" : $rail}] $value }] {, }] (ir check $status)"
}

# Sum by rail
set rails {}
dict for {name drops} $levels {
    foreach rail [dict keys $drops] {
        if {$rail ne "*" && $rail ni $rails} { lappend rails $rail }
    }
}
if {[llength $rails] == 0} {
    set rails *
}
set failed 0
foreach rail $rails {
    set total 0.0
    set parts {}
    dict for {name drops} $levels {
        if {[dict exists $drops $rail]} {
            set value [dict get $drops $rail]
        } elseif {[dict exists $drops *]} {
            set value [dict get $drops *]
        } else {
            fail "$name gives no drop for $rail"
        }
        set total [expr {$total + $value}]
        lappend parts [format "%s %.3f" $name $value]
    }
    set pass [expr {$total <= $limit}]
    puts [format "%s: %s %.3f%% (%s), limit %s%%" [expr {$pass ? "PASS" : "FAIL"}] \
        [expr {$rail eq "*" ? "every rail" : $rail}] $total [join $parts " + "] $limit]
    if {!$pass} { set failed 1 }
}
exit $failed
