# Macro field

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Round up onto the site and row grid
proc on_grid {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

# Round up onto the rows and onto the M4 tracks, which carry every macro pin. Each macro's pins sit on the
# track pitch from its origin, so the origin must fall on a track pitch from the die's edge too.
set track_step [expr {[lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 1]
                      - [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] 0]}]
proc on_rows_and_tracks {value} {
  set y [on_grid $value $::core_bottom $::row_height]
  while {round($y * $::dbu) % $::track_step} {
    set y [expr {$y + $::row_height}]
  }
  return $y
}

# Find the macros by master, in bank order
set found {}
foreach inst [$block getInsts] {
  dict lappend found [[$inst getMaster] getName] [$inst getName]
}
foreach kind {rx tx fq} {
  set master [set ${kind}_master]
  if {![dict exists $found $master]} {
    error "flow: no instance of $master"
  }
  set ${kind}_names [lsort -dictionary [dict get $found $master]]
  set lef_master [[ord::get_db] findMaster $master]
  set ${kind}_width [expr {[$lef_master getWidth] / double($dbu)}]
  set ${kind}_height [expr {[$lef_master getHeight] / double($dbu)}]
}

# Split the core into the header half above and the payload half below
set split [expr {$core_top - ($core_top - $core_bottom) * $header_share}]
set north_height [expr {$core_top - $split}]
set south_height [expr {$split - $core_bottom}]
set rx_per_column [expr {int(($north_height - 2 * $macro_halo) / $rx_height)}]
set rx_columns [expr {int(ceil(double([llength $rx_names]) / $rx_per_column))}]

# Measure the two halves of the field
set tx_count [llength $tx_names]
set south_width [expr {$tx_count * $tx_width + ($tx_count - 1) * $macro_channel}]
set north_width [expr {$rx_columns * $rx_width + ($rx_columns - 1) * $macro_channel + $fq_width}]
set field_width [expr {max($south_width, $north_width)}]
set field_left [on_grid [expr {($core_left + $core_right - $field_width) / 2}] $core_left $site_width]
set west_band [expr {$field_left - $core_left}]
set east_band [expr {$core_right - $field_left - $field_width}]
puts [format "flow: field %.2f um wide, west band %.2f um, east band %.2f um" $field_width $west_band $east_band]
if {min($west_band, $east_band) < $min_band_width + $macro_halo} {
  error "flow: the core is too narrow for the macro field"
}
if {$tx_height + 2 * $macro_halo > $south_height || [llength $fq_names] * $fq_height + 2 * $macro_halo > $north_height} {
  error "flow: the core is too low for the macro field"
}

# Place the transmit-state columns facing west toward the context table
set x $field_left
set y [on_rows_and_tracks [expr {$core_bottom + ($south_height - $tx_height) / 2}]]
foreach name $tx_names {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set x [on_grid [expr {$x + $tx_width + $macro_channel}] $core_left $site_width]
}

# Place the register-file columns nearest the west band, pins west
set x $field_left
set column_bottom [on_rows_and_tracks [expr {$split + ($north_height - $rx_per_column * $rx_height) / 2}]]
set y $column_bottom
set in_column 0
foreach name $rx_names {
  if {$in_column == $rx_per_column} {
    set x [on_grid [expr {$x + $rx_width + $macro_channel}] $core_left $site_width]
    set y $column_bottom
    set in_column 0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  set y [on_rows_and_tracks [expr {$y + $rx_height}]]
  incr in_column
}

# Stand the fence queue back to back with the last register files, pins east
set x [on_grid [expr {$x + $rx_width + $macro_back_gap}] $core_left $site_width]
set y [on_rows_and_tracks [expr {$split + ($north_height - [llength $fq_names] * $fq_height) / 2}]]
foreach name $fq_names {
  place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
  set y [on_rows_and_tracks [expr {$y + $fq_height}]]
}

# Fix and report
foreach name [concat $rx_names $tx_names $fq_names] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "flow: macro %-40s %-20s %-3s %8.3f %8.3f" $name [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
