#!/usr/bin/env tclsh
# Job folder for eqcheck: a copy of the netlist without the scan outputs, and the job file
#
# usage: tclsh tools/eqcheck_job.tcl -template F -netlist F -out DIR -top T -budget S -threads N
#        -clock C.. -lib F.. [-drop PORT..] [-hints DIR] [-renamed MAP]

proc fail {message} {
    puts stderr "eqcheck_job: $message"
    exit 1
}

array set option {-template {} -netlist {} -out {} -top {} -budget {} -threads {} -clock {} -lib {} -drop {} -hints {} -renamed {}}
if {[llength $argv] % 2} {
    fail "options come in pairs"
}
foreach {name value} $argv {
    if {![info exists option($name)]} {
        fail "unknown option $name"
    }
    lappend option($name) $value
}
foreach name {-template -netlist -out -top -budget -threads -clock -lib} {
    if {[llength $option($name)] == 0} {
        fail "$name is missing"
    }
}
set top [lindex $option(-top) 0]
set out [lindex $option(-out) 0]

proc read_file {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

set text [read_file [lindex $option(-netlist) 0]]

# Tap, fill and decap cells hold no logic
set physical [regsub -all {\n\s*(?:TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s+\S+\s*\([^;]*\);} $text "" text]

# Scan outputs leave the port list and become wires of the top
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> ports]} {
    fail "no module $top with a port list in the netlist"
}
set end [string first endmodule $text [lindex $ports 1]]
if {$end < 0} {
    fail "module $top has no end"
}
set header_ports [split [string range $text {*}$ports] ","]
set body [string range $text [expr {[lindex $ports 1] + 1}] [expr {$end - 1}]]
foreach port $option(-drop) {
    set kept {}
    foreach name $header_ports {
        if {[string trim $name] ne $port} {
            lappend kept $name
        }
    }
    if {[llength $kept] == [llength $header_ports]} {
        fail "$port is not a port of $top"
    }
    set header_ports $kept
    if {[regsub "\\moutput(\\s*\\\[\[^\\\]\]*\\\])?\\s*$port\\s*;" $body "wire\\1 $port;" body] != 1} {
        fail "$port has no output declaration of its own in $top"
    }
}
set text "[string range $text 0 [expr {[lindex $ports 0] - 1}]][join $header_ports ,]$body[string range $text $end end]"
file mkdir [file join $out in]
write_file [file join $out in net.v] $text

# Stages of the synthesis run guide the search, and are copied since eqcheck follows no link
set hints {}
foreach folder $option(-hints) {
    if {![file isdirectory $folder]} {
        fail "no hints folder $folder"
    }
    set copy [file join $out in stages[llength $hints]]
    file copy $folder $copy
    lappend hints '[file join in [file tail $copy]]'
}

# With -renamed, a copy of the netlist whose registers carry the names of the map joins
# the first hints folder as the last middle netlist, so that the search pairs registers
# that an ECO made from spare flops of other names. The proof is still of net.v.
foreach map_file $option(-renamed) {
    if {[llength $hints] == 0} {
        fail "-renamed needs a hints folder"
    }
    set renamed $text
    foreach line [split [read_file $map_file] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 2} {
            fail "$map_file: unparsed line '$line'"
        }
        lassign $line cell register
        set pattern "(\\n\\s*\\S+\\s+)[string map {\\ \\\\ . \\. \[ \\\[ \] \\\] \$ \\\$} $cell](\\s*\\()"
        if {[regsub -all $pattern $renamed "\\1\\\\$register \\2" renamed] != 1} {
            fail "$map_file: $cell is not one instance of the netlist"
        }
    }
    set folder [file join $out in stages0]
    write_file [file join $folder renamed.v] $renamed
    set lec [read_file [file join $folder hints.lec]]
    if {[regsub -line {^guide (.*)$} $lec "middle renamed renamed.v $top\nguide \\1 renamed" lec] != 1} {
        fail "no guide line in [file join $folder hints.lec]"
    }
    write_file [file join $folder hints.lec] $lec
}

# Job file
set template [read_file [lindex $option(-template) 0]]
set quoted_libs [join [lmap path $option(-lib) {format '%s' [file normalize $path]}] ", "]
set quoted_clocks [join [lmap clock $option(-clock) {format '%s' $clock}] ", "]
set job [string map [list @TOP@ $top @LIBS@ $quoted_libs @CLOCKS@ $quoted_clocks \
    @HINTS@ [join $hints ", "] @BUDGET@ [lindex $option(-budget) 0] @THREADS@ [lindex $option(-threads) 0]] $template]
if {[regexp {@[A-Z]+@} $job placeholder]} {
    fail "placeholder $placeholder left in the job"
}
# With two clocks the crossings between them are sign-off's to judge, not the proof's
if {[llength $option(-clock)] > 1} {
    append job "control_rule: off\n"
}
write_file [file join $out job.yaml] $job
puts "eqcheck_job: $top, ports [join $option(-drop) { }] taken off, $physical physical cells left out"
