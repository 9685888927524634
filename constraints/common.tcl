# Constraints common to the four modes

# Units of the cell libraries
set_units -time ps -capacitance fF

# Clocks
if {$toe_mode eq "shift"} {
    # Pulse tck with the waveform of clk, so that the two shift as one synchronous pair and every
    # lockup-latch junction between them keeps its hold check
    create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
    create_clock -name tck -period 10000 -waveform {0 5000} [get_ports tck]
} else {
    create_clock -name clk -period 1111.1 -waveform {0 555.55} [get_ports clk]
    create_clock -name tck -period 40000 -waveform {0 20000} [get_ports tck]
}
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10%, because their Liberty has a typical view only
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# Drivers and loads, clock ports included. The block's timing views leave the drivers out, because a
# driving cell on the clock port would add its delay to every arc of the view.
if {![info exists ::toe_timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set tap_clock [at_mean_arrival tck]
set clk_quarter [expr {0.25 * [get_property [get_clocks clk] period]}]
set tck_quarter [expr {0.25 * [get_property [get_clocks tck] period]}]

# Give the inputs and the outputs among ports one budget, with 0 as the least delay
proc budget_ports {clock ports delay} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# Scan and TAP pins
budget_ports $core_clock {test_mode scan_en scan_in* scan_out*} $clk_quarter
budget_ports $tap_clock {tms tdi tdo tdo_en} $tck_quarter

# Shift ends here with every port at a quarter period. It has no crossing exception, because clk and
# tck are one synchronous pair in this mode.
if {$toe_mode eq "shift"} {
    budget_ports $core_clock {hdr_* pay_* ack_* seg_* rst_n} $clk_quarter
    budget_ports $tap_clock {trst_n} $tck_quarter
    return
}

# Header stream, west edge
budget_ports $core_clock hdr_* 600

# Read payload stream and context release, west edge
budget_ports $core_clock pay_* 540

# ACK descriptor stream, east edge
budget_ports $core_clock ack_* 480

# Segment stream, east edge
budget_ports $core_clock seg_* 660

# Crossings between clk and tck

# Bound clk to tck paths to less than one clk period (1,111.1 ps at 900 MHz). The BIST done flag reaches tck through the first
# stage of a two-stage toe_sync synchronizer. The pass flag and the failing-macro map stay stable while
# done is 1 and are read only after the synchronized done, two tck edges later.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Check no hold from clk to tck, because the capturing edge bears no relation to the launching edge
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Bound tck to clk paths alike. The BIST request is a level through a toe_sync synchronizer, and the
# macro select mask is held stable while the request is high, so it has settled long before the
# synchronized request lets the BIST controller read it.
set_max_delay 1100 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Check no hold from tck to clk, for the same reason
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Asynchronous resets

# Bound rst_n, which the chip asserts asynchronously and which only the first stage of the two-stage
# reset synchronizer samples
set_max_delay 1100 -ignore_clock_latency -from [get_ports rst_n]
# Check no hold on rst_n, because it changes with no relation to clk
set_false_path -hold -from [get_ports rst_n]
# Bound trst_n, which clears the TAP controller and instruction register asynchronously. Its release
# needs no edge relation, because TMS is held high then, as IEEE 1149.1 asks, and the controller stays
# in Test-Logic-Reset. Its effect on the BIST request reaches clk only through toe_sync.
set_max_delay 1100 -ignore_clock_latency -from [get_ports trst_n]
# Check no hold on trst_n, because it changes with no relation to tck or clk
set_false_path -hold -from [get_ports trst_n]
