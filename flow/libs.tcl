# Technology, cells and macros for both timing corners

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

# Slow corner for setup, fast corner for hold
# The ECO stage also times the typical corner, which the sign-off checks too.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
set corner_libs [dict create]
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # The kit's memories have a typical view only, used at every corner.
  foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256} {
    lappend files $lib_dir/$macro.lib
  }
  lappend files $::env(ADC_LIB_[string toupper $corner])
  foreach file $files {
    read_liberty -corner $corner $file
  }
  dict set corner_libs $corner $files
}

# Cells kept out of every step
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*DC* *_ASAP7_75t_SRAM}
