# Hand-off views of the routed block

# Run one corner a session, because with both loaded the fast view takes the slow corner's clock-to-output
source flow/settings.tcl
source flow/checks.tcl
set corner $::env(HANDOFF_CORNER)
set corner_names [list $corner]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
file mkdir $handoff_dir
read_db $build_dir/6_eco.odb
source flow/setup.tcl

# Extract the wires and time the functional mode with its tree
set ::clock_tree_built 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $handoff_dir/${design}_$corner.spef
set ::toe_timing_view 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
puts "flow: wrote the $corner timing view and parasitics"

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
  puts "flow: wrote the abstract"

  # Find the masters without signal pins (taps and fillers)
  set physical_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_masters} continue
    set signals [llength [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]]
    if {!$signals} {
      lappend physical_masters [$master getName]
    }
  }
  puts "flow: physical-only masters [lsort $physical_masters]"

  # Write the netlist with and without them
  write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
  write_verilog -include_pwr_gnd $handoff_dir/${design}_physical.v
  puts "flow: wrote the netlists"

  # Write each mode's constraints with their values resolved, so that they read without the project's scripts.
  # Capture and shift come from their hand-off sources, which leave test_mode free, because OpenSTA clocks no
  # register behind a clock gate whose test enable is held at 1.
  foreach mode $timing_modes {
    unset -nocomplain ::toe_timing_view
    set source constraints/$mode.sdc
    if {$mode in {capture shift}} {
      set source constraints/handoff_$mode.sdc
    }
    # Read each mode into a mode of its own, because read_sdc adds to what the previous file left, and shift
    # took mbist's case on the BIST enable and capture the func case on test_mode
    read_constraints $source $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
    set sdc_file $handoff_dir/${design}_$mode.sdc
    write_sdc -map_hpins -digits 4 $sdc_file.tmp

    # Replace the writer's header with a title and the units
    set input [open $sdc_file.tmp]
    set output [open $sdc_file w]
    puts $output "# $design constraints, $mode mode, written from the routed block"
    puts $output "set_units -time ps -capacitance fF"
    while {[gets $input line] >= 0} {
      if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
      puts $output $line
    }
    close $input
    close $output
    file delete $sdc_file.tmp
    puts "flow: wrote the $mode constraints"
  }

  file copy -force $build_dir/scan_chains.txt $handoff_dir/${design}_scan_chains.txt
  file copy -force $build_dir/final.gds $handoff_dir/$design.gds
}
