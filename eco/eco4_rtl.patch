--- a/rtl/lp/slc.sv
+++ b/rtl/lp/slc.sv
@@ -330,6 +330,7 @@
     .fitted_scale     (fitted_scale),
     .fit_busy         (fit_busy),
     .fit_active       (fit_active),
+    .fit_done         (fit_done),
     .active_scale     (active_scale),
     .row_start        (row_start),
     .row_start_row    (row_start_row),
--- a/rtl/lp/slc_sequencer.sv
+++ b/rtl/lp/slc_sequencer.sv
@@ -45,6 +45,7 @@
   input  logic [31:0]         fitted_scale,
   input  logic                fit_busy,
   input  logic                fit_active,
+  input  logic                fit_done,
   output logic [31:0]         active_scale,
 
   output logic                row_start,
@@ -283,10 +284,16 @@
   // An abort meanwhile leaves the running fit alone
   logic fit_waiting;
   logic fit_go;
+  logic scale_take;
 
   assign fit_waiting = fit_on && !fit_active && !fit_start && row_start_row == 7'd0;
   assign fit_go      = !fit_busy && (start && sched_next == 7'd0 || fit_waiting);
 
+  // the scale belongs to the start of row 0: a row 0 that started while that fit ran takes it in the
+  // cycle after the fit ends (fit_done), also when a fault of its own frame has since discarded the
+  // fit that waited
+  assign scale_take  = fit_go || (fit_done && row_start_row == 7'd0 && !fit_active);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lead_live     <= 1'b0;
@@ -398,7 +405,7 @@
       end else if (lead_frame_start) begin
         commit_sampled <= ~commit_ack;
       end
-      if (fit_go && fit_en) begin
+      if (scale_take && fit_en) begin
         active_scale <= fitted_scale;
       end
     end
--- a/rtl/lp/slc_stray_engine.sv
+++ b/rtl/lp/slc_stray_engine.sv
@@ -31,6 +31,7 @@
   input  logic [31:0]         fitted_scale,
   input  logic                fit_busy,
   input  logic                fit_active,
+  input  logic                fit_done,
   output logic [31:0]         active_scale,
 
   output logic                row_start,
@@ -122,6 +123,7 @@
     .fitted_scale     (fitted_scale),
     .fit_busy         (fit_busy),
     .fit_active       (fit_active),
+    .fit_done         (fit_done),
     .active_scale     (active_scale),
     .row_start        (row_start),
     .row_start_row    (row_start_row),
