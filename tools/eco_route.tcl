# Routing of a metal-only change

# Route the touched nets (a dict of name and net) again on LAYERS, with every other signal net held as it is, and
# the design's routing layers left as they were. The
# router keeps the wires of dont_touch nets and routes the nets named by -first_nets ahead of the rest. The wires of
# the nets in LOST, which lost a pin, are removed first, since they lead to that pin.
proc route_changed_nets {touched lost layers drc_report bottom_layer top_layer time_limit} {
  set block [ord::get_db_block]
  set held 0
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "flow: $held nets held as they are"
  set_net_routing -layers $layers [dict values $touched]
  global_route -start_incremental
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $lost $name]} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "flow: [dict size $touched] nets to route, $rerouted of them without their old wires"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $time_limit -first_nets [dict keys $touched] -verbose 1
}
