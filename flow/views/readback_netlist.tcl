# Read-back of the routed netlists of both levels in the layout tool, linked as one
# design with the kit's cells and macros, and their scan flops against the chains

source flow/views/corner.tcl
set views $::env(VIEWS_DIR)
set kind $::env(VIEW_NETLIST)
set suffix [dict get {logical "" supplies _supplies} $kind]
file mkdir $views/readback

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_verilog $views/stats_slice$suffix.v
read_verilog $views/stats_engine$suffix.v
link_design -hier stats_engine

# Cells by level, and scan flops against the bits of the chains
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set level [expr {[string match u_slice* [$inst getName]] ? "slices" : "top"}]
  set master [$inst getMaster]
  dict incr counts "$level cells"
  if {[string match SDF* [$master getName]]} { dict incr counts "$level scan" }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict incr counts "$level physical" }
}
set channel [open $views/stats_engine_scan.txt]
set bits 0
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] { incr bits [lindex $line 4] }
close $channel
set scan [expr {[dict get $counts "top scan"] + [dict get $counts "slices scan"]}]

set line [format "netlist %s: linked, top %d cells (%d fillers and taps), four slices %d cells (%d fillers and taps), %d scan flops against %d chain bits: %s" \
  $kind [dict get $counts "top cells"] [expr {[dict exists $counts "top physical"] ? [dict get $counts "top physical"] : 0}] \
  [dict get $counts "slices cells"] [expr {[dict exists $counts "slices physical"] ? [dict get $counts "slices physical"] : 0}] \
  $scan $bits [expr {$scan == $bits ? "pass" : "FAIL"}]]
set channel [open $views/readback/netlist_$kind.txt w]
puts $channel $line
close $channel
puts $line
if {$scan != $bits} { error "the netlists hold $scan scan flops and the chains $bits bits" }
