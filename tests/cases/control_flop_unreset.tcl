#!/usr/bin/env tclsh
# Copies a netlist with the flop that drives one output port fed from its own output,
# so that it never leaves X after reset. The reset simulation must refuse the copy.
#
# usage: tclsh tests/cases/control_flop_unreset.tcl NETLIST PORT COPY

lassign $argv netlist port copy
set channel [open $netlist r]
set text [read $channel]
close $channel

# Driver of each net, by the output pins of the kit's cells
set drivers [dict create]
foreach {whole type} [regexp -all -indices -inline {\n\s*([A-Za-z0-9_]+)\s+(?:\\\S+|[A-Za-z0-9_$]+)\s*\([^;]*\);} $text] {
    set statement [string range $text {*}$whole]
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $statement] {
        dict set pins $pin [string trim $net]
    }
    foreach output {Y QN Q} {
        if {[dict exists $pins $output]} {
            dict set drivers [dict get $pins $output] [list [string range $text {*}$type] $whole $pins]
        }
    }
}

# Back from the port through buffers and inverters to its flop
set net $port
for {set depth 0} {$depth < 32} {incr depth} {
    if {![dict exists $drivers $net]} {
        puts stderr "control_flop_unreset: nothing drives $net"
        exit 1
    }
    lassign [dict get $drivers $net] type whole pins
    if {[regexp {^(SDF|DFF)} $type]} {
        break
    }
    if {![regexp {^(BUF|HB|INV)} $type] || ![dict exists $pins A]} {
        puts stderr "control_flop_unreset: $port is driven through $type, not straight from a flop"
        exit 1
    }
    set net [dict get $pins A]
}
if {![regexp {^(SDF|DFF)} $type]} {
    puts stderr "control_flop_unreset: no flop found behind $port"
    exit 1
}

set statement [string range $text {*}$whole]
set output [dict get $pins QN]
if {[regsub {\.D\([^()]*\)} $statement ".D($output)" statement] != 1} {
    puts stderr "control_flop_unreset: the flop behind $port has no D connection"
    exit 1
}
set text [string replace $text {*}$whole $statement]

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "control_flop_unreset: the $type behind $port now takes its own output '$output'"
