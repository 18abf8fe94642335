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
# The response is loaded with the acknowledge's rise and held until the request
# falls, through a clk reset too, and the APB side takes it once its
# synchronized acknowledge is seen.
set_max_delay -ignore_clock_latency 689.65 -from [get_clocks clk] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb_bridge.apb_prdata* u_apb_bridge.apb_pslverr*}]
