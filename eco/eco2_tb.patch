--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -432,7 +432,15 @@
     return q ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
   endfunction
 
-  function automatic logic [31:0] corrected(int m, int y, int x, logic [31:0] lag);
+  // a row read outside its time in the buffer counts as zero: rows from zero_above on, and row zero_row
+  // from column zero_from on
+  function automatic int stray_kept(int m, int r, int c, bit q, int zero_row, int zero_from, int zero_above);
+    if (r >= zero_above || (r == zero_row && c >= zero_from)) return 0;
+    return stray_part(m, r, c, q);
+  endfunction
+
+  function automatic logic [31:0] corrected(int m, int y, int x, logic [31:0] lag, int zero_row = -1, int zero_from = 0,
+                                            int zero_above = ROWS);
     int r;
     int d;
     int c;
@@ -460,8 +468,10 @@
     b0 = 7 - 2 * e;
     b1 = 2 * e + 1;
     for (int q = 0; q < 2; q++) begin
-      sum = a0 * b0 * stray_part(m, r0, c0, q[0]) + a0 * b1 * stray_part(m, r0, c1, q[0])
-          + a1 * b0 * stray_part(m, r1, c0, q[0]) + a1 * b1 * stray_part(m, r1, c1, q[0]);
+      sum = a0 * b0 * stray_kept(m, r0, c0, q[0], zero_row, zero_from, zero_above)
+          + a0 * b1 * stray_kept(m, r0, c1, q[0], zero_row, zero_from, zero_above)
+          + a1 * b0 * stray_kept(m, r1, c0, q[0], zero_row, zero_from, zero_above)
+          + a1 * b1 * stray_kept(m, r1, c1, q[0], zero_row, zero_from, zero_above);
       result[q] = sat16((q == 0 ? int'($signed(lag[15:0])) : int'($signed(lag[31:16]))) - round6(sum));
     end
     return {result[1][15:0], result[0][15:0]};
@@ -483,6 +493,10 @@
     int mode_after;
     int map_a;
     int map_b;
+    int gap_cycles;
+    int zero_row;
+    int zero_from;
+    int zero_above;
   } line_t;
 
   line_t lead_q [$];
@@ -516,8 +530,19 @@
   int lag_mode_after;
   int lag_map_a;
   int lag_map_b;
+  int lag_zero_row;
+  int lag_zero_from;
+  int lag_zero_above;
   logic [31:0] lag_rng = 32'h9ABC_DEF1;
 
+  // gaps of a given length, which start at an absolute edge inside a line
+  longint lead_hold_edge [$];
+  int lead_hold_length [$];
+  int lead_holding = 0;
+  longint lag_hold_edge [$];
+  int lag_hold_length [$];
+  int lag_holding = 0;
+
   // the lag beat now on the pins, as the bench generated it
   bit side_valid = 1'b0;
   logic side_user;
@@ -530,6 +555,9 @@
   int side_mode;
   int side_map_a;
   int side_map_b;
+  int side_zero_row = -1;
+  int side_zero_from = 0;
+  int side_zero_above = ROWS;
 
   function automatic line_t make_line(longint start, int src, int frame, int y, int mode, int map_a, int map_b, int gaps);
     line_t l;
@@ -546,19 +574,23 @@
     l.mode_after = mode;
     l.map_a = map_a;
     l.map_b = map_b;
+    l.gap_cycles = 0;
+    l.zero_row = -1;
+    l.zero_from = 0;
+    l.zero_above = ROWS;
     return l;
   endfunction
 
   function automatic void push_lead(line_t l);
     if (l.start <= lead_end || l.start <= edge_now() + 1) fail($sformatf("bench: lead line %0d starts at %0d, too early", l.y, l.start));
-    lead_end = l.start + l.beats + l.gaps - 1;
+    lead_end = l.start + l.beats + l.gaps + l.gap_cycles - 1;
     lead_q.push_back(l);
   endfunction
 
   function automatic void push_lag(line_t l);
     if (l.start <= lag_end || l.start <= edge_now() + 1) fail($sformatf("bench: lag line %0d starts at %0d, too early", l.y, l.start));
     if (l.beats + l.gaps > LINE_CYCLES - 4) fail("bench: lag line leaves no idle cycles");
-    lag_end = l.start + l.beats + l.gaps - 1;
+    lag_end = l.start + l.beats + l.gaps + l.gap_cycles - 1;
     lag_q.push_back(l);
   endfunction
 
@@ -588,7 +620,15 @@
       lead_beat = 0;
     end
     valid = lead_busy;
-    if (lead_busy && lead_slack > 0 && lead_beat > 0) begin
+    if (lead_hold_edge.size() > 0 && lead_hold_edge[0] == e + 1) begin
+      if (!lead_busy) fail($sformatf("bench: lead gap at %0d outside a line", e + 1));
+      lead_holding = lead_hold_length.pop_front();
+      void'(lead_hold_edge.pop_front());
+    end
+    if (lead_holding > 0) begin
+      valid = 1'b0;
+      lead_holding--;
+    end else if (lead_busy && lead_slack > 0 && lead_beat > 0) begin
       lead_rng = step_rng(lead_rng);
       if (lead_rng[2:0] == 3'd0) begin
         valid = 1'b0;
@@ -624,10 +664,21 @@
       lag_mode_after = l.mode_after;
       lag_map_a = l.map_a;
       lag_map_b = l.map_b;
+      lag_zero_row = l.zero_row;
+      lag_zero_from = l.zero_from;
+      lag_zero_above = l.zero_above;
       lag_beat = 0;
     end
     valid = lag_busy;
-    if (lag_busy && lag_slack > 0 && lag_beat > 0) begin
+    if (lag_hold_edge.size() > 0 && lag_hold_edge[0] == e + 1) begin
+      if (!lag_busy) fail($sformatf("bench: lag gap at %0d outside a line", e + 1));
+      lag_holding = lag_hold_length.pop_front();
+      void'(lag_hold_edge.pop_front());
+    end
+    if (lag_holding > 0) begin
+      valid = 1'b0;
+      lag_holding--;
+    end else if (lag_busy && lag_slack > 0 && lag_beat > 0) begin
       lag_rng = step_rng(lag_rng);
       if (lag_rng[2:0] == 3'd0) begin
         valid = 1'b0;
@@ -646,6 +697,9 @@
       side_mode = (lag_beat < lag_mode_at) ? lag_mode : lag_mode_after;
       side_map_a = lag_map_a;
       side_map_b = lag_map_b;
+      side_zero_row = lag_zero_row;
+      side_zero_from = lag_zero_from;
+      side_zero_above = lag_zero_above;
       lag_tvalid <= 1'b1;
       lag_tdata <= side_data;
       lag_tuser <= side_user;
@@ -831,7 +885,8 @@
       ring_frame[i] = side_frame;
       ring_y[i] = side_y;
       ring_x[i] = side_x;
-      if (mode == EXP_CORR || mode == EXP_DUAL) ring_exp_a[i] = corrected(side_map_a, side_y, side_x, side_data);
+      if (mode == EXP_CORR || mode == EXP_DUAL)
+        ring_exp_a[i] = corrected(side_map_a, side_y, side_x, side_data, side_zero_row, side_zero_from, side_zero_above);
       if (mode == EXP_DUAL) ring_exp_b[i] = corrected(side_map_b, side_y, side_x, side_data);
       if (first_lag_edge < 0 && mode != EXP_OPT) first_lag_edge = e;
     end
@@ -2314,9 +2369,290 @@
     verify_taps(c, 1'b0);
   endtask
 
+  // release 1.3: lag gaps up to 65,534 cycles only delay the beats after them, and a lead TUSER with
+  // TLAST counts against the frame that it opens
+
+  // the first frame after a reset only gives the scale, so it runs on 700-cycle lines, which still start
+  // every row when it falls due
+  localparam int WARM_PERIOD = 700;
+  localparam int IDLE_LIMIT = 65535;
+  localparam int BETWEEN = BEATS;
+
+  typedef struct {
+    int line;
+    int beat;
+    int cycles;
+    bit hold;
+  } gap_t;
+
+  gap_t gap_list [$];
+  longint gap_shift = 0;
+  longint lead_shift = 0;
+  longint lag_free = 0;
+  longint lag_last_edge = 0;
+  longint lead_pause_edge [$];
+  int lead_pause_length [$];
+  longint lag_starts [LINES];
+  int line_mode [LINES];
+  int line_zero_row [LINES];
+  int line_zero_from [LINES];
+  int line_zero_above [LINES];
+
+  function automatic void add_gap(int line, int beat, int cycles, bit hold = 1'b0);
+    gap_t g;
+    g.line = line;
+    g.beat = beat;
+    g.cycles = cycles;
+    g.hold = hold;
+    gap_list.push_back(g);
+  endfunction
+
+  function automatic void clear_gaps();
+    gap_list.delete();
+    for (int y = 0; y < LINES; y++) begin
+      line_mode[y] = EXP_CORR;
+      line_zero_row[y] = -1;
+      line_zero_from[y] = 0;
+      line_zero_above[y] = ROWS;
+    end
+  endfunction
+
+  function automatic void pause_lead(longint at, int cycles);
+    lead_pause_edge.push_back(at);
+    lead_pause_length.push_back(cycles);
+    gap_shift += cycles;
+  endfunction
+
+  // a lag frame with the gaps of gap_list, in beat order within a line. A line starts on time, or four idle
+  // cycles after the TLAST before it, or after a gap between the lines. A held gap stops the lead stream in
+  // the same cycle and for as long, so that the lag stays on time against it
+  function automatic void gap_lag_frame(longint base, int c, int frame, int map);
+    line_t l;
+    longint nominal;
+    longint start;
+    longint at;
+    int held;
+    for (int y = 0; y < LINES; y++) begin
+      nominal = line_edge(base, y + LAG_LINES) + gap_shift;
+      start = (nominal > lag_free) ? nominal : lag_free;
+      l = make_line(start, c, frame, y, line_mode[y], map, 0, 0);
+      foreach (gap_list[k]) begin
+        if (gap_list[k].line == y - 1 && gap_list[k].beat == BETWEEN) begin
+          start = lag_last_edge + 1 + gap_list[k].cycles;
+          if (gap_list[k].hold) pause_lead(lag_last_edge + 1, int'(start - nominal));
+          if (gap_list[k].cycles >= IDLE_LIMIT) l.mode = EXP_PASS;
+        end
+      end
+      l.start = start;
+      held = 0;
+      foreach (gap_list[k]) begin
+        if (gap_list[k].line == y && gap_list[k].beat < BETWEEN) begin
+          at = start + gap_list[k].beat + held;
+          lag_hold_edge.push_back(at);
+          lag_hold_length.push_back(gap_list[k].cycles);
+          if (gap_list[k].hold) pause_lead(at, gap_list[k].cycles);
+          if (gap_list[k].cycles >= IDLE_LIMIT) begin
+            l.mode_at = gap_list[k].beat;
+            l.mode_after = EXP_PASS;
+          end
+          held += gap_list[k].cycles;
+        end
+      end
+      l.gap_cycles = held;
+      l.zero_row = line_zero_row[y];
+      l.zero_from = line_zero_from[y];
+      l.zero_above = line_zero_above[y];
+      push_lag(l);
+      lag_starts[y] = start;
+      lag_last_edge = start + BEATS - 1 + held;
+      lag_free = lag_last_edge + 5;
+    end
+  endfunction
+
+  // lead lines of a slot, later by every pause before them; a pause inside a line holds it at that beat
+  function automatic void paused_lead_frame(longint base, int c, int frame, int last);
+    line_t l;
+    longint start;
+    int held;
+    for (int y = 0; y <= last; y++) begin
+      start = line_edge(base, y) + lead_shift;
+      held = 0;
+      while (lead_pause_edge.size() > 0 && lead_pause_edge[0] < start + BEATS + held) begin
+        if (lead_pause_edge[0] < start) begin
+          start += lead_pause_length[0];
+        end else begin
+          lead_hold_edge.push_back(lead_pause_edge[0]);
+          lead_hold_length.push_back(lead_pause_length[0]);
+          held += lead_pause_length[0];
+        end
+        lead_shift += lead_pause_length[0];
+        void'(lead_pause_edge.pop_front());
+        void'(lead_pause_length.pop_front());
+      end
+      l = make_line(start, c, frame, y, EXP_IDLE, 0, 0, 0);
+      l.gap_cycles = held;
+      push_lead(l);
+    end
+  endfunction
+
+  function automatic logic [31:0] status_bits(int a, int b = -1, int d = -1, int f = -1);
+    logic [31:0] status;
+    status = '0;
+    status[a] = 1'b1;
+    if (b >= 0) status[b] = 1'b1;
+    if (d >= 0) status[d] = 1'b1;
+    if (f >= 0) status[f] = 1'b1;
+    return status;
+  endfunction
+
+  // lag frame 1 holds every gap that the window allows, at line 0 after the TUSER beat, mid-line (before
+  // beat 320), before a TLAST and between two lines, and in line 479, where a gap of 65,535 cycles with
+  // the lead stream stopped ends the line's correction although row 119 stays in the buffer. Lag frame 2
+  // holds the gaps of 65,534 and 65,535 cycles, each with the lead stream stopped, a gap of 5,000 between
+  // lines 101 and 102 that costs row 25, and one of 40,000 in line 479 while lead frame 3 overwrites row 119
+  task automatic test_gaps();
+    int c;
+    string name;
+    longint base;
+    longint at;
+    logic [31:0] must;
+    if (!$value$plusargs("case=%s", name)) name = "stray";
+    c = load_case(name);
+    if (case_frames[c] < 3 || case_from[c] >= 0) fail($sformatf("case %s must have three frames of one taps set", name));
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    at = edge_now() + 2000;
+    lead_slot(at, c, 0, 0, FAULT_NONE, 0, 0, WARM_PERIOD);
+    base = at + LINES * WARM_PERIOD + 2000;
+
+    clear_gaps();
+    add_gap(0, 1, 1611);
+    add_gap(16, 320, 1022);
+    add_gap(32, BEATS - 1, 1022);
+    add_gap(48, BETWEEN, 1022);
+    add_gap(64, 320, 1023);
+    add_gap(80, BEATS - 1, 1023);
+    add_gap(96, BETWEEN, 1023);
+    add_gap(112, 320, 1611);
+    add_gap(128, BEATS - 1, 1611);
+    add_gap(144, BETWEEN, 1611);
+    add_gap(LINES - 1, 50, 1022);
+    add_gap(LINES - 1, 100, 1023);
+    add_gap(LINES - 1, 200, 1611);
+    add_gap(LINES - 1, 400, IDLE_LIMIT, 1'b1);
+    gap_lag_frame(base, c, 1, get_map(c, 1));
+    paused_lead_frame(base, c, 1, LINES - 1);
+    wait_edge(lag_starts[300]);
+    check_fit("lag gaps within the window", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+
+    // row 25 is overwritten 4,646 cycles after the nominal start of line 102, so only columns 0 and 1 of
+    // line 102 see it; lines 106 to 124 read rows on both sides of their overwrite and are only timed
+    at = lag_starts[LINES - 1] + 400 + 1022 + 1023 + 1611;
+    clear_gaps();
+    add_gap(0, 1, 1023);
+    add_gap(0, 320, IDLE_LIMIT, 1'b1);
+    add_gap(20, 320, IDLE_LIMIT - 1, 1'b1);
+    add_gap(40, 320, IDLE_LIMIT, 1'b1);
+    add_gap(60, BEATS - 1, IDLE_LIMIT, 1'b1);
+    add_gap(80, BETWEEN, IDLE_LIMIT, 1'b1);
+    add_gap(101, BETWEEN, 5000);
+    line_zero_row[102] = 25;
+    line_zero_from[102] = 2;
+    for (int y = 103; y <= 105; y++) line_zero_row[y] = 25;
+    for (int y = 106; y <= 124; y++) line_mode[y] = EXP_ANY;
+    add_gap(LINES - 1, 320, 40000);
+    line_zero_row[LINES - 1] = ROWS - 1;
+    line_zero_from[LINES - 1] = 82;
+    gap_lag_frame(slot_edge(base, 1), c, 2, get_map(c, 2));
+    paused_lead_frame(slot_edge(base, 1), c, 2, LINES - 1);
+    paused_lead_frame(slot_edge(base, 2), c, 3, 79);
+    watchdog_edge = lag_last_edge + 40 * LINE_CYCLES;
+
+    wait_edge(at + 100);
+    check_fit("line 479 held after gaps of 1,022, 1,023 and 1,611 cycles", fit_fitted[c][1], fit_status(c, 1), 32'd0);
+    wait_edge(at + IDLE_LIMIT + BEATS);
+    must = fit_status(c, 1) | status_bits(ROW_MISSING);
+    check_fit("gap of 65,535 cycles in line 479", fit_fitted[c][1], must, 32'd0);
+    wait_edge(((lead_end > lag_last_edge) ? lead_end : lag_last_edge) + 40);
+    check_fit("gaps beyond the window", fit_fitted[c][2], fit_status(c, 2) | must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  // lead frame 1 is whole and a lead TUSER with TLAST (frame x) follows in line 481 of its blanking, with
+  // a commit armed and frame 1's rows 105 to 119 still due. The lag frame after lag frame 1 pairs with
+  // frame x, and lead frame 2 starts late enough that its lag frame finds line 0 in the ring. Frame 2
+  // ends in a short line and the same beat follows it, and frame 3 ends in a misplaced TUSER with TLAST,
+  // after which its lag frame reads the rows started before it. Each frame x opens and pairs, so no lag
+  // frame is unpaired
+  task automatic test_tuser_last();
+    int c;
+    longint at;
+    longint base [4];
+    line_t l;
+    logic [31:0] must;
+    c = load_case("tuser_last");
+    if (case_frames[c] < 4 || case_from[c] != 2) fail("case tuser_last must have four frames, the second taps from frame 2");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base[0] = edge_now() + 2000;
+    base[1] = base[0] + LINES * WARM_PERIOD + 2000;
+    base[2] = line_edge(base[1], 566);
+    base[3] = line_edge(base[2], 188);
+    lead_slot(base[0], c, 0, 0, FAULT_NONE, 0, 0, WARM_PERIOD);
+    lead_slot(base[1], c, 1, 0);
+    lag_slot(base[1], c, 1, EXP_CORR, get_map(c, 1), 0, 0);
+    for (int k = 1; k < 4; k++) begin
+      at = (k == 1) ? line_edge(base[1], 481) : (k == 2) ? line_edge(base[2], 174) : line_edge(base[3], 172);
+      if (k == 2) lead_slot(base[2], c, 2, 0, FAULT_SHORT, 172, 300, LINE_CYCLES, 172);
+      if (k == 3) lead_slot(base[3], c, 3, 0, FAULT_NONE, 0, 0, LINE_CYCLES, 171);
+      l = make_line(at, c, k, 0, EXP_IDLE, 0, 0, 0);
+      l.beats = 1;
+      l.last_at = 0;
+      push_lead(l);
+      if (k == 2) lag_slot(base[2], c, 2, EXP_CORR, get_map(c, 2), 0, 0, FAULT_NONE, 0, 0, LINES, 99);
+      if (k == 3) begin
+        lag_slot(base[3], c, 3, EXP_CORR, get_map(c, 3), 0, 0, FAULT_NONE, 0, 0, LINES, 115);
+        for (int y = 110; y <= 115; y++) lag_q[lag_q.size() - 116 + y].zero_above = 28;
+      end
+      at = (k == 1) ? line_edge(base[1], 553) : (k == 2) ? line_edge(base[2], 176) : line_edge(base[3], 189);
+      push_lag(make_line(at, c, k, 0, EXP_PASS, 0, 0, 0));
+    end
+    watchdog_edge = line_edge(base[3], 200);
+
+    wait_edge(base[0] + 70 * WARM_PERIOD);
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 0");
+    wait_edge(line_edge(base[1], 100));
+    program_taps(c, 1'b1);
+    commit();
+    wait_edge(line_edge(base[1], 470));
+    reg_expect(REG_COMMIT, 32'd1, "COMMIT armed during frame 1");
+
+    // frame 1 keeps its rows 105 to 119 and its fit, so lag frame 1 needs no missing row
+    must = fit_status(c, 1) | status_bits(LEAD_FAULT);
+    wait_edge(line_edge(base[1], 552) + 300);
+    check_fit("whole frame before a TUSER with TLAST", fit_fitted[c][1], must, 32'd0);
+    wait_edge(line_edge(base[1], 555));
+    must |= status_bits(ROW_MISSING);
+    check_fit("lag frame paired with the TUSER with TLAST", fit_fitted[c][1], must, 32'd0);
+    wait_edge(line_edge(base[2], 30));
+    reg_expect(REG_COMMIT, 32'd1, "COMMIT after the TUSER with TLAST, before row 0 of frame 2");
+    wait_edge(line_edge(base[2], 70));
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 2");
+    wait_edge(line_edge(base[2], 100));
+    must |= status_bits(ROW_ABANDONED, LAG_FAULT);
+    check_fit("frame after the TUSER with TLAST", fit_fitted[c][1], must, 32'd0);
+    wait_edge(line_edge(base[2], 178));
+    check_fit("TUSER with TLAST after a faulty frame", fit_fitted[c][2], must, 32'd0);
+    wait_edge(line_edge(base[3], 191));
+    check_fit("misplaced TUSER with TLAST", fit_fitted[c][3], must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
   // each run is a process of its own, so that the simulator builds its code separately
   bit started = 1'b0;
-  string known [7] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late"};
+  string known [9] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last"};
 
   task automatic finish_run();
     repeat (12) @(posedge pix_clk);
@@ -2399,5 +2735,21 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "gaps") begin
+      test_gaps();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "tuser_last") begin
+      test_tuser_last();
+      finish_run();
+    end
+  end
 
 endmodule
