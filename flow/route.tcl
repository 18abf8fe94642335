# Routing: global route, repair, detailed route, fill and the final views

source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(PNR_DIR)/3_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/modes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Signals on M2 to M7, with M1 only for pin access; M8 and M9 carry the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $::env(PNR_DIR)/reports

global_route -congestion_report_file $reports/4_groute.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $hold_cells
detailed_placement
global_route -congestion_report_file $reports/4_groute.congestion.rpt
estimate_parasitics -global_routing
stage_report 4_groute

detailed_route -output_drc $reports/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 3600

# Fillers, decaps among them, in every gap of every row
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/4_route.drc_final.rpt

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $::env(PNR_DIR)/4_route.odb
write_def $::env(PNR_DIR)/final.def
write_verilog $::env(PNR_DIR)/final.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_report 4_route
write_spef $::env(PNR_DIR)/final.spef
