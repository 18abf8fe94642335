# Release 3.1 metal-only ECO on release 3.0's routed layout: the ID register reads the tap count and layout revision

set ::env(FLOW_CORNERS) {slow typical fast}
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(PNR_HOOKS)
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set out_dir $::env(PNR_DIR)
set reports $out_dir/reports
file mkdir $reports $out_dir/logs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "eco: ERROR $message"
  exit 1
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# The database keeps a register's name as the netlist wrote it, with its
# brackets either escaped or not, so both spellings are tried.
proc find_register {name} {
  foreach spelling [list $name [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$::block findInst $spelling]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "no register $name"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && ![$iterm isSpecial]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ID values
# Only the bits that differ between the two values change. In an ID read
# the old value is on each of those bits' next-state input, so a bit that
# turns to 1 takes an OR with the read condition and a bit that turns to 0
# an AND with its complement.
set old_id [expr {$::env(ECO_ID_OLD)}]
set new_id [expr {$::env(ECO_ID_NEW)}]
set set_bits {}
set cleared_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set old [expr {($old_id >> $bit) & 1}]
  set new [expr {($new_id >> $bit) & 1}]
  if {$old == 0 && $new == 1} {
    lappend set_bits $bit
  } elseif {$old == 1 && $new == 0} {
    lappend cleared_bits $bit
  }
}
puts [format "eco: ID 0x%08X to 0x%08X, bits set %s, bits cleared %s" $old_id $new_id $set_bits $cleared_bits]

# Registers
# Every flop has only an inverted output (QN). The read condition is
#   reset_update_n & request_pulse & reset_bridge_n & ~reg_write & (reg_addr[11:2] == 0)
# which is the register file's reset, the bridge's request, a read, and the
# ID word. The QN nets give the address and write terms in true polarity.
set literals [dict create]
for {set bit 2} {$bit <= 11} {incr bit} {
  dict set literals addr$bit [find_register "u_apb_bridge.reg_addr\[$bit\]\$_DFFE_PP_"]
}
dict set literals write [find_register {u_apb_bridge.reg_write$_DFFE_PP_}]
dict set literals pulse [find_register {u_apb_bridge.request_pulse$_SDFF_PP0_}]
dict set literals bridge_reset [find_register {reset_bridge_n$_DFF_P_}]
dict set literals update_reset [find_register {reset_update_n$_DFF_P_}]
set read_data [dict create]
foreach bit [concat $set_bits $cleared_bits] {
  dict set read_data $bit [find_register "u_update.u_regs.reg_rdata\[$bit\]\$_DFFE_PP_"]
}

# Taps on each register's output
# A QN net that leads a busy reset tree or a late path must not take the
# extra load, so each term is taken from the net of the register's own
# buffer and inverter tree with the most setup slack. A tap of the other
# polarity than the patch needs costs a spare inverter, so it is taken only
# where the register's own polarity has less than the tap margin.
foreach scene $scenes {
  read_spef -corner $scene $::env(ECO_START_SPEF)
}
set tap_margin 40.0

proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value]} {
        return $value
      }
    }
  }
  return 1e9
}

proc tree_nets {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master] || [string match spare_* [$inst getName]]} {
        continue
      }
      set next [[output_iterm $inst] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set flipped [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lappend found [list $next $flipped]
      lappend queue [list $next $flipped]
    }
  }
  return $found
}

set taps [dict create]
set tap_lines {}
dict for {key register} $literals {
  set best_same ""
  set best_other ""
  foreach item [tree_nets [[output_iterm $register] getNet]] {
    lassign $item net inverted
    set slack [net_slack $net]
    if {!$inverted && ($best_same eq "" || $slack > [lindex $best_same 1])} {
      set best_same [list $net $slack]
    }
    if {$inverted && ($best_other eq "" || $slack > [lindex $best_other 1])} {
      set best_other [list $net $slack]
    }
  }
  set choice [concat $best_same 0]
  if {[lindex $best_same 1] < $tap_margin && $best_other ne "" && [lindex $best_other 1] >= $tap_margin} {
    set choice [concat $best_other 1]
  }
  dict set taps $key $choice
  lassign $choice net slack inverted
  lappend tap_lines [format "tap %-12s %-28s net %-14s setup slack %7.1f ps%s" $key [$register getName] \
    [$net getName] $slack [expr {$inverted ? ", inverted" : ""}]]
}

# Each changed bit's old next state
# Where an inverter drives the D pin, the new gate takes the inverter's input
# in its place and leaves the inverter without a load, so that the path to
# the flop keeps one gate. Otherwise the gate goes between the old net and
# the D pin.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driving cell"
}
set bypassed [dict create]
dict for {bit inst} $read_data {
  set driver [[net_driver [[$inst findITerm D] getNet]] getInst]
  if {[string match INV* [[$driver getMaster] getName]]} {
    dict set bypassed $bit $driver
  }
}
puts "eco: D pins driven by an inverter at bits [lsort -integer [dict keys $bypassed]]"

# The patch, leaves first: name, spare kind, and each input's source. A
# source is a register's QN net, another gate, the old next state of a read
# data bit or its inverter's input, or the spare's own tie cell. The read
# condition comes in two halves, id_half_a and id_half_b.
set patch {
  id_request      nor2  {A reg:pulse B reg:bridge_reset}
  id_write_n      inv   {A reg:write}
  id_reset_read   nor2  {A reg:update_reset B gate:id_write_n}
  id_addr_2_3     nand2 {A reg:addr2 B reg:addr3}
  id_addr_4_5     nand2 {A reg:addr4 B reg:addr5}
  id_addr_2_5     nor2  {A gate:id_addr_2_3 B gate:id_addr_4_5}
  id_addr_6_7     ao21  {A1 reg:addr6 A2 reg:addr7 B tie}
  id_addr_8_9     ao21  {A1 reg:addr8 A2 reg:addr9 B tie}
  id_addr_10_11   ao21  {A1 reg:addr10 A2 reg:addr11 B tie}
  id_addr_6_9     oa21  {A1 gate:id_addr_6_7 A2 tie B gate:id_addr_8_9}
  id_request_addr oa21  {A1 gate:id_addr_10_11 A2 tie B gate:id_request}
  id_half_a       ao21  {A1 gate:id_addr_2_5 A2 gate:id_addr_6_9 B tie}
  id_half_b       oa21  {A1 gate:id_request_addr A2 tie B gate:id_reset_read}
  id_read_n       nand2 {A gate:id_half_a B gate:id_half_b}
}
set inverted_cleared 0
foreach bit $cleared_bits {
  if {[dict exists $bypassed $bit]} {
    set inverted_cleared 1
  }
}
if {$inverted_cleared} {
  lappend patch id_read inv {A gate:id_read_n}
}
foreach bit $set_bits {
  if {[dict exists $bypassed $bit]} {
    lappend patch id_bit_$bit nand2 [list A inverted:$bit B gate:id_read_n]
  } else {
    lappend patch id_bit_$bit ao21 [list A1 gate:id_half_a A2 gate:id_half_b B old:$bit]
  }
}
foreach bit $cleared_bits {
  if {[dict exists $bypassed $bit]} {
    lappend patch id_bit_$bit nor2 [list A inverted:$bit B gate:id_read]
  } else {
    lappend patch id_bit_$bit oa21 [list A1 gate:id_read_n A2 tie B old:$bit]
  }
}

# A term from an inverted tap passes a spare inverter first.
set inverters {}
dict for {key choice} $taps {
  if {[lindex $choice 2]} {
    lappend inverters id_tap_$key inv [list A tap:$key]
  }
}
set mapped $inverters
foreach {name kind inputs} $patch {
  set sources {}
  foreach {pin source} $inputs {
    if {[regexp {^reg:(.+)$} $source - key] && [lindex [dict get $taps $key] 2]} {
      set source gate:id_tap_$key
    }
    lappend sources $pin $source
  }
  lappend mapped $name $kind $sources
}
set patch $mapped

# Spares
# A spare is free while every input sits on its group's tie net and its
# output drives nothing.
set spare_kinds {nand2 nor2 inv ao21 oa21}
set free [dict create]
foreach kind $spare_kinds {
  dict set free $kind {}
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] - group kind] || $kind ni $spare_kinds} {
    continue
  }
  set tie_net [$block findNet spare_${group}_low]
  set is_free [expr {$tie_net ne "NULL"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set is_free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $kind $inst
  }
}

# The update unit's region, as the spare step drew it: the box around the
# middle 80% of the unit's cells
proc middle_box {points share} {
  set count [llength $points]
  set low [expr {int($count * (1.0 - $share) / 2)}]
  set high [expr {$count - 1 - $low}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
set update_points {}
foreach inst [$block getInsts] {
  if {[string match u_update.* [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend update_points [$inst getLocation]
  }
}
set update_box [middle_box $update_points 0.8]

proc in_update_box {inst} {
  lassign [$inst getLocation] x y
  lassign $::update_box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc free_counts {} {
  set all 0
  set update 0
  dict for {kind insts} $::free {
    foreach inst $insts {
      incr all
      incr update [in_update_box $inst]
    }
  }
  return [list $all $update]
}
lassign [free_counts] free_before update_before

# Sources of each gate input
proc source_net {source} {
  lassign [split $source :] type key
  switch $type {
    reg - tap {
      return [lindex [dict get $::taps $key] 0]
    }
    gate {
      return [[output_iterm [dict get $::assigned $key]] getNet]
    }
    old {
      return [[[dict get $::read_data $key] findITerm D] getNet]
    }
    inverted {
      set inverter [dict get $::bypassed $key]
      foreach iterm [$inverter getITerms] {
        if {[$iterm isInputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  fail "no net for $source"
}

proc source_location {source} {
  lassign [split $source :] type key
  switch $type {
    reg - tap {
      return [center [[net_driver [lindex [dict get $::taps $key] 0]] getInst]]
    }
    gate {
      return [center [dict get $::assigned $key]]
    }
    old {
      return [center [[net_driver [[[dict get $::read_data $key] findITerm D] getNet]] getInst]]
    }
    inverted {
      return [center [[net_driver [source_net $source]] getInst]]
    }
  }
  return {}
}

# Assignment
# Gates take spares from the read data flops backwards, so that every gate
# knows where its loads are. Each takes the free spare of its kind nearest
# to the mean of its loads and of its sources that are already placed.
set gate_loads [dict create]
foreach {name kind inputs} $patch {
  foreach {pin source} $inputs {
    if {[string match gate:* $source]} {
      dict lappend gate_loads [string range $source 5 end] $name
    }
  }
}
set assigned [dict create]
set order {}
foreach {name kind inputs} $patch {
  set order [linsert $order 0 [list $name $kind $inputs]]
}
foreach item $order {
  lassign $item name kind inputs
  set points {}
  if {[regexp {^id_bit_([0-9]+)$} $name - bit]} {
    lappend points [center [dict get $read_data $bit]]
  }
  if {[dict exists $gate_loads $name]} {
    foreach load [dict get $gate_loads $name] {
      lappend points [center [dict get $assigned $load]]
    }
  }
  foreach {pin source} $inputs {
    if {![string match gate:* $source]} {
      set location [source_location $source]
      if {$location ne ""} {
        lappend points $location
      }
    }
  }
  set target [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                   [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
  set best ""
  foreach inst [dict get $free $kind] {
    set reach [distance [center $inst] $target]
    if {$best eq "" || $reach < $best_reach} {
      set best $inst
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    fail "no free $kind spare left for $name"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set assigned $name $best
}

# Two more passes, in which each gate may move to a free spare nearer to
# the mean of every cell that it joins
# A read data bit's gate stays by its flop and old driver, because the
# read condition has slack to spare and the old path has not.
proc joined_points {name inputs} {
  set points {}
  if {[regexp {^id_bit_([0-9]+)$} $name - bit]} {
    lappend points [center [dict get $::read_data $bit]]
    foreach {pin source} $inputs {
      if {$source ne "tie" && ![string match gate:* $source]} {
        lappend points [source_location $source]
      }
    }
    return $points
  }
  if {[dict exists $::gate_loads $name]} {
    foreach load [dict get $::gate_loads $name] {
      lappend points [center [dict get $::assigned $load]]
    }
  }
  foreach {pin source} $inputs {
    set location [source_location $source]
    if {$location ne ""} {
      lappend points $location
    }
  }
  return $points
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {name kind inputs} $patch {
    set points [joined_points $name $inputs]
    set target [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set best [dict get $assigned $name]
    set best_reach [distance [center $best] $target]
    foreach inst [dict get $free $kind] {
      set reach [distance [center $inst] $target]
      if {$reach < $best_reach} {
        set best $inst
        set best_reach $reach
      }
    }
    if {$best ne [dict get $assigned $name]} {
      dict set free $kind [lsearch -all -inline -not -exact [concat [dict get $free $kind] [dict get $assigned $name]] $best]
      dict set assigned $name $best
    }
  }
}
set plan $patch
lassign [free_counts] free_after update_after

# Plan
# Each gate's distance is the largest Manhattan distance from its spare to a
# cell that it joins, sources and loads alike.
set plan_file [open $reports/eco_plan.txt w]
proc plan_line {line} {
  puts "eco: $line"
  puts $::plan_file $line
}
set changed_nets {}
foreach {name kind inputs} $plan {
  set spare [dict get $assigned $name]
  set here [center $spare]
  set reach 0
  set joined {}
  foreach {pin source} $inputs {
    set location [source_location $source]
    if {$location ne ""} {
      set reach [expr {max($reach, [distance $here $location])}]
      lappend joined $pin=$source
    }
  }
  if {[dict exists $gate_loads $name]} {
    foreach load [dict get $gate_loads $name] {
      set reach [expr {max($reach, [distance $here [center [dict get $assigned $load]]])}]
    }
  }
  if {[regexp {^id_bit_([0-9]+)$} $name - bit]} {
    set reach [expr {max($reach, [distance $here [center [dict get $read_data $bit]]])}]
    lappend joined Y=reg_rdata\[$bit\]/D
  }
  lassign [$spare getLocation] x y
  plan_line [format "gate %-15s spare %-14s %-22s at %7.3f %7.3f um, farthest joined cell %5.1f um: %s" \
    $name [$spare getName] [[$spare getMaster] getName] [um $x] [um $y] [um $reach] [join $joined " "]]
}

# Nets that change: every register QN net that gains a load, each read data
# bit's old next-state net (removed where its inverter is bypassed), each
# bypassed inverter's input, the tie nets of the groups used, and the new
# output nets
dict for {key choice} $taps {
  lappend changed_nets [[lindex $choice 0] getName]
}
set removed_nets {}
dict for {bit inst} $read_data {
  set name [[[$inst findITerm D] getNet] getName]
  lappend changed_nets $name
  if {[dict exists $bypassed $bit]} {
    lappend removed_nets $name
    lappend changed_nets [[source_net inverted:$bit] getName]
  }
}
dict for {name spare} $assigned {
  regexp {^spare_([0-9]+)_} [$spare getName] - group
  lappend changed_nets spare_${group}_low
}
set changed_nets [lsort -unique $changed_nets]
set new_nets [lmap {name kind inputs} $plan {string cat eco_ $name}]
foreach line $tap_lines {
  plan_line $line
}
plan_line "nets changed [llength $changed_nets]: [join $changed_nets { }]"
plan_line "nets new [llength $new_nets]: [join $new_nets { }]"
plan_line "nets removed [llength $removed_nets]: [join $removed_nets { }]"
dict for {bit inverter} $bypassed {
  plan_line "inverter [$inverter getName] ([[$inverter getMaster] getName]) left without a load at read data bit $bit"
}
plan_line "spares used [dict size $assigned] of $free_before free, $free_after left"
plan_line [format "update unit region %.3f %.3f %.3f %.3f um: %d free spares before, %d after" \
  {*}[lmap value $update_box {um $value}] $update_before $update_after]
close $plan_file

# Every net whose connections change, for the metal-only check
set nets_file [open $reports/eco_nets.txt w]
puts $nets_file [join [lsort -unique [concat $changed_nets $new_nets $removed_nets]] "\n"]
close $nets_file
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
  exit 0
}

# Timing before the change, on the start layout's parasitics
proc pin_slack {pin delay scene} {
  set paths [find_timing_paths -path_delay $delay -to [get_pins $pin] -scenes $scene -group_path_count 1 \
               -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc endpoint_report {tag} {
  dict for {bit inst} $::read_data {
    set pin [$inst getName]/D
    foreach scene {slow typical fast} {
      puts "eco: $tag reg_rdata\[$bit\]/D $scene setup [pin_slack $pin max $scene] hold [pin_slack $pin min $scene] ps"
    }
  }
  foreach scene $::scenes {
    puts [format "eco: %s worst %s setup %.1f hold %.1f ps" $tag $scene [worst_slack -max -scene $scene] \
      [worst_slack -min -scene $scene]]
  }
}
stage_report eco_before
endpoint_report before

# Connections
# The router's incremental mode starts before the edits, so that it sees the
# old wiring of every net it is told to route again.
global_route -start_incremental

# The spares and their tie nets are dont_touch, which keeps the flow's
# repairs off them. The hold is lifted for the edit and set again after it.
set held {}
dict for {name spare} $assigned {
  regexp {^spare_([0-9]+)_} [$spare getName] - group
  lappend held $spare [$block findNet spare_${group}_low]
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 0
}

proc gate_net {name} {
  return [[output_iterm [dict get $::assigned $name]] getNet]
}
foreach {name kind inputs} $plan {
  set spare [dict get $assigned $name]
  set net [odb::dbNet_create $block eco_$name]
  [output_iterm $spare] connect $net
}
foreach {name kind inputs} $plan {
  set spare [dict get $assigned $name]
  foreach {pin source} $inputs {
    if {$source eq "tie"} {
      continue
    }
    set net [source_net $source]
    set iterm [$spare findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
}
dict for {bit inst} $read_data {
  set d_pin [$inst findITerm D]
  $d_pin disconnect
  $d_pin connect [gate_net id_bit_$bit]
}
dict for {bit inverter} $bypassed {
  set output [output_iterm $inverter]
  set net [$output getNet]
  $output disconnect
  if {[llength [$net getITerms]] != 0} {
    fail "the old D net [$net getName] of bit $bit still has pins"
  }
  odb::dbNet_destroy $net
}
foreach object $held {
  $object setDoNotTouch 1
}

# Routing of the changed and new nets only
set rerouted 0
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wiring removed from $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 3600
detailed_route -check_only -output_drc $reports/eco.drc_final.rpt

# Wiring counts for the layout gate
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

# Parasitics as the sign-off extracts them
set def $out_dir/final.def
write_def $def
set ::env(EXTRACT_DEF) $def
set ::env(EXTRACT_SPEF) $out_dir/final.spef
exec {*}$::env(EXTRACT_CMD) $::env(FLOW_DIR)/extract.tcl >& $out_dir/logs/eco.extract.log
foreach scene $scenes {
  read_spef -corner $scene $out_dir/final.spef
}
stage_report eco
endpoint_report after

# Hold under the margin anywhere, in both modes at every corner
set hold_ends [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 10000 \
                -endpoint_path_count 1 -sort_by_slack] {
  dict set hold_ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
dict for {pin slack} $hold_ends {
  puts [format "eco: hold %s %.1f ps" $pin $slack]
}
dict set gate hold_below_margin [dict size $hold_ends]

write_db $out_dir/eco.odb
write_verilog $out_dir/final.v

# Setup and hold of each mode at each corner
foreach {scene mode corner} {slow func slow typical func typical fast func fast shift_slow shift slow
                               shift_typical shift typical shift_fast shift fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/eco.$scene.setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/eco.$scene.hold.rpt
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

# Paths through the new gates
set new_pins [get_pins -of_objects [get_nets [lmap name $new_nets {string cat $name}]] -filter "direction==output"]
report_checks -path_delay max -through $new_pins -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/eco.patch.setup.rpt
report_checks -path_delay min -through $new_pins -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/eco.patch.hold.rpt

# The ECO's own figures beside the layout gate's summary, each of which
# appears whole or not at all
set figures [dict create spares_used [dict size $assigned] spares_left $free_after spares_left_update $update_after \
  nets_changed [llength $changed_nets] nets_new [llength $new_nets] nets_removed [llength $removed_nets]]
foreach {file values} [list $reports/eco.figures $figures $reports/eco.summary $gate] {
  set out [open $file.new w]
  dict for {name value} $values {
    puts $out "$name $value"
  }
  close $out
  file rename -force $file.new $file
}
