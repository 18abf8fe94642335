# Release 1.2 ECO on release 1.1's routed layout: the delay line's fill count restarts at each select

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

set gate_master_name OA21x2_ASAP7_75t_R
set gate_name eco_fill_restart_gate
set gate_net_name eco_fill_restart_n
set fill_patterns {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set scenes {slow fast shift_slow shift_fast}

proc fail {message} {
  puts "eco: ERROR $message"
  exit 1
}

# The database keeps a register's name as the netlist wrote it, with its
# brackets either escaped or not, so both spellings are tried.
proc find_register {name} {
  set block [ord::get_db_block]
  foreach spelling [list $name [string map {\\[ \[ \\] \]} $name]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} { return $inst }
  }
  fail "no register $name"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} { return $iterm }
  }
  fail "[$inst getName] has no output"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  fail "net [$net getName] has no driving cell"
}

# Logic source of a net through buffers and inverters, as {instance inverted}
proc net_source {net} {
  set inverted 0
  while 1 {
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } else {
      return [list $inst $inverted]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial]} { lappend inputs $iterm }
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Registers
# The flip-flops keep their RTL names. Each has only an inverted output (QN).
set fill_registers {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend fill_registers [find_register "u_capture.fill\\\[$bit\\\]\$_DFFE_PP_"]
}
set capture_reset [find_register {reset_capture_n$_DFF_P_}]
set update_reset [find_register {reset_update_n$_DFF_P_}]
set sweep_register [find_register {u_update.sweep_start_q$_DFF_P_}]
set update_reset_low_net [[output_iterm $update_reset] getNet]
set sweep_low_net [[output_iterm $sweep_register] getNet]
foreach {inst net} [list $update_reset $update_reset_low_net $sweep_register $sweep_low_net] {
  puts "eco: [$inst getName] [[$inst getMaster] getName] QN net [$net getName]"
}

# Reset pins of the fill count
# Release 1.1 builds each fill bit's next value in one gate from the count and
# the capture reset, so the reset (true polarity, after the QN output and its
# inverters) enters the gate that drives each D pin. Those pins take the new
# term rst_n & ~sweep_start in place of the reset. The saturation compare that
# read_ok shares is left on the reset, because read_ok does not restart.
set reset_pins {}
set reset_nets {}
foreach register $fill_registers {
  set d_net [[$register findITerm D] getNet]
  set d_gate [[net_driver $d_net] getInst]
  set found 0
  foreach iterm [$d_gate getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial]} continue
    lassign [net_source [$iterm getNet]] source inverted
    if {$source eq $capture_reset && $inverted} {
      lappend reset_pins $iterm
      incr found
      if {[lsearch -exact $reset_nets [$iterm getNet]] < 0} { lappend reset_nets [$iterm getNet] }
    }
  }
  puts "eco: [$register getName] D from [$d_gate getName] ([[$d_gate getMaster] getName]), $found reset pins"
  if {$found == 0} { fail "[$register getName]: its D gate takes no capture reset" }
}
if {[llength $reset_nets] != 1} {
  fail "the reset pins sit on [llength $reset_nets] nets, expected one"
}
set reset_net [lindex $reset_nets 0]
puts "eco: [llength $reset_pins] reset pins on net [$reset_net getName]:\
  [lmap iterm $reset_pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
if {[$block findInst $gate_name] ne "NULL"} { fail "$gate_name is already in the start database" }

# Timing before the change
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_START_SPEF)
}
proc endpoint_slacks {tag registers nets} {
  foreach register $registers {
    set pin [get_pins "[$register getName]/D"]
    foreach {scene delay check} {slow max setup slow min hold fast max setup fast min hold} {
      set paths [find_timing_paths -path_delay $delay -to $pin -scenes $scene -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "eco: $tag [$register getName]/D $scene $check $slack ps"
    }
  }
  foreach net $nets {
    set driver [net_driver $net]
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    foreach {scene delay check} {slow max setup slow min hold fast max setup fast min hold} {
      set paths [find_timing_paths -path_delay $delay -through $pin -scenes $scene -group_path_count 1]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
      puts "eco: $tag through [$net getName] $scene $check $slack ps"
    }
  }
}
stage_report 6_held_eco_before
set touched_nets [list $reset_net $sweep_low_net $update_reset_low_net]
endpoint_slacks before $fill_registers $touched_nets

# Site
# The gate takes the place of abutting fill cells in one row whose widths add
# up to its own, nearest the mean of the reset pins it drives.
set gate_master [[ord::get_db] findMaster $gate_master_name]
if {$gate_master eq "NULL"} { fail "no master $gate_master_name" }
set gate_width [$gate_master getWidth]
set target_x [expr {[tcl::mathop::+ {*}[lmap iterm $reset_pins {
  set box [$iterm getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]] / [llength $reset_pins]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap iterm $reset_pins {
  set box [$iterm getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]] / [llength $reset_pins]}]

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
      if {$end - $x0 >= $gate_width} break
    }
    if {$end - $x0 != $gate_width} continue
    set distance [expr {abs($x0 + $gate_width / 2 - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x0 $y $orient $taken]
    }
  }
}
if {![llength $best]} { fail "no run of fill cells as wide as $gate_master_name" }
lassign $best site_x site_y site_orient replaced
puts [format "eco: site (%.3f, %.3f) %s, %.1f um from the reset pins' mean, in place of %d fill cells:" \
  [expr {double($site_x) / $dbu}] [expr {double($site_y) / $dbu}] $site_orient \
  [expr {double($best_distance) / $dbu}] [llength $replaced]]
foreach inst $replaced {
  puts "eco:   removed [$inst getName] ([[$inst getMaster] getName])"
}
foreach {name inst} [list sweep_start_q $sweep_register reset_update_n $update_reset reset_net_driver \
                       [[net_driver $reset_net] getInst]] {
  set box [$inst getBBox]
  puts [format "eco: %s at (%.1f, %.1f), %.1f um from the site" $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double(abs([$box xMin] - $site_x) + abs([$box yMin] - $site_y)) / $dbu}]]
}

# The change
# OA21: Y = (A1 | A2) & B = (~sweep_start_q | ~rst_update_n) & rst_capture_n,
# which is rst_n & ~sweep_start in the capture's own terms.
global_route -start_incremental
foreach inst $replaced {
  odb::dbInst_destroy $inst
}
set gate [odb::dbInst_create $block $gate_master $gate_name]
$gate setOrient $site_orient
$gate setLocation $site_x $site_y
$gate setPlacementStatus PLACED
set gate_net [odb::dbNet_create $block $gate_net_name]
foreach iterm $reset_pins {
  $iterm disconnect
  $iterm connect $gate_net
}
[$gate findITerm A1] connect $sweep_low_net
[$gate findITerm A2] connect $update_reset_low_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gate_net
global_connect
check_placement

# Routing
# Only the reset net, the two QN nets that gain a load and the new net lose
# their wires.
set rerouted [list $reset_net $sweep_low_net $update_reset_low_net $gate_net]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: 1 cell added, [llength $replaced] fill cells removed, [llength $rerouted] nets routed:\
  [lmap net $rerouted {$net getName}]"
global_route -end_incremental

# Held wires
# The detailed router repairs a spacing fault by moving any net nearby, and a
# trial run moved one untouched neighbour of the capture reset by 36 nm. Every
# other signal net within reach of the four nets is therefore made special for
# the run, with a copy of its wire as special wire, so that the router sees it
# as fixed metal. Its own wire is never edited, and the copies go once routing
# is done.
set reach [expr {10 * $dbu}]
set region_x0 Inf
set region_y0 Inf
set region_x1 -Inf
set region_y1 -Inf
foreach net $rerouted {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set region_x0 [expr {min($region_x0, [$box xMin] - $reach)}]
    set region_y0 [expr {min($region_y0, [$box yMin] - $reach)}]
    set region_x1 [expr {max($region_x1, [$box xMax] + $reach)}]
    set region_y1 [expr {max($region_y1, [$box yMax] + $reach)}]
  }
}
puts [format "eco: held region (%.1f, %.1f) to (%.1f, %.1f)" [expr {$region_x0 / $dbu}] [expr {$region_y0 / $dbu}] \
  [expr {$region_x1 / $dbu}] [expr {$region_y1 / $dbu}]]
set held {}
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $rerouted $net] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set box [$wire getBBox]
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1 || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} {
    continue
  }
  set copy [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] via_x via_y
      odb::dbSBox_create $copy $via $via_x $via_y NONE
    } else {
      odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held as fixed metal, $held_shapes shapes"

# The router's closing check counts every held via twice (its wire and its
# copy), so its report is no verdict. The check after fill, with the copies
# gone, is.
detailed_route -output_drc $reports/6_held_eco.drc_held.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 3600

foreach net $held {
  $net destroySWires
  $net clearSpecial
}

# Fill
# The gate covers exactly the cells it replaced, so this should add none. Any
# that it adds is counted in the log.
set fill_before [llength [$block getInsts]]
filler_placement $fill_patterns
set fill_added [expr {[llength [$block getInsts]] - $fill_before}]
puts "eco: $fill_added fill cells added after routing"
global_connect
check_placement
detailed_route -check_only -output_drc $reports/6_held_eco.drc_final.rpt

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

write_db $out_dir/6_held_eco.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report 6_held_eco
write_spef $out_dir/final.spef
endpoint_slacks after $fill_registers [concat $touched_nets [list $gate_net]]

foreach {scene mode corner} {slow func slow fast func fast shift_slow shift slow shift_fast shift fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_held_eco.$scene.setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/6_held_eco.$scene.hold.rpt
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
report_checks -path_delay max -through [get_pins $gate_name/Y] -scenes slow -format full_clock_expanded -digits 1 \
  > $reports/6_held_eco.gate.setup.rpt
report_checks -path_delay min -through [get_pins $gate_name/Y] -scenes fast -format full_clock_expanded -digits 1 \
  > $reports/6_held_eco.gate.hold.rpt

# The summary appears whole or not at all.
set summary $reports/6_held_eco.summary
set out [open $summary.new w]
dict for {name value} $summary_figures {
  puts $out "$name $value"
}
close $out
file rename -force $summary.new $summary
