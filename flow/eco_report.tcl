# Slack at the registers that a change touches

source flow/settings.tcl
source flow/checks.tcl
set mode $::env(REPORT_MODE)
read_db $::env(REPORT_DB)
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Report each endpoint's worst setup and hold slack
foreach register [split [string trim $::env(REPORT_REGISTERS)] " "] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/D]
  if {[llength $pin] == 0} {
    error "flow: no pin $register/D"
  }
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
  puts [format "flow: %s %s setup %.1f ps, hold %.1f ps" $mode $register $setup $hold]
}
