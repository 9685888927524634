# Metal-only change on the released base

source flow/settings.tcl
source flow/checks.tcl
set eco_dir $::env(ECO_BUILD)
set patch_file $::env(ECO_PATCH)
set base_sum_file $::env(ECO_BASE_SUM)
file mkdir $eco_dir/reports

# Compare the rebuilt base with the released one before anything is changed
set channel [open $base_sum_file]
set expected [lindex [string trim [read $channel]] 0]
close $channel
set actual [lindex [exec sha256sum $build_dir/final.def] 0]
if {$expected ne $actual} {
  error "flow: the rebuilt base DEF has checksum $actual, not the released $expected of $base_sum_file"
}
puts "flow: the rebuilt base DEF matches the released checksum $expected"

read_db $build_dir/6_eco.odb
source flow/setup.tcl
set block [ord::get_db_block]

# Find an instance by its netlist name, whose brackets the database escapes
proc find_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "flow: patch names no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "flow: patch names no net $name"
}

# Note every cell's master, place and orientation, which the change must keep
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Apply the patch: each line creates a net or moves one pin to a net
set touched {}
set lost {}
set used {}
set channel [open $patch_file]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      if {$net eq "NULL"} {
        error "flow: $patch_file:$number: net [lindex $words 1] exists"
      }
      dict set touched [$net getName] $net
    }
    connect {
      lassign $words - instance pin net_name
      set inst [find_instance $instance]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "flow: $patch_file:$number: $instance has no pin $pin"
      }
      set net [find_net $net_name]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
        dict set lost [$old getName] 1
      }
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      if {[string match spare_* [$inst getName]]} {
        dict set used [$inst getName] 1
      }
      puts "flow: $instance/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
    }
    disconnect {
      lassign $words - instance pin
      set inst [find_instance $instance]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "flow: $patch_file:$number: $instance/$pin is not connected"
      }
      set old [$iterm getNet]
      $old setDoNotTouch 0
      $inst setDoNotTouch 0
      $iterm disconnect
      dict set touched [$old getName] $old
      dict set lost [$old getName] 1
      puts "flow: $instance/$pin off [$old getName]"
    }
    default {
      error "flow: $patch_file:$number: cannot read '$line'"
    }
  }
}
close $channel
puts "flow: [dict size $used] spares used, [dict size $touched] nets touched"

# Remove the nets that the patch left without pins
set removed_nets {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed_nets $name
    puts "flow: net $name removed, it has no pins left"
  }
}

# Every input of a touched cell must be on a net, and every touched net must have one driver
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq "NULL"} {
        error "flow: [[$iterm getInst] getName]/[[$input getMTerm] getName] is left open"
      }
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] > 0} {
    error "flow: net $name has $drivers drivers"
  }
}

# Route the touched nets on M2 to M4 with every other net held, so that the layers above stay the base's. The
# router's own commands for this stand in the tools folder.
source tools/eco_route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_report $eco_dir/reports/7_metal_drc.rpt
route_changed_nets $touched $lost M2-M4 $drc_report [lindex [split $signal_layers -] 0] $top_signal_layer \
  $route_time_limit

# Fill again where the change freed a site, which a metal-only change never does
filler_placement $fill_masters
global_connect

# No cell may be added, removed, resized or moved
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    puts "flow: $name changed from [expr {[dict exists $cells $name] ? [dict get $cells $name] : "nothing"}] to $now"
    incr differences
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  incr differences
}

# Check and save
set drc_count 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antenna_count [check_antennas]
check_supplies
puts "flow: $drc_count routing violations, $antenna_count antenna faults, $differences cells changed"
set channel [open $eco_dir/touched_nets.txt w]
puts $channel [join [lsort [concat [dict keys $touched] $removed_nets]] "\n"]
close $channel
set channel [open $eco_dir/used_spares.txt w]
puts $channel [join [lsort [dict keys $used]] "\n"]
close $channel
write_db $eco_dir/7_metal.odb
write_def $eco_dir/7_metal.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $eco_dir/7_metal.v
if {$drc_count || $antenna_count || $differences} {
  error "flow: the change leaves $drc_count violations, $antenna_count antenna faults and $differences changed cells"
}
