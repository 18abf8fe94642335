# Scan: flop swap after the floorplan, and stitching by location after the first placement

# The scan twins keep D, CLK and QN. SDFH has only QN, so every stage of a
# chain inverts the shifted bit.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
  set enable [scan_port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name - base vt]} {
      continue
    }
    if {[dict exists $twins $base]} {
      scan_replace $block $inst [$db findMaster "[dict get $twins $base]_ASAP7_75t_$vt"] $enable
      incr swapped
    } elseif {[string match DFF* $base] || [string match DHL* $base] || [string match DLL* $base]} {
      error "scan: $master_name ([$inst getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped for scan flops"
  scan_gate_enables $block $enable
}

# Clock gates that synthesis inserts have their test enable tied low, which
# would stop their registers in shift. Each is moved onto scan_en, and a tie
# cell left with no load is removed.
proc scan_gate_enables {block enable} {
  set moved 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable} {
      continue
    }
    if {$net ne "NULL"} {
      lappend ties $net
    }
    $pin disconnect
    $pin connect $enable
    incr moved
  }
  set removed 0
  foreach net [lsort -unique $ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
          incr removed
        }
      }
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $moved clock gate test enables moved onto scan_en, $removed tie cells removed"
}

# The database refuses to swap masters with more pins, so the flop is made anew
# under its own name and takes over the nets of the old one.
proc scan_replace {block inst master enable} {
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $enable
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Clock port (or dividing register) behind a clock pin, through buffers,
# inverters and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Flop that drives a D pin through buffers and inverters, or ""
proc scan_data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_stitch {chain_count max_length report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Flops by clock domain
  set domains [dict create]
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set source [scan_clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "scan: no clock source for [$inst getName]"
    }
    dict lappend domains $source $inst
    dict set domain_of $inst $source
  }

  # First stages of synchronizers: by name, or fed straight from another domain
  set first_stage [dict create]
  foreach inst [dict keys $domain_of] {
    set feeder [scan_data_source [$inst findITerm D]]
    if {[regexp {\.stage1(\[|\$|$)} [$inst getName]] ||
        ($feeder ne "" && [dict get $domain_of $feeder] ne [dict get $domain_of $inst])} {
      dict set first_stage $inst 1
    }
  }

  # Chains per domain: one each, then the rest where chains are longest
  set counts [dict create]
  foreach domain [dict keys $domains] {
    dict set counts $domain 1
  }
  if {[dict size $domains] > $chain_count} {
    error "scan: [dict size $domains] clock domains for $chain_count chains"
  }
  for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    foreach domain [dict keys $domains] {
      set length [expr {double([llength [dict get $domains $domain]]) / [dict get $counts $domain]}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr counts $longest
  }

  # Order each domain along east-west bands 10 um high, alternating direction
  # (lsort is stable, so the band sort keeps the order along each band),
  # and cut the order into equal chains
  set band_height [expr {10.0 * $dbu}]
  set chain 0
  set out [open $report w]
  foreach domain [lsort [dict keys $domains]] {
    set keyed {}
    foreach inst [dict get $domains $domain] {
      lassign [$inst getLocation] x y
      set band [expr {int($y / $band_height)}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
    set pieces [dict get $counts $domain]
    set total [llength $ordered]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set first [expr {$piece * $total / $pieces}]
      set last [expr {($piece + 1) * $total / $pieces - 1}]
      set flops [lrange $ordered $first $last]
      if {[llength $flops] > $max_length} {
        error "scan: chain $chain has [llength $flops] flops, over $max_length"
      }

      # A chain must not end on a synchronizer's first stage
      set end [expr {[llength $flops] - 1}]
      if {[dict exists $first_stage [lindex $flops $end]]} {
        for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
          if {![dict exists $first_stage [lindex $flops $i]]} {
            set swap [lindex $flops $i]
            lset flops $i [lindex $flops $end]
            lset flops $end $swap
            break
          }
        }
      }

      scan_link $block [scan_port_net $block "scan_in\[$chain\]"] [lindex $flops 0]
      for {set i 1} {$i < [llength $flops]} {incr i} {
        scan_link $block [scan_output_net $block [lindex $flops [expr {$i - 1}]]] [lindex $flops $i]
      }
      scan_drive_port $block "scan_out\[$chain\]" \
        [scan_out_gate $block $chain [scan_output_net $block [lindex $flops end]]]
      puts $out [format "chain %d domain %s length %d first %s last %s" \
        $chain $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      incr chain
    }
  }
  close $out
  if {$chain != $chain_count} {
    error "scan: stitched $chain chains, expected $chain_count"
  }
  puts "scan: $chain chains stitched"
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
    $iterm connect $net
  }
  return $net
}

# The chain's last flop has no reset, so scan_out passes through an AND with
# scan_en. It then reads 0 from the first edge in the functional mode, where
# the last flop would be unknown until the data path has filled.
proc scan_out_gate {block chain net} {
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [scan_port_net $block scan_en]
  [$gate findITerm Y] connect $gated
  return $gated
}

proc scan_link {block net inst} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The RTL ties the scan outputs low; the tie cell goes once nothing else uses it.
proc scan_drive_port {block port_name net} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}
