source flow/stats_engine/setup.tcl

# Netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $slice_views/stats_slice.lef
set netlist build/synth/stats_engine/synth.v
if {[info exists ::env(TOP_NETLIST)]} { set netlist $::env(TOP_NETLIST) }
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# Outline
# The spine must hold the top's logic. The placed top has 2,460 um2 of cells and 170 um2
# of taps, and with the six macros (1,966 um2) that is 4,600 um2, which at 40% needs
# 11,500 um2, or 68 um of width over the spine's 170 um of rows. We keep 70 um.
# The width is then two slices of 131.60 um, the spine, two port strips of 5.4 um, four
# macro halos of 1.08 um and the core's 0.54 um inset on each side: 349.40 um. Half of
# that, 174.70 um, is more than two slices of 76.8 um need in height, so the width sets
# the 2:1 die at 349.44 x 174.72 um (the height a whole number of 192 nm steps). Of
# the 18 um of height left over, the channel between north and south slices takes up
# to 10 um, under the 12 um limit, and the north and south edges share the rest.
# Every figure is read from the slice's abstract, so the outline follows a new slice
# size. Where the slices set the height instead, the spine comes out wider than 70 um.
# Slice corners stand on multiples of 192 nm in y, where the top's M4 and M6 tracks
# meet the slice's own.
set slice_master [[ord::get_db] findMaster stats_slice]
if {$slice_master eq "NULL"} { error "no stats_slice abstract is loaded" }
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set spine_need 70.0
set strip_width 5.4
set halo 1.08
set core_inset 0.54
set least_channel 1.92
set least_edge 1.92
set most_channel 10.0

proc steps_up {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }
proc steps_down {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
set width_need [expr {2 * $slice_width + $spine_need + 2 * $strip_width + 4 * $halo + 2 * $core_inset}]
set height_need [expr {2 * $slice_height + $least_channel + 2 * $least_edge}]
set die_height [steps_up [expr {max($height_need, $width_need / 2)}] 0.192]
set die_width [expr {2 * $die_height}]
set spare [expr {$die_height - $height_need}]
set slice_channel [steps_down [expr {$least_channel + min($spare, $most_channel - $least_channel)}] 0.192]
set south_slice_y [steps_up [expr {($die_height - 2 * $slice_height - $slice_channel) / 2}] 0.192]
set north_slice_y [steps_up [expr {$south_slice_y + $slice_height + $slice_channel}] 0.192]
set spine_width [expr {$die_width - 2 * $core_inset - 2 * $strip_width - 4 * $halo - 2 * $slice_width}]
puts [format "floorplan: die %.3f x %.3f um, slice %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $slice_width $slice_height $slice_channel $spine_width]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# x snaps to sites from the core edge.
proc snap_x {x direction} {
  set steps [expr {($x - $::core_left) / 0.054}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::core_left + $steps * 0.054}]
}

# Slices
# The slice has its pins on its east edge. The west pair stands as drawn and the east
# pair is flipped about the y axis, so that all four face the spine. No copy is flipped
# about the x axis, which would shift its reserved M6 tracks off the top's grid.
set west_slice_x [snap_x [expr {$core_left + $strip_width + $halo}] up]
set east_slice_x [snap_x [expr {$core_right - $strip_width - $halo - $slice_width}] down]
set slice_sites {
  u_slice0 {west south R0}
  u_slice1 {west north R0}
  u_slice2 {east south MY}
  u_slice3 {east north MY}
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stats_slice"} continue
  set name [$inst getName]
  if {![dict exists $slice_sites $name]} { error "unexpected slice instance $name" }
  lassign [dict get $slice_sites $name] side row orientation
  place_macro -macro_name $name -location [list [set ${side}_slice_x] [set ${row}_slice_y]] \
    -orientation $orientation -exact
  incr placed
}
if {$placed != 4} { error "found $placed slices, expected 4" }
set spine_left [expr {$west_slice_x + $slice_width + $halo}]
set spine_right [expr {$east_slice_x - $halo}]

# Profile SRAMs
# Pipeline p enters on the west edge in the p-th half slice from the south, and its
# SRAM stands at that height. Pipelines 0 and 2 take the west column, with pins facing
# west to the buses as they come off the slice, and pipelines 1 and 3 the east column,
# with pins facing east to the crossbar. The 12 um to the west column hold the spine
# input and lookup registers and the west slices' own interface.
set half_slice [expr {$slice_height / 2.0}]
set profile_columns [list [expr {$spine_left + 12.0}] [expr {$spine_left + 12.0 + 8.36 + 2.0}]]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set name [$inst getName]
  if {![regexp {g_pipe\[(\d)\]} [string map {\\ ""} $name] -> pipe]} { error "profile SRAM $name has no pipeline index" }
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set slice_y [expr {$pipe < 2 ? $south_slice_y : $north_slice_y}]
  set center [expr {$slice_y + ($pipe % 2 + 0.5) * $half_slice}]
  set lowest [steps_up $core_bottom 0.048]
  set highest [steps_down [expr {$core_top - $height}] 0.048]
  set y [expr {min(max([steps_up [expr {$center - $height / 2.0}] 0.048], $lowest), $highest)}]
  set x [snap_x [lindex $profile_columns [expr {$pipe % 2}]] up]
  set orientation [expr {$pipe % 2 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  incr placed
}
if {$placed != 4} { error "found $placed profile SRAMs, expected 4" }

# Export FIFO
# Both halves stand in one column in the east of the spine, beside the south-east slice
# whose reserved tracks carry the stream to the east pins. Their pins face west to the
# merge in the middle. The 12 um to the east slice hold the output stage's first
# registers and the east slices' interface.
set fifo_x [snap_x [expr {$spine_right - 12.0 - 8.36}] down]

# The FIFO's pins are 24 nm squares on its west edge, some level with its own M4 supply
# bars, and the router reaches them cleanly only with the nearest M5 track west of them
# 18 nm out. With that track 42 nm out the first detailed route left about 1,100 M4
# markers at the pins, so the column moves west by whole sites until the gap is 18 nm.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
proc m5_gap {x} {
  set edge [expr {round($x * 1000)}]
  set nearest [tcl::mathfunc::max {*}[lmap track $::m5_tracks { expr {$track < $edge ? $track : -1} }]]
  return [expr {$edge - $nearest}]
}
for {set shift 0} {[m5_gap $fifo_x] != 18} {incr shift} {
  if {$shift >= 8} { error "no site within 8 steps puts the FIFO's pins 18 nm from an M5 track" }
  set fifo_x [expr {$fifo_x - 0.054}]
}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  if {![regexp {u_export_fifo\.g_half\[(\d)\]} [string map {\\ ""} $name] -> half]} { error "FIFO macro $name has no half index" }
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set y [expr {$south_slice_y + $slice_height / 2.0 - $height - 1.0 + $half * ($height + 2.0)}]
  place_macro -macro_name $name -location [list $fifo_x [steps_up $y 0.048]] -orientation R0 -exact
  incr placed
}
if {$placed != 2} { error "found $placed export FIFO macros, expected 2" }
check_macros

# Rows and taps
# The halo also clears the channel between north and south slices of rows.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Scan flops
swap_scan_flops scan_en $dont_use_cells

save_stage floorplan
report_stage floorplan
