--- a/rtl/adp_regs.sv
+++ b/rtl/adp_regs.sv
@@ -73,7 +73,8 @@
   localparam logic [9:0] WORD_COEF_ADDR = 10'h020;
   localparam logic [9:0] WORD_COEF_DATA = 10'h021;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4E41_0001;
+  // Block code, tap count and layout revision
+  localparam logic [31:0] BLOCK_ID = {16'h4E41, 8'(TAPS), 8'h02};
 
   function automatic logic [127:0] reset_weights();
     logic [127:0] table_value;
