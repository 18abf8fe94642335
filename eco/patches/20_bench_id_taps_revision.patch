Bench for release 3.1: the ID register reads 0x4E41 in [31:16], TAPS in [15:8] and the
layout revision 0x02 in [7:0] (0x4E41_1402 at 20 taps, 0x4E41_1002 at 16).

diff --git a/tb/adp_tb_pkg.sv b/tb/adp_tb_pkg.sv
--- a/tb/adp_tb_pkg.sv
+++ b/tb/adp_tb_pkg.sv
@@ -19,7 +19,7 @@ package adp_tb_pkg;
   localparam logic [11:0] REG_WEIGHT0     = 12'h040;
   localparam logic [11:0] REG_COEF_ADDR   = 12'h080;
   localparam logic [11:0] REG_COEF_DATA   = 12'h084;
-  localparam logic [31:0] ID_VALUE        = 32'h4E41_0001;
+  localparam logic [31:0] ID_VALUE        = {16'h4E41, 8'(TAPS), 8'h02};
 
   // timing
   localparam int PERIOD_PAIRS = WINDOW + L_DRAIN;
