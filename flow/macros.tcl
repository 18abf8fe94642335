# Macro placement, found by master and instance name

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $band_box band_x0 - band_x1 -
set row_height 0.27
set site_width 0.054

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# ADC on the west edge, centred
set adc [lindex [macros_of $block rx_adc] 0]
if {$adc eq ""} {
  error "floorplan: no rx_adc instance"
}
lassign $adc_origin adc_x adc_y
place_fixed $adc $adc_x $adc_y R0
set adc_box [$adc getBBox]
set adc_x1 [expr {[$adc_box xMax] / double($dbu)}]
set adc_y1 [expr {[$adc_box yMax] / double($dbu)}]

# Coefficient memories
# Stacked, they sit in the west corners, mirrored so their pins face the
# update logic. Side by side at the north end of the column, the west one is
# mirrored and the east one is not, so both pin edges face the channel
# between them, which holds the update unit's memory registers.
set coefficient_macros [macros_of $block fakeram7_64x256]
if {[llength $coefficient_macros] != 2} {
  error "floorplan: expected two fakeram7_64x256, found [llength $coefficient_macros]"
}
set coefficient_master [[lindex $coefficient_macros 0] getMaster]
set coefficient_width [expr {[$coefficient_master getWidth] / double($dbu)}]
set coefficient_height [expr {[$coefficient_master getHeight] / double($dbu)}]
set north_y [snap_down [expr {$core_y1 - $coefficient_height}] $core_y0 $row_height]
if {$west_column eq "stack"} {
  place_fixed [lindex $coefficient_macros 0] $core_x0 $north_y MY
  place_fixed [lindex $coefficient_macros 1] $core_x0 $core_y0 MY
  if {$north_y < $adc_y1 + $adc_halo || $core_y0 + $coefficient_height > $adc_y - $adc_halo} {
    error "floorplan: the coefficient memories reach into the ADC halo; the core is too short"
  }
} else {
  set east_x [snap_down [expr {$west_x1 - $coefficient_width}] $core_x0 $site_width]
  place_fixed [lindex $coefficient_macros 0] $core_x0 $north_y MY
  place_fixed [lindex $coefficient_macros 1] $east_x $north_y R0
  if {$north_y < $adc_y1 + $adc_halo} {
    error "floorplan: the coefficient memories reach into the ADC halo; the core is too short"
  }
  puts "floorplan: coefficient channel [format %.2f [expr {$east_x - $core_x0 - $coefficient_width}]] um"
}

# Delay line at the west end of the tap field, pins towards the error unit
set delay_macros [macros_of $block fakeregfile_128x64]
if {[llength $delay_macros] != 1} {
  error "floorplan: expected one fakeregfile_128x64, found [llength $delay_macros]"
}
set field_x0 [snap_up $band_x1 $core_x0 $site_width]
set delay_y [snap_down [expr {($core_y0 + $core_y1) / 2.0 - 16.8}] $core_y0 $row_height]
place_fixed [lindex $delay_macros 0] $field_x0 $delay_y MY

# Context macros: one column of two per tap slice, lane 0 at the die edge.
# Slices 0 to TAPS/2-1 run west to east along the north edge and the rest come
# back east to west along the south edge, so that neighbouring taps stay close.
set slices [dict create]
foreach inst [macros_of $block fakeregfile_32x46] {
  if {![regexp {(\d+)} [$inst getName] - index]} {
    error "floorplan: no slice index in [$inst getName]"
  }
  dict lappend slices [scan $index %d] $inst
}
set taps [dict size $slices]
set north_count [expr {($taps + 1) / 2}]
set pitch [expr {($core_x1 - $field_x0) / double($north_count)}]
set macro_width 6.08
set macro_height 16.8
set north_low [snap_down [expr {$core_y1 - 2 * $macro_height}] $core_y0 $row_height]
foreach index [lsort -integer [dict keys $slices]] {
  set pair [dict get $slices $index]
  if {[llength $pair] != 2 || $index >= $taps} {
    error "floorplan: slice $index has [llength $pair] context macros"
  }
  if {$index < $north_count} {
    set column $index
    set lane_y [list [expr {$north_low + $macro_height}] $north_low]
  } else {
    set column [expr {$taps - 1 - $index}]
    set lane_y [list $core_y0 [expr {$core_y0 + $macro_height}]]
  }
  set x [snap_down [expr {$field_x0 + $column * $pitch}] $core_x0 $site_width]
  foreach inst $pair y $lane_y {
    place_fixed $inst $x $y MY
  }
}
puts "floorplan: $taps tap slices, column pitch [format %.2f $pitch] um"

# ADC keep-out: no rows within the halo and no signal metal over the macro
set keepout_x0 [expr {max($core_x0, $adc_x - $adc_halo)}]
set keepout_x1 [expr {$adc_x1 + $adc_halo}]
set keepout_y0 [expr {$adc_y - $adc_halo}]
set keepout_y1 [expr {$adc_y1 + $adc_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  if {$row_y1 <= $keepout_y0 + 1e-6 || $row_y0 >= $keepout_y1 - 1e-6} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  set start [snap_up $keepout_x1 $core_x0 $site_width]
  set sites [expr {int(round(($row_x1 - $start) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($start * $dbu)}] [expr {round($row_y0 * $dbu)}] \
    $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}
odb::dbBlockage_create $block [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]

# Corner pockets
# The coefficient memories' data wires come up and down the channel east of
# the ADC and turn west over it at its corners. Rows there bring cell pins and
# rail stacks into the turn, which left router shorts at the north-east
# corner, so each east corner of the halo gets a square with no rows or cells.
set pocket 4.0
foreach corner_y [list $adc_y $adc_y1] {
  set pocket_x0 [expr {$adc_x1 - $pocket}]
  set pocket_x1 [snap_up [expr {$keepout_x1 + $pocket}] $core_x0 $site_width]
  set pocket_y0 [expr {$corner_y - $adc_halo - $pocket}]
  set pocket_y1 [expr {$corner_y + $adc_halo + $pocket}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [expr {[$box xMin] / double($dbu)}]
    set row_x1 [expr {[$box xMax] / double($dbu)}]
    set row_y0 [expr {[$box yMin] / double($dbu)}]
    set row_y1 [expr {[$box yMax] / double($dbu)}]
    if {$row_y1 <= $pocket_y0 + 1e-6 || $row_y0 >= $pocket_y1 - 1e-6 ||
        $row_x1 <= $pocket_x0 + 1e-6 || $row_x0 >= $pocket_x1 - 1e-6} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set west_end [snap_down $pocket_x0 $core_x0 $site_width]
    set pieces [list [list $row_x0 $west_end ${name}_west] [list $pocket_x1 $row_x1 $name]]
    foreach piece $pieces {
      lassign $piece x0 x1 piece_name
      set sites [expr {int(round(($x1 - $x0) / $site_width))}]
      if {$sites > 0} {
        odb::dbRow_create $block $piece_name $site [expr {round($x0 * $dbu)}] [expr {round($row_y0 * $dbu)}] \
          $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
      }
    }
  }
  odb::dbBlockage_create $block [expr {round($pocket_x0 * $dbu)}] [expr {round($pocket_y0 * $dbu)}] \
    [expr {round($pocket_x1 * $dbu)}] [expr {round($pocket_y1 * $dbu)}]
}

# The blockage stops short of the pins by their depth, so the router can still reach them.
set pin_depth 0
set adc_master [$adc getMaster]
foreach mterm [$adc_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set inside [expr {min([$shape xMax], [$adc_master getWidth] - [$shape xMin], \
                            [$shape yMax], [$adc_master getHeight] - [$shape yMin])}]
      set pin_depth [expr {max($pin_depth, $inside)}]
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {[$adc_box xMin] + $pin_depth}] [expr {[$adc_box yMin] + $pin_depth}] \
    [expr {[$adc_box xMax] - $pin_depth}] [expr {[$adc_box yMax] - $pin_depth}]
}
