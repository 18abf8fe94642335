# Placement: a first pass for scan stitching, then timing-driven placement and repair

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(PNR_DIR)/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

global_placement -density $::env(PLACE_DENSITY)
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH) $::env(PNR_DIR)/scan_chains.txt

global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/spares.tcl

# Port buffers
# The analog inputs go straight to the ADC and stay unbuffered, and the
# clock ports get their trees. Each port net left with a single buffer pin
# is then locked, because buffer removal in the later repairs would join
# the port to its logic again.
# The scan controls are constants in the functional mode, where buffer_ports
# would pass them by, so their case analysis is lifted around it.
set_dont_touch [get_nets {ain_p[*] ain_n[*]}]
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set_case_analysis 0 [get_ports {scan_en test_mode}]
set locked 0
foreach port [get_ports *] {
  set net [get_nets -quiet [get_name $port]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 1} {
    set_dont_touch $net
    incr locked
  }
}
puts "place: $locked port nets locked behind their buffers"

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

stage_report 2_place
write_db $::env(PNR_DIR)/2_place.odb
write_def $::env(PNR_DIR)/2_place.def
