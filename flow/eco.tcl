# ECO stage

source flow/settings.tcl
source flow/checks.tcl
read_db $build_dir/5_route.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_modes $timing_modes

# Time the scan and test enables in shift mode, as the routing stage does
set_mode shift
unset_case_analysis [get_ports $enable_ports]
set_mode [lindex $timing_modes 0]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Count what is left on extracted wires
proc count_violations {} {
  set counts [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  set text [join [lmap {kind count} $counts { format "%d %s" $count $kind }] ", "]
  puts [format "flow: setup %.1f ps, hold %.1f ps; violations: %s" [sta::worst_slack -max] [sta::worst_slack -min] $text]
  return $counts
}

proc write_eco_outputs {} {
  save_stage 6_eco
  write_verilog -remove_cells [concat [list $::tap_master] $::fill_masters] $::build_dir/6_eco.v
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes
set before [count_violations]
set setup_short [expr {[sta::worst_slack -max] < $eco_setup_margin}]

# Find delay cells with more hold slack than they need, which a smaller one may replace
set hold_order {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc oversized_hold_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set rank [lsearch -exact $::hold_order [[$inst getMaster] getName]]
    if {$rank < 1} continue
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack > $::hold_downsize_margin} {
      lappend found [$inst getName]
    }
  }
  return $found
}
set hold_candidates [oversized_hold_cells]
puts "flow: [llength $hold_candidates] delay cells have more than $hold_downsize_margin ps of hold slack"
if {[tcl::mathop::+ {*}[dict values $before]] == 0 && !$setup_short && ![llength $hold_candidates]} {
  # Pass the routed layout on as it is. Extraction left the database untouched, so the routing stage's files
  # are copied rather than written again.
  foreach suffix {odb def v} {
    file copy -force $build_dir/5_route.$suffix $build_dir/6_eco.$suffix
    file mtime $build_dir/6_eco.$suffix [clock seconds]
  }
  puts "flow: ECO: nothing to fix, the routed layout passes through unchanged"
  exit
}

# Note every cell's master and place, to find the nets that the repair touches
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted wires, with the global routes kept for the nets that stay
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells

# Step each delay cell down while hold keeps its margin in every scene and setup loses nothing
set smaller 0
foreach name [oversized_hold_cells] {
  set pin [get_pins $name/Y]
  set rank [lsearch -exact $hold_order [get_property [get_cells $name] ref_name]]
  while {$rank > 0} {
    set setup_before [get_property $pin slack_max]
    set master [lindex $hold_order $rank]
    replace_cell [get_cells $name] [lindex $hold_order [expr {$rank - 1}]]
    if {[get_property $pin slack_min] < $hold_downsize_margin || [get_property $pin slack_max] < $setup_before} {
      replace_cell [get_cells $name] $master
      break
    }
    incr smaller
    incr rank -1
  }
}
puts "flow: $smaller steps down to smaller delay cells"
detailed_placement
check_placement -verbose

# Destroy the wires of every net on a new, resized or moved cell, so that they are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $cells {
  if {[$block findInst $name] ne "NULL"} continue
  set filler 0
  foreach pattern $fill_masters {
    if {[string match $pattern [lindex $entry 0]]} {
      set filler 1
    }
  }
  incr removed [expr {!$filler}]
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "flow: ECO changed $changed cells and removed $removed, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the touched nets in detail and fill the rows again
set drc_report $build_dir/reports/6_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer -droute_time_limit $route_time_limit -verbose 1
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
filler_placement $fill_masters
global_connect
check_placement -verbose
set antenna_count [check_antennas]
check_supplies
check_macros
puts "flow: $drc_count routing violations, $antenna_count antenna faults after the ECO"
if {$drc_count || $antenna_count} {
  save_stage 6_eco_failed
  error "flow: the ECO leaves $drc_count routing violations and $antenna_count antenna faults"
}
write_eco_outputs

# Time the result on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_scenes
count_violations
