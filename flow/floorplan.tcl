# Floorplan stage

source flow/settings.tcl
source flow/checks.tcl
file mkdir $build_dir

# Read the views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/setup.tcl
read_verilog $netlist
link_design $design
set ::clock_tree_built 0
read_constraints $sdc_file
check_constraints

# Add up the netlist's area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Place the fixed outline
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "flow: %d cells of %.1f um2, %d macros of %.1f um2" $cell_count $cell_area $macro_count $macro_area]
puts [format "flow: core %.3f x %.3f um, netlist at %.1f%%, die %.3f x %.3f um" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}] [lindex $die_area 2] [lindex $die_area 3]]
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_script

# Give each tie load its own tie cell. One tie net fed all 512 register-file mask pins, and its trunk along the pin
# edges took the tracks that the other pins need to escape.
repair_tie_fanout

# Record the sizes for the floorplan check
set record [open $build_dir/floorplan.txt w]
puts $record "cell_area $cell_area"
puts $record "macro_area $macro_area"
puts $record "cell_count $cell_count"
puts $record "core_width $core_width"
puts $record "core_height $core_height"
close $record
save_stage 2_1_floorplan

source flow/scan_swap.tcl
save_stage 2_2_scan_swap

source flow/macros.tcl
check_macros
save_stage 2_3_macros

source flow/taps.tcl
save_stage 2_4_taps

source flow/pdn.tcl
source flow/power_sources.tcl
check_supplies
save_stage 2_5_pdn

source flow/pins.tcl
save_stage 2_floorplan
