# Hand-off views of the routed block: the abstract, or one corner's slews at gates that the mode holds in part, or its timing model

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set step $::env(HANDOFF_STEP)

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(ADC_LEF)

# Abstract
# Every layer that the block uses is blocked over the whole die, so the top
# routes nothing through it. The supply pins keep all of the grid's shapes.
if {$step eq "abstract"} {
  read_def $::env(HANDOFF_DEF)
  file mkdir [file dirname $::env(HANDOFF_LEF_OUT)]
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
  exit
}

# Liberty of this corner alone
# One corner a session, because with several loaded every model took the slow
# corner's clock to output.
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The kit's memories have a typical view only, used at every corner.
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(ADC_LIB)

read_def $::env(HANDOFF_DEF)

# Parasitics
# The hand-off's one extraction, the same at every corner. The session
# extracts nothing itself, because its own extractor reads more capacitance
# than the sign-off's.
read_spef $::env(HANDOFF_SPEF)

# Functional constraints
# The copy read here has no set_driving_cell, which the model would otherwise
# count into every arc from a clock port.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Gates that the mode's constants hold in part
# Where the mode holds one input of a gate constant while its output still
# switches, the sign-off's timer counts that input's arc into the output's
# slew, and the router's timer leaves it out, since the input never switches.
# The reset synchronizers' bypass gates are such gates: test_mode holds their
# functional input, and the slower slew that the sign-off reads there reaches
# every clock to output arc behind the synchronized reset. The slews step runs
# in the sign-off's timer and writes the output slews of every such gate; the
# corner step sets them before the model is written, so that the model's arcs
# read the sign-off's delays behind those gates.
if {$step eq "slews"} {
  set outputs [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      continue
    }
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::pin_sim_logic_value $output] ni {0 1} && [llength [get_timing_edges -from $pin -to $output]]} {
        dict set outputs [get_full_name $output] 1
      }
    }
  }
  file mkdir [file dirname $::env(HANDOFF_SLEWS_OUT)]
  set out [open $::env(HANDOFF_SLEWS_OUT) w]
  puts $out "# Output slews of the gates that the functional mode holds in part, [string toupper $corner],"
  puts $out "# as the sign-off's timer reads them; written by flow/handoff.tcl"
  foreach name [lsort [dict keys $outputs]] {
    set pin [get_pins $name]
    foreach bound {max min} {
      foreach edge {rise fall} {
        puts $out [format "set_assigned_transition -%s -%s %.4f \[get_pins {%s}\]" \
          $edge $bound [get_property $pin slew_${bound}_$edge] $name]
      }
    }
  }
  close $out
  puts "slews written: [dict size $outputs] gate outputs"
  exit
}
set assigned 0
set in [open $::env(HANDOFF_SLEWS)]
foreach line [split [read $in] \n] {
  if {[regexp {^set_assigned_transition .*\[get_pins \{([^\}]+)\}\]$} $line -> name]} {
    if {[llength [get_pins -quiet $name]] != 1} {
      error "$::env(HANDOFF_SLEWS): no single pin $name"
    }
    eval $line
    incr assigned
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "$::env(HANDOFF_SLEWS): unparsed line: $line"
  }
}
close $in
puts "slews set: $assigned"

set name $::env(HANDOFF_NAME)
set reports $::env(HANDOFF_DIR)/reports
file mkdir $reports [file dirname $::env(HANDOFF_LIB_OUT)]
report_checks -path_delay max -digits 1 > $reports/${name}_$corner.setup.rpt
report_checks -path_delay min -digits 1 > $reports/${name}_$corner.hold.rpt
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_LIB_OUT)
