# Placement stage

source flow/settings.tcl
source flow/checks.tcl
read_db $build_dir/2_floorplan.odb
source flow/setup.tcl
set ::clock_tree_built 0
read_constraints $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Spread the cells by wire length to order the chains
global_placement -density $place_density -random_seed $place_seed
save_stage 3_1_first_place

source flow/scan_stitch.tcl
global_connect
check_constraints
save_stage 3_2_scan_stitch

# Place the pins against the placed cells, then place again for timing
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
save_stage 3_3_global_place

# Buffer the ports, then the scan and test enables, which are held constant here
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port $enable_ports {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_root -net_name ${port}_tree
}
repair_design
detailed_placement
save_stage 3_4_repair_design

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
improve_placement

# Put the spare groups into the free sites, with the function's placement held as it is
source flow/spares.tcl
check_placement -verbose
save_stage 3_5_spares

# Check and report
global_connect
check_supplies
check_macros
check_constraints
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_design_area
save_stage 3_place
write_verilog -remove_cells [list $tap_master] $build_dir/3_place.v
