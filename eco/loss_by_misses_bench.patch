diff -ruN a/tb/deframer_tb.sv b/tb/deframer_tb.sv
--- a/tb/deframer_tb.sv
+++ b/tb/deframer_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] WORD_COUNT = 12'h20c;
 
   // register values
-  localparam logic [31:0] ID_VALUE = 32'h44465201;
+  localparam logic [31:0] ID_VALUE = 32'h44465202;
   localparam logic [23:0] IDENTITY_MAP = 24'hfac688;
   localparam int STATUS_CORE_READY = 0;
   localparam int STATUS_FEC_READY = 1;
@@ -2784,26 +2784,14 @@
     compare_lane_status(lane, value);
   endtask
 
-  // Write CLEAR of every lane so that it lands near the fourth misses, which fall in consecutive cycles on lanes 0
-  // to 7. Lane s keeps its bit only if it lost lock after the clear, so the reads show the cycle of the clear, and
-  // a lane that reads 0 beside a lane that reads 1 met the clear in the cycle of its loss.
-  task automatic clear_at_fourth_miss(input int aim, output int met);
-    logic [31:0] value;
-    logic [31:0] frames [LANES];
-    logic [LANES-1:0] lost;
-    bit error;
-    bit ordered;
+  // Return at the pclk falling edge that starts a configuration write which the core loads about aim cycles after the
+  // fourth miss of lane 0. Every lane must be at three misses, in the frame before its next check.
+  task automatic aim_at_fourth_miss(input int aim, input string what);
     int cycles;
     int stall;
-    int step;
     realtime loss_time;
-    realtime spacing;
     realtime write_start;
     realtime start;
-    met = -1;
-
-    set_alignment_errors(8'hff, MISSING_ERRORS);
-    wait_misses(8'hff, MISS_LIMIT - 1, "three misses");
     wait_frame_index(0, 1000);
 
     // plan the write from the next check of lane 0, then stall every lane to take up the pclk grid
@@ -2817,11 +2805,28 @@
     repeat (stall) @(posedge clk_core);
     common_stall = 1'b0;
 
-    // write at the planned pclk edge
+    // wait for the planned pclk edge
     wait_ns(start - $realtime - 1.0);
     @(negedge pclk);
-    note($sformatf("CLEAR of every lane aimed %0d cycles after the loss of lane 0, after a stall of %0d cycles", aim,
-                   stall));
+    note($sformatf("%s aimed %0d cycles after the loss of lane 0, after a stall of %0d cycles", what, aim, stall));
+  endtask
+
+  // Write CLEAR of every lane so that it lands near the fourth misses, which fall in consecutive cycles on lanes 0
+  // to 7. Lane s keeps its bit only if it lost lock after the clear, so the reads show the cycle of the clear, and
+  // a lane that reads 0 beside a lane that reads 1 met the clear in the cycle of its loss.
+  task automatic clear_at_fourth_miss(input int aim, output int met);
+    logic [31:0] value;
+    logic [31:0] frames [LANES];
+    logic [LANES-1:0] lost;
+    bit error;
+    bit ordered;
+    int step;
+    realtime spacing;
+    met = -1;
+
+    set_alignment_errors(8'hff, MISSING_ERRORS);
+    wait_misses(8'hff, MISS_LIMIT - 1, "three misses");
+    aim_at_fourth_miss(aim, "CLEAR of every lane");
     for (int lane = 0; lane < LANES; lane++) begin
       clear_first[lane] = $realtime;
     end
@@ -2941,7 +2946,7 @@
       check_lane_status(lane);
     end
 
-    // lanes 2 and 4 disabled while LOCKED set their bits, and a clear of lane 2 reaches it while disabled
+    // lanes 2 and 4 disabled while LOCKED keep their bits at 0, and a clear reaches the counters of disabled lane 2
     clear_lane_counters(8'hff);
     wait_ns(100.0);
     for (int lane = 0; lane < LANES; lane++) begin
@@ -2950,7 +2955,7 @@
     set_lane_enable(8'heb, "lanes 2 and 4 disabled");
     wait_ns(200.0);
     for (int lane = 0; lane < LANES; lane++) begin
-      expect_lock_lost(lane, (lane == 2 || lane == 4) ? HUNT : LOCKED, lane == 2 || lane == 4, "lanes 2, 4 disabled");
+      expect_lock_lost(lane, (lane == 2 || lane == 4) ? HUNT : LOCKED, 1'b0, "lanes 2, 4 disabled");
     end
     apb_read(FRAME_COUNT + 12'h020, value);
     if (value == 32'd0) begin
@@ -2964,10 +2969,10 @@
     expect_register(PILOT_ERROR_COUNT + 12'h020, 32'd0, 32'hffff_ffff);
     check_lane_status(2);
     check_lane_counters(2);
-    expect_lock_lost(4, HUNT, 1'b1, "lane 4 not cleared");
+    expect_lock_lost(4, HUNT, 1'b0, "lane 4 not cleared");
     note("lane 2 cleared while disabled");
 
-    // Disable and clear lane 7 in one transfer: the clear acts first, and the loss a cycle later sets the bit again.
+    // Disable and clear lane 7 in one transfer: the bit ends at 0, since the lane leaves LOCKED by its disable.
     // Both writes follow a threshold write at once, so that they wait for its transfer and share the next one.
     wait_quiet_window();
     apb_write(THRESHOLD + 12'h01c, 32'd8);
@@ -2977,8 +2982,9 @@
     apb_access(1'b1, CLEAR, 32'h80, value, error, 1'b1);
     await_core_configuration("lane 7 disabled and cleared");
     clear_last[7] = $realtime;
+    model.lanes[7].lane_clear(clear_first[7]);
     wait_ns(100.0);
-    expect_lock_lost(7, HUNT, 1'b1, "lane 7 disabled and cleared in one transfer");
+    expect_lock_lost(7, HUNT, 1'b0, "lane 7 disabled and cleared in one transfer");
     check_lane_counters(7);
     note("lane 7 disabled and cleared in one transfer");
 
@@ -2995,12 +3001,12 @@
     wait_locked(8'h88, 2500.0, "lanes 3 and 7 locked");
     wait_ns(300.0);
     states = '{LOCKED, LOCKED, HUNT, LOCKED, HUNT, HUNT, HUNT, LOCKED};
-    lost = 8'h38;
+    lost = 8'h28;
     for (int lane = 0; lane < LANES; lane++) begin
       expect_lock_lost(lane, states[lane], lost[lane], "before presetn");
     end
 
-    // presetn disables every lane: the locked ones set their bits and the others keep theirs
+    // presetn disables every lane, and every lane keeps its bit
     note("presetn with lanes 0, 1, 3 and 7 locked");
     apb_reset_pulse();
     read_after_reset(0, value, error);
@@ -3010,17 +3016,16 @@
       fail($sformatf("presetn: a read in the first cycle after ends with pslverr %0d after %0d wait states", error,
                      access_waits));
     end
-    if (!(value[1:0] == 2'(LOCKED) && !value[3]) && !(value[1:0] == 2'(HUNT) && value[3])) begin
-      fail($sformatf("presetn: LANE_STATUS[0] reads %h in the first cycle after, its state and bit disagreeing", value));
+    if ((value[1:0] != 2'(LOCKED) && value[1:0] != 2'(HUNT)) || value[3]) begin
+      fail($sformatf("presetn: LANE_STATUS[0] reads %h in the first cycle after, expected lock lost 0", value));
     end
     await_core_configuration("presetn");
     wait_ns(100.0);
     for (int lane = 0; lane < LANES; lane++) begin
-      expect_lock_lost(lane, HUNT, lost[lane] || states[lane] == LOCKED, "after presetn");
+      expect_lock_lost(lane, HUNT, lost[lane], "after presetn");
     end
 
     // rst_fec_n keeps every bit
-    lost = 8'hbb;
     set_lane_enable(8'hff, "after presetn");
     wait_for_start(8'h9f, 8000.0, "after presetn");
     for (int lane = 0; lane < LANES; lane++) begin
@@ -3029,7 +3034,7 @@
     note("rst_fec_n in mid-traffic");
     fec_reset_pulse();
     read_after_reset(1, value, error);
-    if (error || access_waits != 3 || value[1:0] != 2'(LOCKED) || !value[3]) begin
+    if (error || access_waits != 3 || value[1:0] != 2'(LOCKED) || value[3] != lost[1]) begin
       fail($sformatf("rst_fec_n: LANE_STATUS[1] in the first cycle after reads %h, pslverr %0d after %0d waits", value,
                      error, access_waits));
     end
@@ -3063,6 +3068,181 @@
     end
   endtask
 
+  // Disable every lane so that the core loads the disable near the fourth misses, which fall in consecutive cycles on
+  // lanes 0 to 7. A lane still runs in the cycle that loads the disable and is held in reset from the next, so the
+  // lanes whose fourth miss came up to that cycle set their bits and count the check, and the later ones do neither.
+  // Lane s that reads 1 beside lane s + 1 that reads 0 met the disable in the cycle that loaded it.
+  task automatic disable_at_fourth_miss(input int aim, output int met, output logic [LANES-1:0] lost);
+    logic [31:0] value;
+    logic [31:0] frames [LANES];
+    bit error;
+    bit ordered;
+    int step;
+    realtime first;
+    met = -1;
+
+    set_alignment_errors(8'hff, MISSING_ERRORS);
+    wait_misses(8'hff, MISS_LIMIT - 1, "three misses");
+
+    // clear the bits and counters, so that both show the fourth-miss check alone
+    clear_lane_counters(8'hff);
+    aim_at_fourth_miss(aim, "LANE_ENABLE of 0");
+    first = $realtime;
+    lane_enable_register = 8'h00;
+    apb_access(1'b1, LANE_ENABLE, 32'h00, value, error, 1'b1);
+    if (error) begin
+      fail("LANE_ENABLE at the fourth miss ends with pslverr");
+    end
+    await_core_configuration("disable at the fourth miss");
+
+    // read every lane, now disabled
+    wait_ns(50.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_read(LANE_STATUS + 12'(16 * lane), value);
+      lost[lane] = value[3];
+      if (value[1:0] != 2'(HUNT)) begin
+        fail($sformatf("LANE_STATUS[%0d] reads %h after the disable, expected HUNT", lane, value));
+      end
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_read(FRAME_COUNT + 12'(16 * lane), frames[lane]);
+    end
+    note($sformatf("lock-lost bits %b after the disable, frame counts %p", lost, frames));
+
+    // The bits must step once, in the order of the losses, and each lane must count its fourth-miss check exactly
+    // when it sets its bit, because both need the lane running in the cycle of the check.
+    step = 0;
+    while (step < LANES && lost[step]) begin
+      step++;
+    end
+    ordered = lost == LANES'((1 << step) - 1);
+    if (!ordered) begin
+      fail($sformatf("lock-lost bits %b after one disable of lanes that lose lock in consecutive cycles", lost));
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (frames[lane] != 32'(lost[lane])) begin
+        fail($sformatf("lane %0d reads lock lost %0d and FRAME_COUNT %0d after the disable at its fourth miss", lane,
+                       lost[lane], frames[lane]));
+      end
+    end
+    if (step > 0 && step < LANES) begin
+      met = step - 1;
+      note($sformatf("the disable met the fourth miss of lane %0d in its load cycle and of lane %0d in the next", met,
+                     step));
+      if (met != aim) begin
+        note($sformatf("aimed at lane %0d, met lane %0d", aim, met));
+      end
+    end else begin
+      note($sformatf("the disable was loaded %s every fourth miss", step == 0 ? "before" : "after"));
+    end
+
+    // the reads fix the cycle of the disable, which the model takes from here
+    for (int lane = 0; lane < LANES; lane++) begin
+      model.lanes[lane].uncertain_since(first - 20.0);
+      if (ordered && lost[lane]) begin
+        model.lanes[lane].lose_lock(model.lanes[lane].lock_lost_time);
+      end else if (ordered) begin
+        model.lanes[lane].clear_lock_lost();
+      end
+    end
+  endtask
+
+  // A disable, presetn, or a disable and a clear in one transfer leave the lock-lost bit as it was, and a fourth miss
+  // sets it while the lane runs. Lane s runs s cycles behind lane 0 at the same phase, as in the lock_lost test.
+  task automatic test_lane_disable();
+    int offsets [LANES];
+    logic [7:0] lost;
+    logic [31:0] value;
+    bit error;
+    int aim;
+    int met;
+    for (int lane = 0; lane < LANES; lane++) begin
+      offsets[lane] = SLOTS * lane + 1;
+    end
+    start_up(offsets);
+    check_stores = 1'b1;
+    set_lane_enable(8'hff, "lane disable");
+    wait_locked(8'hff, 2500.0, "lane disable");
+    wait_ns(300.0);
+
+    // four misses of enabled lanes 4, 5 and 6 set their bits, which stay set when the lanes lock again
+    lost = 8'h70;
+    set_alignment_errors(lost, MISSING_ERRORS);
+    wait_misses(lost, MISS_LIMIT, "lanes 4, 5 and 6");
+    wait_ns(100.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, lost[lane] ? HUNT : LOCKED, lost[lane], "four misses");
+    end
+    set_alignment_errors(lost, 0);
+    wait_locked(8'hff, 2500.0, "locked again");
+    wait_ns(300.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, LOCKED, lost[lane], "locked again");
+    end
+
+    // disable LOCKED lanes 3 and 4: each leaves LOCKED and keeps its bit, 0 on lane 3 and 1 on lane 4
+    set_lane_enable(8'he7, "lanes 3 and 4 disabled");
+    wait_ns(200.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, (lane == 3 || lane == 4) ? HUNT : LOCKED, lost[lane], "lanes 3 and 4 disabled");
+    end
+
+    // a clear reaches the bit of disabled lane 4
+    clear_lane_counters(8'h10);
+    wait_ns(100.0);
+    lost[4] = 1'b0;
+    expect_lock_lost(4, HUNT, 1'b0, "lane 4 cleared while disabled");
+    check_lane_counters(4);
+
+    // Disable and clear LOCKED lane 5, whose bit is 1, in one transfer: the clear acts and the disable sets nothing.
+    // Both writes follow a threshold write at once, so that they wait for its transfer and share the next one.
+    wait_quiet_window();
+    apb_write(THRESHOLD + 12'h014, 32'd8);
+    clear_first[5] = $realtime;
+    lane_enable_register = 8'hc7;
+    apb_access(1'b1, LANE_ENABLE, 32'hc7, value, error, 1'b1);
+    apb_access(1'b1, CLEAR, 32'h20, value, error, 1'b1);
+    await_core_configuration("lane 5 disabled and cleared");
+    clear_last[5] = $realtime;
+    model.lanes[5].lane_clear(clear_first[5]);
+    lost[5] = 1'b0;
+    wait_ns(100.0);
+    expect_lock_lost(5, HUNT, 1'b0, "lane 5 disabled and cleared in one transfer");
+    check_lane_counters(5);
+
+    // presetn disables every lane, and each keeps its bit, 0 on locked lanes 0, 1, 2 and 7 and 1 on locked lane 6
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, lane_enable_register[lane] ? LOCKED : HUNT, lost[lane], "before presetn");
+    end
+    note("presetn with lanes 0, 1, 2, 6 and 7 locked");
+    apb_reset_pulse();
+    await_core_configuration("presetn");
+    wait_ns(100.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, HUNT, lost[lane], "after presetn");
+    end
+
+    // aim the disable at the middle of the fourth misses, then move it by six cycles until it lands among them
+    set_lane_enable(8'hff, "after presetn");
+    wait_locked(8'hff, 2500.0, "after presetn");
+    aim = 3;
+    met = -1;
+    for (int attempt = 0; attempt < 4 && met < 0; attempt++) begin
+      disable_at_fourth_miss(aim, met, lost);
+      aim += lost[0] ? -6 : 6;
+      set_alignment_errors(8'hff, 0);
+      set_lane_enable(8'hff, "enabled again");
+      wait_locked(8'hff, 2500.0, "enabled again");
+    end
+    if (met < 0) begin
+      fail("no disable was loaded in the cycle of a fourth miss in four attempts");
+    end
+    wait_ns(300.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, LOCKED, lost[lane], "locked after the disable");
+    end
+  endtask
+
   // Put the transmitters and checks back as a test expects them at its start, for a test that follows another. The
   // resets come first, so that no word is in flight when the next test moves the transmitters.
   task automatic restore_bench();
@@ -3189,6 +3369,7 @@
         "correlator": test_correlator();
         "counters": test_counters();
         "lock_lost": test_lock_lost();
+        "lane_disable": test_lane_disable();
         default: $fatal(1, "unknown test %s", test_name);
       endcase
     end
diff -ruN a/tb/deframer_model_pkg.sv b/tb/deframer_model_pkg.sv
--- a/tb/deframer_model_pkg.sv
+++ b/tb/deframer_model_pkg.sv
@@ -22,6 +22,9 @@
   localparam int VERIFY = 1;
   localparam int LOCKED = 2;
 
+  // time from a fourth miss in the model within which a disable may still have met the lane running or in reset
+  localparam realtime DISABLE_WINDOW_NS = 100.0;
+
   // merger states
   localparam int MERGER_IDLE = 0;
   localparam int MERGER_ALIGN = 1;
@@ -275,11 +278,11 @@
     bit entered_locked;
     realtime change_time;
 
-    // sticky lock-lost flag; unknown while a loss and a clear may have met in either order
+    // sticky lock-lost flag; unknown while a loss and a clear or a disable may have met in either order
     bit lock_lost;
     bit lock_lost_known;
+    bit lock_lost_before;
     realtime lock_lost_time;
-    realtime locked_time;
 
     // what the lane keeps in the current cycle
     logic [SLOTS-1:0] kept;
@@ -305,7 +308,6 @@
       pattern_mask[4 * CORRELATOR_LENGTH - 1:0] = '1;
       reset(0);
       clear_lock_lost();
-      locked_time = -1.0e9;
     endfunction
 
     function void set_seed(logic [14:0] value);
@@ -350,6 +352,7 @@
     endfunction
 
     function void lose_lock(realtime now);
+      lock_lost_before = lock_lost && lock_lost_known;
       lock_lost = 1'b1;
       lock_lost_known = 1'b1;
       lock_lost_time = now;
@@ -409,7 +412,6 @@
           entered_locked = 1'b1;
           locked_at_check = 1'b1;
           change_time = now;
-          locked_time = now;
         end
         if (miss_count != 0) begin
           miss_count = 0;
@@ -502,10 +504,9 @@
       end else if (!value && lanes[lane].enabled) begin
         lanes[lane].uncertain_since(now - 20.0);
 
-        // The design may not have locked yet when a lock this recent meets the disable.
-        if (lanes[lane].state == LOCKED) begin
-          lanes[lane].lose_lock(now);
-          lanes[lane].lock_lost_known = lanes[lane].locked_time < now - 20.0;
+        // A disable leaves the flag alone, but the design may have taken it before a fourth miss found this late.
+        if (lanes[lane].lock_lost_time > now - DISABLE_WINDOW_NS && !lanes[lane].lock_lost_before) begin
+          lanes[lane].lock_lost_known = 1'b0;
         end
         lanes[lane].reset(now);
         resolve_anchor(now);
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=config",
       "+test=rejoin",
-      "+test=errors,lock_lost",
+      "+test=errors,lock_lost,lane_disable",
       "+test=correlator",
       "+test=counters"
     ]
