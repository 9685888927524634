# Clock gate case in static timing

set expect $::env(ICG_EXPECT)
set sdc $::env(ICG_SDC)

# Read the kit's sequential cells and the case
read_liberty $::env(ICG_LIBERTY)
read_verilog [file join [file dirname [info script]] icg_case.v]
link_design icg_case
read_sdc $sdc

# Count the setup and hold paths that end at the flop's D
set found {}
foreach check {max min} {
  set paths [find_timing_paths -to [get_pins u_flop/D] -path_delay $check -group_path_count 10]
  set slacks [lmap path $paths {format %.1f [get_property $path slack]}]
  lappend found [llength $paths]
  puts "icg_case: [file tail $sdc] $check paths to u_flop/D: [llength $paths], slack [join $slacks { }]"
}

# Compare with the expectation, and stop with an error on a mismatch
set timed [expr {[lindex $found 0] > 0 && [lindex $found 1] > 0}]
set none [expr {[lindex $found 0] == 0 && [lindex $found 1] == 0}]
if {($expect eq "timed" && !$timed) || ($expect eq "untimed" && !$none) || $expect ni {timed untimed}} {
  puts "icg_case: FAIL [file tail $sdc]: expected $expect, found $found paths"
  exit 1
}
puts "icg_case: PASS [file tail $sdc] $expect"
