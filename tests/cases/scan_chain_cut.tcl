#!/usr/bin/env tclsh
# Copies a netlist with the scan input of one flop in the middle of the netlist left
# open, which cuts one chain. The scan shift simulation must refuse the copy.
#
# usage: tclsh tests/cases/scan_chain_cut.tcl NETLIST COPY

lassign $argv netlist copy
set channel [open $netlist r]
set text [read $channel]
close $channel

set pins [regexp -all -indices -inline {\.SI\(([^()]*)\)} $text]
if {[llength $pins] == 0} {
    puts stderr "scan_chain_cut: no scan input in $netlist"
    exit 1
}
set middle [expr {[llength $pins] / 4}]
lassign [lindex $pins [expr {2 * $middle + 1}]] first last
set net [string range $text $first $last]
set text [string replace $text $first $last ""]

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "scan_chain_cut: scan input [expr {$middle + 1}] of [expr {[llength $pins] / 2}] taken off net '[string trim $net]'"
