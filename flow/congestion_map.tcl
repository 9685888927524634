# Gcell usage table of a routed stage

set layout $::env(CONGESTION_ODB)
set table $::env(CONGESTION_TABLE)
set layers {M2 M3 M4 M5 M6 M7}

# Refuse a missing or empty database before reading it
if {![file isfile $layout] || [file size $layout] == 0} {
  error "congestion: $layout is missing or empty"
}
read_db $layout
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $layout holds no gcell grid, so it was not routed globally"
}

# Write the die, layers, grid lines and macros
set tech [ord::get_db_tech]
set layer_objects [lmap name $layers { $tech findLayer $name }]
set die [$block getDieArea]
set channel [open $table w]
puts $channel "units [$block getDbUnitsPerMicron]"
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $channel "layers $layers"
puts $channel "directions [lmap layer $layer_objects { $layer getDirection }]"
puts $channel "grid_x [$grid getGridX]"
puts $channel "grid_y [$grid getGridY]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Write usage and capacity per gcell, layer by layer. Usage counts the wires and the tracks that blockages and the
# layer adjustments hold back, and capacity every track, so usage over capacity is overflow of the derated capacity.
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set line "gcell $x $y"
    foreach layer $layer_objects {
      append line " [expr {int([$grid getUsage $layer $x $y])}] [expr {int([$grid getCapacity $layer $x $y])}]"
    }
    puts $channel $line
  }
}
close $channel
puts "congestion: wrote $columns by $rows gcells on $layers to $table"
