# Views, unit colours, macro names and legend of the layout pictures

# Fill colours of the gui's highlight groups. Only the bright ones serve for units, since
# the fill is drawn at 40% over a black background. Macros and blocks take blue.
set highlight_colours {
  green     {0 #00ff00}
  yellow    {1 #ffff00}
  cyan      {2 #00ffff}
  magenta   {3 #ff00ff}
  red       {4 #ff0000}
  blue      {7 #0000ff}
  orange    {8 #ffa500}
  lime      {10 #bfff00}
  pink      {12 #ffc0cb}
  turquoise {15 #40e0d0}
}
set neutral_colour #a0a0a0

# Short names of the macros and blocks at both levels, first match wins
set macro_rules {
  {^g_bank\[(\d)\]\.u_memory\.g_copy\[0\]\.g_deep\[(\d)\]\..*$} {bank\1 A deep\2}
  {^g_bank\[(\d)\]\.u_memory\.g_copy\[1\]\.g_deep\[(\d)\]\..*$} {bank\1 B deep\2}
  {^u_slice(\d)$} {slice \1}
  {^g_pipe\[(\d)\]\.u_lookup\..*$} {profile p\1}
  {^u_export_fifo\.g_half\[(\d)\]\..*$} {fifo half \1}
}

# Width of every picture in pixels, and the text rows below the die
set picture_width 1200
set row_pixels 22

# A stage with signal wires is drawn as routed, any other as placed.
proc picture_view {} {
  if {[info exists ::env(PICTURE_VIEW)] && $::env(PICTURE_VIEW) ne ""} {
    set view $::env(PICTURE_VIEW)
    if {$view ni {placement routed}} { error "PICTURE_VIEW is $view, not placement or routed" }
    return $view
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { return routed }
  }
  return placement
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc short_macro_name {name} {
  foreach {pattern replacement} $::macro_rules {
    if {[regsub $pattern $name $replacement short]} { return $short }
  }
  return $name
}

# Each cell goes to the unit with the longest pattern that matches its name. Synthesis
# leaves most gates with a flat name (_1234_), so such a gate takes the unit that most of
# its neighbours on small nets already have, and this repeats outward from the named
# registers. Buffers from repair and the clock tree, taps and edge cells stay neutral.
proc assign_units {units} {
  set unit_of [dict create]
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [plain_name $inst]
    set best -1
    set best_length 0
    set index 0
    foreach {label colour patterns} $units {
      foreach pattern $patterns {
        if {[regexp -indices $pattern $name match] && [lindex $match 1] + 1 > $best_length} {
          set best $index
          set best_length [expr {[lindex $match 1] + 1}]
        }
      }
      incr index
    }
    if {$best >= 0} {
      dict set unit_of $inst $best
    } elseif {[regexp {^_\d+_$} $name]} {
      lappend loose $inst
    }
  }

  # A map of named cells alone (the spare cells) sets picture_by_name_only.
  if {[info exists ::picture_by_name_only] && $::picture_by_name_only} { set loose {} }
  set fanout_limit 16
  set neighbours [dict create]
  foreach inst $loose {
    set peers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set terms [$net getITerms]
      if {[llength $terms] > $fanout_limit} continue
      foreach term $terms {
        set peer [$term getInst]
        if {$peer ne $inst} { lappend peers $peer }
      }
    }
    dict set neighbours $inst $peers
  }

  set named [dict size $unit_of]
  set rounds 0
  while {[llength $loose]} {
    set joined {}
    set left {}
    foreach inst $loose {
      set votes [dict create]
      foreach peer [dict get $neighbours $inst] {
        if {[dict exists $unit_of $peer]} { dict incr votes [dict get $unit_of $peer] }
      }
      if {![dict size $votes]} {
        lappend left $inst
        continue
      }
      lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    if {![llength $joined]} break
    dict for {inst unit} $joined { dict set unit_of $inst $unit }
    set loose $left
    incr rounds
  }
  puts [format "units: %d cells by name, %d more by their neighbours in %d rounds, %d gates left neutral" \
    $named [expr {[dict size $unit_of] - $named}] $rounds [llength $loose]]
  return $unit_of
}

# Colour table for the log
proc report_units {units unit_of} {
  set counts [dict create]
  dict for {inst unit} $unit_of { dict incr counts $unit }
  puts [format "%-26s %-10s %-8s %s" unit colour fill cells]
  set index 0
  foreach {label colour patterns} $units {
    set count [expr {[dict exists $counts $index] ? [dict get $counts $index] : 0}]
    puts [format "%-26s %-10s %-8s %d" $label $colour [lindex [dict get $::highlight_colours $colour] 1] $count]
    incr index
  }
  puts [format "%-26s %-10s %-8s" "buffers, clock tree, taps" grey "outline only"]
  puts [format "%-26s %-10s %-8s" "macros, blocks" blue [lindex [dict get $::highlight_colours blue] 1]]
}

# Die and picture frame in microns, with the strip for text rows below the die and an
# optional strip on the right, in pixels
proc picture_frame {text_rows {right_pixels 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set y0 [expr {[$die yMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  set y1 [expr {[$die yMax] / double($dbu)}]
  set margin [expr {0.015 * ($x1 - $x0)}]
  set resolution [expr {($x1 - $x0 + 2 * $margin) / ($::picture_width - $right_pixels)}]
  set strip [expr {($text_rows * $::row_pixels + 8) * $resolution}]
  set right [expr {$right_pixels * $resolution}]
  return [dict create resolution $resolution die [list $x0 $y0 $x1 $y1] \
    text_top [expr {$y0 - $margin}] \
    area [list [expr {$x0 - $margin}] [expr {$y0 - $margin - $strip}] [expr {$x1 + $margin + $right}] [expr {$y1 + $margin}]]]
}

# Words of a label are stacked into lines that fit the width, in pixels.
proc label_lines {text size width} {
  set character [expr {0.7 * $size}]
  set lines {}
  set line ""
  foreach word $text {
    set trial [string trim "$line $word"]
    if {$line ne "" && [string length $trial] * $character > $width} {
      lappend lines $line
      set line $word
    } else {
      set line $trial
    }
  }
  lappend lines $line
  return $lines
}

# Macros and blocks by their short names, in the middle of each outline
proc label_macros {resolution} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set width_pixels [expr {[$box getDX] / double($dbu) / $resolution}]
    set size [expr {$width_pixels > 300 ? 20 : 11}]
    set lines [label_lines [short_macro_name [plain_name $inst]] $size [expr {0.85 * $width_pixels}]]
    set line_height [expr {1.25 * $size * $resolution}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + ([llength $lines] - 1) * $line_height / 2.0}]
    foreach line $lines {
      add_label -position [list $x $y] -anchor center -color white -size $size $line
      set y [expr {$y - $line_height}]
    }
  }
}

# Text row below the die, counted from 0, in one of four columns
proc text_row {frame row column colour text} {
  set resolution [dict get $frame resolution]
  lassign [dict get $frame die] x0 y0 x1 y1
  set x [expr {$x0 + 4 * $resolution + $column * ($x1 - $x0) / 4.0}]
  set y [expr {[dict get $frame text_top] - ($row + 0.5) * $::row_pixels * $resolution}]
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 $text
}

proc shade_blocks {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] [lindex [dict get $::highlight_colours blue] 0]
    }
  }
}

# Stage named by the DEF's folder, as the flow saves it
proc picture_title {design} {
  return "$design, [file tail [file dirname $::env(PICTURE_DEF)]] stage"
}

proc common_display_controls {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
}

# Placement shows the cells filled by unit with the routing layers and the supply mesh
# off, routed shows the signal wires. Drawn inside the gui.
proc draw_layout_picture {design view units unit_of} {
  set legend_rows [expr {$view eq "placement" ? ([llength $units] / 3 + 4) / 4 : 0}]
  set frame [picture_frame [expr {1 + $legend_rows}]]
  common_display_controls

  if {$view eq "placement"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    set groups {}
    foreach {label colour patterns} $units {
      lappend groups [lindex [dict get $::highlight_colours $colour] 0]
    }
    dict for {inst unit} $unit_of {
      gui::highlight_inst [$inst getName] [lindex $groups $unit]
    }
    shade_blocks
  }
  label_macros [dict get $frame resolution]

  if {$view eq "placement"} {
    text_row $frame 0 0 white "[picture_title $design]: cells by unit"
    set entry 0
    foreach {label colour patterns} $units {
      text_row $frame [expr {1 + $entry / 4}] [expr {$entry % 4}] [lindex [dict get $::highlight_colours $colour] 1] $label
      incr entry
    }
    text_row $frame [expr {1 + $entry / 4}] [expr {$entry % 4}] $::neutral_colour "buffers, taps (outline only)"
  } else {
    text_row $frame 0 0 white "[picture_title $design]: signal routing, supply mesh hidden"
  }

  save_image -resolution [dict get $frame resolution] -area [dict get $frame area] $::env(PICTURE_FILE)
}

proc save_layout_picture {design units} {
  set view [picture_view]
  puts "picture: $view view of $::env(PICTURE_DEF)"
  set unit_of {}
  if {$view eq "placement"} {
    set unit_of [assign_units $units]
    report_units $units $unit_of
  }
  gui::show [list draw_layout_picture $design $view $units $unit_of] false
}
