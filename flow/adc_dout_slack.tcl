# Setup and hold slack of the paths from the ADC's data outputs, at one corner

set corner $::env(DOUT_CORNER)
set database $::env(DOUT_DB)
set spef $::env(DOUT_SPEF)
set sdc $::env(DOUT_SDC)

# Technology, cells and macros of this corner alone
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(ADC_LEF)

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

# Final database and its parasitics, functional constraints after the tree
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Every DOUT bit
set bits {}
foreach pin [get_pins u_adc/DOUT*] {
  lappend bits [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
set bits [lsort -dictionary -index 0 $bits]
if {[llength $bits] != 28} {
  error "found [llength $bits] ADC data pins, not 28"
}

set out [open $::env(DOUT_REPORT) w]
puts $out "corner $tag"
puts $out "database $database"
puts $out "parasitics $spef"
puts $out "constraints $sdc"
puts $out [format "%-16s %12s %12s" pin "setup (ps)" "hold (ps)"]
foreach bit $bits {
  lassign $bit name setup hold
  puts $out [format "%-16s %12.1f %12.1f" $name $setup $hold]
}
set worst_setup [lindex [lsort -real -index 1 $bits] 0]
set worst_hold [lindex [lsort -real -index 2 $bits] 0]
puts $out [format "worst setup %s %.1f ps at %s" $tag [lindex $worst_setup 1] [lindex $worst_setup 0]]
puts $out [format "worst hold %s %.1f ps at %s" $tag [lindex $worst_hold 2] [lindex $worst_hold 0]]
close $out

# Worst paths, for the record
report_checks -from [get_pins u_adc/DOUT*] -path_delay max -format full_clock_expanded -digits 1 \
  > [file rootname $::env(DOUT_REPORT)].setup.rpt
report_checks -from [get_pins u_adc/DOUT*] -path_delay min -format full_clock_expanded -digits 1 \
  > [file rootname $::env(DOUT_REPORT)].hold.rpt
