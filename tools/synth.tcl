# Synthesis of the flat top

# Settings from the make include
proc setting {name} {
    if {![info exists ::env($name)]} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set out_dir [setting SYNTH_OUT]
set vt_suffix [setting SYNTH_VT_SUFFIX]
set_thread_count [setting SYNTH_THREADS]

# Read the slow corner, macros last because the first library sets the units
foreach library [setting SYNTH_LIBS] {
    read_liberty $library
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}

# Keep to flip-flops that have a scan twin, since the layout swaps DFFHQN for SDFH, and leave
# scan cells, latches and other clock gates out. The smallest drives are barred to ease congestion.
set_dont_use {DFFHQx4* DFFLQx4* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$vt_suffix H] -low [list TIELOx1_ASAP7_75t_$vt_suffix L]

# Register polarity
set polarity [setting SYNTH_POLARITY]
switch -- $polarity {
    same { set_design_rules -same_polarity }
    either {}
    default { error "synth.tcl: SYNTH_POLARITY is $polarity, not same or either" }
}

# Keep every register of the RTL. Only the policy free lets a register store its complement, and
# set_keep_registers still holds the constant and equal ones there.
set register_policy [setting SYNTH_REGISTER_POLICY]
if {$register_policy ni {keep free}} {
    error "synth.tcl: SYNTH_REGISTER_POLICY is $register_policy, not keep or free"
}
set_register_policy $register_policy
set_keep_registers

# Read the RTL
set rtl_options [list -top $top]
foreach folder [setting SYNTH_INCLUDES] {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]
puts "synth.tcl: reading $top and [setting SYNTH_SDC]"
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the clock gates that the RTL places, also any that is always enabled
set registers {}
foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
puts "synth.tcl: [llength $clock_gates] clock gates in the RTL"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

set effort [setting SYNTH_EFFORT]
puts "synth.tcl: synthesizing at effort $effort"
synthesize -stages $out_dir/stages -effort $effort

# Write the netlist and reports
puts "synth.tcl: writing $out_dir"
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 -digits 1 > $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types -violators > $out_dir/electrical.txt
write_register_record -flat $out_dir/registers.tsv

# Count cells by threshold voltage and by kind
set by_vt {}
set by_kind {}
set area_by_kind {}
set total 0
set area_total 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        set vt macro
    }
    switch -regexp -- $master {
        {^(DFF|SDF)} { set kind register }
        {^(DHL|DLL)} { set kind latch }
        {^ICG} { set kind clock_gate }
        {^(BUF|INV|HB|CKINV)} { set kind buffer }
        {^TIE} { set kind tie }
        {^fake} { set kind macro }
        default { set kind logic }
    }
    dict incr by_vt $vt
    dict incr by_kind $kind
    if {![dict exists $area_by_kind $kind]} {
        dict set area_by_kind $kind 0.0
    }
    dict set area_by_kind $kind [expr {[dict get $area_by_kind $kind] + $area}]
    incr total
    set area_total [expr {$area_total + $area}]
}

set counts [open $out_dir/cell_counts.txt w]
puts $counts [format "%-12s %8s %7s" vt cells share]
foreach vt [lsort [dict keys $by_vt]] {
    set count [dict get $by_vt $vt]
    puts $counts [format "%-12s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $counts ""
puts $counts [format "%-12s %8s %12s" kind cells area_um2]
foreach kind [lsort [dict keys $by_kind]] {
    puts $counts [format "%-12s %8d %12.2f" $kind [dict get $by_kind $kind] [dict get $area_by_kind $kind]]
}
puts $counts [format "%-12s %8d %12.2f" total $total $area_total]
close $counts

# Count register bits that hold the complement of the RTL, which a QN pin of the same polarity shows
set inverted 0
set record [open $out_dir/registers.tsv]
foreach line [split [read $record] "\n"] {
    lassign [split $line "\t"] source fate instance pin pin_polarity
    if {$pin_polarity in {same inverted} && ($pin eq "QN") == ($pin_polarity eq "same")} {
        incr inverted
    }
}
close $record
puts "synth.tcl: polarity $polarity, register policy $register_policy, $inverted register bits hold the complement"

set slvt [expr {[dict exists $by_vt SL] ? [dict get $by_vt SL] : 0}]
puts [format "synth.tcl: %d cells, %.1f um2, SLVT %.1f%% of cells" $total $area_total [expr {100.0 * $slvt / $total}]]
