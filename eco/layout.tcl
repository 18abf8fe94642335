# Release 1.1 ECO on release 1.0's routed layout: apb_pslverr gated with apb_pready

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(PNR_HOOKS)
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set out_dir $::env(ECO_OUT_DIR)
set reports $out_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set and_master_name AND2x2_ASAP7_75t_R
set and_name eco_apb_pslverr_gate
set gated_net_name eco_apb_pslverr_gated
set fill_patterns {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set scenes {slow fast shift_slow shift_fast}

proc fail {message} {
  puts "eco: ERROR $message"
  exit 1
}

# Release 1.0's parasitics, for the timing before the change
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_START_SPEF)
}
stage_report 6_apb_eco_before
proc port_slacks {tag} {
  foreach port {apb_pslverr apb_pready} {
    foreach {scene delay} {slow max fast min} {
      set paths [find_timing_paths -path_delay $delay -to [get_ports $port] -scenes $scene \
                   -group_path_count 1 -endpoint_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "eco: $tag $port $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack ps"
    }
  }
}
port_slacks before

# Objects, found from the ports
# Release 1.0 drives apb_pslverr from the bridge's response register through
# the port's output buffer. The patched RTL ANDs that response with apb_pready,
# whose own output buffer takes ready & apb_reset_n, so one AND2 goes between
# the response net and the apb_pslverr buffer, with the pready net as its other
# input.
proc port_buffer {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set drivers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { fail "$port has [llength $drivers] drivers" }
  set buffer [[lindex $drivers 0] getInst]
  set inputs {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { lappend inputs $iterm }
  }
  set master [[$buffer getMaster] getName]
  if {![string match BUF* $master] || [llength $inputs] != 1} {
    fail "$port is driven by [$buffer getName] ($master), not by a one-input buffer"
  }
  return [list $buffer [lindex $inputs 0]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  fail "net [$net getName] has no driving cell"
}

lassign [port_buffer apb_pslverr] error_buffer error_buffer_in
lassign [port_buffer apb_pready] ready_buffer ready_buffer_in
set held_net [$error_buffer_in getNet]
set ready_net [$ready_buffer_in getNet]
set held_driver [net_driver $held_net]
set ready_driver [net_driver $ready_net]
puts "eco: apb_pslverr buffer [$error_buffer getName], response net [$held_net getName] from\
  [[$held_driver getInst] getName]/[[$held_driver getMTerm] getName]"
puts "eco: apb_pready buffer [$ready_buffer getName], pready net [$ready_net getName] from\
  [[$ready_driver getInst] getName]/[[$ready_driver getMTerm] getName]"
if {[$block findInst $and_name] ne "NULL"} { fail "$and_name is already in the start database" }

# Site
# The AND takes the place of abutting fill cells in one row whose widths add
# up to its own, nearest the three pins it joins, so that no other cell moves
# and no new fill is needed.
set and_master [[ord::get_db] findMaster $and_master_name]
set and_width [$and_master getWidth]
set points {}
foreach iterm [list $held_driver $ready_driver $error_buffer_in] {
  lappend points [$iterm getBBox]
}
set target_x [expr {[tcl::mathop::+ {*}[lmap box $points {expr {([$box xMin] + [$box xMax]) / 2}}]] / 3}]
set target_y [expr {[tcl::mathop::+ {*}[lmap box $points {expr {([$box yMin] + [$box yMax]) / 2}}]] / 3}]

proc is_fill {master patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {[is_fill [[$inst getMaster] getName] $fill_patterns]} {
    set box [$inst getBBox]
    dict lappend rows [list [$box yMin] [$inst getOrient]] [list [$box xMin] [$box xMax] $inst]
  }
}
set best {}
set best_distance Inf
dict for {key cells} $rows {
  lassign $key y orient
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    set x0 [lindex $cells $first 0]
    set end $x0
    set taken {}
    for {set next $first} {$next < $count} {incr next} {
      lassign [lindex $cells $next] x_min x_max inst
      if {$x_min != $end} break
      lappend taken $inst
      set end $x_max
      if {$end - $x0 >= $and_width} break
    }
    if {$end - $x0 != $and_width} continue
    set distance [expr {abs($x0 + $and_width / 2 - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x0 $y $orient $taken]
    }
  }
}
if {![llength $best]} { fail "no run of fill cells as wide as $and_master_name" }
lassign $best site_x site_y site_orient replaced
puts [format "eco: site (%.3f, %.3f) %s, %.1f um from the pins' mean, in place of %d fill cells:" \
  [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $site_orient \
  [expr {double($best_distance) / $dbu}] [llength $replaced]]
foreach inst $replaced {
  puts "eco:   removed [$inst getName] ([[$inst getMaster] getName])"
}

# The change
global_route -start_incremental
foreach inst $replaced {
  odb::dbInst_destroy $inst
}
set gate [odb::dbInst_create $block $and_master $and_name]
$gate setOrient $site_orient
$gate setLocation $site_x $site_y
$gate setPlacementStatus PLACED
set gated_net [odb::dbNet_create $block $gated_net_name]
$error_buffer_in disconnect
$error_buffer_in connect $gated_net
[$gate findITerm A] connect $held_net
[$gate findITerm B] connect $ready_net
[$gate findITerm Y] connect $gated_net
global_connect
check_placement

# Routing
# Only the response net, the pready net and the new net lose their wires.
set rerouted [list $held_net $ready_net $gated_net]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: 1 cell added, [llength $replaced] fill cells removed, [llength $rerouted] nets routed:\
  [lmap net $rerouted {$net getName}]"
global_route -end_incremental
detailed_route -output_drc $reports/6_apb_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 3600

# Fill
# The AND covers exactly the cells it replaced, so this should add none. Any
# that it adds is counted in the log.
set fill_before [llength [$block getInsts]]
filler_placement $fill_patterns
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
puts "eco: $fill_added fill cells added after routing"
global_connect
check_placement
detailed_route -check_only -output_drc $reports/6_apb_eco.drc_final.rpt

# Wiring counts for the layout gate, as in the release's ECO stage
set summary_figures [dict create]
set drc [$block findMarkerCategory DRC]
if {$drc ne "NULL"} {
  dict set summary_figures router_markers [$drc getMarkerCount]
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
dict set summary_figures unrouted_nets $unrouted
dict set summary_figures wiring_faults [wiring_fault_count]

write_db $out_dir/6_apb_eco.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report 6_apb_eco
write_spef $out_dir/final.spef
port_slacks after

foreach {scene mode corner} {slow func slow fast func fast shift_slow shift slow shift_fast shift fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_apb_eco.$scene.setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_apb_eco.$scene.hold.rpt
  foreach {check side} {setup -max hold -min} {
    set slack [worst_slack $side -scene $scene]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      set slack [format %.3f $slack]
    } else {
      set slack none
    }
    dict set summary_figures ${check}_${mode}_${corner}_ps $slack
  }
}
report_checks -path_delay max -through [get_pins $and_name/Y] -scenes slow -format full_clock_expanded -digits 1 \
  > $reports/6_apb_eco.gate.setup.rpt
report_checks -path_delay min -through [get_pins $and_name/Y] -scenes fast -format full_clock_expanded -digits 1 \
  > $reports/6_apb_eco.gate.hold.rpt

# The summary appears whole or not at all.
set summary $reports/6_apb_eco.summary
set out [open $summary.new w]
dict for {name value} $summary_figures {
  puts $out "$name $value"
}
close $out
file rename -force $summary.new $summary
