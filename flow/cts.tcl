# Clock tree, port budgets after the tree, and timing repair

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(PNR_DIR)/2_place.odb
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires run on M5 and above, so they are estimated with M5's values
# rather than the kit's much more resistive clock default.
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers that talk to them. Their clock pins are taken off
# here and driven, once the tree stands, from beside their nearest register
# leaf (see below).
proc clock_node {net} {
  set inverting 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverting]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF|^HB} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master_name]} {
      set inverting [expr {!$inverting}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inverting]
    }
  }
  return {}
}

set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk CLK} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [lindex [clock_node [$iterm getNet]] 0]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $macro_clock_pins] macro clock pins held back"

# Leaf clusters: the tree builder's own sizes unless the flow gives them
set cluster_options {}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend cluster_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT) \
  -max_skew $::env(CTS_MAX_SKEW) -no_inverters {*}$cluster_options

# Leaf nets of the tree: nets that drive register clock pins, by the gate or
# port above them and by the centre of their registers
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves $net [list $x $y]
}
set leaf_nets {}
dict for {net points} $leaves {
  lassign [clock_node $net] node inverting
  if {$node eq "" || $inverting} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  lappend leaf_nets [list $net $node [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Macro clock buffers
# Each macro gets a buffer of its own, a twin of its nearest leaf's buffer on
# the same parent net, placed at its clock pins. A fakeregfile's rclk and
# wclk are 25 fF each, and four memories hung on one register leaf took its
# slew to 147 ps at the typical corner. The twin keeps the macro's arrival
# level with the registers that talk to it.
set macro_groups [dict create]
foreach item $macro_clock_pins {
  lassign $item iterm node
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_node x y
    if {$leaf_node ne $node} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf of $node for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict lappend macro_groups [list [[$iterm getInst] getName] [$best getName]] [list $iterm $pin_x $pin_y]
}

set macro_buffers 0
dict for {key pins} $macro_groups {
  lassign $key macro_name leaf_name
  set leaf [$block findNet $leaf_name]
  set leaf_driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set master [$leaf_driver getMaster]
  set parent [[$leaf_driver findITerm A] getNet]
  if {![regexp {^BUF} [$master getName]] || $parent eq "NULL"} {
    error "clock tree: leaf $leaf_name of $macro_name has no buffer to copy"
  }

  set buffer [odb::dbInst_create $block $master clkbuf_macro_$macro_buffers]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    $iterm connect $net
    incr sum_x $pin_x
    incr sum_y $pin_y
  }

  # Placed just outside the macro's pin edge, for detailed placement to
  # legalize
  set count [llength $pins]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set macro_box [[$block findInst $macro_name] getBBox]
  set gap [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - [$master getWidth] - $gap}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
}
puts "clock tree: $macro_buffers macro clock buffers beside their macros"

# Port budgets follow the tree, so the constraints are read again with it
# built. The shift mode joins here, so that hold is repaired in both modes.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold at the memories' inputs takes chains of buffers that switch with the
# data. The kit's delay cells give the same delay in fewer, smaller cells, so
# they are freed for this repair only.
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $hold_cells
detailed_placement
check_placement

stage_report 3_cts
report_clock_skew > $::env(PNR_DIR)/reports/3_cts.skew.rpt
write_db $::env(PNR_DIR)/3_cts.odb
write_def $::env(PNR_DIR)/3_cts.def
