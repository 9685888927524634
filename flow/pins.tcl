# Interface pins

# Place every signal pin where release 1.3 has it, so that the block drops into the chip's floorplan unchanged. The
# table is written by scripts/pin_table.py from release 1.3's final DEF.
set block [ord::get_db_block]
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "flow/pins_release_1_3.txt"}]
set table_pins {}
set handle [open $pin_table]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string match "die *" $line]} continue
  lassign $line name direction layer edge x y left bottom right top
  if {$layer eq "M9"} continue
  if {[dict exists $table_pins $name]} {
    error "flow: pin $name stands twice in $pin_table"
  }
  dict set table_pins $name [list $layer $left $bottom $right $top]
}
close $handle

# Stop on a port that the table lacks or a table pin that the netlist lacks
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing [lmap name $ports { expr {[dict exists $table_pins $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $table_pins] { expr {$name in $ports ? [continue] : $name} }]
if {[llength $missing] || [llength $extra]} {
  error "flow: ports not in $pin_table: [lrange $missing 0 9]; table pins not in the netlist: [lrange $extra 0 9]"
}

# Draw each pin's shape exactly as the table gives it, and fix it. place_pin centres a shape on a location, which
# moves the odd-width shapes of M6 and M7 by half a grid step.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
dict for {name shape} $table_pins {
  lassign $shape layer_name left bottom right top
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}$box
  $bpin setPlacementStatus FIRM
}
puts "flow: [dict size $table_pins] pins placed from $pin_table"
