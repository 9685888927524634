# Hold cells of the final layout: delay, worst hold slack and whether a smaller one would do

source flow/settings.tcl
source flow/checks.tcl
read_db $build_dir/6_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Delay of each hold master at FF, from its own rising and falling arcs on the layout
set order {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set report_file $build_dir/reports/hold_cells.txt
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [format "%-24s %-22s %9s %9s %9s %s" cell master delay_ps slack_ps smaller endpoint]
set counts {}
set oversized 0
set shift_only 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set rank [lsearch -exact $order $master]
  set name [$inst getName]
  if {$rank < 0 && ![regexp {^hold\d+$} $name]} continue
  set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y]] 0]
  if {$path eq ""} {
    # Cells on scan inputs only hold in shift, where func's case analysis cuts them off
    incr shift_only
    continue
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set input_arrival ""
  set output_arrival ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq "$name/A"} {
      set input_arrival [get_property $point arrival]
    } elseif {$pin eq "$name/Y"} {
      set output_arrival [get_property $point arrival]
    }
  }
  if {$input_arrival eq "" || $output_arrival eq ""} {
    error "flow: the hold path through $name does not show its input and output"
  }
  set delay [expr {$output_arrival - $input_arrival}]
  dict lappend delays $master $delay
  dict incr counts $master

  # A cell is oversized when its slack exceeds what the next smaller master would give back
  set smaller "-"
  if {$rank > 0} {
    set smaller [lindex $order [expr {$rank - 1}]]
  }
  puts $channel [format "%-24s %-22s %9.1f %9.1f %9s %s" $name $master $delay $slack $smaller $endpoint]
  dict set cell_slack $name [list $master $delay $slack $smaller]
}

# Compare each cell's slack with the delay that the next smaller master saves
dict for {master list} $delays {
  dict set mean_delay $master [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
}
dict for {name entry} $cell_slack {
  lassign $entry master delay slack smaller
  if {$smaller eq "-" || ![dict exists $mean_delay $smaller]} continue
  if {$slack > $delay - [dict get $mean_delay $smaller] + $hold_downsize_margin} {
    incr oversized
  }
}
dict for {master count} $counts {
  set line [format "flow: %5d %-22s mean delay %.1f ps at FF" $count $master [dict get $mean_delay $master]]
  puts $line
  puts $channel $line
}
puts $channel "flow: $shift_only hold cells lie on paths that only shift times"
puts "flow: $shift_only hold cells lie on paths that only shift times"
set line "flow: $oversized hold cells keep more slack than the next smaller master would save, with a $hold_downsize_margin ps margin"
puts $line
puts $channel $line
close $channel
