# Port slacks of one mode at one corner, from the hand-off files alone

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
link_design nahanni_adp
read_spef $::env(CHECK_SPEF)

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
puts "slacks written: [llength [concat [all_inputs] [all_outputs]]] ports"
