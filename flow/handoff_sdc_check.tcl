# Port slacks of one mode at one corner, from the hand-off files alone

# Technology and cell views
# The session runs where the sign-off times, in OpenROAD with the LEF, because
# the arrival helper leaves the memories and the ADC out of a clock's mean
# only where it sees them as blocks. Without the LEF the helper took another
# reference register for clk than the sign-off's, 1.4 ps away in arrival.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(CHECK_ADC_LEF)

set corner $::env(CHECK_CORNER)
set tag [string toupper $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(CHECK_ADC_LIB)

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# The project's constraints hold the clock gates' test enables as the
# hand-off file does, so that both give every gated register its clock edge
# before the mean arrival is found. In the functional mode they are at 0
# already.
if {[info exists ::env(CHECK_GATE_TEST_LOW)]} {
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

# The project's constraints ask for the arrival after the tree, and the
# stand-alone ones ignore the flag.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because a net whose arrival was asked for
# before set_load keeps its earlier load model.
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $out [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $out

# Clocking
# check_setup's own counts, and the scan flops whose clock pin sees a rising
# edge and whose scan input has a setup slack. OpenSTA's -no_clock takes a
# register that only a falling edge reaches as clocked, so the rising edge is
# counted here as well.
if {[info exists ::env(CHECK_CLOCKING)]} {
  check_setup -verbose -no_clock -unconstrained_endpoints > $::env(CHECK_CLOCKING).check

  # Unconstrained endpoints
  # check_setup takes a setup check as constrained only where a clocked
  # arrival reaches it, so a path bounded by set_max_delay from an unclocked
  # port is listed too. Each endpoint is written with its setup slack, finite
  # where such a bound is timed, and with the startpoints that reach it.
  set in [open $::env(CHECK_CLOCKING).check]
  set lines [split [read $in] \n]
  close $in
  set out [open $::env(CHECK_CLOCKING).ends w]
  set section ""
  foreach line $lines {
    if {[regexp {^Warning: There (?:is|are) \d+ (unconstrained endpoint|unclocked)} $line -> section]} {
      continue
    }
    if {$section ne "unconstrained endpoint" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set endpoint [get_ports -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_pins $name]
    }
    set starts {}
    foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
      lappend starts [get_full_name $start]
    }
    puts $out "$name [get_property $endpoint slack_max] [join [lsort $starts] { }]"
  }
  close $out

  # Spare flops stand on no chain with their clock tied low, so they are
  # counted apart and must have no clock edge at all.
  set scan_flops {}
  set spare_flops {}
  foreach flop [get_cells -filter "ref_name =~ SDF*"] {
    if {[string match spare_* [get_full_name $flop]]} {
      lappend spare_flops $flop
    } else {
      lappend scan_flops $flop
    }
  }
  set spares_clocked 0
  foreach flop $spare_flops {
    set arrival [get_property [get_pins [get_full_name $flop]/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      incr spares_clocked
    }
  }
  set clocked 0
  set timed 0
  foreach flop $scan_flops {
    set name [get_full_name $flop]
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      incr clocked
    }
    set slack [get_property [get_pins $name/SI] slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr timed
    }
  }
  set unclocked 0
  set register_pins 0
  foreach pin [all_registers -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} {
      continue
    }
    incr register_pins
    set arrival [get_property $pin arrival_max_rise]
    if {!([string is double -strict $arrival] && abs($arrival) < 1e20)} {
      incr unclocked
    }
  }
  set out [open $::env(CHECK_CLOCKING) w]
  puts $out "scan_flops [llength $scan_flops]"
  puts $out "scan_flops_clocked $clocked"
  puts $out "scan_inputs_timed $timed"
  puts $out "register_clock_pins $register_pins"
  puts $out "register_clock_pins_without_rise $unclocked"
  puts $out "spare_flops [llength $spare_flops]"
  puts $out "spare_flops_clocked $spares_clocked"
  close $out
}
# Paths from the inputs
# The worst path from an input into each endpoint, one a path group, to set
# beside another timer's table of the worst path into each endpoint.
if {[info exists ::env(CHECK_PATHS)]} {
  set out [open $::env(CHECK_PATHS) w]
  foreach delay {max min} {
    set paths [find_timing_paths -from [all_inputs] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $out "$delay $start $end [get_property $path slack]"
    }
  }
  close $out
}

# Reference registers
# The clock arrival at each register that a budget counts from, those that
# the file names and those that the sign-off's table gives.
if {[info exists ::env(CHECK_ARRIVALS)]} {
  set references {}
  set in [open $::env(CHECK_SDC)]
  foreach line [split [read $in] \n] {
    if {[regexp {^#   (\w+): (\S+)$} $line -> clock pin]} {
      lappend references file $clock $pin
    }
  }
  close $in
  set in [open $::env(CHECK_SIGNOFF_TABLE)]
  foreach line [split [read $in] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      lappend references sign-off [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $in
  set out [open $::env(CHECK_ARRIVALS) w]
  foreach {side clock pin} $references {
    set object [get_pins $pin]
    puts $out "$side $clock $pin [get_property $object arrival_max_rise] [get_property $object arrival_min_rise]"
  }
  close $out
}

puts "slacks written: [llength [concat [all_inputs] [all_outputs]]] ports"
