diff -ruN a/tb/deframer_tb.sv b/tb/deframer_tb.sv
--- a/tb/deframer_tb.sv
+++ b/tb/deframer_tb.sv
@@ -1271,13 +1271,27 @@
     repeat (APB_RESET_CYCLES) @(posedge pclk);
     @(negedge pclk);
     presetn = 1'b1;
+    reset_register_copies();
+  endtask
+
+  // Hold presetn for the given number of pclk rising edges and release it the given time after the last of them.
+  task automatic apb_reset_hold(input int cycles, input realtime release_delay);
+    presetn = 1'b0;
+    config_change_time = $realtime;
+    repeat (cycles) @(posedge pclk);
+    #(release_delay);
+    presetn = 1'b1;
+    reset_register_copies();
+  endtask
+
+  function automatic void reset_register_copies();
     lane_enable_register = '0;
     queue_map_register = IDENTITY_MAP;
     for (int lane = 0; lane < LANES; lane++) begin
       threshold_register[lane] = 7'd8;
       seed_register[lane] = 15'h7fff;
     end
-  endtask
+  endfunction
 
   // every domain at its minimum reset length, all together
   task automatic reset_all();
@@ -3243,6 +3257,395 @@
     end
   endtask
 
+  // presetn while a data clock is stopped
+
+  // Write LANE_ENABLE, stop clk_core while the core bridge still holds its acknowledge of that transfer, and assert
+  // presetn. Once clk_core runs again the core must load the reset configuration, which disables every lane.
+  task automatic presetn_with_configuration_acknowledge(input realtime stop_delay, input int reset_cycles);
+    logic [31:0] value;
+    string what;
+    what = $sformatf("clk_core stopped %0.0f ns after a write, presetn for %0d cycles", stop_delay, reset_cycles);
+
+    // stop clk_core after the core has loaded the write and before it sees the request fall
+    wait_quiet_window(300);
+    lane_enable_register = 8'h65;
+    apb_write(LANE_ENABLE, 32'h65);
+    #(access_end + stop_delay - $realtime);
+    core_running = 1'b0;
+    core_stop_time = $realtime;
+    apply_core_configuration();
+    note($sformatf("%s: clk_core stops", what));
+
+    // assert presetn while the clock is stopped
+    wait_ns(20.0);
+    apb_reset_hold(reset_cycles, APB_PERIOD / 2.0);
+    wait_apb_cycles(4);
+    expect_local(LANE_ENABLE, 32'd0);
+    read_status(value);
+    if (!value[STATUS_CORE_PENDING] || value[STATUS_CORE_LOST]) begin
+      fail($sformatf("%s: STATUS reads %h with clk_core stopped, expected bit 8 set and bit 4 clear", what, value));
+    end
+
+    // run clk_core again and wait for the reset configuration
+    wait_ns(300.0);
+    core_running = 1'b1;
+    core_restart_time = $realtime;
+    note($sformatf("%s: clk_core runs again", what));
+    await_core_configuration(what);
+    expect_local(LANE_ENABLE, 32'd0);
+    wait_ns(100.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      apb_read(LANE_STATUS + 12'(16 * lane), value);
+      if (value[1:0] != 2'(HUNT)) begin
+        fail($sformatf("%s: LANE_STATUS[%0d] reads %h after the reset configuration, expected HUNT", what, lane,
+                       value));
+      end
+      compare_lane_status(lane, value);
+    end
+    read_status(value);
+    if (value[STATUS_CORE_LOST]) begin
+      fail($sformatf("%s: STATUS reads %h, a configuration transfer set the clock-lost bit", what, value));
+    end
+  endtask
+
+  task automatic test_stopped_transfer();
+    int offsets [LANES];
+    realtime stop_delays [3] = '{14.0, 26.0, 38.0};
+    int reset_cycles [3] = '{8, 12, 10};
+
+    // Lane 0 leads, so that it is the anchor and the write renumbers nothing while clk_core is stopped. The model
+    // would renumber at the stop, and the words that the clock restart flushes would seem late.
+    random_offsets(offsets);
+    offsets[0] = 0;
+    start_up(offsets);
+    for (int step = 0; step < 3; step++) begin
+      set_lane_enable(8'hff, "stopped transfer");
+      wait_locked(8'hff, 2500.0, "stopped transfer");
+      wait_for_start(8'hff, 8000.0, "stopped transfer");
+      presetn_with_configuration_acknowledge(stop_delays[step], reset_cycles[step]);
+    end
+  endtask
+
+  // Stop a data clock after its bridge has acknowledged a snapshot read, assert presetn, and read the same domain in
+  // the first pclk cycle after presetn rises. That read must time out, because the bridge never dropped its
+  // acknowledge of the first one.
+  task automatic presetn_with_read_acknowledge(input bit core, input realtime stop_delay, input int reset_cycles);
+    logic [11:0] first_address;
+    logic [11:0] second_address;
+    int lost_bit;
+    int pending_bit;
+    int polls;
+    logic [31:0] value;
+    bit error;
+    string what;
+    first_address = core ? LANE_STATUS + 12'h020 : WORD_COUNT;
+    second_address = core ? REFERENCE : MERGER_STATUS;
+    lost_bit = core ? STATUS_CORE_LOST : STATUS_FEC_LOST;
+    pending_bit = core ? STATUS_CORE_PENDING : STATUS_FEC_PENDING;
+    what = $sformatf("%s stopped %0.0f ns after the setup edge, presetn for %0d cycles", core ? "clk_core" : "clk_fec",
+                     stop_delay, reset_cycles);
+
+    // stop the clock in the wait states of a read, after the bridge has answered
+    if (core) begin
+      wait_quiet_window(300);
+    end
+    fork
+      apb_access(1'b0, first_address, 32'd0, value, error);
+      begin
+        wait (psel);
+        @(posedge pclk);
+        #(stop_delay);
+        if (core) begin
+          core_running = 1'b0;
+          core_stop_time = $realtime;
+        end else begin
+          fec_running = 1'b0;
+        end
+      end
+    join
+    note($sformatf("%s: read of %h ends with pslverr %0d after %0d wait states, value %h", what, first_address, error,
+                   access_waits, value));
+    if (error) begin
+      fail($sformatf("%s: read of %h ends with pslverr, so the bridge had not answered before its clock stopped", what,
+                     first_address));
+    end else if (core) begin
+      compare_lane_status(2, value);
+    end
+
+    // release presetn early in a pclk period, then read at the next falling edge
+    apb_reset_hold(reset_cycles, 1.0);
+    apb_access(1'b0, second_address, 32'd0, value, error);
+    note($sformatf("%s: read of %h after presetn ends with pslverr %0d after %0d wait states", what, second_address,
+                   error, access_waits));
+    if (!error || access_waits < APB_TIMEOUT_CYCLES || access_waits > APB_TIMEOUT_CYCLES + 3) begin
+      fail($sformatf("%s: read of %h in the first cycle after presetn ends with pslverr %0d and %h after %0d wait states, expected pslverr after %0d to %0d",
+                     what, second_address, error, value, access_waits, APB_TIMEOUT_CYCLES, APB_TIMEOUT_CYCLES + 3));
+    end
+    read_status(value);
+    if (!value[lost_bit] || !value[pending_bit]) begin
+      fail($sformatf("%s: STATUS reads %h with the clock stopped, expected bits %0d and %0d set", what, value,
+                     lost_bit, pending_bit));
+    end
+
+    // run the clock again, wait for both configurations and clear the clock-lost bit
+    if (core) begin
+      core_running = 1'b1;
+      core_restart_time = $realtime;
+    end else begin
+      fec_running = 1'b1;
+      fec_restart_time = $realtime;
+    end
+    await_core_configuration(what);
+    polls = 0;
+    do begin
+      read_status(value);
+      polls++;
+    end while (value[STATUS_FEC_PENDING] && polls < 100);
+    apb_write(STATUS, 32'd1 << lost_bit);
+    expect_register(STATUS, 32'h3, 32'h333);
+
+    // the domain answers again
+    wait_ns(100.0);
+    if (core) begin
+      check_reference();
+      check_lane_status(2);
+    end else begin
+      apb_write(CLEAR, 32'h100);
+      await_core_configuration("overflow clear");
+      expect_overflow(8'h00, what);
+      expect_register(MERGER_STATUS, 32'd0, 32'hff03);
+    end
+  endtask
+
+  task automatic test_stopped_read();
+    int offsets [LANES];
+    random_offsets(offsets);
+    start_up(offsets);
+    for (int step = 0; step < 4; step++) begin
+      set_lane_enable(8'hff, "stopped read");
+      wait_locked(8'hff, 2500.0, "stopped read");
+      wait_ns(300.0);
+      presetn_with_read_acknowledge(step < 2, step % 2 == 0 ? 8.0 : 24.0, 8 + step);
+    end
+  endtask
+
+  // frame numbering across anchor handovers
+
+  // transmitted frame that the reference numbers 0
+  int numbering_origin = 0;
+
+  // time of the clk_core edge that captures symbol 0 of a frame, by lane
+  realtime frame_start_time [LANES];
+
+  always @(posedge clk_core) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (rx_valid[lane] && (FRAME_SYMBOLS - driven_position[lane] % FRAME_SYMBOLS) % FRAME_SYMBOLS < SLOTS) begin
+        frame_start_time[lane] = $realtime;
+      end
+    end
+  end
+
+  task automatic wait_position(input int lane, input int position);
+    while (transmit_position[lane] < position) begin
+      @(posedge clk_core);
+    end
+  endtask
+
+  // record the frame in which the first anchor locks
+  task automatic wait_first_anchor(input realtime timeout, input string what);
+    realtime deadline;
+    deadline = $realtime + timeout;
+    while (model.anchor < 0) begin
+      @(posedge clk_core);
+      if ($realtime > deadline) begin
+        fail($sformatf("%s: no lane locks within %0.0f ns", what, timeout));
+        return;
+      end
+    end
+    numbering_origin = transmit_position[model.anchor] / FRAME_SYMBOLS;
+    note($sformatf("%s: lane %0d locks first, in frame %0d", what, model.anchor, numbering_origin));
+  endtask
+
+  // Read REFERENCE with the anchor far from its frame boundaries. Every locked lane numbers its transmitted frame t
+  // as t - numbering_origin, since the lanes lie less than half a frame apart. After a mismatch the reading becomes
+  // the new origin, so that each handover is judged on its own.
+  task automatic expect_numbering(input int anchor, input string what);
+    logic [31:0] value;
+    int frame;
+    int expected;
+    while (frame_index(anchor) < 200 || frame_index(anchor) > 1500) begin
+      @(posedge clk_core);
+    end
+    frame = transmit_position[anchor] / FRAME_SYMBOLS;
+    expected = frame - numbering_origin;
+    apb_read(REFERENCE, value);
+    if (value[3:0] != {1'b1, 3'(anchor)} || value[7:4] != 4'(expected)) begin
+      fail($sformatf("%s: REFERENCE reads %h, expected anchor %0d and frame %0d, mod 16 %0d", what, value, anchor,
+                     expected, expected % 16));
+      numbering_origin = frame - int'(value[7:4]);
+    end else begin
+      note($sformatf("%s: REFERENCE reads %h, anchor %0d at frame %0d", what, value, anchor, expected));
+    end
+  endtask
+
+  // Lane next is enabled so that it locks at its check of the frame in which the anchor finds its fourth miss, lead
+  // symbols ahead of the anchor. The anchor then leaves LOCKED before next has taken a frame number.
+  task automatic handover_before_numbering(input int anchor, input int next, input int lead);
+    int offsets [LANES];
+    int locked_frame;
+    int cycles;
+    realtime lock_time;
+    string what;
+    what = $sformatf("lane %0d locks %0d symbols ahead", next, lead);
+
+    // lane anchor locks alone, at frame 0
+    set_lane_enable(8'h00, what);
+    builder.alignment_errors[anchor] = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      offsets[lane] = lane == anchor ? lead : 0;
+    end
+    set_offsets(offsets);
+    set_lane_enable(8'(1 << anchor), what);
+    wait_first_anchor(2500.0, what);
+    locked_frame = numbering_origin;
+    if (model.anchor != anchor) begin
+      fail($sformatf("%s: lane %0d is the anchor, expected lane %0d", what, model.anchor, anchor));
+    end
+
+    // miss the alignment words of frames 2 to 5 of the anchor
+    wait_position(anchor, (locked_frame + 1) * FRAME_SYMBOLS + 600);
+    builder.alignment_errors[anchor] = MISSING_ERRORS;
+    expect_numbering(anchor, $sformatf("%s, before the handover", what));
+
+    // enable lane next in frame 3, so that it verifies at frame 4 and locks at frame 5
+    wait_position(anchor, (locked_frame + 3) * FRAME_SYMBOLS + 300);
+    set_lane_enable(8'((1 << anchor) | (1 << next)), what);
+    while (model.lanes[next].state != LOCKED) begin
+      @(negedge clk_core);
+      if (transmit_position[next] > (locked_frame + 7) * FRAME_SYMBOLS) begin
+        fail($sformatf("%s: model lane %0d does not lock", what, next));
+        return;
+      end
+    end
+    lock_time = $realtime - core_period / 2.0;
+    wait_anchor_change(anchor, 1500.0, what);
+    cycles = int'((model.lanes[anchor].lock_lost_time - lock_time) / core_period);
+    note($sformatf("%s: lane %0d locks in frame %0d, %0d cycles before lane %0d leaves LOCKED", what, next,
+                   transmit_position[next] / FRAME_SYMBOLS - locked_frame, cycles, anchor));
+    if (model.anchor != next || (lead == 0 ? cycles != 0 : cycles < lead / SLOTS || cycles > lead / SLOTS + 1)) begin
+      fail($sformatf("%s: model anchor %0d, %0d cycles from the lock to the loss", what, model.anchor, cycles));
+    end
+
+    // the numbering continues through the handover
+    expect_numbering(next, $sformatf("%s, after the handover", what));
+    check_lane_status(next);
+    wait_position(next, (transmit_position[next] / FRAME_SYMBOLS + 2) * FRAME_SYMBOLS + 600);
+    expect_numbering(next, $sformatf("%s, two frames after the handover", what));
+    builder.alignment_errors[anchor] = 0;
+  endtask
+
+  // The anchor loses lock when the only other subcarrier has just locked, 100 symbols ahead and at zero skew.
+  task automatic test_handover_unnumbered();
+    int offsets [LANES] = '{0, 0, 0, 0, 0, 0, 0, 0};
+    for (int lane = 0; lane < LANES; lane++) begin
+      lane_silent[lane] = lane != 2 && lane != 5;
+    end
+    start_up(offsets);
+    check_stores = 1'b1;
+    handover_before_numbering(5, 2, 102);
+    handover_before_numbering(5, 2, 0);
+  endtask
+
+  // Clear the LANE_ENABLE bit of lane anchor so that lane next captures symbol 0 of a frame offset ns after the write
+  // ends. The write starts at a pclk falling edge, so a common stall of up to 44 cycles first moves the frames onto
+  // that grid, within a quarter of a clk_core cycle.
+  task automatic disable_before_frame_start(input int anchor, input int next, input realtime offset,
+                                            output realtime measured);
+    int cycles;
+    int stall;
+    realtime target;
+    realtime start;
+    realtime miss;
+    realtime best_miss;
+    realtime best_start;
+    logic [31:0] value;
+    bit error;
+
+    // plan from a clk_core edge about 350 cycles before the next frame start of lane next
+    while (frame_index(next) < 600 || frame_index(next) > 700) begin
+      @(posedge clk_core);
+    end
+    @(posedge clk_core);
+    cycles = ((driven_position[next] / FRAME_SYMBOLS + 1) * FRAME_SYMBOLS - driven_position[next]) / SLOTS;
+    best_miss = 1.0e9;
+    best_start = 0;
+    stall = 0;
+    for (int delay = 0; delay < 45; delay++) begin
+      target = $realtime + (cycles + delay) * core_period - 1.5 * APB_PERIOD - offset;
+      start = pclk_fall_time + APB_PERIOD * $floor((target - pclk_fall_time) / APB_PERIOD + 0.5);
+      miss = start > target ? start - target : target - start;
+      if (start > $realtime + 2.0 && miss < best_miss - 0.001) begin
+        best_miss = miss;
+        best_start = start;
+        stall = delay;
+      end
+    end
+    common_stall = stall > 0;
+    repeat (stall) @(posedge clk_core);
+    common_stall = 1'b0;
+
+    // write at the planned pclk edge
+    wait_ns(best_start - $realtime - 1.0);
+    @(negedge pclk);
+    lane_enable_register = 8'hff & ~8'(1 << anchor);
+    apb_access(1'b1, LANE_ENABLE, {24'd0, lane_enable_register}, value, error, 1'b1);
+    if (error) begin
+      fail($sformatf("LANE_ENABLE write of %h ends with pslverr", lane_enable_register));
+    end
+    wait_ns(access_end + 15.0 - $realtime);
+    apply_core_configuration();
+    while (frame_start_time[next] < access_end - 10.0) begin
+      @(posedge clk_core);
+    end
+    measured = frame_start_time[next] - access_end;
+    await_core_configuration("anchor disabled");
+  endtask
+
+  // Disable the anchor so that the next anchor's frame starts around the cycle in which the disable reaches
+  // clk_core. Lanes 0 and 1 take turns as the next anchor, and the offset moves on by a quarter of a clk_core cycle
+  // after every second handover, so that each of the two lanes meets every offset.
+  task automatic test_handover_disable();
+    int offsets [LANES] = '{13, 0, 46, 60, 27, 34, 7, 51};
+    int anchor;
+    int next;
+    realtime offset;
+    realtime measured;
+    string what;
+    start_up(offsets);
+    check_stores = 1'b1;
+    set_lane_enable(8'hff, "handover disable");
+    wait_first_anchor(2500.0, "handover disable");
+    wait_locked(8'hff, 2500.0, "handover disable");
+    wait_ns(1000.0);
+    expect_numbering(model.anchor, "all lanes locked");
+
+    for (int step = 0; step < 24; step++) begin
+      anchor = model.anchor;
+      next = anchor == 0 ? 1 : 0;
+      offset = 14.0 + (step / 2) * core_period / 4.0;
+      disable_before_frame_start(anchor, next, offset, measured);
+      what = $sformatf("handover %0d, frame start %0.2f ns after the write", step, measured);
+      note($sformatf("%s: lane %0d disabled, lane %0d next", what, anchor, next));
+      if (model.anchor != next) begin
+        fail($sformatf("%s: model anchor %0d, expected lane %0d", what, model.anchor, next));
+      end
+      expect_numbering(next, what);
+      set_lane_enable(8'hff, what);
+      wait_locked(8'hff, 2500.0, what);
+      expect_numbering(next, $sformatf("%s, frames later", what));
+    end
+  endtask
+
   // Put the transmitters and checks back as a test expects them at its start, for a test that follows another. The
   // resets come first, so that no word is in flight when the next test moves the transmitters.
   task automatic restore_bench();
@@ -3258,6 +3661,9 @@
     reader_stopped = 1'b0;
     forbidden_frame = -1;
     forbidden_payload = -1;
+
+    // Let the stores that the last test expects land first, because rst_core_n drops the symbols in the pipeline.
+    wait_core_cycles(WRITE_LATENCY_LIMIT + 1);
     reset_all();
     builder = new();
 
@@ -3370,6 +3776,10 @@
         "counters": test_counters();
         "lock_lost": test_lock_lost();
         "lane_disable": test_lane_disable();
+        "stopped_transfer": test_stopped_transfer();
+        "stopped_read": test_stopped_read();
+        "handover_unnumbered": test_handover_unnumbered();
+        "handover_disable": test_handover_disable();
         default: $fatal(1, "unknown test %s", test_name);
       endcase
     end
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,8 +80,8 @@
       "+test=workload",
       "+test=skew",
       "+test=gaps",
-      "+test=anchor",
-      "+test=apb",
+      "+test=anchor,handover_unnumbered,handover_disable",
+      "+test=apb,stopped_transfer,stopped_read",
       "+test=reset_sweep",
       "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
       "+test=config",
