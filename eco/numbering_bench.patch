diff -ruN a/tb/deframer_tb.sv b/tb/deframer_tb.sv
--- a/tb/deframer_tb.sv
+++ b/tb/deframer_tb.sv
@@ -3646,6 +3646,220 @@
     end
   endtask
 
+  // Only lanes first and second carry subcarriers, second behind symbols behind first with the same valid cycles. Both
+  // lose lock, by a disable or by four misses, and restart together so that second locks two cycles after first. first
+  // is disabled before second reaches a frame end, so second hands on the frame 0 that it took while it verified.
+  task automatic restart_numbering(input int first, input int second, input int shift, input int behind,
+                                   input bit by_misses);
+    int offsets [LANES];
+    int lock_cycle;
+    realtime lock_time;
+    logic [7:0] both;
+    logic [31:0] value;
+    string cause;
+    string what;
+    cause = by_misses ? "four misses" : "a disable";
+    what = $sformatf("lane %0d %0d symbols behind lane %0d, restart after %s", second, behind, first, cause);
+    both = 8'((1 << first) | (1 << second));
+
+    // number both lanes up to frame 2
+    set_lane_enable(8'h00, what);
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_silent[lane] = lane != first && lane != second;
+      builder.alignment_errors[lane] = 0;
+      offsets[lane] = lane == second ? shift + behind : shift;
+    end
+    set_offsets(offsets);
+    set_lane_enable(both, what);
+    wait_first_anchor(2500.0, what);
+    wait_locked(both, 2500.0, what);
+    wait_position(first, (numbering_origin + 2) * FRAME_SYMBOLS + 600);
+    expect_numbering(model.anchor, $sformatf("%s, before the restart", what));
+
+    // take both lanes out of LOCKED
+    if (by_misses) begin
+      set_alignment_errors(both, MISSING_ERRORS);
+      wait_misses(both, MISS_LIMIT, what);
+      set_alignment_errors(both, 0);
+    end else begin
+      set_lane_enable(8'h00, what);
+    end
+    apb_read(REFERENCE, value);
+    if (value[7:0] != 8'h00) begin
+      fail($sformatf("%s: REFERENCE reads %h with no lane locked, expected 0 in bits 7:0", what, value));
+    end
+
+    // Hold the input while both lanes are enabled again, so that they hunt from the same symbol and verify at the same
+    // frame. The core loads the write up to 5 ns before the model does.
+    if (!by_misses) begin
+      wait_quiet_window();
+      common_stall = 1'b1;
+      set_lane_enable(both, what);
+      common_stall = 1'b0;
+    end
+
+    // restart with second two cycles behind first
+    wait_first_anchor(4000.0, what);
+    lock_cycle = core_cycle;
+    if (model.anchor != first) begin
+      fail($sformatf("%s: lane %0d is the anchor, expected lane %0d", what, model.anchor, first));
+    end
+    while (model.lanes[second].state != LOCKED) begin
+      @(posedge clk_core);
+      if (core_cycle - lock_cycle > 64) begin
+        fail($sformatf("%s: lane %0d does not lock with lane %0d", what, second, first));
+        return;
+      end
+    end
+    lock_time = $realtime;
+    note($sformatf("%s: lane %0d locks %0d cycles after lane %0d", what, second, core_cycle - lock_cycle, first));
+    if (core_cycle - lock_cycle != 2) begin
+      fail($sformatf("%s: lane %0d locks %0d cycles after lane %0d, expected 2", what, second,
+                     core_cycle - lock_cycle, first));
+    end
+
+    // disable first about 40 ns after second locks
+    wait_ns(5.0);
+    lane_enable_register = 8'(1 << second);
+    write_configuration(LANE_ENABLE, {24'd0, lane_enable_register});
+    note($sformatf("%s: lane %0d disabled %0.1f ns after lane %0d locks, at symbol %0d of its frame", what, first,
+                   $realtime - lock_time, second, frame_index(second)));
+    if (transmit_position[second] / FRAME_SYMBOLS != numbering_origin) begin
+      fail($sformatf("%s: lane %0d reached a frame end before lane %0d was disabled", what, second, first));
+    end
+    await_core_configuration(what);
+    if (model.anchor != second) begin
+      fail($sformatf("%s: model anchor %0d, expected lane %0d", what, model.anchor, second));
+    end
+
+    // read the number of the frame after the lock
+    wait_position(second, (numbering_origin + 1) * FRAME_SYMBOLS);
+    expect_numbering(second, $sformatf("%s, the frame after the lock", what));
+    check_lane_status(second);
+  endtask
+
+  task automatic test_numbering_restart();
+    int offsets [LANES] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    start_up(offsets);
+    check_stores = 1'b1;
+    restart_numbering(2, 0, 0, 8, 1'b0);
+    restart_numbering(5, 7, 2, 7, 1'b0);
+    restart_numbering(3, 1, 3, 6, 1'b0);
+    restart_numbering(6, 4, 1, 10, 1'b0);
+    restart_numbering(2, 0, 0, 8, 1'b1);
+  endtask
+
+  // Only lanes first, second and third carry subcarriers, with every cycle valid. second runs lag symbols behind
+  // first, and third 4 symbols behind second. first locks alone and finds its fourth miss at the check at which
+  // second locks (lag 0) or one cycle before it (lag 4). third, if any, locks one cycle after second and takes over
+  // from it before its first frame end.
+  task automatic last_lock_lost(input int first, input int second, input int third, input int lag);
+    int offsets [LANES];
+    int lost_frame;
+    int lost_cycle;
+    int second_cycle;
+    int third_cycle;
+    logic [7:0] carried;
+    string what;
+    carried = 8'((1 << first) | (1 << second));
+    if (third >= 0) begin
+      carried[third] = 1'b1;
+    end
+    what = $sformatf("lane %0d %0d symbols behind lane %0d%s", second, lag, first,
+                     third < 0 ? "" : $sformatf(", lane %0d 4 symbols behind it", third));
+
+    // lane first numbers frames 0 to 2 alone
+    set_lane_enable(8'h00, what);
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_silent[lane] = !carried[lane];
+      builder.alignment_errors[lane] = 0;
+      offsets[lane] = lane == second ? lag : (lane == third ? lag + 4 : 0);
+    end
+    set_offsets(offsets);
+    set_lane_enable(8'(1 << first), what);
+    wait_first_anchor(2500.0, what);
+    wait_position(first, (numbering_origin + 2) * FRAME_SYMBOLS + 600);
+    expect_numbering(first, $sformatf("%s, before the loss", what));
+
+    // miss the next four alignment words of lane first
+    builder.alignment_errors[first] = MISSING_ERRORS;
+    lost_frame = transmit_position[first] / FRAME_SYMBOLS + 4;
+
+    // enable the others in the frame before the first miss, after its alignment word
+    wait_position(first, (lost_frame - 2) * FRAME_SYMBOLS + 100);
+    set_lane_enable(carried, what);
+    if (transmit_position[first] / FRAME_SYMBOLS != lost_frame - 2) begin
+      fail($sformatf("%s: the enable lands in frame %0d, expected %0d", what, transmit_position[first] / FRAME_SYMBOLS,
+                     lost_frame - 2));
+    end
+
+    // watch the loss and the locks
+    lost_cycle = -1;
+    second_cycle = -1;
+    third_cycle = third < 0 ? 0 : -1;
+    while (lost_cycle < 0 || second_cycle < 0 || third_cycle < 0) begin
+      @(negedge clk_core);
+      if (lost_cycle < 0 && model.lanes[first].state != LOCKED) begin
+        lost_cycle = core_cycle;
+      end
+      if (second_cycle < 0 && model.lanes[second].state == LOCKED) begin
+        second_cycle = core_cycle;
+      end
+      if (third >= 0 && third_cycle < 0 && model.lanes[third].state == LOCKED) begin
+        third_cycle = core_cycle;
+      end
+      if (transmit_position[first] > (lost_frame + 1) * FRAME_SYMBOLS) begin
+        fail($sformatf("%s: model lanes not locked or not lost by frame %0d", what, lost_frame + 1));
+        return;
+      end
+    end
+    note($sformatf("%s: lane %0d leaves LOCKED in frame %0d, lane %0d locks %0d cycles later", what, first,
+                   transmit_position[first] / FRAME_SYMBOLS - numbering_origin, second, second_cycle - lost_cycle));
+    if (second_cycle - lost_cycle != lag / SLOTS || (third >= 0 && third_cycle - second_cycle != 1) ||
+        transmit_position[first] / FRAME_SYMBOLS != lost_frame) begin
+      fail($sformatf("%s: lane %0d leaves LOCKED in frame %0d, lanes lock %0d and %0d cycles later", what, first,
+                     transmit_position[first] / FRAME_SYMBOLS, second_cycle - lost_cycle, third_cycle - lost_cycle));
+    end
+
+    // A lock after the loss starts a new numbering at frame 0. A lock in the cycle of the loss continues the old one.
+    if (lag > 0) begin
+      numbering_origin = lost_frame;
+    end
+    if (model.anchor != second || model.reference_frame != lost_frame - numbering_origin) begin
+      fail($sformatf("%s: model anchor %0d at frame %0d, expected lane %0d at frame %0d", what, model.anchor,
+                     model.reference_frame, second, lost_frame - numbering_origin));
+    end
+    expect_numbering(second, $sformatf("%s, after lane %0d leaves", what, first));
+
+    // hand over to third before its first frame end, or let second number one more frame
+    if (third >= 0) begin
+      set_lane_enable(8'((1 << first) | (1 << third)), what);
+      if (transmit_position[third] / FRAME_SYMBOLS != lost_frame) begin
+        fail($sformatf("%s: lane %0d reached a frame end before lane %0d was disabled", what, third, second));
+      end
+      if (model.anchor != third) begin
+        fail($sformatf("%s: model anchor %0d, expected lane %0d", what, model.anchor, third));
+      end
+      wait_position(third, (lost_frame + 1) * FRAME_SYMBOLS);
+      expect_numbering(third, $sformatf("%s, after lane %0d is disabled", what, second));
+      check_lane_status(third);
+    end else begin
+      wait_position(second, (lost_frame + 1) * FRAME_SYMBOLS);
+      expect_numbering(second, $sformatf("%s, a frame later", what));
+      check_lane_status(second);
+    end
+  endtask
+
+  task automatic test_numbering_last_lock();
+    int offsets [LANES] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    start_up(offsets);
+    check_stores = 1'b1;
+    last_lock_lost(3, 1, 6, 4);
+    last_lock_lost(1, 4, 2, 4);
+    last_lock_lost(4, 6, -1, 4);
+    last_lock_lost(2, 5, 7, 0);
+  endtask
+
   // Put the transmitters and checks back as a test expects them at its start, for a test that follows another. The
   // resets come first, so that no word is in flight when the next test moves the transmitters.
   task automatic restore_bench();
@@ -3780,6 +3994,8 @@
         "stopped_read": test_stopped_read();
         "handover_unnumbered": test_handover_unnumbered();
         "handover_disable": test_handover_disable();
+        "numbering_restart": test_numbering_restart();
+        "numbering_last_lock": test_numbering_last_lock();
         default: $fatal(1, "unknown test %s", test_name);
       endcase
     end
diff -ruN a/tb/deframer_model_pkg.sv b/tb/deframer_model_pkg.sv
--- a/tb/deframer_model_pkg.sv
+++ b/tb/deframer_model_pkg.sv
@@ -523,7 +523,8 @@
       return frame_number_of[lane][frame % 64];
     endfunction
 
-    function void number_frame(lane_model lane, int transmitted, realtime now);
+    // take the nearest reference number for the transmitted frame of a lane
+    function void follow_reference(lane_model lane, int transmitted, realtime now);
       int global_number;
       bit certain;
       if (anchor < 0) begin
@@ -546,7 +547,12 @@
         frame_number_of[lane.number][(transmitted / FRAME_SYMBOLS) % 64] = global_number;
         frame_number_certain[lane.number][(transmitted / FRAME_SYMBOLS) % 64] = lane.frame_certain;
       end
-      if (lane.state == LOCKED && !lane.writing && global_number % MULTIFRAME_FRAMES == 0) begin
+    endfunction
+
+    function void number_frame(lane_model lane, int transmitted, realtime now);
+      follow_reference(lane, transmitted, now);
+      if (lane.frame_number >= 0 && lane.state == LOCKED && !lane.writing &&
+          lane.frame_number % MULTIFRAME_FRAMES == 0) begin
         lane.writing = 1'b1;
         lane.change_time = now;
       end
@@ -608,6 +614,12 @@
         end
         if (index == ALIGNMENT_SYMBOLS - 1) begin
           lane.check_alignment(now);
+
+          // A lane in VERIFY follows the reference up to its lock, and the anchor may have changed since its frame
+          // start. A lock while no lane is the anchor leaves the number to start_reference or to the next handover.
+          if (lane.locked_at_check) begin
+            follow_reference(lane, transmit_position[lane.number] + slot, now);
+          end
           if (lane.state == HUNT) begin
             lane.position = ALIGNMENT_SYMBOLS;
             continue;
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=workload",
       "+test=skew",
       "+test=gaps",
-      "+test=anchor,handover_unnumbered,handover_disable",
+      "+test=anchor,handover_unnumbered,handover_disable,numbering_restart,numbering_last_lock",
       "+test=apb,stopped_transfer,stopped_read",
       "+test=reset_sweep",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
