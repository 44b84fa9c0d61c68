source flow/stats_slice/setup.tcl

# Netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
set netlist build/synth/stats_slice/synth.v
if {[info exists ::env(SLICE_NETLIST)]} { set netlist $::env(SLICE_NETLIST) }
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# Outline
# The RTL-freeze outline at 52% utilization. The first routed slice had 5,131 um2 of
# cells, taps and macros, so 52% needs a core of 9,867 um2. The core is 75.6 um of rows
# (280 rows), the height of two stacked macros (67.2 um) and 8.4 um between them, which
# makes it 130.52 um wide. The die height, 76.8 um, is a whole number of reserved M6
# track periods.
set die_width 131.60
set die_height 76.8
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]

# Routing tracks
# Every third M6 track belongs to the top, which runs its buses over the slice on them.
# The slice keeps only the other two, at offsets 16 and 80 nm in each 192 nm period, so
# the reserved tracks lie at 144 nm plus multiples of 192 nm from the slice origin.
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set stock_grid [$block findTrackGrid $m6]
set x_pattern [$stock_grid getGridPatternX 0]
odb::dbTrackGrid_destroy $stock_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}$x_pattern
set periods [expr {round($die_height * 1000) / 192}]
$m6_grid addGridPatternY 16 $periods 192
$m6_grid addGridPatternY 80 $periods 192

# Counter macros
# Each bank is an island at the west end, away from the spine. Copy A stands in the
# west column, flipped so that its pins face east, and copy B in the east column with
# its pins facing west, so both face the channel that holds the bank's pipeline. The
# deep 0 macro sits on the core's south edge and deep 1 on its north edge, which keeps
# rows between them long enough for taps. The two islands stand back to back.
# A bank's pipeline, memory interface and their share of the unnamed gates come to about
# 390 um2, and its hold buffers at the macro inputs to about 80 um2 more. At 65% density
# in a 75.6 um high channel that is 9.6 um, so the channel is 10.8 um (200 sites).
set channel_width 10.8
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Macro corners snap to sites (0.054 um) in x and to the M4 pitch (0.048 um) in y, which
# puts every macro pin on an M4 track.
proc snap {value step direction} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * $step}]]
}

# Columns from west to east: copy A and copy B of bank 0, then of bank 1. The macro pins
# are 24 nm squares on the channel edge, some of them level with the macro's own M4
# supply bars 24 nm further in, and how the router reaches them depends on where the
# nearest M5 track outside the pin falls. The first routes left no marker at the pins
# with that track 18 nm out on copy B (R0) and 10 nm out on copy A (MY), and up to 500
# markers with other gaps or with a track over the pins, so each column moves east by
# whole sites until it has that gap. The islands stand 0.216 um apart, since macros
# 10 nm apart break the spacing of their M1 to M3 obstructions.
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set width [expr {[$macro_master getWidth] / 1000.0}]
set height [expr {[$macro_master getHeight] / 1000.0}]
set island_gap 0.216
set outer_track_gap {0 0.010 1 0.018}
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin - m5_step
set m5_origin [expr {$m5_origin / 1000.0}]
set m5_step [expr {$m5_step / 1000.0}]

# Distance from a column's pin edge to the nearest M5 track outside it
proc outer_gap {x copy width origin step} {
  if {$copy == 0} {
    set edge [expr {$x + $width}]
    set track [expr {$origin + ceil(($edge - $origin) / $step - 1e-6) * $step}]
    return [expr {$track - $edge}]
  }
  set track [expr {$origin + floor(($x - $origin) / $step + 1e-6) * $step}]
  return [expr {$x - $track}]
}

set column_x {}
set x $core_left
foreach bank {0 1} {
  foreach copy {0 1} {
    set x [expr {$core_left + [snap [expr {$x - $core_left}] 0.054 up]}]
    set target [dict get $outer_track_gap $copy]
    set moves 0
    while {abs([outer_gap $x $copy $width $m5_origin $m5_step] - $target) > 0.001} {
      if {[incr moves] > 8} { error "no site gives bank $bank copy $copy an M5 track $target um outside its pins" }
      set x [expr {$x + 0.054}]
    }
    dict set column_x $bank $copy [format %.3f $x]
    set x [expr {$x + $width + ($copy == 0 ? $channel_width : $island_gap)}]
  }
}

set placed_macros 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} continue
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  if {![regexp {bank\w*?\[?(\d)\]?\.} $plain_name -> bank] ||
      ![regexp {g_copy\[(\d)\]} $plain_name -> copy] ||
      ![regexp {g_deep\[(\d)\]} $plain_name -> deep]} {
    error "counter macro $name has no bank, copy and deep index in its name"
  }
  set x [dict get $column_x $bank $copy]
  set orientation [expr {$copy == 0 ? "MY" : "R0"}]
  set y [expr {$deep == 0 ? [snap $core_bottom 0.048 up] : [snap [expr {$core_top - $height}] 0.048 down]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  incr placed_macros
}
if {$placed_macros != 8} { error "found $placed_macros counter macros, expected 8" }
check_macros

# Rows and taps
# Rows keep 1 um from the macros so that the pins on the channel side stay reachable.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 0.54

# Scan flops
swap_scan_flops scan_en $dont_use_cells

save_stage floorplan
