# Timing ECO on the routed layout: sizing, flavour recovery and delay cells, then incremental routing
# Every round ends with new wiring, parasitics extracted as the sign-off
# extracts them, and timing at every corner in both modes. A later round takes
# what is still under the hold margin.

set ::env(FLOW_CORNERS) {slow typical fast}
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(PNR_HOOKS)
read_db $::env(PNR_DIR)/4_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(PNR_DIR)/reports
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)
set delay_cells $::env(ECO_DELAY_CELLS)

# Parasitics of the present wiring
# The router's own extraction reads more capacitance than the sign-off's,
# which made hold look better than the sign-off found it. The layout goes out
# as DEF to the extraction script instead, and its SPEF serves every scene.
proc read_extracted {name} {
  set def $::env(PNR_DIR)/$name.def
  set spef $::env(PNR_DIR)/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACT_CMD) $::env(FLOW_DIR)/extract.tcl >& $::env(PNR_DIR)/logs/$name.extract.log
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
  file delete $def
  return $spef
}

# Endpoints under a margin, in both modes at every corner
proc worst_ends {delay margin} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 10000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  return $ends
}

proc pin_slack {pin delay} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_ends {when} {
  set hold_ends [worst_ends min $::hold_margin]
  set setup_ends [worst_ends max 0]
  puts "eco: $when, [dict size $hold_ends] hold endpoints under $::hold_margin ps and [dict size $setup_ends] under 0 ps of setup"
  dict for {pin slack} $hold_ends {
    puts [format "eco: hold %s %.1f ps" $pin $slack]
  }
  dict for {pin slack} $setup_ends {
    puts [format "eco: setup %s %.1f ps" $pin $slack]
  }
  return $hold_ends
}

# Masters at the start of a round, to find what it changed
proc masters {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# Hold by delay cells before each failing endpoint
# The kit's delay cells (HB*) are barred from the flow's repairs, and are
# freed here only for the explicit insertions. An end that meets hold inside
# the margin keeps its wiring when a delay cell would make it miss setup, and
# is not tried again.
set eco_count 0
set left_ends {}
proc repair_hold {ends} {
  set barred {}
  foreach cell $::delay_cells {
    if {[string match *xp* $cell]} {
      lappend barred $cell
      unset_dont_use [get_lib_cells $cell]
    }
  }
  set touched {}
  dict for {pin slack} $ends {
    if {$pin in $::left_ends} {
      continue
    }
    set load [get_pins $pin]
    set dbpin [sta::sta_to_db_pin $load]
    lappend touched [$dbpin getNet]
    # At the pin itself: a macro's corner can lie far from its pin edge.
    set pin_box [$dbpin getBBox]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
                    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]]

    # Step up through the delay cells, and chain one more only when the largest falls short.
    set index 0
    set name eco_hold_$::eco_count
    set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
                  -buffer_name $name -net_name ${name}_net -location $location]
    set inserted [list [get_full_name $buffer]]
    incr ::eco_count
    while {[pin_slack $pin min] < $::hold_margin && [llength $inserted] < 12} {
      if {$index + 1 < [llength $::delay_cells]} {
        incr index
        replace_cell $buffer [lindex $::delay_cells $index]
      } else {
        set index 0
        set name eco_hold_$::eco_count
        set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins $pin \
                      -buffer_name $name -net_name ${name}_net -location $location]
        lappend inserted [get_full_name $buffer]
        incr ::eco_count
      }
    }

    if {$slack >= 0 && [pin_slack $pin max] < 0} {
      remove_buffers {*}$inserted
      lappend ::left_ends $pin
      puts [format "eco: %s left at hold %.1f ps, since a delay cell fails setup" $pin [pin_slack $pin min]]
      continue
    }
    puts [format "eco: %s hold %.1f ps, setup %.1f ps" $pin [pin_slack $pin min] [pin_slack $pin max]]
  }
  foreach cell $barred {
    set_dont_use [get_lib_cells $cell]
  }
  return $touched
}

# Legalize the new and resized cells only, reroute their nets, and extract
proc finish_round {before touched name} {
  set changed {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: $name, [llength $changed] new or resized cells"
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # A swap of flavour keeps the footprint and pins, so its wiring stands.
  foreach inst $changed {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name]} {
      regsub {_(R|L|SL)$} [dict get $before $inst_name] {} old_cell
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] {} new_cell
      if {$old_cell eq $new_cell} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $name, [llength $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc $::reports/$name.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 3600

  # Fillers and supplies as in the routing stage
  filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement
  return [read_extracted $name]
}

# Routed parasitics
set spef [read_extracted 5_eco_routed]
stage_report 5_eco_before
report_ends "routed"
set setup_ends [worst_ends max 0]

# First round
remove_fillers
global_route -start_incremental
set before [masters]

# Setup by sizing only, so that no routed net gains a buffer
if {[dict size $setup_ends] > 0} {
  repair_timing -setup -setup_margin 0 -sequence size -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_cell_moves
}

# Flavour recovery
# Logic cells and registers whose paths have slack to spare go back to the
# regular threshold, which draws less internal power and leakage than LVT and
# SLVT. An RVT cell can be twice as slow, so in each round every cell above
# a lower slack goes first, and setup repair by threshold swaps alone then
# takes back the ones that the late paths need. The footprint stays, so no
# wire moves. Clock tree cells and clock gates keep their flavour, so the
# tree's skew stays.
proc output_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc flavour_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {_(R|L|SL)$} $cell - flavour] && ![regexp {^(DECAP|FILLER|TAPCELL)} $cell]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

puts "eco: flavours before recovery [flavour_counts]"
set recover_target [expr {min($::env(ECO_RECOVER_MARGIN), [worst_slack -max])}]
foreach threshold $::env(ECO_RECOVER_SLACKS) {
  set flavours {}
  foreach inst [get_cells *] {
    lappend flavours [list $inst [get_property $inst ref_name]]
  }
  set round 0
  foreach item $flavours {
    lassign $item inst cell
    if {![regexp {^(.*_ASAP7_75t)_(L|SL)$} $cell - base] || [regexp {^(DECAP|FILLER|TAPCELL|ICG)} $cell] ||
        [string match clk* [get_full_name $inst]]} {
      continue
    }
    if {[output_slack $inst] >= $threshold} {
      replace_cell $inst ${base}_R
      incr round
    }
  }
  set worst_swapped [worst_slack -max]
  repair_timing -setup -setup_margin $recover_target -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_cell_moves

  # A round that leaves the worst setup slack under the target is taken back.
  set worst [worst_slack -max]
  if {$worst < $recover_target} {
    foreach item $flavours {
      lassign $item inst cell
      if {[get_property $inst ref_name] ne $cell} {
        replace_cell $inst $cell
      }
    }
    puts [format "eco: %d cells above %s ps taken back, worst setup %.1f ps" $round $threshold $worst]
    break
  }
  puts [format "eco: %d cells above %s ps to RVT (worst %.1f ps), %.1f ps after repair" \
          $round $threshold $worst_swapped $worst]
}
puts [format "eco: flavours after recovery %s, worst setup %.1f ps" [flavour_counts] [worst_slack -max]]

# Slew on the scan controls' trees
# scan_en and test_mode are constants in both modes, so the timer gives their
# trees no slew, while the sign-off's slew check counts them from the ports.
# With the functional mode's case analysis lifted, any pin over its limit is
# repaired; where none is, nothing here changes the layout.
unset_case_analysis [get_ports {scan_en test_mode}]
set slew_violations [sta::max_slew_violation_count]
if {$slew_violations > 0} {
  repair_design -slew_margin 10
}
puts "eco: $slew_violations pins over their slew limit on the scan controls' trees, [sta::max_slew_violation_count] after repair"
set_case_analysis 0 [get_ports {scan_en test_mode}]


# Hold after those repairs, timed again at every corner in both modes
set hold_ends [report_ends "after sizing, recovery and slew repair"]
set touched [repair_hold $hold_ends]
set spef [finish_round $before $touched 5_eco_round1]

# Later rounds on the new wiring's parasitics
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set hold_ends [report_ends "round [expr {$round - 1}] routed and extracted"]
  foreach pin $left_ends {
    dict unset hold_ends $pin
  }
  if {[dict size $hold_ends] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set before [masters]
  set touched [repair_hold $hold_ends]
  set spef [finish_round $before $touched 5_eco_round$round]
}
set hold_ends [report_ends "final layout"]
detailed_route -check_only -output_drc $reports/5_eco.drc_final.rpt

# Wiring counts for the layout gate
# The final check replaces the DRC markers of every earlier routing pass, so
# its category holds exactly the markers of the layout that ships.
set gate [dict create]
set drc [$block findMarkerCategory DRC]
if {$drc ne "NULL"} {
  dict set gate router_markers [$drc getMarkerCount]
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "eco: unrouted net [$net getName]"
    }
  }
}
dict set gate unrouted_nets $unrouted
dict set gate wiring_faults [wiring_fault_count]
dict set gate hold_below_margin [dict size $hold_ends]

write_db $::env(PNR_DIR)/5_eco.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v

file rename -force $spef $::env(PNR_DIR)/final.spef
stage_report 5_eco

# Setup and hold of each mode at each corner, with a report of its own
foreach {scene mode corner} {slow func slow typical func typical fast func fast shift_slow shift slow
                               shift_typical shift typical shift_fast shift fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/5_eco.$scene.setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/5_eco.$scene.hold.rpt
  foreach {check side} {setup -max hold -min} {
    set slack [worst_slack $side -scene $scene]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.3f $slack]
    } else {
      set slack none
    }
    dict set gate ${check}_${mode}_${corner}_ps $slack
  }
}

# Clock gating checks: the enable of every gate, setup at the slow corner and
# hold at the fast one
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name=~ICG*" *] -filter "lib_pin_name==ENA"]
report_checks -path_delay max -scenes slow -to $gate_enables -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/5_eco.gating.setup.rpt
report_checks -path_delay min -scenes fast -to $gate_enables -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/5_eco.gating.hold.rpt
proc worst_to {pins delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -to $pins -sort_by_slack -group_path_count 1 \
               -endpoint_path_count 1]
  return [get_property [lindex $paths 0] slack]
}
set out [open $reports/5_eco.gating.rpt w]
puts $out [format "gates %d setup_slow_ps %.1f hold_fast_ps %.1f" [llength $gate_enables] \
  [worst_to $gate_enables max slow] [worst_to $gate_enables min fast]]
close $out

# The summary appears whole or not at all.
set summary $reports/5_eco.summary
set out [open $summary.new w]
dict for {name value} $gate {
  puts $out "$name $value"
}
close $out
file rename -force $summary.new $summary
