# One path of the hand-off read-back, timed in static timing with a given parasitics file, with both clock paths
# expanded, so that two runs that differ only in their parasitics can be compared stage by stage

foreach library $::env(TRACE_LIBS) {
  read_liberty $library
}
read_verilog $::env(TRACE_NETLIST)
link_design $::env(TRACE_TOP)
read_spef $::env(TRACE_SPEF)
read_sdc $::env(TRACE_SDC)

# A pin, or an output port where the name has no hierarchy separator
if {[string first "/" $::env(TRACE_TO)] >= 0} {
  set endpoint [get_pins -quiet $::env(TRACE_TO)]
} else {
  set endpoint [get_ports -quiet $::env(TRACE_TO)]
}
if {[llength $endpoint] != 1} {
  puts "trace_view_gap: FAIL no pin $::env(TRACE_TO)"
  exit 1
}
set report [open $::env(TRACE_REPORT) w]
with_output_to_variable text [list report_checks -path_delay $::env(TRACE_DELAY) -to $endpoint \
  -format full_clock_expanded -fields {cap slew} -digits 4]
puts $report $text
close $report
puts "trace_view_gap: wrote $::env(TRACE_REPORT)"
