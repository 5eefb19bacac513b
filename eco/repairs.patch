diff -ruN a/rtl/frame_reference.sv b/rtl/frame_reference.sv
--- a/rtl/frame_reference.sv
+++ b/rtl/frame_reference.sv
@@ -50,11 +50,13 @@
 
   // The anchor's own position and frame number are the reference, so it needs no counter of its own. A lane that
   // starts a frame while the anchor is past half of its frame takes the anchor's next number.
+  // The reference holds while the anchor is not locked, because a disabled anchor's lane reads frame 0 from its
+  // reset in the cycle before the handover.
   always_ff @(posedge clock) begin
     if (!reset_n) begin
       frame <= '0;
       half_frame <= 1'b0;
-    end else begin
+    end else if (anchor_locked) begin
       frame <= lane_frame_number[anchor];
       half_frame <= lane_half_frame[anchor];
     end
diff -ruN a/rtl/lock_engine.sv b/rtl/lock_engine.sv
--- a/rtl/lock_engine.sv
+++ b/rtl/lock_engine.sv
@@ -269,7 +269,8 @@
     end
   end
 
-  // number each frame from the reference at its start
+  // Number each frame from the reference at its start. A lane in VERIFY follows the reference's nearest number,
+  // so that it enters LOCKED already numbered and can take over as the anchor before its first frame end.
   assign locked = lock_state == STATE_LOCKED;
   assign half_frame = position[POSITION_BITS-1];
   assign frame_number = frame;
@@ -280,7 +281,7 @@
       numbered <= 1'b0;
     end else begin
       if (lock_state == STATE_VERIFY) begin
-        frame <= '0;
+        frame <= reference_valid ? reference_nearest_frame : 4'd0;
       end else if (locked && frame_end) begin
         frame <= reference_nearest_frame;
       end
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -104,11 +104,13 @@
   logic fec_config_acknowledge_seen;
   logic fec_read_acknowledge_seen;
 
+  // Sample the acknowledges through presetn as well. A bridge whose clock has stopped still holds its
+  // acknowledge, and a request raised before that level falls would be taken as answered.
   bit_synchronizer #(
     .WIDTH (4)
   ) u_acknowledge_synchronizer (
     .clock    (apb_clock),
-    .reset_n  (apb_reset_n),
+    .reset_n  (1'b1),
     .data_in  ({fec_read_acknowledge, fec_config_acknowledge, core_read_acknowledge, core_config_acknowledge}),
     .data_out ({fec_read_acknowledge_seen, fec_config_acknowledge_seen, core_read_acknowledge_seen,
                 core_config_acknowledge_seen})
