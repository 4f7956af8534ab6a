--- a/rtl/lp/slc_regs.sv
+++ b/rtl/lp/slc_regs.sv
@@ -2,7 +2,10 @@
   parameter int RANK = 4
 ) (
   input  logic                clk,
+  // the synchronized reset also gates the loads of the read data and the taps
+  /* verilator lint_off SYNCASYNCNET */
   input  logic                rst_n,
+  /* verilator lint_on SYNCASYNCNET */
   input  logic                test_enable,
   input  logic                inst_id,
 
@@ -143,8 +146,10 @@
     end
   end
 
+  // the reset clears done_q at once, so a held access looks pending through the reset; the read data
+  // and the taps load only once the domain acts again, from the third edge after apb_rst_n rises
   always_ff @(posedge clk) begin
-    if (pending) begin
+    if (pending & rst_n) begin
       rdata_q <= readback ? readback_value : read_value;
     end
   end
@@ -199,7 +204,7 @@
   assign commit_req = commit_req_q;
 
   // pending taps
-  assign tap_write = pending & reg_write & !armed_q;
+  assign tap_write = pending & reg_write & !armed_q & rst_n;
 
   always_comb begin
     for (int i = 0; i < TAPS; i++) begin
--- a/rtl/slc_correction.sv
+++ b/rtl/slc_correction.sv
@@ -205,8 +205,10 @@
       fetch_row_b  <= '0;
       fetch_d      <= 2'd2;
     end else begin
+      // a beat that faults, or comes while the prefetch waits for line 0, opens no line unless it is a
+      // tuser, so the line-start pass runs on when the stream stops without a tlast
       if (beat_valid) begin
-        in_line <= ~beat_last;
+        in_line <= ~beat_last & (frame_start | ~(fetch_line0 | lag_fault));
       end else if (idle_timeout) begin
         in_line <= 1'b0;
       end
@@ -273,6 +275,7 @@
   logic       inline_fetch;
   logic       load_column0;
   logic       load_column1;
+  logic       column0_in_flight;
   logic       tuser_ring_ok;
   logic       mark_missing;
   logic       squash;
@@ -286,9 +289,11 @@
   assign inline_column = 9'(beat_x[9:2]) + 9'd2;
 
   // with four idle cycles before it, a line finds column 0 in the ring once its pass has issued it. a frame
-  // start takes the ring only from a finished pass for its own frame, because a lag tuser may follow a lead
-  // tuser by a few cycles and meet the pass still in flight; otherwise it reads the ring as missing
-  assign tuser_ring_ok = (start_state == StartReady) & fetch_line0 & fetch_enable & (fetch_frame == lead_frame_id);
+  // start takes the ring from a pass for its own frame that has issued column 1 and written column 0, as
+  // four idle cycles after a tlast give; a lag tuser shortly after a lead tuser can meet a pass that the
+  // lead tuser restarted, and then reads the ring as missing
+  assign tuser_ring_ok = ((start_state == StartReady) | ((start_state == StartWait) & ~column0_in_flight)) &
+                         fetch_line0 & fetch_enable & (fetch_frame == lead_frame_id);
   assign mark_missing  = frame_start ? ~tuser_ring_ok : (line_start & fetch_line0);
   assign squash        = mark_missing;
 
@@ -327,9 +332,9 @@
       start_state <= StartColumn0;
     end else if (tlast_beat) begin
       start_state <= load_column0 ? StartColumn1 : StartColumn0;
-    end else if (line_start | frame_start) begin
+    end else if (frame_start | (line_start & ~fetch_line0 & ~lag_fault)) begin
       start_state <= StartIdle;
-    end else if (predict_change | idle_timeout | (lag_fault & ~in_line)) begin
+    end else if (line_start | predict_change | idle_timeout | lag_fault) begin
       start_state <= StartColumn0;
     end else begin
       case (start_state)
@@ -410,6 +415,8 @@
   assign miss_b    = ~(tag_valid[macro_b] & (tag_frame[macro_b] == fetch_frame) & (tag_row[macro_b] == fetch_row_b));
   assign pipe_busy = stage1_valid | stage2_valid;
 
+  assign column0_in_flight = (stage1_valid & stage1_dual) | (stage2_valid & stage2_dual);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage1_valid <= 1'b0;
--- a/rtl/lp/slc.sv
+++ b/rtl/lp/slc.sv
@@ -136,6 +136,7 @@
   logic        fit_rd_grant;
   logic [63:0] fit_rd_data;
   logic [31:0] fitted_scale;
+  logic        fit_busy;
   logic        d_zero;
   logic        scale_sat;
 
@@ -326,6 +327,7 @@
     .pending_taps     (pending_taps),
     .fit_en           (fit_en),
     .fitted_scale     (fitted_scale),
+    .fit_busy         (fit_busy),
     .active_scale     (active_scale),
     .row_start        (row_start),
     .row_start_row    (row_start_row),
@@ -383,6 +385,7 @@
     .fit_rd_data   (fit_rd_data),
     .fitted_scale  (fitted_scale),
     .fit_done      (fit_done),
+    .fit_busy      (fit_busy),
     .d_zero        (d_zero),
     .scale_sat     (scale_sat)
   );
--- a/rtl/lp/slc_sequencer.sv
+++ b/rtl/lp/slc_sequencer.sv
@@ -43,6 +43,7 @@
   input  logic [RANK*640-1:0] pending_taps,
   input  logic                fit_en,
   input  logic [31:0]         fitted_scale,
+  input  logic                fit_busy,
   output logic [31:0]         active_scale,
 
   output logic                row_start,
@@ -158,27 +159,39 @@
         end
       end
       if (sched_lead) begin
-        if (bin_row_index >= 7'd15) begin
+        // a bin row of the frame before, late after its fault and the next TUSER, is not counted
+        if (bin_row_index >= 7'd15 && bin_row_index - 7'd15 == sched_due) begin
           sched_due_n = bin_row_index - 7'd14;
           due_event   = 1'b1;
           due_row     = bin_row_index - 7'd15;
-        end
-        if (bin_row_index == 7'd119) begin
-          sched_tail_n    = 1'b1;
-          cadence_on_n    = 1'b1;
-          cadence_count_n = '0;
+          if (bin_row_index == 7'd119) begin
+            sched_tail_n    = 1'b1;
+            cadence_on_n    = 1'b1;
+            cadence_count_n = '0;
+          end
         end
       end else if (bin_row_index == 7'd15) begin
         row0_due = 1'b1;
       end
 
-      // the next bin row overwrites the oldest input of a row still waiting
-      if (head_pending && !start && bin_row_slot == oldest_slot - 5'd1) begin
+      // the next bin row overwrites the oldest input of a row not yet started. Rows past 104 are
+      // checked before they fall due too, since the next frame's bins reach them on the cadence
+      if ((head_pending || (sched_tail && sched_next < ROWS)) && !start && bin_row_slot == oldest_slot - 5'd1) begin
         sched_next_n  = sched_next + 7'd1;
         abandon_sched = 1'b1;
       end
     end
 
+    // bin row 119 completes at the fifth edge after its TLAST, so it can follow the next lead TUSER
+    if (bin_row_done && !sched_lead && !sched_tail && bin_row_index == 7'd119) begin
+      sched_due_n     = bin_row_index - 7'd14;
+      due_event       = 1'b1;
+      due_row         = bin_row_index - 7'd15;
+      sched_tail_n    = 1'b1;
+      cadence_on_n    = 1'b1;
+      cadence_count_n = '0;
+    end
+
     // rows past 104 fall due on the cadence
     if (cadence_on) begin
       if (cadence_count == CADENCE_END) begin
@@ -219,7 +232,8 @@
       lead_live_n = 1'b1;
       lead_id_n   = lead_frame_id + 2'd1;
       row0_due    = 1'b0;
-      if (sched_next_n < ROWS && (sched_tail_n || !sched_lead)) begin
+      // a frame with bin rows up to 118 and no fault is whole, and keeps its rows still due
+      if (sched_next_n < ROWS && (sched_tail_n || !sched_lead || sched_due == 7'd104)) begin
         sched_lead_n = 1'b0;
       end else begin
         if (sched_next_n < ROWS) begin
@@ -327,12 +341,13 @@
         run_due_time   <= head_due_time;
       end
 
-      // a few idle cycles after the last stray bin before the next row may start
+      // a few idle cycles after the last stray bin before the next row may start. After row 119 the
+      // drain also waits for the fit to end, since row 0 of the next frame clears it
       if (start) begin
         run_active <= 1'b1;
       end else if (engine_done) begin
         run_drain <= 3'd4;
-      end else if (run_drain != 3'd0) begin
+      end else if (run_drain != 3'd0 && !(run_drain == 3'd1 && fit_busy)) begin
         run_drain <= run_drain - 3'd1;
         if (run_drain == 3'd1) begin
           run_active <= 1'b0;
--- a/rtl/lp/slc_stray_engine.sv
+++ b/rtl/lp/slc_stray_engine.sv
@@ -29,6 +29,7 @@
   input  logic [RANK*640-1:0] pending_taps,
   input  logic                fit_en,
   input  logic [31:0]         fitted_scale,
+  input  logic                fit_busy,
   output logic [31:0]         active_scale,
 
   output logic                row_start,
@@ -118,6 +119,7 @@
     .pending_taps     (pending_taps),
     .fit_en           (fit_en),
     .fitted_scale     (fitted_scale),
+    .fit_busy         (fit_busy),
     .active_scale     (active_scale),
     .row_start        (row_start),
     .row_start_row    (row_start_row),
--- a/rtl/slc_fit.sv
+++ b/rtl/slc_fit.sv
@@ -22,6 +22,7 @@
 
   output logic [31:0] fitted_scale,
   output logic        fit_done,
+  output logic        fit_busy,
   output logic        d_zero,
   output logic        scale_sat
 );
@@ -227,6 +228,10 @@
 
   assign numerator  = div_component ? numerator_q : numerator_i;
 
+  // last border bin and division in progress
+  assign fit_busy = ~active & (fit_rd_valid | granted | arrived | step_valid | product_valid | sums_final |
+                               (div_state != DivIdle));
+
   always_comb begin
     if (saturated) begin
       component = negative ? 16'h8000 : 16'h7fff;
