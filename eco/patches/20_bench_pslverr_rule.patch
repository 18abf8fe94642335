Release 1.1, testbench: apb_pslverr is checked in every apb_clk cycle against
the new rule, low whenever apb_pready is low and through every APB reset, in
place of the release 1.0 check that it keeps the last completion's response.

--- a/tb/nahanni_adp_tb.sv
+++ b/tb/nahanni_adp_tb.sv
@@ -167,24 +167,19 @@
     end
   end
 
-  // apb_pslverr keeps the last completion's response, and is low after an APB
-  // reset until the first completion. Nothing is judged before the first reset
-  // has surely acted, nor from the pin's fall until the third edge after its rise.
-  bit apb_response_known = 0;
-  logic apb_response_last = 0;
+  // apb_pslverr is low whenever apb_pready is low and in every cycle of an APB
+  // reset. Each access checks the response in its own apb_pready cycle. Nothing
+  // is judged before the first reset has acted, at the second edge with the pin low.
+  bit apb_reset_acted = 0;
+  bit apb_in_reset = 0;
 
   always @(negedge apb_clk) begin
-    if (!apb_rst_n) begin
-      if (apb_low_edges >= 2) begin
-        apb_response_known = 1;
-        apb_response_last = 0;
-      end
-    end else if (apb_response_known && apb_high_edges >= 3) begin
-      if (apb_pready === 1)
-        apb_response_last = apb_pslverr;
-      else if (apb_pslverr !== apb_response_last)
-        fail($sformatf("apb_pslverr is %b with apb_pready low, the last completion answered %b", apb_pslverr,
-                       apb_response_last));
+    if (!apb_rst_n && apb_low_edges >= 2) apb_reset_acted = 1;
+    if (!apb_rst_n && apb_low_edges >= 3) apb_in_reset = 1;
+    if (apb_rst_n && apb_high_edges >= 2) apb_in_reset = 0;
+    if (apb_reset_acted && apb_pslverr !== 0) begin
+      if (apb_in_reset) fail("apb_pslverr high in APB reset");
+      else if (apb_pready !== 1) fail($sformatf("apb_pslverr is %b with apb_pready %b", apb_pslverr, apb_pready));
     end
   end
 
