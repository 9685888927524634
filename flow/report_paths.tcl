# Named paths and endpoint slacks of a stage in func

source flow/settings.tcl
source flow/checks.tcl
set stage $::env(REPORT_STAGE)
read_db $build_dir/$stage.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time ideal clocks before the tree, and the built tree after it
set ::clock_tree_built [expr {![string match 3_* $stage]}]
if {$::clock_tree_built} {
  set_wire_rc -clock -layer $clock_wire_layer
}
read_constraints constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch -glob -- $stage {
  3_* - 4_* { estimate_parasitics -placement }
  5_1_* { estimate_parasitics -global_routing }
  default { extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing }
}

# Pins of the registers and macros that the plan names
proc register_pins {pattern pin} {
  set pins [get_pins -quiet [lmap cell [get_cells -quiet -regexp $pattern] { format %s/%s [get_full_name $cell] $pin }]]
  if {![llength $pins]} {
    error "flow: no $pin pin matches $pattern"
  }
  return $pins
}
set look_ahead [register_pins {u_seg\.u_input\.look\[.*} D]
set bank_address {}
foreach pin [get_pins -of_objects [get_cells -regexp {u_txo\.u_tx_state\.u_tx_bank\[.\]\.u_ram\.u_macro}]] {
  if {[string match */addr_in* [get_full_name $pin]]} {
    lappend bank_address $pin
  }
}
set ready [register_pins {u_seg\.u_input\.pay_tready.*} D]
set hdr_word [register_pins {u_hdr\.result_word_q.*} D]
set hdr_word_q [register_pins {u_hdr\.result_word_q.*} CLK]
set rx_macros [get_cells -regexp {u_hdr\.u_rx_bank\[.\]\.u_ram\.u_macro}]
set control_d [register_pins {u_seg\.u_control\..*_DFF.*} D]
set control_clk [register_pins {u_seg\.u_control\..*_DFF.*} CLK]
set crc_d [register_pins {u_seg\.u_fold\.crc_state.*} D]
set crc_clk [register_pins {u_seg\.u_fold\.crc_state.*} CLK]

# One worst path for each named family
set named [list \
  "pay_tuser into the segmenter's look-ahead" [list -from [get_ports pay_tuser*] -to $look_ahead] \
  "pay_tuser into a transmit bank's address" [list -from [get_ports pay_tuser*] -to $bank_address] \
  "payload inputs into pay_tready" [list -from [get_ports {pay_tvalid pay_tdata* pay_tkeep* pay_tlast pay_tuser*}] -to $ready] \
  "seg_tready into pay_tready" [list -from [get_ports seg_tready] -to $ready] \
  "window update loop in the header ingest" [list -from $hdr_word_q -to $hdr_word] \
  "receive register file into the header ingest's compute stage" [list -from $rx_macros -to $hdr_word] \
  "segmenter control stage" [list -from $control_clk -to $control_d] \
  "CRC fold" [list -from $crc_clk -to $crc_d] \
]
set report_file $build_dir/reports/${stage}_paths.rpt
file mkdir [file dirname $report_file]
set channel [open $report_file w]
dict for {name arguments} $named {
  set path [lindex [find_timing_paths -path_delay max {*}$arguments] 0]
  if {$path eq ""} {
    error "flow: no path for $name"
  }
  set slack [expr {[get_property $path slack]}]

  # Add up the delay cells on the path, which hold asked for
  set hold_cells 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [string match */Y [get_full_name $pin]]} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match HB*xp67* $cell] && $previous ne ""} {
        incr hold_cells
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set line [format "named %-64s %8.1f ps  %s -> %s  hold cells %d, %.1f ps" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $hold_cells $hold_delay]
  puts $line
  puts $channel $line
  with_output_to_variable text { report_checks -path_delay max {*}$arguments -format full -digits 1 -fields {fanout cap} }
  puts $channel $text
}

# Every endpoint within 100 ps of failing, for the families
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 -format end
}
puts $channel "endpoints"
puts $channel $ends
close $channel
puts "flow: wrote $report_file"
