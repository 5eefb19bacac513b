diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-26 01:46:10.508633356 +0000
+++ b/doc/interface.rst	2026-12-26 02:11:33.565829082 +0000
@@ -313,7 +313,7 @@
 =====  =====================================================================
 Bit    Effect of writing 1
 =====  =====================================================================
-7:0    clear lane s counters (frames, blocks, pilot errors)
+7:0    clear lane s counters (frames, blocks, pilot errors) and its lock-lost bit
 8      clear the queue overflow bits
 9      clear the merger counters and its tag and parity error bits
 =====  =====================================================================
@@ -343,11 +343,20 @@
 =====  =============================================================
 1:0    lock state: 0 HUNT, 1 VERIFY, 2 LOCKED
 2      the lane is writing
+3      lock lost (sticky, cleared by ``CLEAR`` bit s)
 5:4    phase of the alignment word end (slot of symbol 31)
 8      the lane is the anchor of the frame reference
 15:12  consecutive misses, 0 to 4, holding 4 after a loss of lock until the lane locks again
 =====  =============================================================
 
+Bit 3 is set in the ``clk_core`` cycle in which the lane leaves LOCKED, which is the cycle in which bits 1:0 change
+from 2. The lane leaves LOCKED at its fourth consecutive miss, or when it is disabled while LOCKED, by a write to
+``LANE_ENABLE`` or by ``presetn``, which disables every lane. The bit then stays 1 while the lane hunts, locks again or
+stays disabled, so a later poll shows that lock was lost, until ``CLEAR`` bit s or ``rst_core_n`` sets it to 0. The
+clear acts also while the lane is disabled. Because it is shared with the lane's counters, a clear written to harvest
+the counters also erases a loss that no poll has seen yet, so read ``LANE_STATUS[s]`` before you clear. The reset value
+is 0.
+
 ``QUEUE_STATUS``
 
 =====  =============================================================
@@ -414,7 +423,7 @@
     snapshot read of a ``clk_core`` register that starts after the register file has seen the pin, at most four ``pclk``
     cycles after it falls, ends with ``pslverr``. After the pin rises, a snapshot read that starts in the first ``pclk``
     cycle still ends with ``pslverr``, and one that starts in the fifth or a later cycle is served. The counters, lock
-    states, reference and overflow bits read 0. All lanes stay disabled until the register file has sent the
+    states, lock-lost bits, reference and overflow bits read 0. All lanes stay disabled until the register file has sent the
     configuration again (``STATUS`` bit 8 back to 0), and symbols before that are ignored. ``fec_valid`` falls and stays
     low until the lanes have locked again and the merger has aligned.
 
@@ -428,7 +437,7 @@
 ``presetn``
     The ``pclk`` registers return to their reset values and are sent to both domains again, which disables all lanes
     until you write ``LANE_ENABLE``. The counters and status of the other domains are kept, except that the disabled
-    lanes return to HUNT. An access that starts in the first cycle after the pin rises is served, with up to three extra
+    lanes return to HUNT, and each lane that was LOCKED sets its lock-lost bit as it leaves LOCKED. An access that starts in the first cycle after the pin rises is served, with up to three extra
     wait states while the reset synchroniser releases.
 
 A ``pclk`` register can be read and written during a reset of ``rst_core_n`` or ``rst_fec_n``. A write made then is
@@ -454,7 +463,18 @@
      - The counter becomes 0.
    * - a sticky bit cleared and set in the same cycle
      - The bit becomes 0.
-   * - a snapshot read of a counter while its clear is in transfer
+   * - ``CLEAR`` bit s in the cycle in which lane s leaves LOCKED
+     - The lock-lost bit becomes 0, as for any sticky bit. Bits 1:0 still show that the lane is no longer LOCKED.
+   * - ``CLEAR`` bit s while lane s is disabled
+     - The lock-lost bit and the lane's counters become 0. The lane stays in HUNT.
+   * - ``LANE_ENABLE`` bit s cleared, or ``presetn``, while lane s is LOCKED
+     - The lane leaves LOCKED and its lock-lost bit is set. A lane that is not LOCKED leaves the bit as it was.
+   * - ``LANE_ENABLE`` bit s cleared and ``CLEAR`` bit s carried by one transfer while lane s is LOCKED
+     - The clear acts in the cycle in which the domain loads the transfer, and the lane leaves LOCKED one cycle later,
+       which sets the lock-lost bit again. A count from the lane's last running cycle can also follow the clear. Two
+       writes made while an earlier transfer is in flight share one transfer. To start from zero, write ``CLEAR``
+       after ``STATUS`` bit 8 has returned to 0.
+   * - a snapshot read of a counter or of the lock-lost bit while its clear is in transfer
      - The value before or after the clear. The order is free.
    * - a snapshot read while a configuration transfer to the same domain is in flight
      - Both complete. The two handshakes are independent and their order is free.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-26 01:46:10.509060777 +0000
+++ b/doc/specification.rst	2026-12-26 02:11:33.564457259 +0000
@@ -385,6 +385,14 @@
 through synchronisers without a reset, which are valid in the first cycle after ``presetn``. The
 register map and the outcome of each access are given in *Deframer interface*.
 
+Each lane has a sticky lock-lost flag, read as ``LANE_STATUS[s]`` bit 3. It is set in the cycle in which the lock
+state leaves LOCKED, either by the fourth consecutive miss or because the lane's reset (its enable being cleared) takes
+the state to HUNT. The lane clear (``CLEAR`` bit s) and the ``clk_core`` reset set it to 0, and win over a loss in the
+same cycle. The flag is a flop on the lane's gated clock, so the lane clear also opens the gate for one cycle, which
+lets it reach the flag of a disabled lane. That extra edge finds the rest of the gated lane held in reset. It resets the
+input register's valid bit and the lock engine again, and loads the data registers that have no reset, whose contents
+nothing uses while the lane keeps no symbol.
+
 Pipeline and latency
 ====================
 
@@ -594,7 +602,8 @@
 ----------------
 
 ``rst_core_n``
-    The input registers, lock engines, counters and frame reference are cleared, and all lanes are in HUNT. The core
+    The input registers, lock engines, counters, lock-lost flags and frame reference are cleared, and all lanes are
+    in HUNT. The core
     bridge returns to the reset configuration, which disables all lanes and sets the identity map until the register
     file sends the configuration again. It does so as soon as it sees the domain available. All queues become
     inactive and their overflow bits clear. The merger sees ``core_ready`` low, no queue takes part and it goes to IDLE.
@@ -608,7 +617,8 @@
 ``presetn``
     The register file returns to its reset values, and any transfer in flight is abandoned. Afterwards the register file
     sends both configurations again, which leaves all lanes disabled with the identity map until software writes them.
-    The counters and status of the other two domains are kept, but the disabled lanes return to HUNT.
+    The counters and status of the other two domains are kept, but the disabled lanes return to HUNT, and each lane
+    that was LOCKED sets its lock-lost flag.
 
 Minimum reset lengths
 ---------------------
@@ -685,7 +695,7 @@
 
 One ICG (``ICGx2_ASAP7_75t_SL``) gates the input register and lock engine of each lane, because most leaves of a
 point-to-multipoint network leave most lanes idle. Its enable is high while the lane runs, for one cycle after the lane
-stops, and throughout the ``clk_core`` reset. A synchronous reset thus always reaches a gated lane. Its test enable is
+stops, in the cycle of a lane clear, and throughout the ``clk_core`` reset. A synchronous reset thus always reaches a gated lane. Its test enable is
 ``scan_en``, which opens all gates in shift. The lane counters, the frame reference and the crossbar are not gated.
 
 A ``clock_mux``, built from an SLVT inverter and ``AO22x2_ASAP7_75t_SL``, selects ``scan_clk`` for each functional clock
diff -ruN a/rtl/core_bridge.sv b/rtl/core_bridge.sv
--- a/rtl/core_bridge.sv	2026-12-26 01:46:10.504434799 +0000
+++ b/rtl/core_bridge.sv	2026-12-26 01:46:23.345169092 +0000
@@ -18,6 +18,7 @@
 
   input  logic [LANES-1:0][1:0]        lane_state,
   input  logic [LANES-1:0]             lane_writing,
+  input  logic [LANES-1:0]             lane_lock_lost,
   input  logic [LANES-1:0][1:0]        lane_phase,
   input  logic [LANES-1:0][3:0]        lane_miss_count,
   input  logic [LANES-1:0]             lane_anchor,
@@ -108,7 +109,7 @@
   logic [ROWS-1:0][ROW_WORDS-1:0][31:0] sources;
 
   for (genvar s = 0; s < LANES; s++) begin : g_lane_source
-    assign sources[s][0] = {16'd0, lane_miss_count[s], 3'd0, lane_anchor[s], 2'd0, lane_phase[s], 1'b0,
+    assign sources[s][0] = {16'd0, lane_miss_count[s], 3'd0, lane_anchor[s], 2'd0, lane_phase[s], lane_lock_lost[s],
                             lane_writing[s], lane_state[s]};
     assign sources[s][1] = frame_count[s];
     assign sources[s][2] = block_count[s];
diff -ruN a/rtl/deframer.sv b/rtl/deframer.sv
--- a/rtl/deframer.sv	2026-12-26 01:46:10.504692553 +0000
+++ b/rtl/deframer.sv	2026-12-26 01:46:23.344510286 +0000
@@ -93,6 +93,7 @@
   logic [LANES-1:0][3:0] lane_block_step;
   logic [LANES-1:0][3:0] lane_multiframe_start;
   logic [LANES-1:0] lane_writing;
+  logic [LANES-1:0] lane_lock_lost;
   logic [LANES-1:0][1:0] lane_state;
   logic [LANES-1:0][1:0] lane_phase;
   logic [LANES-1:0][3:0] lane_miss_count;
@@ -155,6 +156,7 @@
     .lane_block_step        (lane_block_step),
     .lane_multiframe_start  (lane_multiframe_start),
     .lane_writing           (lane_writing),
+    .lane_lock_lost         (lane_lock_lost),
     .lane_state             (lane_state),
     .lane_phase             (lane_phase),
     .lane_miss_count        (lane_miss_count),
@@ -246,6 +248,7 @@
     .configuration           (core_configuration),
     .lane_state              (lane_state),
     .lane_writing            (lane_writing),
+    .lane_lock_lost          (lane_lock_lost),
     .lane_phase              (lane_phase),
     .lane_miss_count         (lane_miss_count),
     .lane_anchor             (lane_anchor),
diff -ruN a/rtl/lock_engine.sv b/rtl/lock_engine.sv
--- a/rtl/lock_engine.sv	2026-12-26 01:46:10.505922771 +0000
+++ b/rtl/lock_engine.sv	2026-12-26 01:46:27.218123695 +0000
@@ -29,6 +29,7 @@
   output logic [1:0]            lock_phase,
   output logic [3:0]            miss_count,
   output logic                  locked,
+  output logic                  lock_loss,
   output logic                  half_frame,
   output logic [3:0]            frame_number,
 
@@ -188,6 +189,9 @@
     end
   end
 
+  // leave LOCKED by misses or by the lane reset
+  assign lock_loss = locked && (!reset_n || next_state != STATE_LOCKED);
+
   // count idle cycles, wrapping after a dead-stream miss
   always_ff @(posedge clock) begin
     if (!reset_n || valid) begin
diff -ruN a/rtl/receive_lanes.sv b/rtl/receive_lanes.sv
--- a/rtl/receive_lanes.sv	2026-12-26 01:46:10.507524535 +0000
+++ b/rtl/receive_lanes.sv	2026-12-26 01:46:40.442255534 +0000
@@ -24,6 +24,7 @@
   output logic [LANES-1:0][SLOTS-1:0]         lane_block_step,
   output logic [LANES-1:0][SLOTS-1:0]         lane_multiframe_start,
   output logic [LANES-1:0]                    lane_writing,
+  output logic [LANES-1:0]                    lane_lock_lost,
 
   output logic [LANES-1:0][1:0]               lane_state,
   output logic [LANES-1:0][1:0]               lane_phase,
@@ -44,6 +45,7 @@
   logic [LANES-1:0]                valid;
   logic [LANES-1:0][LANE_BITS-1:0] data;
   logic [LANES-1:0]                lane_locked;
+  logic [LANES-1:0]                lock_loss;
   logic [LANES-1:0]                lane_half_frame;
   logic [LANES-1:0][3:0]           lane_frame_number;
   logic [LANES-1:0]                frame_increment;
@@ -53,13 +55,14 @@
   logic                            renumber;
 
   // A lane runs one cycle after its enable, and its gate stays open one cycle after it stops so that the lane
-  // reset reaches every gated flop before the clock is held. The core reset opens every gate.
+  // reset reaches every gated flop before the clock is held. The core reset and a lane clear open the gate, so
+  // that both reach the lock-lost flag of an idle lane.
   always_ff @(posedge core_clock) begin
     lane_running <= lane_enable & {LANES{core_reset_n}};
     lane_was_running <= lane_running;
   end
 
-  assign gate_enable = lane_running | lane_was_running | {LANES{!core_reset_n}};
+  assign gate_enable = lane_running | lane_was_running | counter_clear | {LANES{!core_reset_n}};
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
 
@@ -103,6 +106,7 @@
       .lock_phase              (lane_phase[lane]),
       .miss_count              (lane_miss_count[lane]),
       .locked                  (lane_locked[lane]),
+      .lock_loss               (lock_loss[lane]),
       .half_frame              (lane_half_frame[lane]),
       .frame_number            (lane_frame_number[lane]),
       .frame_increment         (frame_increment[lane]),
@@ -110,6 +114,19 @@
       .pilot_error_increment   (pilot_error_increment[lane])
     );
 
+    // hold a loss of lock until a clear or the core reset
+    logic lock_lost;
+
+    always_ff @(posedge lane_clock[lane]) begin
+      if (!core_reset_n || counter_clear[lane]) begin
+        lock_lost <= 1'b0;
+      end else if (lock_loss[lane]) begin
+        lock_lost <= 1'b1;
+      end
+    end
+
+    assign lane_lock_lost[lane] = lock_lost;
+
     lane_counters u_counters (
       .clock                 (core_clock),
       .reset_n               (core_reset_n),
