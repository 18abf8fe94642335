Release 1.1, testbench: a select held behind an earlier one is timed, its beat 0
due 44 cycles after the earlier beat 0 or at the edges of its own ZONE write if
later, and zone_change passes a second ZONE write on inside a select's clearing.

--- a/tb/adp_tb_pkg.sv
+++ b/tb/adp_tb_pkg.sv
@@ -32,6 +32,9 @@
   localparam int SELECT_AFTER_UPDATE = 4;
   localparam real SELECT_BOUND_NS = 19.0;
   localparam int SELECT_CLEAR_SPAN = 48;
+  localparam int SELECT_HELD_GAP = 44;
+  localparam int SELECT_START_TO_BEAT = 4;
+  localparam int SELECT_CLEAR_CYCLES = 43;
   localparam int SELECT_DUE_SLACK = 64;
   localparam int DRAIN_END_PAIR = 2091;
   localparam int UPDATE_CYCLES = 81;
--- a/tb/nahanni_adp_tb.sv
+++ b/tb/nahanni_adp_tb.sv
@@ -190,6 +190,7 @@
       clk_reset_fall_cycle = clk_cycle;
     end
     clk_reset_fall_time = $realtime;
+    load_first_beat = -1000000;
   end
 
   always @(posedge rst_n) clk_reset_rise_cycle = clk_cycle;
@@ -212,6 +213,11 @@
   int update_late_min = 1000000;
   int update_late_max = -1000000;
   longint last_update_beat = 0;
+  longint load_first_beat = -1000000;
+  int held_timed = 0;
+  int held_in_clearing = 0;
+  int held_write_offset = 0;
+  int held_beat_offset = 0;
 
   always @(negedge clk) begin
     longint pair_x;
@@ -259,25 +265,47 @@
   // Beat 0 of a select comes at edge 12 or 13 after the edge at which the
   // bridge passes the ZONE write on (9 or 10 with the set invalid), or four
   // cycles after the last beat of an update that runs first, whichever is
-  // later. A held select waits for an earlier select and its clearing, for
-  // which no port shows a bound, so only its order is checked.
+  // later. A select held behind an earlier one starts only once that select's
+  // clearing has ended, so its beat 0 also comes no earlier than 44 cycles
+  // after the earlier beat 0.
   task automatic check_select_timing(coef_set head);
     int edge_low;
     longint due_low;
     longint due_high;
+    longint held_due;
+    longint clear_start;
     real setup_to_beat;
     if (head.select_cycle <= head.change_end + 1) head.held = 1;
     if (head.select_cycle <= head.previous_first_beat + SELECT_CLEAR_SPAN) head.held = 1;
-    if (head.held || !head.take_known || head.select_cycle <= 0) return;
+    if (!head.take_known || head.select_cycle <= 0) return;
     edge_low = head.was_invalid ? SELECT_EDGE_STOPPED : SELECT_EDGE_RUNNING;
     due_low = head.select_cycle + edge_low;
     due_high = due_low + 1;
     if (last_update_beat + SELECT_AFTER_UPDATE > due_low) due_low = last_update_beat + SELECT_AFTER_UPDATE;
     if (last_update_beat + SELECT_AFTER_UPDATE > due_high) due_high = last_update_beat + SELECT_AFTER_UPDATE;
+    held_due = load_first_beat + SELECT_HELD_GAP;
+    if (head.held) begin
+      if (held_due > due_low) due_low = held_due;
+      if (held_due > due_high) due_high = held_due;
+    end
     if (set_first_beat < due_low || set_first_beat > due_high)
-      fail($sformatf("%s: beat 0 at edge %0d after the write was passed on, due at %0d..%0d (last update beat %0d)",
+      fail($sformatf("%s: beat 0 at edge %0d after the write was passed on, due at %0d..%0d (last update beat %0d, earlier select's beat 0 %0d)",
                      head.describe(), set_first_beat - head.select_cycle, due_low - head.select_cycle,
-                     due_high - head.select_cycle, last_update_beat));
+                     due_high - head.select_cycle, last_update_beat, load_first_beat));
+
+    // held select, and whether its write was passed on inside the clearing
+    if (head.held) begin
+      held_timed++;
+      clear_start = load_first_beat - SELECT_START_TO_BEAT;
+      if (due_low == held_due && due_high == held_due && head.select_cycle >= clear_start &&
+          head.select_cycle < clear_start + SELECT_CLEAR_CYCLES) begin
+        held_in_clearing++;
+        held_write_offset = int'(head.select_cycle - load_first_beat);
+        held_beat_offset = int'(set_first_beat - load_first_beat);
+      end
+      return;
+    end
+
     if (due_low != head.select_cycle + edge_low) return;
     selects_timed++;
     if (int'(set_first_beat - head.select_cycle) > select_edge_max) select_edge_max = int'(set_first_beat - head.select_cycle);
@@ -329,6 +357,7 @@
       if (head.is_load) begin
         loads_seen++;
         check_select_timing(head);
+        load_first_beat = set_first_beat;
       end else begin
         updates_seen++;
         update_first_beat.push_back(set_first_beat);
@@ -1224,6 +1253,16 @@
     select_zone(12);
     select_zone(9);
     wait_updates(1);
+
+    // A select behind an update, then a second one passed on while the first
+    // one's clearing runs. The second select is held until that clearing ends.
+    // The longest settle time keeps the second write inside the first select.
+    apb_write(REG_COEF_SETTLE, 15);
+    wait_position(24, 26);
+    select_zone(5);
+    select_zone(12);
+    wait_updates(1);
+    if (held_in_clearing == 0) fail("no select was passed on inside an earlier select's clearing");
     wait_position(400, 1200);
     check_counters();
     read_entry(5);
@@ -1690,6 +1729,9 @@
     if (selects_timed > 0)
       $display("NOTE %0d selects timed: beat 0 at edge %0d to %0d after the write was passed on, at most %0.2f ns after an idle bridge's setup phase started",
                selects_timed, select_edge_min, select_edge_max, select_ns_max);
+    if (held_timed > 0)
+      $display("NOTE %0d held selects timed, %0d passed on inside the earlier select's clearing (the last at cycle %0d after the earlier beat 0, its beat 0 at cycle %0d)",
+               held_timed, held_in_clearing, held_write_offset, held_beat_offset);
     $display("NOTE %s: %0d sets (%0d loads, %0d updates), %0d windows, %0d pairs accumulated, %0d AXI latencies %0d..%0d",
              test_name, sets_seen, loads_seen, updates_seen, model.windows_done, model.accumulated,
              latency_count, latency_min, latency_max);
