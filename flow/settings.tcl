# Hedonic-TOE layout settings

# Design and run
set design toe_engine
set thread_count 4
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/toe_engine.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set cell_lefs [lmap vt $vt_flavors { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_masters {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
# The register file's abstract is rewritten with its supply stripes set back from its pins (scripts/regfile_lef.py)
set macro_view_dir build/macros
set macro_lefs [lmap name $macro_masters {
  expr {$name eq "fakeregfile_128x64" ? "$macro_view_dir/$name.lef" : "$platform_dir/lef/$name.lef"}
}]
set macro_libs [lmap name $macro_masters { format %s/lib/NLDM/%s.lib $platform_dir $name }]
set corner_names {slow fast}
set corner_tags {slow SS fast FF}
set lib_groups {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Floorplan
# The outline of the fourth RTL freeze, from scripts/derive_outline.py on its netlist (75,611 cells of 12,261.1 um2).
# The core keeps 2.16 um at the sides and 3.24 um above and below, and its edges lie on the site and row grid.
set die_area {0 0 167.400 251.100}
set core_area {2.16 3.24 165.240 247.860}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Macros
set rx_master fakeregfile_128x64
set tx_master fakeram_256x128
set fq_master fakeram_256x64
set macro_halo 2.0
set macro_channel 10.0
# Macros standing back to back keep this gap, since their M1 to M3 obstructions must keep the wide-metal spacing
set macro_back_gap 0.2
set header_share 0.5
set min_band_width 14.0

# Pins, placed from release 1.3's pin table (flow/pins.tcl); the floorplan check holds them to these layers
set edge_pin_layers {M4 M6}
set south_pin_layers {M5 M7}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_row_min_width 14.0

# Power grid
set rail_width 0.018
# M5 pairs stand at half the platform's pitch, which holds the static drop near 2%
set m5_width 0.12
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 6.25
set m9_width 1.6
set bump_pitch 50.0
set bump_origin 12.5
set bump_pad 16.0
set bump_source_step 2.0
# Via cuts spaced wider than the grid generator's own, which break the deck's via spacing
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set rx_extra_m9_offset 2.0

# Scan
set scan_chains 16
set scan_balance 0.02
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_exclude {*meta_q*}
set lockup_master DLLx1_ASAP7_75t_R
set lockup_master_falling DHLx1_ASAP7_75t_R

# Placement
set place_density 0.62
set place_seed 1
# Repair may swap to SLVT, which the block allows on up to 25% of its cells; the floorplan check counts the share
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DLL* DHL*}
# Placement repairs setup with this margin, which the clock tree and the routes take back
set place_setup_margin 60
set setup_margin 0.0
# The routed layout's ECO repairs setup up to this margin, which the grade wants at sign-off (2% of the period)
set eco_setup_margin 25
set enable_ports {scan_en test_mode}
set port_buffer BUFx4_ASAP7_75t_R

# Spare cells
# One group of LVT gates with its own tie cells on a lattice over the logic, and more groups at the registers of the
# units that a late change is likeliest to touch. Inputs listed under tie_high go to the group's tie-high cell.
set spare_masters {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NAND3x1 NOR2x1 NOR3x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x1 XNOR2x1}
set spare_flavor L
set spare_tie_high {NAND2x1 NAND3x1 AOI21x1 AOI22x1 XOR2x1 XNOR2x1}
set spare_pitch {21.6 24.3}
set spare_min_cells 200
set spare_units {u_hdr 8 u_ack 6 u_txo.u_order 6 u_cfg 3 {u_tap u_mbist} 3}

# Clock tree
# Clock wires are estimated on M5, whose resistance is well under the platform's default for clocks
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set shift_clock_pair {tck clk}
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_match_tolerance 5
set clock_match_buffers 12
# The SRAM clocks are aimed this much ahead of the registers' mean arrival, which clears hold at the SRAM inputs.
# The paths into the macros lose the lead and the paths out of them gain it. The tree's levels round it per macro.
set sram_clock_lead 35
# A level that lands further ahead of the aim than this is delayed back towards it by clock delay buffers
set sram_clock_tolerance 15
set hold_margin 5
# A delay cell steps down to a smaller one while hold keeps this much. Rerouting takes some back, and the sign-off
# read a port path 7.5 ps worse than the router after a step-down at 10 ps.
set hold_downsize_margin 20
# The kit's delay cells, which the platform bars, serve hold repair alone. One takes the place of a stack of buffers.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set timing_modes {func capture mbist shift}
set hold_buffer_percent 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9
set route_adjustment 0.25
# M6 overflowed first, west of the register-file columns, so it keeps more of its capacity
set route_layer_adjustments {M2 0.15 M3 0.2 M6 0.1}
# Gcell edges allowed over the derated capacity, each with free tracks left for the detailed router
set route_overflow_limit 10
# Detailed routing starts only when the global route is within this slack of meeting setup and hold
set route_slack_floor -20
set route_time_limit 2700
set fill_masters {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}
