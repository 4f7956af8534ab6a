--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -3386,11 +3386,141 @@
     if (!streams_idle()) fail("streams still running at the end");
   endtask
 
+  localparam int FAULT_TUSER_DELAY = 133;
+  localparam int FAULT_LINE = 67;
+  localparam int FAULT_BEAT = 346;
+  localparam int FIT_DIVIDE = 41;
+  localparam int FAULT_REACH = 3;
+  localparam int ROW_BINNING_DELAY = 2;
+  localparam int NEXT_FRAME_DELAY = 1000;
+  localparam int FIT_OFF_DELAY = 5000;
+  localparam int EARLY_CHECK = 1000;
+  localparam int FIT_CHECK_DELAY = 40;
+
+  // lead frame 0 at nominal timing, frame 1 416,000 cycles later on 750-cycle lines without blanking, and
+  // frame 2 133 cycles after bin row 119 of frame 1, so that its row 0 waits for row 119. Line 67 of frame 2
+  // is short and faults it after its row 0 has started and before the fit of frame 1 ends. Frame 3 follows
+  // at nominal timing, and FIT_EN is cleared long before its row 0. Row 0 of frame 2 must take the fit of
+  // frame 1, and lag frame 3 must be corrected with it
+  task automatic test_row0_fault();
+    int c;
+    longint base [4];
+    longint tlast;
+    longint bin_row_last;
+    longint row119_start;
+    longint row0_due;
+    longint row0_first;
+    longint row0_last;
+    longint fit_end_first;
+    longint fit_end_last;
+    longint fault_edge;
+    longint lag_end [2];
+    longint lag3_first;
+    longint lag3_end;
+    longint corrected_before;
+    logic [31:0] must;
+    diagnose = 1'b1;
+    c = load_case("stray");
+    if (case_frames[c] < 3 || case_from[c] >= 0) fail("case stray must have three frames of one taps set");
+    if (fit_fitted[c][1] === fit_fitted[c][0]) fail("case stray must give frames 0 and 1 different fits");
+    if (fit_active[c][2] !== fit_fitted[c][1]) fail("case stray must scale frame 2 by the fit of frame 1");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+
+    // frame times
+    base[0] = edge_now() + 2000;
+    base[1] = slot_edge(base[0], 1);
+    tlast = paced_edge(base[1], LINES - 1, BOUND_PERIOD) + BEATS - 1;
+    bin_row_last = tlast + BIN_ROW_EDGE;
+    base[2] = bin_row_last + FAULT_TUSER_DELAY;
+    fault_edge = paced_edge(base[2], FAULT_LINE, BOUND_PERIOD) + FAULT_BEAT;
+    base[3] = fault_edge + NEXT_FRAME_DELAY;
+    lag_end[0] = line_edge(base[0], LAG_LINES + LINES - 1) + BEATS + LATENCY;
+    lag_end[1] = paced_edge(base[1], LAG_LINES + LINES - 1, BOUND_PERIOD) + BEATS + LATENCY;
+    lag3_first = line_edge(base[3], LAG_LINES) + BEATS + LATENCY;
+    lag3_end = line_edge(base[3], LAG_LINES + LINES - 1) + BEATS + LATENCY;
+
+    // the short line must fall after row 0 of frame 2 starts and act before the fit of frame 1 ends. A lead
+    // fault reaches the rows up to three edges after its beat, so the window closes that much earlier
+    row119_start = bin_row_last + longint'(ROWS - TAIL_FIRST) * CADENCE_CYCLES + ROW_START_EDGE;
+    row0_due = paced_edge(base[2], ROW0_DUE_LINE, BOUND_PERIOD) + BEATS - 1 + BIN_ROW_EDGE;
+    row0_first = row119_start + ROW_FOLLOW;
+    row0_last = row0_first + ROW_BINNING_DELAY;
+    fit_end_first = row119_start + ROW_WRITE_FIRST + FIT_DIVIDE;
+    fit_end_last = row119_start + ROW_WRITE_LAST + FIT_DIVIDE;
+    if (row0_due <= row119_start || row0_due + ROW_START_EDGE >= row0_first)
+      fail($sformatf("bench: row 0 of frame 2 due at %0d does not wait for row 119 of frame 1, started at %0d",
+                     row0_due, row119_start));
+    if (fault_edge <= row0_last || fault_edge + FAULT_REACH >= fit_end_first)
+      fail($sformatf("bench: short line of frame 2 at %0d, not after its row 0 (%0d to %0d) and %0d edges before the fit end of frame 1 (%0d)",
+                     fault_edge, row0_first, row0_last, FAULT_REACH, fit_end_first));
+    if (base[3] <= fit_end_last || lag_end[1] >= base[3] + FIT_OFF_DELAY)
+      fail($sformatf("bench: frame 3 at %0d opens before the fit of frame 1 ends or lag frame 1 ends", base[3]));
+    note($sformatf("row 0 of frame 2 due at %0d, starts at %0d to %0d; short line at %0d; fit of frame 1 ends at %0d to %0d",
+                   row0_due, row0_first, row0_last, fault_edge, fit_end_first, fit_end_last));
+
+    // frame 3 carries the pixels of the case's frame 2, whose expected map is scaled by the fit of frame 1
+    lead_slot(base[0], c, 0, 0);
+    lead_slot(base[1], c, 1, 0, FAULT_NONE, 0, 0, BOUND_PERIOD);
+    lead_slot(base[2], c, 2, 0, FAULT_SHORT, FAULT_LINE, FAULT_BEAT, BOUND_PERIOD, FAULT_LINE);
+    lead_slot(base[3], c, 2, 0);
+    lag_slot(base[0], c, 0, EXP_CORR, get_map(c, 0), 0, 0);
+    paced_lag_frame(base[1], c, 1, BOUND_PERIOD, get_map(c, 1), 4 * TAIL_FIRST - 2);
+    lag_slot(base[3], c, 2, EXP_CORR, get_map(c, 2), 0, 0);
+    plan_tail(tlast, base[2], BOUND_PERIOD);
+    tail_map = get_map(c, 1);
+    tail_from_line = 4 * TAIL_FIRST - 2;
+    tail_check = $sformatf("lag lines %0d to %0d of frame 1 on %0d-cycle lines", tail_from_line, LINES - 1, BOUND_PERIOD);
+    watchdog_edge = lag3_end + 20 * LINE_CYCLES;
+
+    // frame 0
+    wait_edge(lag_end[0]);
+    expect_clean("lag frame 0 at nominal timing");
+    tail_armed = 1'b1;
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 0");
+    check_fit("fit of frame 0 at nominal timing", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+
+    // fit of frame 1 and the fault of frame 2
+    wait_edge(fault_edge - EARLY_CHECK);
+    must = fit_status(c, 0) | status_bits(ROW_MISSING);
+    check_fit("frame 1 on 750-cycle lines before the short line of frame 2", fit_fitted[c][0], must, 32'd0);
+    wait_edge(fit_end_last + FIT_CHECK_DELAY);
+    must = fit_status(c, 1) | status_bits(ROW_MISSING, LEAD_FAULT, ROW_ABANDONED);
+    check_fit("fit of frame 1 after the short line of frame 2", fit_fitted[c][1], must, 32'd0);
+
+    wait_edge(lag_end[1]);
+    expect_clean($sformatf("lag lines 0 to %0d of frame 1 on %0d-cycle lines", tail_from_line - 1, BOUND_PERIOD));
+    if (tail_beats != (LINES - tail_from_line) * BEATS)
+      fail($sformatf("%s: %0d beats checked, expected %0d", tail_check, tail_beats, (LINES - tail_from_line) * BEATS));
+    note($sformatf("%s: %0d beats checked, %0d near a row's last write; rows:%s", tail_check, tail_beats,
+                   tail_open_beats, tail_rows()));
+    corrected_before = corrected_beats;
+
+    // frame 3 with FIT_EN clear
+    wait_edge(base[3] + FIT_OFF_DELAY);
+    reg_write(REG_CTRL, 32'd1);
+    if (edge_now() + 3 >= row0_edge(base[3])) fail("bench: FIT_EN cleared too close to row 0 of frame 3");
+    reg_expect(REG_CTRL, 32'd1, "CTRL with FIT_EN clear");
+
+    wait_edge(lag3_first);
+    expect_clean($sformatf("line 0 of lag frame 3, scaled by the fit of frame 1 (%h) that row 0 of frame 2 took",
+                           fit_fitted[c][1]));
+    wait_edge(lag3_end);
+    expect_clean($sformatf("lag frame 3, scaled by the fit of frame 1 (%h) that row 0 of frame 2 took",
+                           fit_fitted[c][1]));
+    if (corrected_beats - corrected_before != LINES * BEATS)
+      fail($sformatf("lag frame 3: %0d beats corrected, expected %0d", corrected_beats - corrected_before, LINES * BEATS));
+    must |= fit_status(c, 2);
+    check_fit("fit of frame 3 with FIT_EN clear", fit_fitted[c][2], must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
   // each run is a process of its own, so that the simulator builds its code separately
   bit started = 1'b0;
-  string known [16] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last",
+  string known [17] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last",
                          "apb_reset_hold", "lag_fault_open", "lag_four_idle", "tuser_tail", "short_blank", "fit_drain",
-                         "row0_bound"};
+                         "row0_bound", "row0_fault"};
 
   task automatic finish_run();
     repeat (12) @(posedge pix_clk);
@@ -3545,5 +3675,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "row0_fault") begin
+      test_row0_fault();
+      finish_run();
+    end
+  end
 
 endmodule
