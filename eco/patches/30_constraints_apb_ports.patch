Release 1.1, constraints: the APB group of the port budgets names the data and
control ports alone, so that the clock port apb_clk takes no input delay and
the reset apb_rst_n keeps only its own bound in each mode.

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
