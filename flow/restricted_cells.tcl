#!/usr/bin/env tclsh
# Restricted (yield-approved) cell list, built from the installed ASAP7 Liberty files
#
# usage: tclsh flow/restricted_cells.tcl LIB_DIR FLOW_LIST OUT_DIR

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh restricted_cells.tcl LIB_DIR FLOW_LIST OUT_DIR"
    exit 2
}
lassign $argv lib_dir flow_list out_dir

proc fail {message} {
    puts stderr "restricted_cells: $message"
    exit 1
}

proc read_liberty_text {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot open $path"
    }
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    if {[catch {read $channel} text]} {
        fail "cannot read $path: $text"
    }
    close $channel
    return $text
}

# Liberty parsing
array set vt_name {R RVT L LVT SL SLVT SRAM SRAM}

proc cell_kind {body} {
    if {[regexp {clock_gating_integrated_cell\s*:} $body]} {
        return clock_gate
    }
    if {[regexp {\n\s*ff(?:_bank)?\s*\(} $body]} {
        return flop
    }
    if {[regexp {\n\s*latch(?:_bank)?\s*\(} $body]} {
        return latch
    }
    return logic
}

# Pins with their direction and function, so that a drive family can be checked
# to hold one logic function.
proc cell_signature {body} {
    set starts [regexp -all -indices -inline {\n\s*(?:pin|bus)\s*\(\s*[A-Za-z0-9_]+\s*\)} $body]
    set pins {}
    set count [llength $starts]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $starts $i 0]
        if {$i + 1 < $count} {
            set last [lindex $starts [expr {$i + 1}] 0]
        } else {
            set last [string length $body]
        }
        set pin_text [string range $body $first $last]
        regexp {\(\s*([A-Za-z0-9_]+)\s*\)} $pin_text -> pin
        set direction ""
        regexp {direction\s*:\s*([a-z]+)} $pin_text -> direction
        if {$direction eq "internal"} {
            continue
        }
        set function ""
        regexp {\n\s*(?:state_)?function\s*:\s*"([^"]*)"} $pin_text -> function
        lappend pins [list $pin $direction [string map {" " ""} $function]]
    }
    return [lsort -index 0 $pins]
}

proc drive_value {token} {
    set value [string map {p .} $token]
    if {[string index $value 0] eq "."} {
        set value "0$value"
    }
    return $value
}

set library_files [lsort [glob -nocomplain -directory $lib_dir *_SS_*.lib *_SS_*.lib.gz]]
if {[llength $library_files] == 0} {
    fail "no SS corner Liberty files in $lib_dir"
}

# Cell inventory
array set kind {}
array set signature {}
array set family {}
array set drive {}
array set threshold {}
foreach path $library_files {
    set text [read_liberty_text $path]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
    if {[llength $starts] == 0} {
        fail "no cells in $path"
    }
    set count [llength $starts]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $starts $i 0]
        if {$i + 1 < $count} {
            set last [lindex $starts [expr {$i + 1}] 0]
        } else {
            set last [string length $text]
        }
        set body [string range $text $first $last]
        regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} $body -> cell
        if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $cell -> suffix]} {
            fail "$cell in $path has no threshold suffix"
        }
        if {[info exists kind($cell)]} {
            fail "$cell is defined twice"
        }
        set kind($cell) [cell_kind $body]
        set signature($cell) [cell_signature $body]
        set threshold($cell) $vt_name($suffix)
        if {[regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)[A-Za-z]*_ASAP7_75t_} $cell -> stem token]} {
            set family($cell) $stem
            set drive($cell) [drive_value $token]
        }
    }
    unset text
}
set all_cells [lsort [array names kind]]

# Rule a: AO, AOI, OA and OAI cells with a group of three inputs
array set removed {}
proc remove_cell {cell rule} {
    global removed
    lappend removed($cell) $rule
}

foreach cell $all_cells {
    if {![info exists family($cell)]} {
        continue
    }
    if {[regexp {^(?:AOI|OAI|AO|OA)([0-9]+)$} $family($cell) -> groups]} {
        foreach size [split $groups ""] {
            if {$size >= 3} {
                remove_cell $cell a
                break
            }
        }
    }
}

# Rule b: weakest drive of a function that also comes stronger, per threshold flavour
array set members {}
foreach cell $all_cells {
    if {[info exists family($cell)]} {
        lappend members($family($cell)/$threshold($cell)) $cell
    }
}
foreach key [lsort [array names members]] {
    set cells $members($key)
    if {[llength $cells] < 2} {
        continue
    }
    set reference [lindex $cells 0]
    foreach cell $cells {
        if {$signature($cell) ne $signature($reference) || $kind($cell) ne $kind($reference)} {
            fail "drive family $key mixes functions: $reference and $cell differ"
        }
    }
    set weakest [lindex [lsort -real [lmap cell $cells {set drive($cell)}]] 0]
    set strongest [lindex [lsort -real -decreasing [lmap cell $cells {set drive($cell)}]] 0]
    if {$strongest == $weakest} {
        continue
    }
    foreach cell $cells {
        if {$drive($cell) == $weakest} {
            remove_cell $cell b
        }
    }
}

# Rule c: SLVT flops, latches and clock gates
foreach cell $all_cells {
    if {$threshold($cell) eq "SLVT" && $kind($cell) ne "logic"} {
        remove_cell $cell c
    }
}

set restricted [lsort [array names removed]]

# Flow entries
if {[catch {open $flow_list r} channel]} {
    fail "cannot open $flow_list"
}
set flow_cells {}
set flow_lines {}
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> pattern reason]} {
        fail "$flow_list:$line_number: an entry needs a pattern and a reason"
    }
    set matches [lsearch -all -inline -glob $all_cells $pattern]
    if {[llength $matches] == 0} {
        fail "$flow_list:$line_number: $pattern matches no cell of the kit"
    }
    lappend flow_lines [list $pattern [llength $matches] $reason]
    lappend flow_cells {*}$matches
}
close $channel
set flow_cells [lsort -unique $flow_cells]

# Outputs
file mkdir $out_dir

proc write_list {path cells} {
    set channel [open $path.tmp w]
    foreach cell $cells {
        puts $channel $cell
    }
    close $channel
    file rename -force $path.tmp $path
}

write_list [file join $out_dir restricted_dont_use.txt] $restricted
write_list [file join $out_dir flow_dont_use.txt] $flow_cells
write_list [file join $out_dir dont_use.txt] [lsort -unique [concat $restricted $flow_cells]]

# Report, one line a cell name with the flavours that lose it
array set rule_title {
    a "Rule a: AO, AOI, OA and OAI cells with a three-input group"
    b "Rule b: weakest drive of a function that also comes stronger"
    c "Rule c: SLVT flops, latches and clock gates"
}
set report [open [file join $out_dir restricted_report.txt].tmp w]
puts $report "Restricted ASAP7 cell list"
puts $report ""
puts $report "Liberty files read: [llength $library_files] (SS corner, from $lib_dir)"
puts $report "Cells in the kit:   [llength $all_cells]"
puts $report "Cells removed:      [llength $restricted]"
puts $report "Cells left:         [expr {[llength $all_cells] - [llength $restricted]}]"
set by_flavour [dict create]
foreach cell $restricted {
    dict incr by_flavour $threshold($cell)
}
set split {}
dict for {flavour count} $by_flavour {
    lappend split "$flavour $count"
}
puts $report "Removed by flavour: [join [lsort $split] {, }]"
foreach rule {a b c} {
    array unset flavours
    set total 0
    foreach cell $restricted {
        if {$rule ni $removed($cell)} {
            continue
        }
        incr total
        regexp {^(.*)_ASAP7_75t_} $cell -> base
        lappend flavours($base) $threshold($cell)
    }
    puts $report ""
    puts $report "$rule_title($rule): $total cells"
    foreach base [lsort -dictionary [array names flavours]] {
        puts $report [format "  %-16s %s" $base [join $flavours($base) " "]]
    }
}
puts $report ""
puts $report "Flow entries ([llength $flow_cells] cells, kept apart from the yield list)"
foreach entry $flow_lines {
    lassign $entry pattern matched reason
    puts $report [format "  %-28s %3d  %s" $pattern $matched $reason]
}
close $report
file rename -force [file join $out_dir restricted_report.txt].tmp [file join $out_dir restricted_report.txt]

puts "restricted_cells: [llength $restricted] of [llength $all_cells] cells removed, [llength $flow_cells] more barred by the flow"
