diff --git a/design.json b/design.json
index a23fb28..312a116 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=config",
       "+test=rejoin",
-      "+test=errors",
+      "+test=errors,lock_lost",
       "+test=correlator",
       "+test=counters"
     ]
diff --git a/tb/deframer_model_pkg.sv b/tb/deframer_model_pkg.sv
index 34d9226..9706876 100644
--- a/tb/deframer_model_pkg.sv
+++ b/tb/deframer_model_pkg.sv
@@ -275,6 +275,12 @@ package deframer_model_pkg;
     bit entered_locked;
     realtime change_time;
 
+    // sticky lock-lost flag; unknown while a loss and a clear may have met in either order
+    bit lock_lost;
+    bit lock_lost_known;
+    realtime lock_lost_time;
+    realtime locked_time;
+
     // what the lane keeps in the current cycle
     logic [SLOTS-1:0] kept;
 
@@ -298,6 +304,8 @@ package deframer_model_pkg;
       pattern_mask = '0;
       pattern_mask[4 * CORRELATOR_LENGTH - 1:0] = '1;
       reset(0);
+      clear_lock_lost();
+      locked_time = -1.0e9;
     endfunction
 
     function void set_seed(logic [14:0] value);
@@ -341,7 +349,31 @@ package deframer_model_pkg;
       end
     endfunction
 
+    function void lose_lock(realtime now);
+      lock_lost = 1'b1;
+      lock_lost_known = 1'b1;
+      lock_lost_time = now;
+    endfunction
+
+    function void clear_lock_lost();
+      lock_lost = 1'b0;
+      lock_lost_known = 1'b1;
+      lock_lost_time = -1.0e9;
+    endfunction
+
+    // A clear that lands after first leaves the flag unknown if the lane has lost lock since.
+    function void lane_clear(realtime first);
+      if (lock_lost && lock_lost_time > first - 20.0) begin
+        lock_lost_known = 1'b0;
+      end else begin
+        clear_lock_lost();
+      end
+    endfunction
+
     function void leave_lock(realtime now);
+      if (state == LOCKED) begin
+        lose_lock(now);
+      end
       state = HUNT;
       frame_number = -1;
       stop_writing(now);
@@ -377,6 +409,7 @@ package deframer_model_pkg;
           entered_locked = 1'b1;
           locked_at_check = 1'b1;
           change_time = now;
+          locked_time = now;
         end
         if (miss_count != 0) begin
           miss_count = 0;
@@ -455,6 +488,7 @@ package deframer_model_pkg;
     function void core_reset(realtime now);
       for (int lane = 0; lane < LANES; lane++) begin
         lanes[lane].reset(now);
+        lanes[lane].clear_lock_lost();
       end
       anchor = -1;
       reference_change_time = now;
@@ -467,6 +501,12 @@ package deframer_model_pkg;
         lanes[lane].enabled = 1'b1;
       end else if (!value && lanes[lane].enabled) begin
         lanes[lane].uncertain_since(now - 20.0);
+
+        // The design may not have locked yet when a lock this recent meets the disable.
+        if (lanes[lane].state == LOCKED) begin
+          lanes[lane].lose_lock(now);
+          lanes[lane].lock_lost_known = lanes[lane].locked_time < now - 20.0;
+        end
         lanes[lane].reset(now);
         resolve_anchor(now);
       end
diff --git a/tb/deframer_tb.sv b/tb/deframer_tb.sv
index d3aa670..50c5aee 100644
--- a/tb/deframer_tb.sv
+++ b/tb/deframer_tb.sv
@@ -1165,6 +1165,7 @@ module deframer_tb;
       if (lanes[lane]) begin
         clear_first[lane] = first;
         clear_last[lane] = $realtime;
+        model.lanes[lane].lane_clear(first);
       end
     end
   endtask
@@ -1296,9 +1297,14 @@ module deframer_tb;
 
   task automatic check_lane_status(input int lane);
     logic [31:0] value;
+    apb_read(LANE_STATUS + 12'(16 * lane), value);
+    compare_lane_status(lane, value);
+  endtask
+
+  // a LANE_STATUS value read by the access that has just ended
+  function automatic void compare_lane_status(int lane, logic [31:0] value);
     lane_model expected;
     expected = model.lanes[lane];
-    apb_read(LANE_STATUS + 12'(16 * lane), value);
     if (!stable(expected.change_time, access_start) || !stable(model.anchor_change_time, access_start) ||
         expected.change_time > access_start - 40 * core_period) begin
       note($sformatf("LANE_STATUS[%0d] reads %h while the lane changes", lane, value));
@@ -1306,12 +1312,14 @@ module deframer_tb;
     end
     if (value[1:0] != 2'(expected.state) || value[2] != expected.writing ||
         value[15:12] != 4'(expected.miss_count) || value[8] != (model.anchor == lane) ||
-        (expected.state != HUNT && value[5:4] != 2'(expected.phase))) begin
-      fail($sformatf("LANE_STATUS[%0d] reads %h, model: state %0d writing %0d phase %0d anchor %0d misses %0d", lane,
-                     value, expected.state, expected.writing, expected.phase, model.anchor == lane,
-                     expected.miss_count));
+        (expected.state != HUNT && value[5:4] != 2'(expected.phase)) ||
+        (expected.lock_lost_known && value[3] != expected.lock_lost)) begin
+      fail($sformatf("LANE_STATUS[%0d] reads %h, model: state %0d writing %0d lock lost %s phase %0d anchor %0d misses %0d",
+                     lane, value, expected.state, expected.writing,
+                     expected.lock_lost_known ? $sformatf("%0d", expected.lock_lost) : "0 or 1", expected.phase,
+                     model.anchor == lane, expected.miss_count));
     end
-  endtask
+  endfunction
 
   task automatic check_lane_counters(input int lane);
     logic [31:0] value;
@@ -2712,10 +2720,378 @@ module deframer_tb;
     note($sformatf("PILOT_ERROR_COUNT[5] reads %h", value));
   endtask
 
+  // lock-lost bit
+
+  // nine alignment errors against the default threshold of 8 make every check a miss
+  localparam int MISSING_ERRORS = 9;
+
+  // first guess of the cycles from the check in the model to the state change in the design
+  localparam int DECISION_CYCLES = 4;
+
+  realtime pclk_fall_time = 0;
+
+  always @(negedge pclk) begin
+    pclk_fall_time = $realtime;
+  end
+
+  // change the alignment errors of some lanes while every transmitter is far from its alignment word
+  task automatic set_alignment_errors(input logic [7:0] lanes, input int count);
+    wait_frame_index(0, 600);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lanes[lane]) begin
+        builder.alignment_errors[lane] = count;
+      end
+    end
+  endtask
+
+  task automatic wait_misses(input logic [7:0] lanes, input int count, input string what);
+    realtime deadline;
+    bit reached;
+    deadline = $realtime + 6 * FRAME_CYCLES * core_period;
+    do begin
+      @(posedge clk_core);
+      reached = 1'b1;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (lanes[lane] && model.lanes[lane].miss_count != count) begin
+          reached = 1'b0;
+        end
+      end
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: lanes %b do not reach %0d misses", what, lanes, count));
+        return;
+      end
+    end while (!reached);
+    note($sformatf("%s: lanes %b at %0d misses", what, lanes, count));
+  endtask
+
+  // Read LANE_STATUS[s] with the setup phase at the first pclk edge after a reset pin rises. The bench drives APB at
+  // falling edges, so a pin that rises while pclk is high waits for the next one.
+  task automatic read_after_reset(input int lane, output logic [31:0] value, output bit error);
+    if (pclk) begin
+      @(negedge pclk);
+    end
+    apb_access(1'b0, LANE_STATUS + 12'(16 * lane), 32'd0, value, error, 1'b1);
+  endtask
+
+  // the lock state and lock-lost bit that the interface document gives, and the rest from the model
+  task automatic expect_lock_lost(input int lane, input int state, input bit lost, input string what);
+    logic [31:0] value;
+    apb_read(LANE_STATUS + 12'(16 * lane), value);
+    if ((state >= 0 && value[1:0] != 2'(state)) || value[3] != lost) begin
+      fail($sformatf("%s: LANE_STATUS[%0d] reads %h, expected state %0d and lock lost %0d", what, lane, value, state,
+                     lost));
+    end
+    compare_lane_status(lane, value);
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
+    int cycles;
+    int stall;
+    int step;
+    realtime loss_time;
+    realtime spacing;
+    realtime write_start;
+    realtime start;
+    met = -1;
+
+    set_alignment_errors(8'hff, MISSING_ERRORS);
+    wait_misses(8'hff, MISS_LIMIT - 1, "three misses");
+    wait_frame_index(0, 1000);
+
+    // plan the write from the next check of lane 0, then stall every lane to take up the pclk grid
+    cycles = (transmit_position[0] / FRAME_SYMBOLS + 1) * FRAME_SYMBOLS + ALIGNMENT_SYMBOLS - 1;
+    cycles = (cycles - transmit_position[0]) / SLOTS;
+    loss_time = $realtime + (cycles + 1 + DECISION_CYCLES) * core_period;
+    write_start = loss_time + aim * core_period - 1.5 * APB_PERIOD - 12.5;
+    start = pclk_fall_time + APB_PERIOD * $ceil((write_start - pclk_fall_time) / APB_PERIOD);
+    stall = int'($floor((start - write_start) / core_period + 0.5));
+    common_stall = stall > 0;
+    repeat (stall) @(posedge clk_core);
+    common_stall = 1'b0;
+
+    // write at the planned pclk edge
+    wait_ns(start - $realtime - 1.0);
+    @(negedge pclk);
+    note($sformatf("CLEAR of every lane aimed %0d cycles after the loss of lane 0, after a stall of %0d cycles", aim,
+                   stall));
+    for (int lane = 0; lane < LANES; lane++) begin
+      clear_first[lane] = $realtime;
+    end
+    apb_access(1'b1, CLEAR, 32'hff, value, error, 1'b1);
+    if (error) begin
+      fail("CLEAR at the fourth miss ends with pslverr");
+    end
+    await_core_configuration("clear at the fourth miss");
+    wait_misses(8'hff, MISS_LIMIT, "fourth miss");
+    for (int lane = 0; lane < LANES; lane++) begin
+      clear_last[lane] = $realtime;
+      model.lanes[lane].lane_clear(clear_first[lane]);
+      spacing = lane > 0 ? model.lanes[lane].lock_lost_time - model.lanes[lane - 1].lock_lost_time : core_period;
+      if (spacing < core_period - 0.01 || spacing > core_period + 0.01) begin
+        fail($sformatf("model lanes %0d and %0d lose lock %0.3f ns apart, not one cycle", lane - 1, lane, spacing));
+      end
+    end
+
+    // read every lane while the errors keep it hunting
+    wait_ns(50.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_read(LANE_STATUS + 12'(16 * lane), value);
+      lost[lane] = value[3];
+      if (value[1:0] != 2'(HUNT)) begin
+        fail($sformatf("LANE_STATUS[%0d] reads %h after the fourth miss, expected HUNT", lane, value));
+      end
+      compare_lane_status(lane, value);
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_read(FRAME_COUNT + 12'(16 * lane), frames[lane]);
+    end
+    note($sformatf("lock-lost bits %b after the clear, frame counts %p", lost, frames));
+
+    // The bits must step once, in the order of the losses, and so must the counts of the fourth-miss checks. The
+    // two steps need not fall on the same lane, because the count may follow the state change by a cycle or so.
+    step = 0;
+    while (step < LANES && !lost[step]) begin
+      step++;
+    end
+    ordered = lost == 8'(8'hff << step);
+    if (!ordered) begin
+      fail($sformatf("lock-lost bits %b after one CLEAR of lanes that lose lock in consecutive cycles", lost));
+    end
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (frames[lane] > 32'd1 || (lane > 0 && frames[lane] < frames[lane - 1])) begin
+        fail($sformatf("frame counts %p after one CLEAR of lanes that count in consecutive cycles", frames));
+        break;
+      end
+    end
+    if (step > 0 && step < LANES) begin
+      met = step - 1;
+      note($sformatf("the clear landed in the cycle in which lane %0d lost lock", met));
+    end
+
+    // the reads fix the cycle of the clear, which the model takes from here
+    for (int lane = 0; lane < LANES && ordered; lane++) begin
+      if (lost[lane]) begin
+        model.lanes[lane].lose_lock(model.lanes[lane].lock_lost_time);
+      end else begin
+        model.lanes[lane].clear_lock_lost();
+      end
+    end
+
+    set_alignment_errors(8'hff, 0);
+    wait_locked(8'hff, 2500.0, "locked again");
+  endtask
+
+  // Lane s runs s cycles behind lane 0 at the same phase, so that the checks of lanes 0 to 7 fall in consecutive
+  // cycles.
+  task automatic test_lock_lost();
+    int offsets [LANES];
+    int states [LANES];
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
+    set_lane_enable(8'hff, "lock lost");
+    wait_locked(8'hff, 2500.0, "lock lost");
+    wait_ns(300.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, LOCKED, 1'b0, "first lock");
+    end
+
+    // four misses set the bit, and it stays set when the lane locks again
+    set_alignment_errors(8'hff, MISSING_ERRORS);
+    note("alignment errors above the threshold on every lane");
+    wait_misses(8'hff, MISS_LIMIT, "four misses");
+    wait_ns(100.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, HUNT, 1'b1, "four misses");
+    end
+    set_alignment_errors(8'hff, 0);
+    wait_locked(8'hff, 2500.0, "locked again");
+    wait_ns(300.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, LOCKED, 1'b1, "locked again");
+    end
+
+    // aim the clear at the middle of the losses, then move it by six cycles until it lands among them
+    aim = 3;
+    met = -1;
+    for (int attempt = 0; attempt < 4 && met < 0; attempt++) begin
+      clear_at_fourth_miss(aim, met);
+      aim += model.lanes[0].lock_lost ? 6 : -6;
+    end
+    if (met < 0) begin
+      fail("no CLEAR landed in the cycle of a fourth miss in four attempts");
+    end
+    wait_ns(300.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      check_lane_status(lane);
+    end
+
+    // lanes 2 and 4 disabled while LOCKED set their bits, and a clear of lane 2 reaches it while disabled
+    clear_lane_counters(8'hff);
+    wait_ns(100.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, LOCKED, 1'b0, "cleared");
+    end
+    set_lane_enable(8'heb, "lanes 2 and 4 disabled");
+    wait_ns(200.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, (lane == 2 || lane == 4) ? HUNT : LOCKED, lane == 2 || lane == 4, "lanes 2, 4 disabled");
+    end
+    apb_read(FRAME_COUNT + 12'h020, value);
+    if (value == 32'd0) begin
+      fail("FRAME_COUNT[2] reads 0 before its clear");
+    end
+    clear_lane_counters(8'h04);
+    wait_ns(100.0);
+    expect_register(LANE_STATUS + 12'h020, 32'd0, 32'h0000_f10f);
+    expect_register(FRAME_COUNT + 12'h020, 32'd0, 32'hffff_ffff);
+    expect_register(BLOCK_COUNT + 12'h020, 32'd0, 32'hffff_ffff);
+    expect_register(PILOT_ERROR_COUNT + 12'h020, 32'd0, 32'hffff_ffff);
+    check_lane_status(2);
+    check_lane_counters(2);
+    expect_lock_lost(4, HUNT, 1'b1, "lane 4 not cleared");
+    note("lane 2 cleared while disabled");
+
+    // Disable and clear lane 7 in one transfer: the clear acts first, and the loss a cycle later sets the bit again.
+    // Both writes follow a threshold write at once, so that they wait for its transfer and share the next one.
+    wait_quiet_window();
+    apb_write(THRESHOLD + 12'h01c, 32'd8);
+    clear_first[7] = $realtime;
+    lane_enable_register = 8'h6b;
+    apb_access(1'b1, LANE_ENABLE, 32'h6b, value, error, 1'b1);
+    apb_access(1'b1, CLEAR, 32'h80, value, error, 1'b1);
+    await_core_configuration("lane 7 disabled and cleared");
+    clear_last[7] = $realtime;
+    wait_ns(100.0);
+    expect_lock_lost(7, HUNT, 1'b1, "lane 7 disabled and cleared in one transfer");
+    check_lane_counters(7);
+    note("lane 7 disabled and cleared in one transfer");
+
+    // clear lane 7 while disabled and let it lock again
+    clear_lane_counters(8'h80);
+    expect_lock_lost(7, HUNT, 1'b0, "lane 7 cleared");
+    set_lane_enable(8'heb, "lane 7 enabled again");
+
+    // before presetn: lane 3 locked again after a loss, lane 5 hunting with its bit, lane 6 hunting after a clear
+    set_alignment_errors(8'h68, MISSING_ERRORS);
+    wait_misses(8'h68, MISS_LIMIT, "lanes 3, 5 and 6");
+    set_alignment_errors(8'h08, 0);
+    clear_lane_counters(8'h40);
+    wait_locked(8'h88, 2500.0, "lanes 3 and 7 locked");
+    wait_ns(300.0);
+    states = '{LOCKED, LOCKED, HUNT, LOCKED, HUNT, HUNT, HUNT, LOCKED};
+    lost = 8'h38;
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, states[lane], lost[lane], "before presetn");
+    end
+
+    // presetn disables every lane: the locked ones set their bits and the others keep theirs
+    note("presetn with lanes 0, 1, 3 and 7 locked");
+    apb_reset_pulse();
+    read_after_reset(0, value, error);
+    note($sformatf("presetn: LANE_STATUS[0] read in the first cycle after reads %h after %0d wait states", value,
+                   access_waits));
+    if (error || access_waits < 3 || access_waits > 6) begin
+      fail($sformatf("presetn: a read in the first cycle after ends with pslverr %0d after %0d wait states", error,
+                     access_waits));
+    end
+    if (!(value[1:0] == 2'(LOCKED) && !value[3]) && !(value[1:0] == 2'(HUNT) && value[3])) begin
+      fail($sformatf("presetn: LANE_STATUS[0] reads %h in the first cycle after, its state and bit disagreeing", value));
+    end
+    await_core_configuration("presetn");
+    wait_ns(100.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, HUNT, lost[lane] || states[lane] == LOCKED, "after presetn");
+    end
+
+    // rst_fec_n keeps every bit
+    lost = 8'hbb;
+    set_lane_enable(8'hff, "after presetn");
+    wait_for_start(8'h9f, 8000.0, "after presetn");
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, (lane == 5 || lane == 6) ? HUNT : LOCKED, lost[lane], "before rst_fec_n");
+    end
+    note("rst_fec_n in mid-traffic");
+    fec_reset_pulse();
+    read_after_reset(1, value, error);
+    if (error || access_waits != 3 || value[1:0] != 2'(LOCKED) || !value[3]) begin
+      fail($sformatf("rst_fec_n: LANE_STATUS[1] in the first cycle after reads %h, pslverr %0d after %0d waits", value,
+                     error, access_waits));
+    end
+    compare_lane_status(1, value);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, (lane == 5 || lane == 6) ? HUNT : LOCKED, lost[lane], "after rst_fec_n");
+    end
+    wait_for_start(8'h9f, 6000.0, "after rst_fec_n");
+
+    // rst_core_n clears every bit
+    wait_quiet_window(300);
+    note("rst_core_n in mid-traffic");
+    core_reset_pulse();
+    read_after_reset(1, value, error);
+    if (!error) begin
+      fail($sformatf("rst_core_n: LANE_STATUS[1] read in the first cycle after reads %h without pslverr", value));
+    end
+    wait_apb_cycles(3);
+    apb_access(1'b0, LANE_STATUS + 12'h010, 32'd0, value, error);
+    if (error || (value & 32'h0000_f10f) != 32'd0) begin
+      fail($sformatf("rst_core_n: LANE_STATUS[1] in the fifth cycle after reads %h, pslverr %0d", value, error));
+    end
+    await_core_configuration("rst_core_n");
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, -1, 1'b0, "after rst_core_n");
+    end
+    wait_locked(8'h9f, 2500.0, "after rst_core_n");
+    wait_ns(300.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      expect_lock_lost(lane, (lane == 5 || lane == 6) ? HUNT : LOCKED, 1'b0, "locked after rst_core_n");
+    end
+  endtask
+
+  // Put the transmitters and checks back as a test expects them at its start, for a test that follows another. The
+  // resets come first, so that no word is in flight when the next test moves the transmitters.
+  task automatic restore_bench();
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_silent[lane] = 1'b0;
+    end
+    common_stall = 1'b0;
+    stall_period = 0;
+    check_stores = 1'b0;
+    check_taking_part = 1'b1;
+    core_running = 1'b1;
+    fec_running = 1'b1;
+    reader_stopped = 1'b0;
+    forbidden_frame = -1;
+    forbidden_payload = -1;
+    reset_all();
+    builder = new();
+
+    // the next test numbers its frames from the start again
+    segment_open = 1'b0;
+  endtask
+
   // run
 
   initial begin
     realtime watchdog;
+    string tests;
+    string names[$];
+    int first;
     builder = new();
     model = new();
     build_descramble_table();
@@ -2768,10 +3144,23 @@ module deframer_tb;
       $fatal(1, "alignment word constant lost");
     end
 
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", tests)) begin
+      tests = "workload";
+    end
+
+    // split a list such as errors,lock_lost into tests run one after the other
+    first = 0;
+    for (int index = 0; index <= tests.len(); index++) begin
+      if (index == tests.len() || tests[index] == ",") begin
+        names.push_back(tests.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+    test_name = names[0];
+    watchdog = 0;
+    foreach (names[entry]) begin
+      watchdog += names[entry] == "counters" ? 1.2e6 : 60000.0;
     end
-    watchdog = test_name == "counters" ? 1.2e6 : 60000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog));
     fork
       begin
@@ -2781,21 +3170,28 @@ module deframer_tb;
     join_none
 
     note($sformatf("clk_core period %0.6f ns", core_period));
-    case (test_name)
-      "workload": test_workload();
-      "skew": test_skew();
-      "gaps": test_gaps();
-      "anchor": test_anchor();
-      "apb": test_apb();
-      "reset_sweep": test_reset_sweep();
-      "resets": test_resets();
-      "config": test_config();
-      "rejoin": test_rejoin();
-      "errors": test_errors();
-      "correlator": test_correlator();
-      "counters": test_counters();
-      default: $fatal(1, "unknown test %s", test_name);
-    endcase
+    foreach (names[entry]) begin
+      test_name = names[entry];
+      if (entry > 0) begin
+        restore_bench();
+      end
+      case (test_name)
+        "workload": test_workload();
+        "skew": test_skew();
+        "gaps": test_gaps();
+        "anchor": test_anchor();
+        "apb": test_apb();
+        "reset_sweep": test_reset_sweep();
+        "resets": test_resets();
+        "config": test_config();
+        "rejoin": test_rejoin();
+        "errors": test_errors();
+        "correlator": test_correlator();
+        "counters": test_counters();
+        "lock_lost": test_lock_lost();
+        default: $fatal(1, "unknown test %s", test_name);
+      endcase
+    end
 
     report_latency();
     note($sformatf("%0d words delivered, %0d memory writes checked, %0d of them from lanes off their frame",
