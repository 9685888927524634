# Clock arrival of the port registers

source flow/settings.tcl
source flow/checks.tcl
set stage $::env(REPORT_STAGE)
set limit $::env(PORT_SPREAD_LIMIT)
read_db $build_dir/$stage.odb
source flow/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Estimate or extract the wires of the stage
proc stage_parasitics {stage} {
  switch -glob -- $stage {
    4_* { estimate_parasitics -placement }
    5_1_* { estimate_parasitics -global_routing }
    default { extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing }
  }
}

set ::clock_tree_built 1
set_wire_rc -clock -layer $clock_wire_layer
stage_parasitics $stage
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
stage_parasitics $stage

# Collect the registers behind the data inputs and ahead of the outputs
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  set port
}]
set registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set registers [get_full_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} {
    dict set registers [get_full_name [get_property $pin instance]] 1
  }
}

# Compare each register's clock arrival at the slow corner, midway between early and late, with the mean of all
# registers of clk, as the port budgets count it
set arrivals [dict get [::clock_arrival::sinks clk] slow]
set mean [::clock_arrival::mean $arrivals]
set rows {}
dict for {pin arrival} $arrivals {
  set name [get_full_name [get_property $pin instance]]
  if {![dict exists $registers $name]} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  lappend rows [list $name [expr {$arrival - $mean}] [$net getName]]
}
if {![llength $rows]} {
  error "flow: no port register found"
}
set rows [lsort -real -decreasing -index 3 [lmap row $rows { lappend row [expr {abs([lindex $row 1])}] }]]
set over 0
foreach row $rows {
  if {[lindex $row 3] > $limit} {
    incr over
  }
}
puts [format "flow: %d port registers of clk, mean arrival %.1f ps at the slow corner, worst %.1f ps from it (%s), %d over %.1f ps" \
  [llength $rows] $mean [lindex $rows 0 3] [lindex $rows 0 0] $over $limit]
foreach row [lrange $rows 0 19] {
  puts [format "flow:   %+6.1f ps  %s on %s" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
}
