# Read-back of the abstract in a two-instance chip

read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc box_words {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# List the master's outline, pins and obstructions as read
set master [$db findMaster $::env(CHECK_MASTER)]
if {$master eq "NULL"} {
  error "check_views: no master $::env(CHECK_MASTER) in the abstract"
}
puts $report "size [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $report "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [box_words $box]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $report "obs [[$box getTechLayer] getName] [box_words $box]"
}

# List the placed instances
foreach inst [$block getInsts] {
  puts $report "inst [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_words [$inst getBBox]]"
}
close $report
puts "check_views: abstract read"
