# Scan chain order along the clock tree

# Read the chains as the placement stage stitched them
proc read_scan_chains {path} {
  set chains {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index scan_in scan_out length]} {
      lappend chains [list $index $scan_in $scan_out {}]
    } elseif {[regexp {^  (cell|lockup) (\S+) (\S+) (\S+)(?: (\S+))?} $line -> kind name master clock edge]} {
      set chain [lindex $chains end]
      lset chain 3 [concat [lindex $chain 3] [list [list $kind $name $master $clock $edge]]]
      lset chains end $chain
    }
  }
  close $channel
  if {![llength $chains]} {
    error "flow: no chain in $path"
  }
  return $chains
}

proc write_scan_chains {path chains} {
  set channel [open $path w]
  puts $channel "# Scan chains of $::design, shifted with scan_en at 1"
  puts $channel "# Every cell feeds QN to the next SI, so each stage inverts. A lockup latch adds no shift cycle, and"
  puts $channel "# neither does a falling-edge cell followed by a rising-edge cell of its clock."
  foreach chain $chains {
    lassign $chain index scan_in scan_out elements
    set cells [llength [lsearch -all -index 0 $elements cell]]
    puts $channel "chain $index $scan_in $scan_out $cells"
    foreach element $elements {
      lassign $element kind name master clock edge
      puts $channel [string trimright "  $kind $name $master $clock $edge"]
    }
  }
  close $channel
}

proc pin_arrival {inst pin} {
  set path [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
  return [get_property [get_pins $path] arrival_max_rise]
}

# The clock nets from the port down to a leaf net, through buffers, inverters and clock gates
proc clock_ancestry {net} {
  if {[dict exists $::clock_ancestry_cache [$net getName]]} {
    return [dict get $::clock_ancestry_cache [$net getName]]
  }
  set path [list [$net getName]]
  set current $net
  for {set depth 0} {$depth < 32 && [llength [$current getBTerms]] == 0} {incr depth} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName] -> kind]} break
    set current [[$inst findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
    set path [linsert $path 0 [$current getName]]
  }
  dict set ::clock_ancestry_cache [$net getName] $path
  return $path
}

# Compare two groups' keys: pairs of negated arrival and net name, from the root down
proc compare_tree_keys {left right} {
  foreach {left_time left_name} [lindex $left 0] {right_time right_name} [lindex $right 0] {
    if {$left_name eq ""} { return -1 }
    if {$right_name eq ""} { return 1 }
    if {$left_time != $right_time} { return [expr {$left_time < $right_time ? -1 : 1}] }
    if {$left_name ne $right_name} { return [string compare $left_name $right_name] }
  }
  return 0
}

# Order one run of cells that share a clock and an edge. Cells on one leaf net stay together, and the leaf nets
# follow the clock tree depth first, so that each shift path joins two leaves with a long common clock path and
# little derate between them. At each branch the subtree with the latest arrival comes first, so that a shift path
# is rarely captured later than it is launched.
proc order_scan_run {names} {
  set block [ord::get_db_block]
  set groups {}
  foreach name $names {
    set inst [$block findInst $name]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $name [lindex [$inst getLocation] 1] \
      [pin_arrival $inst CLK]]
  }
  set latest {}
  set keyed {}
  dict for {net members} $groups {
    set arrival [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    set ancestry [clock_ancestry [$block findNet $net]]
    foreach node $ancestry {
      if {![dict exists $latest $node] || [dict get $latest $node] < $arrival} {
        dict set latest $node $arrival
      }
    }
    lappend keyed [list $ancestry $members]
  }
  set keyed [lmap group $keyed {
    list [concat {*}[lmap node [lindex $group 0] { list [expr {-[dict get $latest $node]}] $node }]] [lindex $group 1]
  }]
  set order {}
  set upward 1
  foreach group [lsort -command compare_tree_keys $keyed] {
    set cells [lsort -real -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] [lindex $group 1]]
    lappend order {*}[lmap cell $cells { lindex $cell 0 }]
    set upward [expr {!$upward}]
  }
  return $order
}

# The net that a chain element passes on, and the pin that takes it in
proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc scan_input_term {inst} {
  return [$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "SI" : "D"}]]
}

# Find the pin that takes the chain from the last element's output toward the scan output port. Repair may have
# buffered that output for functional loads too, so the walk back from the port stops at the first net that has
# other loads, and the pin nearest it on a net of the element's own polarity is taken.
proc scan_exit {last_net scan_out} {
  set term [[ord::get_db_block] findBTerm $scan_out]
  set net [$term getNet]
  set path {}
  for {set depth 0} {$depth < 16} {incr depth} {
    lappend path [list $term $net]
    set loads [expr {[llength [$net getBTerms]] + [llength [lsearch -all -inline -not \
      [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] {}]]}]
    if {[$net getName] eq [$last_net getName] || $loads > 1} {
      foreach step [lreverse $path] {
        if {[scan_inversions [lindex $step 1] $last_net] % 2 == 0} {
          return [lindex $step 0]
        }
      }
      break
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
    set term [[$driver getInst] findITerm A]
    set net [$term getNet]
  }
  error "flow: $scan_out is not reached from [$last_net getName] with its polarity"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Take away buffers and inverters that a moved pin left without loads
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} return
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Count the inverters between a net and the chain element's output that drives it through buffers
proc scan_inversions {net last_net} {
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[$net getName] eq [$last_net getName]} {
      return $inversions
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [set master [[[$driver getInst] getMaster] getName]]]} break
    incr inversions [string match INV* $master]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "flow: [$net getName] is not driven from [$last_net getName] through buffers"
}

# Reorder every run of each chain and stitch it again in place
proc reorder_scan_chains {input output} {
  set block [ord::get_db_block]
  set ::clock_ancestry_cache {}
  set chains [read_scan_chains $input]
  set before 0.0
  set after 0.0
  set moved 0
  set new_chains {}
  foreach chain $chains {
    lassign $chain index scan_in scan_out elements

    # Split into runs of cells of one clock and edge
    set runs {}
    set run {}
    set key ""
    foreach element $elements {
      lassign $element kind name master clock edge
      if {$kind ne "cell" || "$clock $edge" ne $key} {
        if {[llength $run]} { lappend runs $run }
        set run {}
        set key [expr {$kind eq "cell" ? "$clock $edge" : ""}]
        if {$kind ne "cell"} {
          lappend runs [list $element]
          continue
        }
      }
      lappend run $element
    }
    if {[llength $run]} { lappend runs $run }

    set ordered {}
    foreach run $runs {
      if {[llength $run] < 3 || [lindex $run 0 0] ne "cell"} {
        lappend ordered {*}$run
        continue
      }
      # Keep the chain's first and last cells, which stand near the scan ports
      set head {}
      set tail {}
      if {[lindex $run 0] eq [lindex $elements 0]} {
        set head [list [lindex $run 0]]
        set run [lrange $run 1 end]
      }
      if {[lindex $run end] eq [lindex $elements end]} {
        set tail [list [lindex $run end]]
        set run [lrange $run 0 end-1]
      }
      set by_name {}
      foreach element $run { dict set by_name [lindex $element 1] $element }
      lappend ordered {*}$head
      foreach name [order_scan_run [dict keys $by_name]] {
        lappend ordered [dict get $by_name $name]
      }
      lappend ordered {*}$tail
    }

    # Stitch the new order from the chain's entry net to its exit pin
    set first [$block findInst [lindex $elements 0 1]]
    set previous [[scan_input_term $first] getNet]
    set last_net [scan_output_net [$block findInst [lindex $elements end 1]]]
    set exit [scan_exit $last_net $scan_out]
    set old_x ""
    set new_x ""
    foreach element $elements new_element $ordered {
      set inst [$block findInst [lindex $element 1]]
      lassign [$inst getLocation] x y
      if {$old_x ne ""} { set before [expr {$before + abs($x - $old_x) + abs($y - $old_y)}] }
      lassign [list $x $y] old_x old_y
      set inst [$block findInst [lindex $new_element 1]]
      lassign [$inst getLocation] x y
      if {$new_x ne ""} { set after [expr {$after + abs($x - $new_x) + abs($y - $new_y)}] }
      lassign [list $x $y] new_x new_y
      if {[lindex $element 1] ne [lindex $new_element 1]} { incr moved }
      set term [scan_input_term $inst]
      set left [$term getNet]
      if {$left eq "NULL" || [$left getName] ne [$previous getName]} {
        $term disconnect
        $term connect $previous
        remove_unloaded $left
      }
      set previous [scan_output_net $inst]
    }
    if {[$previous getName] ne [$last_net getName]} {
      set left [$exit getNet]
      $exit disconnect
      $exit connect $previous
      remove_unloaded $left
    }
    lappend new_chains [list $index $scan_in $scan_out $ordered]
  }
  write_scan_chains $output $new_chains
  set dbu [$block getDbUnitsPerMicron]
  puts [format "flow: reordered scan chains along the clock tree, %d cells moved, shift wires %.0f um before and %.0f um after (Manhattan)" \
    $moved [expr {$before / $dbu}] [expr {$after / $dbu}]]
  puts "flow: wrote $output"
}
