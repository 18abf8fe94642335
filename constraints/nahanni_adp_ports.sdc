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
source /opt/signoff/sdc.tcl

# Equalizer and detector, east
set clk_ref [at_mean_arrival clk]
set_input_delay {*}$clk_ref -max 276 [get_ports {eq_y* det_*}]
set_input_delay {*}$clk_ref -min 0 [get_ports {eq_y* det_*}]
set_output_delay {*}$clk_ref -max 276 [get_ports {eq_x* eq_coef*}]
set_output_delay {*}$clk_ref -min 0 [get_ports {eq_x* eq_coef*}]

# AXI pass-through, north and south
set axi_ref [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" {m_axi_* s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {m_axi_* s_axi_*}]
set_input_delay {*}$axi_ref -max 830 $axi_inputs
set_input_delay {*}$axi_ref -min 0 $axi_inputs
set_output_delay {*}$axi_ref -max 830 $axi_outputs
set_output_delay {*}$axi_ref -min 0 $axi_outputs

# APB, north
set apb_ref [at_mean_arrival apb_clk]
# The data and control ports alone, as in the other groups: apb_clk is the
# clock and apb_rst_n has its own bound in each mode.
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_ref -max 4000 $apb_inputs
set_input_delay {*}$apb_ref -min 0 $apb_inputs
set_output_delay {*}$apb_ref -max 4000 $apb_outputs
set_output_delay {*}$apb_ref -min 0 $apb_outputs
