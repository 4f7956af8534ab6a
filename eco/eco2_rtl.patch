--- a/rtl/lp/slc.sv
+++ b/rtl/lp/slc.sv
@@ -87,6 +87,7 @@
   logic        lead_intake_ok;
   logic        lead_frame_whole;
   logic        lead_fault;
+  logic        lead_frame_fault;
 
   // lag intake
   logic        lag_beat_valid;
@@ -247,7 +248,8 @@
     .frame_start (lead_frame_start),
     .frame_ok    (lead_intake_ok),
     .frame_whole (lead_frame_whole),
-    .fault       (lead_fault)
+    .fault       (lead_fault),
+    .frame_fault (lead_frame_fault)
   );
 
   slc_intake u_lag_intake (
@@ -267,7 +269,10 @@
     .frame_start (lag_frame_start),
     .frame_ok    (lag_frame_ok),
     .frame_whole (lag_frame_whole),
-    .fault       (lag_fault)
+    .fault       (lag_fault),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .frame_fault ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   // binning
@@ -313,7 +318,7 @@
     .bin_row_index    (bin_row_index),
     .bin_row_slot     (bin_row_slot),
     .lead_frame_start (lead_frame_start),
-    .lead_fault       (lead_fault),
+    .lead_fault       (lead_frame_fault),
     .lead_frame_id    (lead_frame_id),
     .lead_frame_ok    (lead_frame_ok),
     .commit_req       (commit_req),
--- a/rtl/slc_correction.sv
+++ b/rtl/slc_correction.sv
@@ -78,15 +78,18 @@
     end
   endfunction
 
-  // frame pairing
+  // frame pairing. A lag frame closed at its TUSER beat takes no pairing, so that the lag frame after
+  // it still finds its lead frame
   logic       lead_paired;
   logic       lag_paired;
   logic [1:0] lag_frame;
+  logic       pair_free;
   logic       pair_now;
   logic       paired_now;
   logic [1:0] frame_now;
 
-  assign pair_now   = lead_frame_ok & ~lead_paired;
+  assign pair_free  = lead_frame_ok & ~lead_paired;
+  assign pair_now   = pair_free & ~beat_last;
   assign paired_now = frame_start ? pair_now : lag_paired;
   assign frame_now  = frame_start ? lead_frame_id : lag_frame;
 
@@ -97,7 +100,7 @@
       lag_frame    <= '0;
       lag_unpaired <= 1'b0;
     end else begin
-      lag_unpaired <= frame_start & ~pair_now;
+      lag_unpaired <= frame_start & ~pair_free;
       if (lead_frame_start) begin
         lead_paired <= 1'b0;
       end else if (frame_start & pair_now) begin
@@ -161,23 +164,28 @@
   assign tlast_beat     = beat_valid & beat_last;
   assign line_start     = beat_valid & ~in_line;
   assign good_line_end  = tlast_beat & beat_good & paired_now & (beat_y != LastLine);
-  assign predict_enable = lead_frame_ok & ~lead_paired;
+  assign predict_enable = pair_free;
   assign predict_change = fetch_line0 & ~in_line & ~beat_valid & ((fetch_frame != lead_frame_id) | (fetch_enable != predict_enable));
 
-  // a lag stream that stops inside a frame would leave the ring waiting for a line that never comes;
-  // after more idle cycles than any line holds, the prefetch turns to line 0 of the next frame
-  logic [9:0] idle_count;
-  logic       idle_timeout;
-
-  assign idle_timeout = ~beat_valid & (idle_count == 10'd1022);
+  // a lag stream that stops inside a frame would leave the ring waiting for a line that never comes.
+  // After more idle cycles than any gap that the line window allows, 3,996 in lines 0 to 478 and
+  // 35,992 in line 479, the prefetch turns to line 0 of the next frame
+  logic [15:0] idle_count;
+  logic        last_line;
+  logic        idle_limit;
+  logic        idle_timeout;
+
+  assign last_line    = in_line & (beat_y == LastLine);
+  assign idle_limit   = last_line ? (idle_count == 16'd65534) : (idle_count == 16'd8191);
+  assign idle_timeout = ~beat_valid & ~fetch_line0 & idle_limit;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       idle_count <= '0;
     end else if (beat_valid) begin
       idle_count <= '0;
-    end else if (idle_count != 10'd1023) begin
-      idle_count <= idle_count + 10'd1;
+    end else if (idle_count != 16'd65535) begin
+      idle_count <= idle_count + 16'd1;
     end
   end
 
--- a/rtl/slc_intake.sv
+++ b/rtl/slc_intake.sv
@@ -17,7 +17,8 @@
   output logic        frame_start,
   output logic        frame_ok,
   output logic        frame_whole,
-  output logic        fault
+  output logic        fault,
+  output logic        frame_fault
 );
 
   localparam logic [9:0] LastBeat = 10'd639;
@@ -102,6 +103,7 @@
       frame_start <= 1'b0;
       frame_whole <= 1'b0;
       fault       <= 1'b0;
+      frame_fault <= 1'b0;
     end else begin
       beat_valid  <= in_valid;
       beat_user   <= in_user;
@@ -110,6 +112,7 @@
       frame_start <= tuser_beat;
       frame_whole <= beat_ok & in_last & (pixel_y == LastLine);
       fault       <= tuser_misplaced | check_fault;
+      frame_fault <= tuser_misplaced | (check_fault & ~tuser_beat);
     end
   end
 
