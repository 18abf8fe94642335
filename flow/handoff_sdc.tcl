# Stand-alone constraints of one mode at one corner, for the hand-off

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set source_dir $::env(HANDOFF_SDC_DIR)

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
read_lef $::env(ADC_LEF)

# Cells and macros of this corner alone
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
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
read_liberty $::env(ADC_LIB)

# The routed netlist with the parasitics that are handed over
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_NAME)
read_spef $::env(HANDOFF_SPEF)

# The project's constraints, with the tree built
set ::clock_tree_built 1
set mode_file $source_dir/nahanni_adp_$mode.sdc
read_sdc $mode_file

# Clock gates held by their test enable
# With SE at 1 the kit's clock gate leaves OpenSTA only its CLK to GCLK arc
# for the falling edge, so the registers behind the gate get no rising edge
# and their shift paths go untimed. Such a test enable is held at 0 before the
# reference pins are found, and the same lines go into the file.
set held_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_gates [get_full_name $pin]
  }
}
set held_gates [lsort -dictionary $held_gates]
if {$held_gates ne {}} {
  set_case_analysis 0 [get_pins $held_gates]
}

# Reference pins
# Each clock whose budgets count from its mean arrival gets the register pin
# that the project's constraints take at this corner.
proc inlined {path} {
  set in [open $path]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend out "" "# $name" {*}[inlined [file join [file dirname $path] $name]] ""
    } elseif {[regexp {^\s*source\s} $line]} {
      # Only the arrival helper is sourced from outside; its calls are
      # replaced below.
      continue
    } else {
      lappend out $line
    }
  }
  return $out
}

set lines [inlined $mode_file]
set references {}
foreach line $lines {
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $line] {
    if {![dict exists $references $clock]} {
      set words [at_mean_arrival $clock]
      set at [lsearch $words -reference_pin]
      if {$at < 0} {
        error "no reference pin for $clock: is the clock propagated?"
      }
      dict set references $clock [get_full_name [lindex $words $at+1]]
    }
  }
}

if {$held_gates ne {}} {
  set last [lindex [lsearch -all -regexp $lines {^set_case_analysis }] end]
  if {$last eq ""} {
    error "$mode_file holds clock gates without a case analysis of its own"
  }
  set block [list "" "# Clock gates" \
    "# The test enable of each clock gate is held at 0 against the 1 that scan_en" \
    "# carries. With the kit's Liberty, OpenSTA gives a gate whose SE is 1 no" \
    "# rising edge from CLK to GCLK, and the registers behind it would go" \
    "# untimed. At 0 the gate passes both edges on its unconditional arc, and" \
    "# only the checks on its own enable change. OpenSTA warns once a gate" \
    "# (warning 1521)."]
  foreach pin $held_gates {
    lappend block "set_case_analysis 0 \[get_pins {$pin}\]"
    puts "held gate $mode $corner $pin"
  }
  set lines [linsert $lines [expr {$last + 1}] {*}$block]
}

set text [join $lines \n]
dict for {clock pin} $references {
  puts "reference $mode $corner $clock $pin"
  set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set text [string map [list "\[at_mean_arrival $clock\]" $words] $text]
}
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/} $text]} {
  error "$mode_file still needs the arrival helper after inlining"
}

# Stand-alone file
set stem [string toupper $corner]
file mkdir [file dirname $::env(HANDOFF_SDC_OUT)]
set out [open $::env(HANDOFF_SDC_OUT) w]
puts $out "# Nahanni-ADP, $mode mode at $stem, stand-alone for the routed layout (units: ps, fF)"
puts $out "# Port budgets count from these registers, each the nearest to its clock's mean arrival at $stem:"
dict for {clock pin} $references {
  puts $out "#   $clock: $pin"
}
puts $out ""
puts $out $text
puts $out ""
puts $out "# Routed clock trees"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
