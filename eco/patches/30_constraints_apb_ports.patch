Release 1.1, constraints: the APB group of the port budgets names the data and
control ports alone, so that the clock port apb_clk takes no input delay and
the reset apb_rst_n keeps only its own bound in each mode. The functional
mode also says why the timer warns of no common period for clk and apb_clk.

--- a/constraints/nahanni_adp_func.sdc
+++ b/constraints/nahanni_adp_func.sdc
@@ -2,7 +2,9 @@
 
 # Clocks
 # The three clocks come from unrelated sources; every path between them is a
-# synchronized crossing, bounded below.
+# synchronized crossing, bounded below. The timer finds no common period for
+# clk and apb_clk and warns of it (STA-1010) at each such path. The bounds in
+# the crossings file time those paths, so the warning is expected.
 create_clock -name clk -period 689.65 [get_ports clk]
 create_clock -name axi_clk -period 1666.66 [get_ports axi_clk]
 create_clock -name apb_clk -period 10000 [get_ports apb_clk]
--- a/constraints/nahanni_adp_ports.sdc
+++ b/constraints/nahanni_adp_ports.sdc
@@ -38,7 +38,9 @@
 
 # APB, north
 set apb_ref [at_mean_arrival apb_clk]
-set apb_inputs [get_ports -filter "direction == input" apb_*]
+# The data and control ports alone, as in the other groups: apb_clk is the
+# clock and apb_rst_n has its own bound in each mode.
+set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
 set apb_outputs [get_ports -filter "direction == output" apb_*]
 set_input_delay {*}$apb_ref -max 4000 $apb_inputs
 set_input_delay {*}$apb_ref -min 0 $apb_inputs
