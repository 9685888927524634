# Hand-off views of the routed block

# Run one corner a session, because with both loaded the fast view takes the slow corner's clock-to-output
source flow/settings.tcl
source flow/checks.tcl
set corner $::env(HANDOFF_CORNER)
set corner_names [list $corner]
set handoff_dir $build_dir/handoff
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
  write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $handoff_dir/$design.v
  foreach mode $timing_modes {
    unset -nocomplain ::toe_timing_view
    read_constraints constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $handoff_dir/${design}_$mode.sdc
    puts "flow: wrote the $mode constraints"
  }
  file copy -force $build_dir/scan_chains.txt $handoff_dir/${design}_scan_chains.txt
  file copy -force $build_dir/final.gds $handoff_dir/$design.gds
}
