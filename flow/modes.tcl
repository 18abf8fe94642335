# Functional and shift modes, each at every corner

read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set scenes $corners
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
  lappend scenes shift_$corner
}
set_propagated_clock [all_clocks]
