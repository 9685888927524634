# Search times of a routed layout

# Read the slow corner, the layout and its parasitics
foreach library $::env(TIME_LIBS) {
    read_liberty $library
}
read_db $::env(TIME_ODB)
read_spef $::env(TIME_SPEF)

# Leave the path exceptions out, as a check of uncovered paths does
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename $command kept_$command
    proc $command {args} {}
}

# Constrain one mode, with tck at another period if asked
set toe_mode_file constraints/$::env(TIME_MODE).sdc
source $toe_mode_file
if {[info exists ::env(TIME_TCK_PS)]} {
    set period $::env(TIME_TCK_PS)
    create_clock -name tck -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports tck]
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation

proc timed {label script} {
    set start [clock milliseconds]
    set count [uplevel 1 $script]
    puts [format "%-28s %8d paths %9.2f s" $label $count [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Time the first full update, then each clock pair and a few ports of each stream
timed "worst slack" { sta::worst_slack_cmd max; expr 1 }
foreach from {clk tck} {
    foreach to {clk tck} {
        timed "pair $from to $to" {
            llength [sta::find_timing_paths -path_delay max -group_path_count 10000000 -from [get_clocks $from] -to [get_clocks $to]]
        }
    }
}
foreach {label ports option} {
    "inputs hdr_data"  {hdr_data[0] hdr_data[1] hdr_data[2] hdr_data[3] hdr_data[4]} -from
    "inputs pay_tdata" {pay_tdata[0] pay_tdata[1] pay_tdata[100] pay_tdata[200] pay_tdata[255]} -from
    "inputs TAP"       {tms tdi trst_n} -from
    "inputs control"   {rst_n test_mode scan_en hdr_valid pay_tvalid ack_ready seg_tready} -from
    "outputs seg_tdata" {seg_tdata[0] seg_tdata[1] seg_tdata[100] seg_tdata[200] seg_tdata[255]} -to
    "outputs ack_data" {ack_data[0] ack_data[1] ack_data[50] ack_data[95] ack_valid} -to
} {
    timed "$label ([llength $ports])" {
        foreach port [get_ports $ports] {
            sta::find_timing_paths -path_delay min_max $option $port
        }
        llength $ports
    }
}
