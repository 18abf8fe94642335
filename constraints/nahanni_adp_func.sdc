# Nahanni-ADP, functional mode (units: ps, fF)

# Clocks
# The three clocks come from unrelated sources; every path between them is a
# synchronized crossing, bounded below. The timer finds no common period for
# clk and apb_clk and warns of it (STA-1010) at each such path. The bounds in
# the crossings file time those paths, so the warning is expected.
create_clock -name clk -period 689.65 [get_ports clk]
create_clock -name axi_clk -period 1666.66 [get_ports axi_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 20.7 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks axi_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan is off in this mode: scan_en holds every scan flop on its data input and
# test_mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] nahanni_adp_ports.sdc]

# Scan ports
# The chains carry nothing while scan_en is low, but once the layout has
# stitched them scan_in reaches each chain's first flop. A loose bound keeps
# those wires from going untimed. Before stitching the ports reach no flop and
# take no bound. scan_out needs none here, since the layout gates each one
# with scan_en, which holds it at 0 in this mode.
if {[llength [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]] > 0} {
    # scan_in to the first flop of each chain
    set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
}

# Resets
# Each reset pin reaches only the first flop of its own synchronizer here,
# since test_mode is low. Bound: one period of the clock it is synchronized to.
set_max_delay -ignore_clock_latency 689.65 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n, bounded by one axi_clk period
set_max_delay -ignore_clock_latency 1666.66 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
# apb_rst_n, bounded by one apb_clk period
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

source [file join [file dirname [info script]] nahanni_adp_crossings.sdc]
