# Read-back of one level's ScanDEF in the layout tool, onto the level's own database, and
# its chains against the plain table

set views $::env(VIEWS_DIR)
set design $::env(VIEW_DESIGN)
file mkdir $views/readback
read_db $::env(VIEW_DB)
read_def -incremental $views/${design}_scan.def

set found {}
foreach chain [[[ord::get_db_block] getDft] getScanChains] {
  dict set found [$chain getName] [lmap partition [$chain getScanPartitions] { $partition getName }]
}
set channel [open $views/${design}_scan.txt]
set expected {}
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  dict set expected chain[lindex $line 0] [lindex $line 1]
}
close $channel

set failures {}
dict for {name clock} $expected {
  if {![dict exists $found $name]} {
    lappend failures "$name missing"
  } elseif {[dict get $found $name] ne $clock} {
    lappend failures "$name in partition [dict get $found $name], not $clock"
  }
}
if {[dict size $found] != [dict size $expected]} { lappend failures "[dict size $found] chains read, [dict size $expected] in the table" }
set line "scan $design: [dict size $found] chains read onto the database, partitions [join [lsort -unique [concat {*}[dict values $found]]] {, }]: [expr {[llength $failures] ? "FAIL [join $failures {; }]" : "pass"}]"
set channel [open $views/readback/scan_$design.txt w]
puts $channel $line
close $channel
puts $line
if {[llength $failures]} { error [join $failures {; }] }
