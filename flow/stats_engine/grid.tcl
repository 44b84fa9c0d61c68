source flow/stats_engine/setup.tcl
load_stage floorplan $sdc_file

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid and the M8/M9 mesh
# The spine and the strips get the slice's own M5 pattern. The M8 and M9 straps run
# over the whole die and stay clear of every layer that a slice uses. The slices draw
# 73 mW each, and at a 12 um and 20 um pitch the mesh dropped 3.9% (VDD) and 4.7% (VSS)
# from the bumps, so both meshes stand at 5.4 um, the closest that 1.6 um straps allow
# (1.0 um of spacing between wide straps). Wider straps would need two cuts in every
# via stack into the slices.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.025 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Six rows of cuts at most from M5 to M8, so that the stack's M6 pad stays under M6's
# largest vertical width (640 nm) and its V6 and V7 rows line up for the V7 enclosure.
# Full stacks under the 1.6 um straps gave 246 and 49 markers in the sign-off deck.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Spine macros
# Their supply pins are M4 bars across the whole macro, reached from the M5 straps.
define_pdn_grid -name spine_macros -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid spine_macros -layers {M4 M5}

# Each export FIFO macro draws 5.8 mW in the workload, twice a lookup macro. Fed by the
# core grid's three straps of each rail they dropped up to 8.7 mV (VSS), about 6 mV of
# it between the M8 straps and their M4 bars. With straps of their own at half the
# pitch VSS still came to 6.99 mV, 4 mV of it in the single-column stacks and the M4 to
# M5 cuts, so the straps stand at 0.81 um (nine of VDD, ten of VSS), with their own
# stacks up to M8. The first pair stands 0.9 um in from the pin edge. The halo is
# 0.54 um to the north and south, so that the cut core straps still reach the last rails
# beside the macro.
define_pdn_grid -name fifo_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid fifo_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.81 -offset 0.93
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6

# The slices' own M5 straps are their supply pins, and the core grid's M5 straps must
# not run over them. Blockages on M5 keep pdngen off the slices while it runs.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set slice_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stats_slice"} continue
  set box [$inst getBBox]
  lappend slice_blockages [odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach blockage $slice_blockages {
  odb::dbObstruction_destroy $blockage
}

# Via stacks into the slices
# A slice's supply pins are its M5 straps. Under each M8 strap that crosses a slice,
# three of the reserved M6 tracks 576 nm apart take a stack of single vias (M5 to M6,
# M6 to M7, M7 to M8) on every M5 strap of the same net. The M6 landing pad is exactly
# one track wide, so the slice's own tracks beside it stay clear.
set via_names {VIA56 VIA67 VIA78}
set vias [lmap name $via_names { $tech findVia $name }]
if {"NULL" in $vias} { error "missing one of the vias $via_names" }
set m8 [$tech findLayer M8]

# The vias' own M6 and M7 pads fall short of the layers' least area (0.0022 um2), so each
# stack also gets a pad 70 nm long along its M6 track and its M7 track.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set tracks_per_strap {-3 0 3}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend m8_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set stack_wire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "stats_slice"} continue
    set slice_box [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getOrient] ni {R0 MY}} { error "[$inst getName] stands [$inst getOrient], not R0 or MY" }
    # The slice writes each strap's pin as short pieces that tile it, so the pieces are
    # summed by their centre line and a line counts as a strap when they cover more than
    # half the slice's height.
    set strap_length [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m5} continue
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          dict incr strap_length $x [expr {[$shape yMax] - [$shape yMin]}]
        }
      }
    }
    set m5_straps {}
    dict for {x length} $strap_length {
      if {$length < [$master getHeight] / 2} continue
      if {[$inst getOrient] eq "MY"} { set x [expr {[$master getWidth] - $x}] }
      lappend m5_straps [expr {[$slice_box xMin] + $x}]
    }
    set m5_straps [lsort -unique -integer $m5_straps]
    if {[llength $m5_straps] == 0} { error "[$inst getName] has no M5 straps on $net_name" }

    foreach strap $m8_straps {
      lassign $strap low high
      if {$high <= [$slice_box yMin] || $low >= [$slice_box yMax]} continue
      set center [expr {($low + $high) / 2}]
      set nearest [expr {round(double($center - [$slice_box yMin] - $reserved_offset) / $reserved_period)}]
      foreach step $tracks_per_strap {
        set y [expr {[$slice_box yMin] + $reserved_offset + ($nearest + $step) * $reserved_period}]
        if {$y - 40 < max($low, [$slice_box yMin]) || $y + 40 > min($high, [$slice_box yMax])} continue
        foreach x $m5_straps {
          foreach via $vias {
            odb::dbSBox_create $stack_wire $via $x $y STRIPE
          }
          odb::dbSBox_create $stack_wire $m6 [expr {$x - 35}] [expr {$y - 16}] [expr {$x + 35}] [expr {$y + 16}] STRIPE
          odb::dbSBox_create $stack_wire $m7 [expr {$x - 16}] [expr {$y - 35}] [expr {$x + 16}] [expr {$y + 35}] STRIPE
          incr stacks
        }
      }
    }
  }
  puts "grid: $stacks via stacks into the slices on $net_name"
}

# Every supply pin must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
