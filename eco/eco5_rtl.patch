--- a/rtl/lp/slc_regs.sv
+++ b/rtl/lp/slc_regs.sv
@@ -2,7 +2,7 @@
   parameter int RANK = 4
 ) (
   input  logic                clk,
-  // the synchronized reset also gates the loads of the read data and the taps
+  // the synchronized reset also gates the read data's load and clears a copy of the response state
   /* verilator lint_off SYNCASYNCNET */
   input  logic                rst_n,
   /* verilator lint_on SYNCASYNCNET */
@@ -57,6 +57,8 @@
   logic                  accepted;
   logic                  write_done;
   logic                  tap_write;
+  logic                  respond;
+  logic                  fail_now;
   logic                  transfer_seen;
   logic [31:0]           read_value;
   logic [31:0]           readback_value;
@@ -67,6 +69,8 @@
   logic                  commit_req_q;
   logic                  readback_req_q;
   logic                  done_q;
+  logic                  tap_done_q;
+  logic                  answered_q;
   logic                  error_q;
   logic                  fail_q;
   logic [31:0]           rdata_q;
@@ -133,23 +137,40 @@
 
   // response
   // fail_q is the only response flop that samples pix_in_reset, which asserts asynchronously, so
-  // a reset that lands on a clock edge cannot split the response between data and error
+  // a reset that lands on a clock edge cannot split the response between data and error. tap_done_q
+  // marks a response that completes an accepted TAP write
+  assign respond  = pending & (!readback | transfer_seen);
+  assign fail_now = pending & readback & pix_in_reset;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      done_q  <= 1'b0;
-      error_q <= 1'b0;
-      fail_q  <= 1'b0;
+      done_q     <= 1'b0;
+      error_q    <= 1'b0;
+      fail_q     <= 1'b0;
+      tap_done_q <= 1'b0;
     end else begin
-      done_q  <= pending & (!readback | transfer_seen);
-      error_q <= pending & !readback & !accepted;
-      fail_q  <= pending & readback & pix_in_reset;
+      done_q     <= respond;
+      error_q    <= pending & !readback & !accepted;
+      fail_q     <= fail_now;
+      tap_done_q <= write_done & hit_tap;
     end
   end
 
-  // the reset clears done_q at once, so a held access looks pending through the reset; the read data
-  // and the taps load only once the domain acts again, from the third edge after apb_rst_n rises
+  // read data
+  // the reset clears the response flops at once, so an access looks pending through the reset, also
+  // in the cycle of its response. answered_q copies the response flops' next state without a reset and
+  // takes the reset as data, so the reset changes it only at a clock edge, and through it the load
+  // stays closed in the cycle of a response whichever the reset reaches first. Once answered_q has
+  // taken the reset, the load's own reset input closes it by the next edge, since the constraints bound
+  // the reset's path from apb_rst_n to every register within one cycle. The load waits for the domain
+  // to act again, from the third edge after apb_rst_n rises. Where answered_q takes a failed read one
+  // edge before fail_q, the register skips that wait state's load and keeps zero
+  always_ff @(posedge clk) begin
+    answered_q <= rst_n & (respond | fail_now);
+  end
+
   always_ff @(posedge clk) begin
-    if (pending & rst_n) begin
+    if (pending & !answered_q & rst_n) begin
       rdata_q <= readback ? readback_value : read_value;
     end
   end
@@ -204,7 +225,10 @@
   assign commit_req = commit_req_q;
 
   // pending taps
-  assign tap_write = pending & reg_write & !armed_q & rst_n;
+  // a TAP write enters the bank at the edge that completes it, from the address and data that the bus
+  // holds through the access. The load needs done_q and tap_done_q, whose reset closes it, so a reset
+  // loads no tap whichever of them it reaches first, and a tap loads only at an edge that sees PREADY
+  assign tap_write = done_q & tap_done_q;
 
   always_comb begin
     for (int i = 0; i < TAPS; i++) begin
