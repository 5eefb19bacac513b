diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -377,6 +377,8 @@
 7:4    frame number of the reference, mod 16
 =====  =============================================================
 
+While bit 3 is 0, bits 2:0 and 7:4 read 0.
+
 ``MERGER_STATUS``
 
 =====  =============================================================
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -307,8 +307,9 @@
 yet reached a frame end can take over with continuous numbering. While the anchor is not locked, which is the cycle of
 a handover, the reference holds its frame number and position. A disabled anchor, whose lane is held in reset,
 therefore passes no frame 0 to the reference. Numbering is continuous across every handover, and any drift of the old
-anchor, for example symbols lost in a fade, is dropped. Only when no lane is locked does the reference idle, and the
-next lock then starts again from frame 0.
+anchor, for example symbols lost in a fade, is dropped. When no lane is locked, the reference clears to frame 0 and
+position 0 on the same edge at which the anchor becomes invalid. The next lane to lock and every lane that verifies
+with it then start from frame 0.
 
 Compaction crossbar and queue write
 -----------------------------------
diff -ruN a/rtl/frame_reference.sv b/rtl/frame_reference.sv
--- a/rtl/frame_reference.sv
+++ b/rtl/frame_reference.sv
@@ -51,18 +51,24 @@
   // The anchor's own position and frame number are the reference, so it needs no counter of its own. A lane that
   // starts a frame while the anchor is past half of its frame takes the anchor's next number.
   // The reference holds while the anchor is not locked, because a disabled anchor's lane reads frame 0 from its
-  // reset in the cycle before the handover.
+  // reset in the cycle before the handover. It clears when no lane is locked, on the edge at which anchor_valid
+  // falls, so that a lane verifying in the first cycles of a new numbering reads frame 0.
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       frame <= '0;
       half_frame <= 1'b0;
+    end else if (lane_locked == '0) begin
+      frame <= '0;
+      half_frame <= 1'b0;
     end else if (anchor_locked) begin
       frame <= lane_frame_number[anchor];
       half_frame <= lane_half_frame[anchor];
     end
   end
 
-  assign nearest_frame = frame + 4'(half_frame);
+  // Offer frame 0 while no lane is locked. In the cycle after the last lock is lost anchor_valid is still 1 and the
+  // registers still hold the old number, which a lane deciding its lock in that cycle would otherwise take.
+  assign nearest_frame = lane_locked == '0 ? 4'd0 : frame + 4'(half_frame);
 
   always_comb begin
     lane_anchor = '0;
