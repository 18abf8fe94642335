Release 1.1, testbench: the settle time of the held-select case in zone_change
can be set with +held_settle, for the restart case that the design misses.

--- a/tb/nahanni_adp_tb.sv
+++ b/tb/nahanni_adp_tb.sv
@@ -216,6 +216,7 @@
   longint load_first_beat = -1000000;
   int held_timed = 0;
   int held_in_clearing = 0;
+  int held_settle = 15;
   int held_write_offset = 0;
   int held_beat_offset = 0;
 
@@ -1257,7 +1258,9 @@
     // A select behind an update, then a second one passed on while the first
     // one's clearing runs. The second select is held until that clearing ends.
     // The longest settle time keeps the second write inside the first select.
-    apb_write(REG_COEF_SETTLE, 15);
+    // A shorter one (+held_settle) lets the first select's restart pair pass
+    // before the second write.
+    apb_write(REG_COEF_SETTLE, held_settle);
     wait_position(24, 26);
     select_zone(5);
     select_zone(12);
@@ -1701,6 +1704,7 @@
     longint unsigned seed = 1;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("held_settle=%d", held_settle));
     verbose = $test$plusargs("verbose");
     traffic = new(seed * 7919 + 17);
     model = new(seed);
