# Parasitics of a routed layout, extracted as the sign-off extracts them

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(ADC_LEF)
read_def $::env(EXTRACT_DEF)

# Cut resistances
# The technology LEF gives the cuts no resistance. The kit's RC settings give
# V1 to V8, and V9 takes V8's value; no signal wire reaches V8 or V9.
set rc [open $platform/setRC.tcl]
set cuts [dict create]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line - cut kilohms]} {
    dict set cuts $cut [expr {$kilohms * 1000.0}]
  }
}
close $rc
dict set cuts V9 [dict get $cuts V8]
dict for {cut ohms} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# The kit's rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
