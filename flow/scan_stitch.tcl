# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Walk a clock net back through buffers, inverters and clock gates to its port
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master -> kind]} {
      return {}
    }
    set input [$inst findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [$input getNet]
  }
  return {}
}

# Collect the scan cells with their clock, edge and place
set twins [lsort -unique [lmap {plain twin} $scan_swap { set twin }]]
set cells {}
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([^_]+)_} $master -> base] || $base ni $twins} continue
  set name [$inst getName]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![llength $source]} {
    error "flow: no clock port found behind $name"
  }
  lassign $source clock inversions
  set edge [expr {([string match SDFL* $master] + $inversions) % 2 ? "fall" : "rise"}]
  lassign [$inst getLocation] x y
  lappend cells [list $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock $edge]
  dict lappend domains $clock [lindex $cells end]
}
set total [llength $cells]
if {$total < $scan_chains} {
  error "flow: $total scan cells are too few for $scan_chains chains"
}
dict for {clock members} $domains {
  puts "flow: [llength $members] scan cells on $clock"
}

# Cut the main clock into vertical strips, and give each other clock whole to one chain
set main_clock ""
dict for {clock members} $domains {
  if {$main_clock eq "" || [llength $members] > [llength [dict get $domains $main_clock]]} {
    set main_clock $clock
  }
}
set by_x [lsort -real -index 1 $cells]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set hosted [lrepeat $scan_chains {}]
dict for {clock members} $domains {
  if {$clock eq $main_clock} continue
  set centre [expr {[tcl::mathop::+ {*}[lmap cell $members { lindex $cell 1 }]] / [llength $members]}]
  set rank 0
  foreach cell $by_x {
    if {[lindex $cell 1] >= $centre} break
    incr rank
  }
  set host 0
  set end 0
  foreach length $lengths {
    incr end $length
    if {$rank < $end} break
    incr host
  }
  set host [expr {min($host, $scan_chains - 1)}]
  lset hosted $host [concat [lindex $hosted $host] [list $clock]]
  lset lengths $host [expr {[lindex $lengths $host] - [llength $members]}]
  if {[lindex $lengths $host] < 0} {
    error "flow: the $clock scan cells do not fit in one chain"
  }
}

# Order a clock's cells, falling edge first
proc order_segment {members} {
  set falling [lsearch -all -inline -index 4 $members fall]
  set rising [lsearch -all -inline -index 4 $members rise]
  concat [lsort -real -index 2 $falling] [lsort -real -index 2 $rising]
}

# Order each chain up the west half of its strip and down the east half
set main_cells [lsort -real -index 1 [dict get $domains $main_clock]]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  set strip [lrange $main_cells $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach clock [lindex $hosted $chain] {
    lappend order {*}[order_segment [dict get $domains $clock]]
  }
  lappend order {*}[lsearch -all -inline -index 4 [concat $up $down] fall]
  lappend order {*}[lsearch -all -inline -index 4 [concat $up $down] rise]
  lappend chains $order
}

# Stitch SI to the previous QN, with a lockup latch where the clock changes
set lockups 0
set record [open $build_dir/3_scan_chains.txt w]
puts $record "# Scan chains of $design, shifted with scan_en at 1"
puts $record "# Every cell feeds QN to the next SI, so each stage inverts. A lockup latch adds no shift cycle, and"
puts $record "# neither does a falling-edge cell followed by a rising-edge cell of its clock."
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $previous
  }
  puts $record "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [lindex $order $index] name x y clock edge
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${chain}_$index]
      $output connect $previous
    }
    puts $record "  cell $name [[$inst getMaster] getName] $clock $edge"

    # Latch the launching clock's data for half a cycle at a clock change
    set next [lindex $order [expr {$index + 1}] 3]
    if {$next ne "" && $next ne $clock} {
      set latch_master [expr {$edge eq "rise" ? $lockup_master : $lockup_master_falling}]
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
      $latch setPlacementStatus PLACED
      puts $record "  lockup [$latch getName] $latch_master $clock"
      incr lockups
    }
  }

  # Hand the scan output from its tie-off to the last cell
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers [lsearch -all -inline -not [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { list } }] {}]
    if {[llength [$tied getITerms]] != [llength $drivers] || [llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set feeding [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tied
    set tied $feeding
  }
}
close $record

# Report the balance
set chain_lengths [lmap order $chains { llength $order }]
set mean [expr {double($total) / $scan_chains}]
set longest [tcl::mathfunc::max {*}$chain_lengths]
puts [format "flow: %d chains of %s cells, longest %.2f%% over the mean, %d lockup latches" \
  $scan_chains [join [lsort -integer -unique $chain_lengths] " to "] [expr {100 * ($longest / $mean - 1)}] $lockups]
if {$longest > $mean * (1 + $scan_balance)} {
  error "flow: the longest chain is over [expr {100 * $scan_balance}]% above the mean"
}
# The clock tree stage orders the chains again and writes scan_chains.txt from this copy
file copy -force $build_dir/3_scan_chains.txt $build_dir/scan_chains.txt
puts "flow: wrote $build_dir/3_scan_chains.txt and scan_chains.txt"
