# Hand-off views of the slice for the top: LEF abstract, or the timing view of one corner

set design stats_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set source_stage $::env(ABSTRACT_SOURCE)
set view $::env(ABSTRACT_VIEW)
set out_dir build/stats_slice/abstract
file mkdir $out_dir

source flow/lib/stage.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

if {$view eq "lef"} {
  read_db build/stats_slice/$source_stage/$design.odb

  # Two abstracts of the same database. The stock one grows every shape by ten pitches
  # and merges them, which suits M1 to M5 but would cover the reserved M6 tracks. The
  # second keeps every shape as drawn, and only its M6 part is used.
  write_abstract_lef $out_dir/grown.lef
  write_abstract_lef -bloat_factor 0 $out_dir/drawn.lef

  proc layer_blocks {lef_file} {
    set channel [open $lef_file]
    set text [read $channel]
    close $channel
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} { error "$lef_file has no OBS section" }
    set blocks {}
    set layer ""
    foreach line [split $body \n] {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} continue
      if {$layer eq ""} { error "$lef_file: OBS shape without a layer: $line" }
      dict append blocks $layer "$line\n"
    }
    return [list $text $blocks]
  }

  lassign [layer_blocks $out_dir/grown.lef] text grown
  lassign [layer_blocks $out_dir/drawn.lef] - drawn
  set m6_shapes [expr {[dict exists $drawn M6] ? [dict get $drawn M6] : ""}]

  # The slice's own M6 tracks
  # Besides its drawn M6 shapes, the abstract covers every M6 track of the slice's own
  # with a strip one wire wide, so that the top's router keeps to the reserved tracks
  # (every third, 144 nm plus multiples of 192 nm from the origin) even where the slice
  # left its own tracks empty. One wide strip between two reserved tracks would ask for
  # the wide-metal spacing of 72 nm, which the track pitch does not leave.
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height]} { error "the abstract has no SIZE" }
  set track_offset 16
  set track_pitch 64
  set reserved_offset 144
  set reserved_period 192
  set half_wire 16
  set track_strips 0
  for {set track $track_offset} {$track + $half_wire <= round($height * 1000)} {incr track $track_pitch} {
    if {($track - $reserved_offset) % $reserved_period == 0} continue
    append m6_shapes [format "      RECT 0 %.3f %s %.3f ;\n" [expr {($track - $half_wire) / 1000.0}] $width [expr {($track + $half_wire) / 1000.0}]]
    incr track_strips
  }

  # Pin edge
  # Grown, the pins' own stubs on the east edge merge into one M4 strip over the whole
  # pin column, and the top's first detailed route left 20 markers where its wires met
  # that strip beside the pins. In a band of 0.3 um along the edge the shapes are taken
  # as drawn instead. A drawn shape that touches a pin on its layer is the pin's own
  # wire, so it joins that pin's geometry. Left as an obstruction, it put the end-of-line
  # keep-out of each top wire that ends on the pin (368 markers in sign-off's check).
  set band_start [expr {$width - 0.3}]
  set pin_rects {}
  set pin_name ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin_name]} continue
    if {[regexp {^  END } $line] || $pin_name in {"" VDD VSS}} {
      set pin_name ""
      continue
    }
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      dict lappend pin_rects $layer [list $pin_name $x1 $y1 $x2 $y2]
    }
  }
  # The pins that a shape touches on its layer, and whether it lies inside one of them
  proc pins_touched {layer x1 y1 x2 y2} {
    set names {}
    set inside 0
    if {![dict exists $::pin_rects $layer]} { return [list $names $inside] }
    foreach rect [dict get $::pin_rects $layer] {
      lassign $rect name px1 py1 px2 py2
      if {$x1 > $px2 || $x2 < $px1 || $y1 > $py2 || $y2 < $py1} continue
      lappend names $name
      if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set inside 1 }
    }
    return [list [lsort -unique $names] $inside]
  }
  proc clip_rects {lines keep} {
    set kept ""
    foreach line [split [string trimright $lines \n] \n] {
      if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} { error "unexpected OBS line: $line" }
      if {$keep eq "inside"} {
        if {$x1 >= $::band_start} continue
        set x2 [expr {min($x2, $::band_start)}]
      } else {
        if {$x2 <= $::band_start} continue
        set x1 [expr {max($x1, $::band_start)}]
      }
      append kept "${indent}RECT $x1 $y1 $x2 $y2 ;\n"
    }
    return $kept
  }

  # A pin wire that runs on past the band meets the grown shapes end to end, and the top
  # then reads the pin's inner end as a line end with an obstruction in its keep-out (six
  # Lef58EolKeepOut markers on M4 in sign-off at the 131.60 um outline). Each such end
  # gets a notch in the grown shapes, 54 nm deep (the M4 keep-out reaches 48 nm) and
  # 25 nm wider than the wire on each side. The notch stays the slice's own wire, and no
  # other net fits into it beside the pin's end.
  proc notched {lines notches} {
    set kept ""
    foreach line [split [string trimright $lines \n] \n] {
      if {![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x1 y1 x2 y2]} { error "unexpected OBS line: $line" }
      set pieces [list [list $x1 $y1 $x2 $y2]]
      foreach notch $notches {
        lassign $notch nx1 ny1 nx2 ny2
        set next {}
        foreach piece $pieces {
          lassign $piece px1 py1 px2 py2
          if {$px1 >= $nx2 || $px2 <= $nx1 || $py1 >= $ny2 || $py2 <= $ny1} {
            lappend next $piece
            continue
          }
          if {$py1 < $ny1} { lappend next [list $px1 $py1 $px2 $ny1] }
          if {$py2 > $ny2} { lappend next [list $px1 $ny2 $px2 $py2] }
          set cy1 [expr {max($py1, $ny1)}]
          set cy2 [expr {min($py2, $ny2)}]
          if {$px1 < $nx1} { lappend next [list $px1 $cy1 $nx1 $cy2] }
          if {$px2 > $nx2} { lappend next [list $nx2 $cy1 $px2 $cy2] }
        }
        set pieces $next
      }
      foreach piece $pieces {
        lassign $piece px1 py1 px2 py2
        append kept [format "%sRECT %.4f %.4f %.4f %.4f ;\n" $indent $px1 $py1 $px2 $py2]
      }
    }
    return $kept
  }

  set obs ""
  set pin_edge_shapes 0
  set pin_extensions {}
  set pin_end_notches 0
  dict for {layer lines} [dict remove $grown M6] {
    set inside [clip_rects $lines inside]
    set edge ""
    set notches {}
    if {[regexp {^[MV][1-5]$} $layer] && [dict exists $drawn $layer]} {
      foreach line [split [clip_rects [dict get $drawn $layer] edge] \n] {
        if {$line eq ""} continue
        regexp {RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2
        lassign [pins_touched $layer $x1 $y1 $x2 $y2] names within
        if {$within} continue
        if {[llength $names] == 1} {
          dict lappend pin_extensions [lindex $names 0] $layer "        RECT $x1 $y1 $x2 $y2 ;"
          if {abs($x1 - $band_start) < 0.001 && [string match M* $layer]} {
            lappend notches [list [expr {$band_start - 0.054}] [expr {$y1 - 0.025}] $band_start [expr {$y2 + 0.025}]]
          }
          continue
        }
        append edge "$line\n"
        incr pin_edge_shapes
      }
    } else {
      set inside $lines
    }
    if {[llength $notches] > 0 && $inside ne ""} {
      set inside [notched $inside $notches]
      incr pin_end_notches [llength $notches]
    }
    if {"$inside$edge" ne ""} { append obs "    LAYER $layer ;\n$inside$edge" }
  }
  if {$m6_shapes ne ""} {
    append obs "    LAYER M6 ;\n$m6_shapes"
  }
  regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[string trimright $obs \n]\n  END\n" text

  # Pin wires into their pins' ports, after the port's layer line
  set extended ""
  set pin_name ""
  foreach line [split $text \n] {
    append extended "$line\n"
    if {[regexp {^  PIN (\S+)$} $line -> pin_name]} continue
    if {[regexp {^  END } $line]} { set pin_name "" }
    if {$pin_name ne "" && [dict exists $pin_extensions $pin_name] && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      foreach {extension_layer rect} [dict get $pin_extensions $pin_name] {
        if {$extension_layer eq $layer} { append extended "$rect\n" }
      }
    }
  }
  set text [string range $extended 0 end-1]

  set channel [open $out_dir/$design.lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $out_dir/grown.lef $out_dir/drawn.lef
  puts "abstract: [regexp -all {RECT} $m6_shapes] M6 shapes ($track_strips over the slice's own tracks), $pin_edge_shapes drawn shapes at the pin edge, [expr {[llength [concat {*}[dict values $pin_extensions]]] / 2}] pin wires joined to their pins and $pin_end_notches pin ends notched from $source_stage"
} elseif {$view in {slow typical fast}} {
  # One corner a session: with several loaded every view gets the slow clock to output.
  set corner [dict get {slow SS typical TT fast FF} $view]
  foreach flavour {RVT LVT SLVT} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  }
  # The counter macro has a typical view only, which the derate in the constraints covers.
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_db build/stats_slice/$source_stage/$design.odb

  # The driving cell of the SDC would be counted into every arc of the model, and the
  # top already times the real driver, so that line is left out.
  set sdc_in [open constraints/stats_slice_func.sdc]
  set sdc_out [open $out_dir/${design}_${view}.sdc w]
  set dropped 0
  foreach line [split [read $sdc_in] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $sdc_out $line
  }
  close $sdc_in
  close $sdc_out
  if {$dropped == 0} { error "no set_driving_cell line found in the slice constraints" }
  read_constraints $out_dir/${design}_${view}.sdc

  # Before the clock tree the clock stays ideal.
  if {$source_stage in {floorplan grid pins global_place place}} {
    estimate_parasitics -placement
  } else {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  }
  write_timing_model -library_name ${design}_$view $out_dir/${design}_$view.lib
} else {
  error "unknown view $view"
}
