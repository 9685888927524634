# Routing stage

source flow/settings.tcl
source flow/checks.tcl
read_db $build_dir/4_cts.odb
source flow/setup.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes $timing_modes

# Time the scan and test enables in shift mode, where case analysis holds them in every mode. Nets that only
# constants reach are untimed, and repair leaves their slew, which sign-off reads on every pin in every mode.
set_mode shift
unset_case_analysis [get_ports $enable_ports]
set_mode [lindex $timing_modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
file mkdir $build_dir/reports

# Route globally, and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build_dir/reports/5_congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  save_stage 5_1_global_route
  error "flow: global route overflows, see $congestion_report: $message"
}
set over_capacity 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set over_capacity [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "flow: global route leaves $over_capacity gcell edges over the derated capacity, none short of tracks"
if {$over_capacity > $route_overflow_limit} {
  save_stage 5_1_global_route
  error "flow: $over_capacity gcell edges over the derated capacity, more than $route_overflow_limit"
}
report_wire_length -summary -global_route

# Repair timing on the global routes
estimate_parasitics -global_routing
report_scenes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_scenes
save_stage 5_1_global_route

# Route in detail only if the global route nearly meets timing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  error "flow: slack [format %.1f $setup_slack] ps setup, [format %.1f $hold_slack] ps hold at global route, under $route_slack_floor ps"
}

# Count antenna faults on the global routes. The kit has no diode cell, so the detailed router cures them.
set antenna_count [check_antennas]
puts "flow: $antenna_count antenna faults on the global routes"

# Route in detail
set drc_report $build_dir/reports/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -droute_time_limit $route_time_limit -verbose 1
save_stage 5_2_detail_route

# Repair slew, capacitance, setup and hold on the extracted routes, and mend what that routing left. Detours of the
# detailed route left a few scan enable and repair-buffer inputs over the library's 320 ps slew limit. The router's
# own commands for this stand in the tools folder.
source tools/route_repair.tcl
set drc_count [repair_extracted_routes $platform_dir $hold_margin]
save_stage 5_3_repaired

# Fill the rows
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check, and save the layout before extraction, which drops the router's patches
set antenna_count [check_antennas]
check_supplies
check_macros
report_wire_length -summary -detailed_route
puts "flow: $drc_count routing violations, $antenna_count antenna faults"
if {$drc_count || $antenna_count} {
  save_stage 5_4_fill
} else {
  save_stage 5_route
  write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $build_dir/5_route.v
}

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_scenes
report_clock_skew
report_clock_skew -hold
report_design_area
if {$drc_count || $antenna_count} {
  error "flow: routing leaves $drc_count violations and $antenna_count antenna faults"
}
