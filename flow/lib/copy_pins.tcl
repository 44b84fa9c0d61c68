# Puts every signal pin of the loaded block where a pin table (flow/lib/pin_table.tcl)
# has it, shape for shape, and stops on a pin that either side lacks.
proc copy_pins {table_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $table_file]
  set shapes {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7} { error "$table_file: cannot read '$line'" }
    dict lappend shapes [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel

  set copied 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} { error "$table_file has no pin $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach shape [dict get $shapes $name] {
      lassign $shape layer_name x_min y_min x_max y_max status
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} { error "$table_file: no layer $layer_name" }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus $status
    }
    dict unset shapes $name
    incr copied
  }
  if {[dict size $shapes] > 0} { error "the design has no pin [lindex [dict keys $shapes] 0] of $table_file" }
  puts "pins: $copied copied from $table_file"
}
