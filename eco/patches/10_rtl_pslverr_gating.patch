Release 1.1, RTL: apb_pslverr is high only in the apb_pready cycle of an
access that completes with an error, and low in every other cycle and in
reset. The bridge's response bit is gated with apb_pready at the top.

--- a/rtl/nahanni_adp.sv
+++ b/rtl/nahanni_adp.sv
@@ -392,6 +392,14 @@
     .drain_busy    (drain_busy)
   );
 
+  // The bridge holds its response bit from one completion to the next. From
+  // release 1.1 the port shows it only in the apb_pready cycle, and is low in
+  // every other cycle and in reset, as the APB protocol recommends for a
+  // response that is not sampled.
+  logic apb_pslverr_held;
+
+  assign apb_pslverr = apb_pslverr_held & apb_pready;
+
   adp_apb_bridge u_apb_bridge (
     .apb_clk     (apb_clk),
     .apb_rst_n   (apb_reset_n),
@@ -403,7 +411,7 @@
     .apb_pstrb   (apb_pstrb),
     .apb_pready  (apb_pready),
     .apb_prdata  (apb_prdata),
-    .apb_pslverr (apb_pslverr),
+    .apb_pslverr (apb_pslverr_held),
     .clk         (clk),
     .rst_n       (reset_bridge_n),
     .reg_req     (reg_req),
