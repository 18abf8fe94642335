# Release 1.1's hand-off file, as flow/handoff_sdc.tcl wrote it before the clock gates' test enables were held at 0; a test input of make handoff-check-faults
# Nahanni-ADP, shift mode at SS, stand-alone for the routed layout (units: ps, fF)
# Port budgets count from these registers, each the nearest to its clock's mean arrival at SS:
#   clk: g_tap[0].u_slice.grad[1][4]$_DFFE_PP_/CLK
#   axi_clk: u_axi.u_w_out.main_data[0]$_DFFE_PP_/CLK
#   apb_clk: u_apb_bridge.held_wdata[26]$_DFFE_PP_/CLK

# Nahanni-ADP, scan shift (units: ps, fF)

# Clocks
# The tester drives every clock port at 100 MHz from one source, so paths
# inside a domain and the shift paths are timed as usual. The functional
# crossings keep their synchronizer bounds below, as in the functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Every scan flop takes its scan input, and test_mode drives the resets
# straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]


# nahanni_adp_ports.sdc
# Port environment and budgets, shared by both modes

# Drivers and loads
# The ADC inputs are analog and take neither.
set digital_inputs [get_ports -filter "direction == input" {clk axi_clk apb_clk *rst_n eq_* det_* m_axi_* s_axi_* apb_* scan_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $digital_inputs
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Budgets count from the mean clock arrival at the port registers.

# Equalizer and detector, east
set clk_ref [list -clock clk -reference_pin [get_pins {g_tap[0].u_slice.grad[1][4]$_DFFE_PP_/CLK}]]
set_input_delay {*}$clk_ref -max 276 [get_ports {eq_y* det_*}]
set_input_delay {*}$clk_ref -min 0 [get_ports {eq_y* det_*}]
set_output_delay {*}$clk_ref -max 276 [get_ports {eq_x* eq_coef*}]
set_output_delay {*}$clk_ref -min 0 [get_ports {eq_x* eq_coef*}]

# AXI pass-through, north and south
set axi_ref [list -clock axi_clk -reference_pin [get_pins {u_axi.u_w_out.main_data[0]$_DFFE_PP_/CLK}]]
set axi_inputs [get_ports -filter "direction == input" {m_axi_* s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {m_axi_* s_axi_*}]
set_input_delay {*}$axi_ref -max 830 $axi_inputs
set_input_delay {*}$axi_ref -min 0 $axi_inputs
set_output_delay {*}$axi_ref -max 830 $axi_outputs
set_output_delay {*}$axi_ref -min 0 $axi_outputs

# APB, north
set apb_ref [list -clock apb_clk -reference_pin [get_pins {u_apb_bridge.held_wdata[26]$_DFFE_PP_/CLK}]]
# The data and control ports alone, as in the other groups: apb_clk is the
# clock and apb_rst_n has its own bound in each mode.
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_ref -max 4000 $apb_inputs
set_input_delay {*}$apb_ref -min 0 $apb_inputs
set_output_delay {*}$apb_ref -max 4000 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs


# Scan chains
# A chain never mixes clock domains, so both ports of chain N are timed to the
# clock of the flop that drives scan_out[N]. Before the chains are stitched no
# flop drives it, and clk is taken.
proc chain_clock {port} {
    foreach start [get_fanin -to $port -flat -startpoints_only] {
        set clocks [get_property $start clocks]
        if {[llength $clocks] == 1} {
            return [get_full_name $clocks]
        }
    }
    return clk
}

# Find every chain's clock before the first delay is set, which would make
# the timer search again for each chain.
set chain_clocks {}
for {set chain 0} {$chain < [llength [get_ports scan_out*]]} {incr chain} {
    lappend chain_clocks [chain_clock [get_ports "scan_out\[$chain\]"]]
}

set references [dict create clk $clk_ref axi_clk $axi_ref apb_clk $apb_ref]
set chain 0
foreach clock $chain_clocks {
    set reference [dict get $references $clock]
    set_input_delay {*}$reference -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$reference -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# Resets
# The tester changes the reset pins between shift edges, as any other input.
set_input_delay {*}$clk_ref -max 4000 [get_ports rst_n]
set_input_delay {*}$clk_ref -min 0 [get_ports rst_n]
set_input_delay {*}$axi_ref -max 4000 [get_ports axi_rst_n]
set_input_delay {*}$axi_ref -min 0 [get_ports axi_rst_n]
set_input_delay {*}$apb_ref -max 4000 [get_ports apb_rst_n]
set_input_delay {*}$apb_ref -min 0 [get_ports apb_rst_n]


# nahanni_adp_crossings.sdc
# APB bridge crossings, both modes

# Each crossing lands on the first stage of a two-flop synchronizer, or on a
# register whose data the handshake holds still while it is sampled. The
# bounds keep those wires short, and hold is not checked between the two
# clocks. Shift paths stay inside one domain and are not touched.

# apb_clk to clk
# The request level enters the clk side through its synchronizer.
set_max_delay -ignore_clock_latency 689.65 -from [get_clocks apb_clk] -to [get_cells u_apb_bridge.u_request_sync.stage1*]
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells u_apb_bridge.u_request_sync.stage1*]
# The held access is still for as long as the request is high, and the clk side
# takes it once its synchronized request is seen.
set_max_delay -ignore_clock_latency 689.65 -from [get_clocks apb_clk] -to [get_cells {u_apb_bridge.reg_addr* u_apb_bridge.reg_write* u_apb_bridge.reg_wdata* u_apb_bridge.reg_strb*}]
set_false_path -hold -from [get_clocks apb_clk] -to [get_cells {u_apb_bridge.reg_addr* u_apb_bridge.reg_write* u_apb_bridge.reg_wdata* u_apb_bridge.reg_strb*}]

# clk to apb_clk
# The acknowledge level enters the APB side through its synchronizer.
set_max_delay -ignore_clock_latency 689.65 -from [get_clocks clk] -to [get_cells u_apb_bridge.u_acknowledge_sync.stage1*]
set_false_path -hold -from [get_clocks clk] -to [get_cells u_apb_bridge.u_acknowledge_sync.stage1*]
# The response is still from the acknowledge until the request falls, and the
# APB side takes it once its synchronized acknowledge is seen.
set_max_delay -ignore_clock_latency 689.65 -from [get_clocks clk] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]


# Routed clock trees
set_propagated_clock [all_clocks]
