# Leaf cell counts of a structural Verilog netlist, shared by the netlist checks

proc netlist_fail {message} {
    puts stderr "FAIL: $message"
    exit 1
}

# Returns a dict of leaf cell type to count, flattened from the top module down.
# Any statement that is neither a declaration nor an instance stops the check.
proc netlist_cell_counts {path {top ""}} {
    if {![file isfile $path] || [catch {open $path r} channel]} {
        netlist_fail "cannot read netlist $path"
    }
    set text [read $channel]
    close $channel

    # Escaped names may hold any character, so they go first
    regsub -all {\\[^\s]+\s} $text { ESCAPED } text
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    regsub -all {\mendmodule\M} $text {; endmodule ;} text

    set modules [dict create]
    set module ""
    set skip {input output inout wire reg tri supply0 supply1 assign parameter localparam defparam timeunit timeprecision}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        set word [lindex [regexp -inline {^[A-Za-z_`][A-Za-z0-9_$]*} $statement] 0]
        if {$word eq "module"} {
            if {![regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> module]} {
                netlist_fail "$path: unnamed module"
            }
            if {[dict exists $modules $module]} {
                netlist_fail "$path: module $module is defined twice"
            }
            dict set modules $module [dict create]
            continue
        }
        if {$word eq "endmodule"} {
            set module ""
            continue
        }
        if {$word in $skip || [string index $word 0] eq "`"} {
            continue
        }
        set instance {^([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*\)\s*)?(?:ESCAPED|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\(}
        if {![regexp $instance $statement -> type]} {
            netlist_fail "$path: cannot parse '[string range $statement 0 80]'"
        }
        if {$module eq ""} {
            netlist_fail "$path: instance of $type outside a module"
        }
        dict update modules $module counts {
            dict incr counts $type
        }
    }
    if {[dict size $modules] == 0} {
        netlist_fail "$path: no module"
    }

    if {$top eq ""} {
        set used {}
        dict for {name counts} $modules {
            lappend used {*}[dict keys $counts]
        }
        set tops {}
        foreach name [dict keys $modules] {
            if {$name ni $used} {
                lappend tops $name
            }
        }
        if {[llength $tops] != 1} {
            netlist_fail "$path: cannot tell the top module among: $tops"
        }
        set top [lindex $tops 0]
    }
    if {![dict exists $modules $top]} {
        netlist_fail "$path: no module $top"
    }
    set leaves [netlist_flatten $modules $top 0]
    if {[dict size $leaves] == 0} {
        netlist_fail "$path: module $top holds no cells"
    }
    return $leaves
}

proc netlist_flatten {modules name depth} {
    if {$depth > 64} {
        netlist_fail "module hierarchy deeper than 64 levels at $name"
    }
    set leaves [dict create]
    dict for {type count} [dict get $modules $name] {
        if {[dict exists $modules $type]} {
            dict for {leaf number} [netlist_flatten $modules $type [expr {$depth + 1}]] {
                dict incr leaves $leaf [expr {$count * $number}]
            }
        } else {
            dict incr leaves $type $count
        }
    }
    return $leaves
}

# Standard cells of the kit and their threshold flavour
proc cell_threshold {type} {
    if {[regexp {_ASAP7_75t_(SL|SRAM|R|L)$} $type -> suffix]} {
        return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $suffix]
    }
    return ""
}

# Physical cells carry no logic, so they count towards no share
proc cell_is_physical {type} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $type]
}
