# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $core_area core_llx core_lly core_urx core_ury
lassign $spare_pitch pitch_x pitch_y

# Return the member nearest the members' centroid, so that a point never falls in a channel
proc nearest_to_centroid {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $members]}]
  set mean_y [expr {$sum_y / [llength $members]}]
  set best {}
  set best_distance Inf
  foreach member $members {
    lassign $member x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

# Collect the logic cells by lattice cell
set lattice {}
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [format "%03d %03d" [expr {int(($x - $core_llx) / $pitch_x)}] [expr {int(($y - $core_lly) / $pitch_y)}]]
  dict lappend lattice $key [list $x $y]
  incr logic_count
}

# Put a group in every lattice cell that holds enough logic
set points {}
foreach key [lsort [dict keys $lattice]] {
  set members [dict get $lattice $key]
  if {[llength $members] >= $spare_min_cells} {
    lappend points [nearest_to_centroid $members]
  }
}
set lattice_groups [llength $points]

# Add groups at the registers of the units named in the settings, in equal parts along each unit's longer extent
foreach {prefixes count} $spare_units {
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "${prefix}.*" $name]} {
        set box [$inst getBBox]
        lappend members [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        break
      }
    }
  }
  if {[llength $members] < $count} {
    error "flow: [join $prefixes ,] has [llength $members] registers for $count spare groups"
  }
  set xs [lsort -real [lmap member $members { lindex $member 0 }]]
  set ys [lsort -real [lmap member $members { lindex $member 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set members [lsort -real -index $axis $members]
  set size [expr {double([llength $members]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {int(round($part * $size))}]
    set last [expr {int(round(($part + 1) * $size)) - 1}]
    lappend points [nearest_to_centroid [lrange $members $first $last]]
  }
  puts "flow: spare groups for [join $prefixes ,]: $count over [llength $members] registers"
}

# Place each group as one run of cells centred on its point; detailed placement legalizes them
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core_llx_dbu [expr {round($core_llx * $dbu)}]
set core_lly_dbu [expr {round($core_lly * $dbu)}]
set group_masters [concat $spare_masters TIEHIx1 TIELOx1]
set group_width 0
foreach base $group_masters {
  set master [$db findMaster ${base}_ASAP7_75t_$spare_flavor]
  if {$master eq "NULL"} {
    error "flow: no spare master ${base}_ASAP7_75t_$spare_flavor"
  }
  dict set spare_master $base $master
  incr group_width [$master getWidth]
}

# Hold every placed cell, so that legalization moves only the spares
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set index 0
foreach point $points {
  lassign $point px py
  set group [format g%02d $index]
  incr index
  set high [odb::dbNet_create $block spare_${group}_hi]
  set low [odb::dbNet_create $block spare_${group}_lo]
  set x [expr {$core_llx_dbu + round(($px * $dbu - $group_width / 2.0 - $core_llx_dbu) / $site_dbu) * $site_dbu}]
  set y [expr {$core_lly_dbu + round(($py * $dbu - $core_lly_dbu) / $row_dbu) * $row_dbu}]
  foreach base $group_masters {
    set master [dict get $spare_master $base]
    set inst [odb::dbInst_create $block $master spare_${group}_[string tolower $base]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [expr {$base in $spare_tie_high ? $high : $low}]
    }
    switch -- $base {
      TIEHIx1 { [$inst findITerm H] connect $high }
      TIELOx1 { [$inst findITerm L] connect $low }
    }
    $inst setDoNotTouch 1
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set spare_count [expr {[llength $points] * [llength $group_masters]}]
puts [format "flow: %d spare groups (%d on the lattice, %d at units), %d spare cells, %.2f%% of %d logic cells" \
  [llength $points] $lattice_groups [expr {[llength $points] - $lattice_groups}] $spare_count \
  [expr {100.0 * $spare_count / $logic_count}] $logic_count]
