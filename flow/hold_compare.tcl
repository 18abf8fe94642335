# Hold slack of the flow's timer at a list of endpoints, on a routed layout

set ::env(FLOW_CORNERS) {slow typical fast}
source $::env(FLOW_DIR)/libs.tcl
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
foreach scene $scenes {
  read_spef -corner $scene $::env(COMPARE_SPEF)
}

# Endpoints as the sign-off names them, one "scene pin" a line
set list [open $::env(COMPARE_ENDS)]
set out [open $::env(COMPARE_OUT) w]
foreach line [split [read $list] \n] {
  if {[llength $line] != 2} {
    continue
  }
  lassign $line scene name
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pins] != 1} {
    puts $out "$scene $name none"
    continue
  }
  set paths [find_timing_paths -path_delay min -scenes $scene -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$scene $name none"
    continue
  }
  puts $out [format "%s %s %.4f" $scene $name [expr {[get_property [lindex $paths 0] slack] / 1000.0}]]
}
close $list
close $out
