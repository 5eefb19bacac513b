diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -223,8 +223,8 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x44465201
-     - block identifier
+     - 0x44465202
+     - block identifier (0x44465201 up to release 2.1)
    * - 0x004
      - ``LANE_ENABLE``
      - RW
@@ -349,10 +349,10 @@
 15:12  consecutive misses, 0 to 4, holding 4 after a loss of lock until the lane locks again
 =====  =============================================================
 
-Bit 3 is set in the ``clk_core`` cycle in which the lane leaves LOCKED, which is the cycle in which bits 1:0 change
-from 2. The lane leaves LOCKED at its fourth consecutive miss, or when it is disabled while LOCKED, by a write to
-``LANE_ENABLE`` or by ``presetn``, which disables every lane. The bit then stays 1 while the lane hunts, locks again or
-stays disabled, so a later poll shows that lock was lost, until ``CLEAR`` bit s or ``rst_core_n`` sets it to 0. The
+Bit 3 is set in the ``clk_core`` cycle in which the lane leaves LOCKED at its fourth consecutive miss, which is the
+cycle in which bits 1:0 change from 2. A lane that leaves LOCKED because it is disabled, by a write to ``LANE_ENABLE``
+or by ``presetn``, which disables every lane, leaves the bit as it was. The bit stays 1 while the lane hunts, locks
+again or is disabled, so a later poll shows the loss, until ``CLEAR`` bit s or ``rst_core_n`` sets it to 0. The
 clear acts also while the lane is disabled. Because it is shared with the lane's counters, a clear written to harvest
 the counters also erases a loss that no poll has seen yet, so read ``LANE_STATUS[s]`` before you clear. The reset value
 is 0.
@@ -436,9 +436,9 @@
 
 ``presetn``
     The ``pclk`` registers return to their reset values and are sent to both domains again, which disables all lanes
-    until you write ``LANE_ENABLE``. The counters and status of the other domains are kept, except that the disabled
-    lanes return to HUNT, and each lane that was LOCKED sets its lock-lost bit as it leaves LOCKED. An access that starts in the first cycle after the pin rises is served, with up to three extra
-    wait states while the reset synchroniser releases.
+    until you write ``LANE_ENABLE``. The counters and status of the other domains are kept, the lock-lost bits
+    included, except that the disabled lanes return to HUNT. An access that starts in the first cycle after the pin
+    rises is served, with up to three extra wait states while the reset synchroniser releases.
 
 A ``pclk`` register can be read and written during a reset of ``rst_core_n`` or ``rst_fec_n``. A write made then is
 sent once the domain is available again.
@@ -468,12 +468,17 @@
    * - ``CLEAR`` bit s while lane s is disabled
      - The lock-lost bit and the lane's counters become 0. The lane stays in HUNT.
    * - ``LANE_ENABLE`` bit s cleared, or ``presetn``, while lane s is LOCKED
-     - The lane leaves LOCKED and its lock-lost bit is set. A lane that is not LOCKED leaves the bit as it was.
+     - The lane leaves LOCKED one cycle after the domain loads the transfer, and its lock-lost bit is left as it was.
+   * - the fourth consecutive miss of lane s and a transfer that clears ``LANE_ENABLE`` bit s, or the one that follows
+       ``presetn``
+     - A fourth miss in the cycle in which the domain loads the transfer sets the lock-lost bit, because the lane still
+       runs in that cycle. A fourth miss due in the next cycle is not counted, because the lane is then held in reset,
+       and the bit is left as it was.
    * - ``LANE_ENABLE`` bit s cleared and ``CLEAR`` bit s carried by one transfer while lane s is LOCKED
-     - The clear acts in the cycle in which the domain loads the transfer, and the lane leaves LOCKED one cycle later,
-       which sets the lock-lost bit again. A count from the lane's last running cycle can also follow the clear. Two
-       writes made while an earlier transfer is in flight share one transfer. To start from zero, write ``CLEAR``
-       after ``STATUS`` bit 8 has returned to 0.
+     - The clear acts in the cycle in which the domain loads the transfer, and the lane leaves LOCKED one cycle later
+       with the lock-lost bit left at 0. A count from the lane's last running cycle can still follow the clear. Two
+       writes made while an earlier transfer is in flight share one transfer. To start the counters from zero, write
+       ``CLEAR`` after ``STATUS`` bit 8 has returned to 0.
    * - a snapshot read of a counter or of the lock-lost bit while its clear is in transfer
      - The value before or after the clear. The order is free.
    * - a snapshot read while a configuration transfer to the same domain is in flight
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -385,13 +385,17 @@
 through synchronisers without a reset, which are valid in the first cycle after ``presetn``. The
 register map and the outcome of each access are given in *Deframer interface*.
 
-Each lane has a sticky lock-lost flag, read as ``LANE_STATUS[s]`` bit 3. It is set in the cycle in which the lock
-state leaves LOCKED, either by the fourth consecutive miss or because the lane's reset (its enable being cleared) takes
-the state to HUNT. The lane clear (``CLEAR`` bit s) and the ``clk_core`` reset set it to 0, and win over a loss in the
-same cycle. The flag is a flop on the lane's gated clock, so the lane clear also opens the gate for one cycle, which
-lets it reach the flag of a disabled lane. That extra edge finds the rest of the gated lane held in reset. It resets the
-input register's valid bit and the lock engine again, and loads the data registers that have no reset, whose contents
-nothing uses while the lane keeps no symbol.
+Each lane has a sticky lock-lost flag, read as ``LANE_STATUS[s]`` bit 3. It is set in the cycle in which the lock state
+leaves LOCKED by the fourth consecutive miss. When the lane's reset takes the state to HUNT, because its enable was
+cleared by a write or by ``presetn``, the flag is left as it was. In a point-to-multipoint network the host enables and
+disables lanes as subcarriers are assigned to this leaf and taken away, and the flag reports a loss of the received
+signal, not a change that the host made itself. The lane's run enable (``lane_running``), which is also the lock
+engine's reset, falls one cycle after the core bridge loads the disable. A fourth miss in the cycle of the load
+therefore still sets the flag, and one in the next cycle finds the lane in reset and does not. The lane clear (``CLEAR``
+bit s) and the ``clk_core`` reset set it to 0, and win over a loss in the same cycle. The flag is a flop on the lane's
+gated clock, so the lane clear also opens the gate for one cycle, which lets it reach the flag of a disabled lane. That
+extra edge finds the rest of the gated lane held in reset. It resets the input register's valid bit and the lock engine
+again, and loads the data registers that have no reset, whose contents nothing uses while the lane keeps no symbol.
 
 Pipeline and latency
 ====================
@@ -617,8 +621,8 @@
 ``presetn``
     The register file returns to its reset values, and any transfer in flight is abandoned. Afterwards the register file
     sends both configurations again, which leaves all lanes disabled with the identity map until software writes them.
-    The counters and status of the other two domains are kept, but the disabled lanes return to HUNT, and each lane
-    that was LOCKED sets its lock-lost flag.
+    The counters and status of the other two domains are kept, the lock-lost flags included, but the disabled lanes
+    return to HUNT.
 
 Minimum reset lengths
 ---------------------
diff -ruN a/rtl/lock_engine.sv b/rtl/lock_engine.sv
--- a/rtl/lock_engine.sv
+++ b/rtl/lock_engine.sv
@@ -189,8 +189,9 @@
     end
   end
 
-  // leave LOCKED by misses or by the lane reset
-  assign lock_loss = locked && (!reset_n || next_state != STATE_LOCKED);
+  // leave LOCKED by misses while the lane runs
+  // A disable also takes the lane out of LOCKED, through its reset, but that is the host's own change.
+  assign lock_loss = locked && reset_n && next_state != STATE_LOCKED;
 
   // count idle cycles, wrapping after a dead-stream miss
   always_ff @(posedge clock) begin
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -50,7 +50,7 @@
   localparam logic [3:0] CORE_SNAPSHOT_PAGE = 4'h1;
   localparam logic [7:0] FEC_SNAPSHOT_ROW = 8'h20;
 
-  localparam logic [31:0] ID_VALUE = 32'h44465201;
+  localparam logic [31:0] ID_VALUE = 32'h44465202;
   localparam logic [23:0] QUEUE_MAP_RESET = 24'hFAC688;
   localparam logic [6:0] THRESHOLD_RESET = 7'd8;
   localparam logic [14:0] PRBS_SEED_RESET = 15'h7FFF;
