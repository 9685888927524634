# Clock tree stage

source flow/settings.tcl
source flow/checks.tcl
read_db $build_dir/3_place.odb
source flow/setup.tcl
set ::clock_tree_built 0
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_count [llength [$block getInsts]]

# Estimate clock wires on one layer
set_wire_rc -clock -layer $clock_wire_layer

# Find the nets of the clock ports
set clock_port_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_port_nets [[$bterm getNet] getName] [$bterm getNet]
    }
  }
}

# Take the SRAM clock pins off the clock nets, so that the tree builder puts them on no macro tree of their own.
# They are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_port_nets [$net getName]]} continue
    dict lappend sram_clocks [$inst getName] [list [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
set sram_pin_count [llength [concat {*}[dict values $sram_clocks]]]
if {$sram_pin_count == 0} {
  error "flow: no SRAM clock pin found on a clock port net"
}
puts "flow: took $sram_pin_count SRAM clock pins of [dict size $sram_clocks] macros off the clock nets"

# Build the register trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Delay the TAP clock's tree to the core clock's mean latency. In scan shift the two clocks are one synchronous
# pair, and each path between them keeps its hold check.
lassign $shift_clock_pair late_clock early_clock
set target [mean_clock_arrival $early_clock slow]
set root [[$block findBTerm [get_full_name [get_property [get_clocks $late_clock] sources]]] getNet]
for {set index 0} {[mean_clock_arrival $late_clock slow] < $target - $clock_match_tolerance} {incr index} {
  if {$index == $clock_match_buffers} {
    error "flow: $late_clock is still early after $index buffers"
  }
  insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$root getName]] \
    -buffer_name ${late_clock}_delay_$index -net_name ${late_clock}_delay_$index
  estimate_parasitics -placement
}
puts "flow: $late_clock delayed by $index buffers to [format %.1f [mean_clock_arrival $late_clock slow]] ps,\
  $early_clock at [format %.1f $target] ps"
detailed_placement
save_stage 4_1_tree

# Map the buffered tree below a net, giving each net its depth, driver, input net and whether it is a leaf
proc tree_nets {root} {
  set found [dict create [$root getName] [list 0 NULL NULL 1]]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
      set child NULL
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set child [$term getNet]
        }
      }
      if {$child eq "NULL" || [dict exists $found [$child getName]]} continue
      dict set found [$child getName] [list [expr {$depth + 1}] $inst $net 1]
      dict set found [$net getName] [lreplace [dict get $found [$net getName]] 3 3 0]
      lappend queue $child [expr {$depth + 1}]
    }
  }
  return $found
}

# Find the registers that launch into a macro's inputs, back through logic
proc launching_registers {macro} {
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  set registers {}
  while {[llength $queue] && [dict size $seen] < 20000} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
        lappend registers $inst
      } elseif {![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Hang each SRAM's clock pins on one buffer beside them. The pins load 25 fF each, so no leaf net takes them
# directly. The buffer is fed from the branch of the register tree that ends nearest the pins, one level higher
# at a time, until the SRAM clock comes ahead of the registers' mean arrival by the lead.
set sram_target [expr {[mean_clock_arrival $early_clock slow] - $sram_clock_lead}]
puts "flow: SRAM clocks aimed at [format %.1f $sram_target] ps at the slow corner"
set sram_index 0
foreach {macro pins} $sram_clocks {
  set inst [$block findInst $macro]
  set root [$block findNet [lindex $pins 0 1]]
  set tree [tree_nets $root]

  # Find the middle of the clock pins, and a spot beside the macro edge that carries them
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$inst findITerm [lindex $pin 0]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set macro_box [$inst getBBox]
  set outward [expr {round(($macro_halo + 1.0) * $dbu)}]
  set spot_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - $outward : $pin_x + $outward}]

  # Find the nearest leaf buffer
  set best ""
  set best_distance inf
  dict for {name entry} $tree {
    lassign $entry depth driver input leaf
    if {!$leaf || $driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $spot_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flow: no register tree below [$root getName] for $macro"
  }

  # Place the buffer and join the pins to it
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  $buffer setLocation $spot_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }

  # Climb from the leaf net until the clock arrives early enough, then keep the level nearest the aim
  set tap $best
  set arrivals {}
  while 1 {
    [$buffer findITerm A] connect [$block findNet $tap]
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets sram_clock_$sram_index] \
      -filter "direction == input"] { get_property $pin arrival_max_rise }]]
    dict set arrivals $tap $arrival
    [$buffer findITerm A] disconnect
    set input [lindex [dict get $tree $tap] 2]
    if {$arrival <= $sram_target || $input eq "NULL"} break
    set tap [$input getName]
  }
  set tap [lindex [lsort -real -index 1 [lmap {name time} $arrivals { list $name [expr {abs($time - $sram_target)}] }]] 0 0]
  [$buffer findITerm A] connect [$block findNet $tap]

  # Where the tree's levels step past the aim, delay the SRAM clock back towards it, one buffer at a time
  estimate_parasitics -placement
  set delays 0
  while 1 {
    set arrival [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets sram_clock_$sram_index] \
      -filter "direction == input"] { get_property $pin arrival_max_rise }]]
    if {$arrival >= $sram_target - $sram_clock_tolerance || $delays == $clock_match_buffers} break
    set feed [get_nets -of_objects [get_pins sram_clock_buffer_$sram_index/A]]
    insert_buffer -buffer_cell $clock_delay_buffer -net $feed -load_pins [get_pins sram_clock_buffer_$sram_index/A] \
      -buffer_name sram_clock_delay_${sram_index}_$delays -net_name sram_clock_delay_${sram_index}_$delays
    estimate_parasitics -placement
    incr delays
  }
  dict set arrivals $tap $arrival
  set launching [launching_registers $inst]
  set launch_arrival [expr {[tcl::mathop::+ {*}[lmap register $launching {
    get_property [get_pins [string map {[ \\[ ] \\]} "[$register getName]/CLK"]] arrival_max_rise
  }]] / max(1, [llength $launching])}]
  puts [format "flow: %s clock on %s, %d levels down, %d delay buffers, %.1f ps, %d launching registers at %.1f ps" \
    $macro $tap [lindex [dict get $tree $tap] 0] $delays [dict get $arrivals $tap] [llength $launching] $launch_arrival]
  incr sram_index
}
global_connect
detailed_placement
estimate_parasitics -placement
save_stage 4_2_sram_clocks

# Order each chain along the clock tree, so that shift paths join leaves that share most of their clock path
source flow/scan_order.tcl
reorder_scan_chains $build_dir/3_scan_chains.txt $build_dir/scan_chains.txt
global_connect
estimate_parasitics -placement
save_stage 4_3_scan_order

# Report the worst setup and hold slack into and out of the SRAMs, which bound their clock lead
proc report_sram_bounds {} {
  set inputs {}
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      if {[get_property $pin is_clock]} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  set worst {}
  foreach {name pins property} [list "setup into" $inputs slack_max "setup out of" $outputs slack_max \
                                  "hold into" $inputs slack_min "hold out of" $outputs slack_min] {
    set slacks [lsearch -all -inline -not -regexp [lmap pin $pins { get_property $pin $property }] {^(|INF|-?inf)$}]
    lappend worst [format "%s the macros %.1f ps" $name [tcl::mathfunc::min {*}$slacks]]
  }
  puts "flow: SRAM pins at a clock lead of $::sram_clock_lead ps: [join $worst {, }]"
}

# Time the ports from the mean arrival of the built tree, in every mode
read_modes $timing_modes
estimate_parasitics -placement
check_constraints
report_scenes
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_sram_bounds

# Repair setup and hold in every mode at both corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
set before_hold [llength [$block getInsts]]
estimate_parasitics -placement
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
detailed_placement
improve_placement
check_placement -verbose

# Check and report
global_connect
check_supplies
check_macros
check_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_scenes
report_sram_bounds
report_design_area
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $tap_master} {
    incr placed
  }
}
puts "flow: $hold_buffers hold buffers, [expr {[llength [$block getInsts]] - $start_count}] cells added at this stage"
puts "flow: $placed placed standard cells without taps"
save_stage 4_cts
write_verilog -remove_cells [list $tap_master] $build_dir/4_cts.v
