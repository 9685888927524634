# Read-back of the netlist, constraints, parasitics and timing views in static timing

set task $::env(CHECK_TASK)
set report [open $::env(CHECK_REPORT) w]

# Read the libraries and link the netlist
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts $report "linked [llength [get_cells *]] cells [llength [get_ports *]] ports"

# Constraints of one mode at one corner, with the setup check listed
if {$task eq "sdc"} {
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  foreach clock [all_clocks] {
    puts $report "clock [get_name $clock] [get_property $clock period]"
  }
  with_output_to_variable setup {check_setup -verbose}

  # List what check_setup names
  set kind other
  set listed {}
  foreach line [split $setup "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
      switch -glob -- $what {
        "input port*" { set kind from_port }
        "output port*" { set kind to_port }
        "unconstrained endpoint*" { set kind endpoint }
        default { set kind other }
      }
      puts $report "check_setup_warning $kind $count $what"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $kind $name
    } elseif {[string trim $line] ne ""} {
      puts $report "check_setup_line $line"
    }
  }
  # Time the listed ports one by one, and the endpoints in one report
  set timed_endpoints {}
  set endpoint_objects {}
  foreach {kind name} $listed {
    if {$kind eq "endpoint"} {
      set object [get_pins -quiet $name]
      lappend endpoint_objects {*}[expr {[llength $object] ? $object : [get_ports -quiet $name]}]
    }
  }
  if {[llength $endpoint_objects]} {
    with_output_to_variable paths [list report_checks -to $endpoint_objects -format end -group_path_count 1000000 \
      -endpoint_path_count 1]
    foreach line [split $paths "\n"] {
      if {[regexp {^(\S+) .*\((?:MET|VIOLATED)\)$} $line -> name]} {
        dict set timed_endpoints $name 1
      }
    }
  }
  foreach {kind name} $listed {
    if {$kind eq "endpoint"} {
      set timed [expr {[dict exists $timed_endpoints $name] ? "timed" : "untimed"}]
    } else {
      set objects [get_ports -quiet $name]
      set option [expr {$kind eq "from_port" ? "-from" : "-to"}]
      set paths ""
      if {[llength $objects]} {
        with_output_to_variable paths [list report_checks $option $objects -format end]
      }
      set timed [expr {[regexp {\(MET\)|\(VIOLATED\)} $paths] ? "timed" : "untimed"}]
    }
    puts $report "check_setup_item $kind $name $timed"
  }

  # List the worst slack, and each endpoint's setup and hold slack (inf where no path ends there)
  puts $report "worst [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]"
  foreach pin [sta::endpoints] {
    set slacks [lmap check {slack_max slack_min} {format %.2f [get_property $pin $check]}]
    puts $report "endpoint [get_full_name $pin] [join $slacks { }]"
  }

  # List the worst slack through each data input of the multiplexers that test_mode selects
  set legs [open $::env(CHECK_LEGS)]
  while {[gets $legs name] >= 0} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts $report "leg $name missing missing"
      continue
    }
    set slacks [lmap check {slack_max slack_min} {format %.2f [get_property $pin $check]}]
    puts $report "leg $name [join $slacks { }]"
  }
  close $legs

  # Time scan_en from its port with its case lifted, because it settles in a slow cycle on either side of capture
  if {$::env(CHECK_SCAN_ENABLE)} {
    unset_case_analysis [get_ports scan_en]
    foreach check {max min} {
      set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1000000 \
        -endpoint_path_count 1]
      foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $report "scan_enable $check $endpoint [format %.2f [get_property $path slack]]"
      }
    }
  }
}

# Parasitics: every driver that is left unannotated
if {$task eq "spef"} {
  read_spef $::env(CHECK_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      puts $report "found $kind $count"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      puts $report "unannotated $name"
    }
  }
}

# Worst setup and hold slack from each input and to each output, in the flat design or through the model
if {$task eq "ports"} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  }
  read_sdc $::env(CHECK_SDC)
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[llength [get_clocks -quiet $name]]} continue
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    # Take the worst of the groups, because a port's paths can end in several (rst_n has clk and asynchronous)
    foreach check {max min} {
      set worst none
      foreach path [find_timing_paths $option $port -path_delay $check -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend slacks [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
    }
    puts $report "port $name $direction [join $slacks { }]"
  }
}

close $report
puts "check_views: $task read"
