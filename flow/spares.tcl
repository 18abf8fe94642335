# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A group holds one cell of each kind with its tie cell. Every input is tied
# low, the flop's clock and scan enable too, so the group never switches.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  ao21  AO21x1_ASAP7_75t_R
  oa21  OA21x2_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_size [expr {[dict size $spare_kinds] + 1}]

# Design size and the placed cells
set design_cells 0
set points {}
set tap_points {}
set update_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr design_cells
  lassign [$inst getLocation] x y
  lappend points [list $x $y]
  set name [$inst getName]
  # The database keeps the brackets of a flattened name escaped.
  if {[regexp {^g_tap\\?\[} $name]} {
    lappend tap_points [list $x $y]
  } elseif {[string match u_update.* $name]} {
    lappend update_points [list $x $y]
  }
}
if {[llength $tap_points] == 0 || [llength $update_points] == 0} {
  error "spares: no placed cells of the tap slices or the update unit"
}

# Box around the middle share of a unit's cells, so that a few cells placed
# far from their unit do not stretch it
proc spare_box {points share} {
  set count [llength $points]
  set low [expr {int($count * (1.0 - $share) / 2)}]
  set high [expr {$count - 1 - $low}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set tap_box [spare_box $tap_points 0.9]
set update_box [spare_box $update_points 0.8]

# Groups: half spread over the core, the rest added over the tap field and
# the update unit, where later fixes are most likely
set groups [expr {max(3, round(0.005 * $design_cells / $group_size))}]
set core_groups [expr {$groups / 2}]
set tap_groups [expr {round(0.3 * $groups)}]
set update_groups [expr {$groups - $core_groups - $tap_groups}]

# Sites on an even grid over a box, each moved onto the nearest placed cell.
# Grid points on a macro, the ADC's keep-out or an empty corner have no cell
# close by and are dropped, and the grid is refined until enough remain.
proc spare_nearest {point points} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach candidate $points {
    lassign $candidate x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc spare_grid {box count points reach} {
  lassign $box x0 y0 x1 y1
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
  while {1} {
    set rows [expr {max(1, round($columns * $height / $width))}]
    set free {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set point [list [expr {round($x0 + ($column + 0.5) * $width / $columns)}] \
                        [expr {round($y0 + ($row + 0.5) * $height / $rows)}]]
        lassign [spare_nearest $point $points] nearest distance
        if {$distance <= $reach} {
          lappend free $nearest
        }
      }
    }
    if {[llength $free] >= $count} {
      break
    }
    incr columns
  }

  # Every grid cell keeps an even share of the free points
  set sites {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [lindex $free [expr {int($i * double([llength $free]) / $count)}]]
  }
  return $sites
}

set reach [expr {2 * $dbu}]
set sites {}
foreach {region box count} [list core $core_box $core_groups tap $tap_box $tap_groups update $update_box $update_groups] {
  foreach location [spare_grid $box $count $points $reach] {
    lappend sites [list $region $location]
  }
}

# Groups, each in a row at its site for detailed placement to legalize
set logic {}
set ties {}
set group 0
set region_counts [dict create core 0 tap 0 update 0]
foreach site $sites {
  lassign $site region location
  lassign $location x y
  dict incr region_counts $region

  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend ties $tie
  set x [expr {$x + [$tie_master getWidth]}]

  dict for {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    if {$kind ne "flop"} {
      lappend logic $inst
    }
  }
  incr group
}

# The gates, tie cells and tie nets are kept from every later repair. The
# flops stay free, because a dont_touch flop stops the clock tree builder.
# With no clock and no load they give the repairs nothing to work on.
foreach inst [concat $logic $ties] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach tie $ties {
  set_dont_touch [get_nets [[[$tie findITerm L] getNet] getName]]
}

puts [format "spares: %d groups of %d cells for %d design cells (%.2f%%): %d over the core, %d in the tap field, %d at the update unit" \
  $group $group_size $design_cells [expr {100.0 * $group * $group_size / $design_cells}] \
  [dict get $region_counts core] [dict get $region_counts tap] [dict get $region_counts update]]
puts [format "spares: tap field %.1f %.1f %.1f %.1f um, update unit %.1f %.1f %.1f %.1f um" \
  {*}[lmap value $tap_box {expr {$value / double($dbu)}}] {*}[lmap value $update_box {expr {$value / double($dbu)}}]]
