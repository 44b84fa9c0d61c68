# Read-back of the Liberty view in the timer: port paths of stats_engine timed through
# the model, and the same paths in the flat timing of both netlists with parasitics

source flow/views/corner.tcl
set views $::env(VIEWS_DIR)
set side $::env(VIEW_SIDE)
set out_dir $views/readback
file mkdir $out_dir

if {$side eq "model"} {
  read_liberty $views/stats_engine_$corner.lib
  read_verilog $out_dir/views_chip.v
  link_design views_chip
} else {
  read_verilog $views/stats_slice.v
  read_verilog $views/stats_engine.v
  link_design -hier stats_engine
  read_spef $views/stats_engine.spef
  foreach slice [get_cells -filter "ref_name == stats_slice" *] {
    read_spef -path [get_full_name $slice] $views/stats_slice.spef
  }
}

# The same constraints on both sides: each port timed from or to its own clock's edge
# with no budget, behind the project's driver and load, with the clocks propagated so
# that the model's clock tree arcs count. The project's derates are set on both sides,
# since the model's setup and hold arcs hold them already but its delay arcs do not.
# The periods are those of the release's written functional constraints.
set channel [open $views/stats_engine_func_$corner.sdc]
set sdc_text [read $channel]
close $channel
foreach clock {core_clk reg_clk} {
  if {![regexp "create_clock -name $clock -period (\\S+)" $sdc_text -> period_$clock]} {
    error "$views/stats_engine_func_$corner.sdc gives no period of $clock"
  }
}
create_clock -name core_clk -period $period_core_clk [get_ports core_clk]
create_clock -name reg_clk -period $period_reg_clk [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
}
set ports {
  upd0_valid core_clk upd2_id[7] core_clk upd3_length[13] core_clk exp_tready core_clk
  upd0_ready core_clk exp_tvalid core_clk exp_tdata[0] core_clk exp_tdata[127] core_clk
  csr_req reg_clk csr_wdata[31] reg_clk csr_ack reg_clk csr_rdata[0] reg_clk
  scan_in[0] core_clk scan_out[0] core_clk scan_in[16] core_clk scan_out[16] core_clk
}
foreach {port clock} $ports {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Worst setup and hold slack of the paths from an input or to an output, in ps
proc port_slack {port delay} {
  set object [get_ports $port]
  set option [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $object -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no $delay path $option $port" }
  return $worst
}

set results {}
foreach {port clock} $ports {
  dict set results $port [list [port_slack $port max] [port_slack $port min]]
}
set channel [open $out_dir/ports_${corner}_$side.txt w]
dict for {port slacks} $results { puts $channel "$port $slacks" }
close $channel

# The flat side runs second and sets the two against each other.
if {$side eq "flat"} {
  set channel [open $out_dir/ports_${corner}_model.txt]
  set model {}
  foreach line [split [string trim [read $channel]] \n] { dict set model [lindex $line 0] [lrange $line 1 2] }
  close $channel
  set tolerance 5.0
  set worst 0.0
  set channel [open $out_dir/ports_$corner.txt w]
  puts $channel [format "%-8s %-15s %9s %9s %7s %9s %9s %7s" corner port "setup lib" flat diff "hold lib" flat diff]
  dict for {port slacks} $results {
    lassign [dict get $model $port] model_setup model_hold
    lassign $slacks flat_setup flat_hold
    set setup_diff [expr {$model_setup - $flat_setup}]
    set hold_diff [expr {$model_hold - $flat_hold}]
    set worst [expr {max($worst, abs($setup_diff), abs($hold_diff))}]
    puts $channel [format "%-8s %-15s %9.1f %9.1f %7.1f %9.1f %9.1f %7.1f" $corner $port $model_setup $flat_setup $setup_diff $model_hold $flat_hold $hold_diff]
  }
  puts $channel [format "timing model %s: largest difference %.1f ps against flat timing (limit %.1f ps): %s" $corner $worst $tolerance \
    [expr {$worst <= $tolerance ? "pass" : "FAIL"}]]
  close $channel
  set channel [open $out_dir/ports_$corner.txt]
  puts [string trim [read $channel]]
  close $channel
  if {$worst > $tolerance} { error "the $corner model differs from the flat timing by [format %.1f $worst] ps" }
}
