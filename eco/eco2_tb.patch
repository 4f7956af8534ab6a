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
@@ -2314,9 +2369,397 @@
     verify_taps(c, 1'b0);
   endtask
 
+  // release 1.3: a lag gap only delays the beats after it up to the idle limit, and a lead TUSER with
+  // TLAST counts against the frame that it opens
+
+  // the first frame after a reset only gives the scale, so it runs on 700-cycle lines, which still start
+  // every row when it falls due
+  localparam int WARM_PERIOD = 700;
+  localparam int IDLE_LIMIT = 8192;
+  localparam int LAST_LINE_LIMIT = 65535;
+  localparam int RECOVERY = 8199;
+  localparam int UNDEFINED_BEATS = 10;
+  localparam int BETWEEN = BEATS;
+  localparam int WINDOW_EARLY = 2225;
+  localparam int WINDOW_LATE = 1611;
+  localparam int CUT_LEAD_LINES = 76;
+  localparam int CUT_LAG_LINES = 66;
+  localparam int CUT_ROWS = 4;
+
+  typedef struct {
+    int line;
+    int beat;
+    int cycles;
+    bit hold;
+    longint idle_from;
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
+  int line_undefined [LINES];
+
+  // 65,535 idle cycles from the first beat of line 479 to its TLAST, 8,192 in every other place
+  function automatic int idle_limit(int line, int beat);
+    return (line == LINES - 1 && beat < BETWEEN) ? LAST_LINE_LIMIT : IDLE_LIMIT;
+  endfunction
+
+  function automatic void add_gap(int line, int beat, int cycles, bit hold = 1'b0);
+    gap_t g;
+    g.line = line;
+    g.beat = beat;
+    g.cycles = cycles;
+    g.hold = hold;
+    g.idle_from = -1;
+    gap_list.push_back(g);
+  endfunction
+
+  function automatic longint gap_edge(int line, int beat);
+    foreach (gap_list[k])
+      if (gap_list[k].line == line && gap_list[k].beat == beat && gap_list[k].idle_from >= 0) return gap_list[k].idle_from;
+    fail($sformatf("bench: no gap placed at line %0d beat %0d", line, beat));
+    return 0;
+  endfunction
+
+  function automatic void clear_gaps();
+    gap_list.delete();
+    for (int y = 0; y < LINES; y++) begin
+      line_mode[y] = EXP_CORR;
+      line_zero_row[y] = -1;
+      line_zero_from[y] = 0;
+      line_zero_above[y] = ROWS;
+      line_undefined[y] = 0;
+    end
+  endfunction
+
+  function automatic void pause_lead(longint at, int cycles);
+    lead_pause_edge.push_back(at);
+    lead_pause_length.push_back(cycles);
+    gap_shift += cycles;
+  endfunction
+
+  // lag lines 0 to last of a frame with the gaps of gap_list, in beat order within a line. A line starts on
+  // time, or four idle cycles after the TLAST before it, or after a gap between the lines, and line 0 at
+  // first when that is given. A held gap stops the lead stream in the same cycle and for as long, so that
+  // the lag stays on time against it
+  function automatic void gap_lag_frame(longint base, int c, int frame, int map, int last = LINES - 1, longint first = -1);
+    line_t l;
+    longint nominal;
+    longint start;
+    longint at;
+    int held;
+    for (int y = 0; y <= last; y++) begin
+      nominal = line_edge(base, y + LAG_LINES) + gap_shift;
+      start = (nominal > lag_free) ? nominal : lag_free;
+      if (y == 0 && first >= 0) begin
+        if (first < nominal - WINDOW_EARLY || first > nominal + WINDOW_LATE || first < lag_free)
+          fail($sformatf("bench: lag line 0 at %0d is outside the window around %0d", first, nominal));
+        start = first;
+      end
+      l = make_line(start, c, frame, y, line_mode[y], map, 0, 0);
+      if (line_undefined[y] > 0) begin
+        l.mode = EXP_ANY;
+        l.mode_at = line_undefined[y];
+      end
+      foreach (gap_list[k]) begin
+        if (gap_list[k].line == y - 1 && gap_list[k].beat == BETWEEN) begin
+          gap_list[k].idle_from = lag_last_edge + 1;
+          start = lag_last_edge + 1 + gap_list[k].cycles;
+          if (gap_list[k].hold) pause_lead(lag_last_edge + 1, int'(start - nominal));
+          if (gap_list[k].cycles >= idle_limit(y - 1, BETWEEN)) l.mode = EXP_PASS;
+        end
+      end
+      l.start = start;
+      held = 0;
+      foreach (gap_list[k]) begin
+        if (gap_list[k].line == y && gap_list[k].beat < BETWEEN) begin
+          at = start + gap_list[k].beat + held;
+          gap_list[k].idle_from = at;
+          lag_hold_edge.push_back(at);
+          lag_hold_length.push_back(gap_list[k].cycles);
+          if (gap_list[k].hold) pause_lead(at, gap_list[k].cycles);
+          if (gap_list[k].cycles >= idle_limit(y, gap_list[k].beat) && l.mode_at == BEATS) begin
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
+  // lead lines of a frame, later by every pause before them; a pause inside a line holds it at that beat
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
+  function automatic line_t tuser_last_beat(longint at, int c, int frame, int mode);
+    line_t l;
+    l = make_line(at, c, frame, 0, mode, 0, 0, 0);
+    l.beats = 1;
+    l.last_at = 0;
+    return l;
+  endfunction
+
+  // the last lines queued on the lag stream read rows from row on as zero
+  function automatic void lag_rows_missing(int lines, int row);
+    for (int k = lag_q.size() - lines; k < lag_q.size(); k++) lag_q[k].zero_above = row;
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
+  // lag frame 1 holds gaps that only delay: 1,022 to 1,611 cycles mid-line (before beat 320), before a
+  // TLAST and between two lines, 8,191 cycles there and after the TUSER beat, and in line 479 gaps of
+  // 1,022 to 65,534 cycles before one of 65,535 that ends the line's correction while row 119 is still in
+  // the buffer. Frame A is then cut short, a lead frame of 76 lines that the next lead TUSER faults and a
+  // lag frame that stops after line 65, and lag frame B starts 8,199 cycles after its last beat. Lag frame
+  // 2 holds gaps of 8,192 cycles, one of 5,000 between lines 101 and 102 that costs row 25, and one of
+  // 40,000 in line 479 while lead frame 3 overwrites row 119. Frame 4 is cut short like frame A, and lag
+  // frame 5 starts 8,198 cycles after its last beat, so beats 0 to 9 of its line 0 have no defined data.
+  // The lead stream stops alike for each gap of 8,191 cycles or more
+  task automatic test_gaps();
+    int c;
+    int map;
+    string name;
+    longint base;
+    longint at;
+    longint check_at [5];
+    longint fit_off;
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
+    add_gap(0, 1, IDLE_LIMIT - 1, 1'b1);
+    add_gap(16, 320, 1022);
+    add_gap(32, BEATS - 1, 1022);
+    add_gap(48, BETWEEN, 1022);
+    add_gap(64, 320, 1023);
+    add_gap(80, BEATS - 1, 1023);
+    add_gap(96, BETWEEN, 1023);
+    add_gap(112, 320, 1611);
+    add_gap(128, BEATS - 1, 1611);
+    add_gap(144, BETWEEN, 1611);
+    add_gap(160, 320, IDLE_LIMIT - 1, 1'b1);
+    add_gap(176, BEATS - 1, IDLE_LIMIT - 1, 1'b1);
+    add_gap(192, BETWEEN, IDLE_LIMIT - 1, 1'b1);
+    add_gap(LINES - 1, 50, 1022);
+    add_gap(LINES - 1, 100, 1023);
+    add_gap(LINES - 1, 200, 1611);
+    add_gap(LINES - 1, 300, LAST_LINE_LIMIT - 1, 1'b1);
+    add_gap(LINES - 1, 400, LAST_LINE_LIMIT, 1'b1);
+    gap_lag_frame(base, c, 1, get_map(c, 1));
+    paused_lead_frame(base, c, 1, LINES - 1);
+    check_at[0] = lag_starts[300];
+    check_at[1] = gap_edge(LINES - 1, 400) + 1000;
+    check_at[2] = lag_last_edge + 20;
+
+    // the cut frames carry the data of frame 2 under the scale of frame 1, so their rows 0 to 3 are those
+    // of its map and the lag lines read every later row as zero
+    map = get_map(c, 2);
+    base = slot_edge(base, 1);
+    clear_gaps();
+    for (int y = 0; y < LINES; y++) line_zero_above[y] = CUT_ROWS;
+    add_gap(0, 1, 1611);
+    paused_lead_frame(base, c, 2, CUT_LEAD_LINES - 1);
+    gap_lag_frame(base, c, 2, map, CUT_LAG_LINES - 1);
+    base = line_edge(base, CUT_LEAD_LINES);
+    clear_gaps();
+    for (int y = 0; y < LINES; y++) line_zero_above[y] = CUT_ROWS;
+    paused_lead_frame(base, c, 2, CUT_LEAD_LINES - 1);
+    gap_lag_frame(base, c, 2, map, CUT_LAG_LINES - 6, lag_last_edge + RECOVERY);
+    base = line_edge(base, CUT_LEAD_LINES);
+    check_at[3] = line_edge(base, LAG_LINES) + gap_shift - 1000;
+
+    clear_gaps();
+    add_gap(0, 1, IDLE_LIMIT, 1'b1);
+    add_gap(20, 320, IDLE_LIMIT, 1'b1);
+    add_gap(40, BEATS - 1, IDLE_LIMIT, 1'b1);
+    add_gap(60, BETWEEN, IDLE_LIMIT, 1'b1);
+
+    // row 25 is overwritten 4,646 cycles after the nominal start of line 102, so only columns 0 and 1 of
+    // line 102 see it; lines 106 to 124 read rows on both sides of their overwrite and are only timed
+    add_gap(101, BETWEEN, 5000);
+    line_zero_row[102] = 25;
+    line_zero_from[102] = 2;
+    for (int y = 103; y <= 105; y++) line_zero_row[y] = 25;
+    for (int y = 106; y <= 124; y++) line_mode[y] = EXP_ANY;
+    add_gap(LINES - 1, 320, 40000);
+    line_zero_row[LINES - 1] = ROWS - 1;
+    line_zero_from[LINES - 1] = 82;
+    gap_lag_frame(base, c, 2, map);
+    paused_lead_frame(base, c, 2, LINES - 1);
+    fit_off = line_edge(base, 300) + lead_shift;
+    check_at[4] = lag_last_edge + 40;
+
+    // lead frame 3 only overwrites row 119 and has no lag frame, since the gap in line 479 leaves none
+    // that could start within the window. The active scale stays that of frame 1 from frame 3 on, so
+    // that frames 4 and 5 keep the map of frame 2
+    base = slot_edge(base, 1);
+    paused_lead_frame(base, c, 2, CUT_LEAD_LINES - 1);
+    base = line_edge(base, CUT_LEAD_LINES);
+    clear_gaps();
+    for (int y = 0; y < LINES; y++) line_zero_above[y] = CUT_ROWS;
+    paused_lead_frame(base, c, 2, CUT_LEAD_LINES - 1);
+    gap_lag_frame(base, c, 2, map, CUT_LAG_LINES - 1);
+    base = line_edge(base, CUT_LEAD_LINES);
+    clear_gaps();
+    line_undefined[0] = UNDEFINED_BEATS;
+    paused_lead_frame(base, c, 2, LAG_LINES - 1);
+    gap_lag_frame(base, c, 2, map, 1, lag_last_edge + RECOVERY - 1);
+    watchdog_edge = lag_last_edge + 40 * LINE_CYCLES;
+
+    wait_edge(check_at[0]);
+    check_fit("lag gaps of 1,022 to 8,191 cycles", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+    wait_edge(check_at[1]);
+    check_fit("line 479 after gaps of 1,022 to 65,534 cycles", fit_fitted[c][1], fit_status(c, 1), 32'd0);
+    wait_edge(check_at[2]);
+    must = fit_status(c, 1) | status_bits(ROW_MISSING);
+    check_fit("gap of 65,535 cycles in line 479", fit_fitted[c][1], must, 32'd0);
+    wait_edge(check_at[3]);
+    must |= status_bits(LEAD_FAULT, LAG_FAULT, ROW_ABANDONED);
+    check_fit("lag frame cut short, the next lag TUSER 8,199 cycles later", fit_fitted[c][1], must, 32'd0);
+    wait_edge(fit_off);
+    reg_write(REG_CTRL, 32'd1);
+    wait_edge(check_at[4]);
+    must |= fit_status(c, 2);
+    check_fit("lag gaps at the limit and beyond the window", fit_fitted[c][2], must, 32'd0);
+    wait_edge(lag_last_edge + 40);
+    check_fit("lag frame cut short, the next lag TUSER 8,198 cycles later", fit_fitted[c][2], must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  // lead frame 1 is whole, a commit is armed during it, a lead TUSER with TLAST (frame x) follows in line
+  // 481 of its blanking while its rows 105 to 119 are due, and frame 2 starts 416,000 cycles after frame 1.
+  // The lag stream replays every lead beat 72 lines later. Frame 3 ends in a short line in line 172, the
+  // same single beat follows in line 174 and frame 4 starts in line 188. Frame 4 ends in a misplaced TUSER
+  // with TLAST in line 172
+  task automatic test_tuser_last();
+    int c;
+    longint base [5];
+    logic [31:0] must;
+    c = load_case("tuser_last");
+    if (case_frames[c] < 5 || case_from[c] != 2) fail("case tuser_last must have five frames, the second taps from frame 2");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base[0] = edge_now() + 2000;
+    base[1] = base[0] + LINES * WARM_PERIOD + 2000;
+    base[2] = slot_edge(base[1], 1);
+    base[3] = slot_edge(base[2], 1);
+    base[4] = line_edge(base[3], 188);
+    lead_slot(base[0], c, 0, 0, FAULT_NONE, 0, 0, WARM_PERIOD);
+
+    lead_slot(base[1], c, 1, 0);
+    push_lead(tuser_last_beat(line_edge(base[1], 481), c, 1, EXP_IDLE));
+    lead_slot(base[2], c, 2, 0);
+    lag_slot(base[1], c, 1, EXP_CORR, get_map(c, 1), 0, 0);
+    push_lag(tuser_last_beat(line_edge(base[1], LAG_LINES + 481), c, 1, EXP_PASS));
+    lag_slot(base[2], c, 2, EXP_CORR, get_map(c, 2), 0, 0);
+
+    // frames 3 and 4 lose their rows from 28 on
+    lead_slot(base[3], c, 3, 0, FAULT_SHORT, 172, 300, LINE_CYCLES, 172);
+    push_lead(tuser_last_beat(line_edge(base[3], 174), c, 3, EXP_IDLE));
+    lead_slot(base[4], c, 4, 0, FAULT_NONE, 0, 0, LINE_CYCLES, 171);
+    push_lead(tuser_last_beat(line_edge(base[4], 172), c, 4, EXP_IDLE));
+    lag_slot(base[3], c, 3, EXP_CORR, get_map(c, 3), 0, 0, FAULT_SHORT, 172, 300, LINES, 172);
+    lag_rows_missing(173, 28);
+    push_lag(tuser_last_beat(line_edge(base[3], LAG_LINES + 174), c, 3, EXP_PASS));
+    lag_slot(base[4], c, 4, EXP_CORR, get_map(c, 4), 0, 0, FAULT_NONE, 0, 0, LINES, 171);
+    lag_rows_missing(172, 28);
+    push_lag(tuser_last_beat(line_edge(base[4], LAG_LINES + 172), c, 4, EXP_PASS));
+    watchdog_edge = line_edge(base[4], LAG_LINES + 200);
+
+    wait_edge(base[0] + 70 * WARM_PERIOD);
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 0");
+    wait_edge(line_edge(base[1], 100));
+    program_taps(c, 1'b1);
+    commit();
+    wait_edge(line_edge(base[1], 470));
+    reg_expect(REG_COMMIT, 32'd1, "COMMIT armed during frame 1");
+
+    // lag line 418 of frame 1, the first to need row 105, has passed
+    wait_edge(line_edge(base[1], 500));
+    must = fit_status(c, 0) | status_bits(LEAD_FAULT);
+    check_fit("TUSER with TLAST after the whole frame 1", fit_fitted[c][0], must, 32'd0);
+    wait_edge(line_edge(base[2], 28));
+    reg_expect(REG_COMMIT, 32'd1, "COMMIT after the TUSERs of frames x and 2");
+    wait_edge(line_edge(base[2], 32));
+    must = fit_status(c, 1) | status_bits(LEAD_FAULT, ROW_ABANDONED);
+    check_fit("fit of frame 1 after lag frame 1", fit_fitted[c][1], must, 32'd0);
+    wait_edge(line_edge(base[2], 70));
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 2");
+    wait_edge(line_edge(base[2], 80));
+    must |= status_bits(LAG_FAULT);
+    check_fit("lag TUSER with TLAST, then lag frame 2", fit_fitted[c][1], must, 32'd0);
+    wait_edge(line_edge(base[3], 32));
+    must |= fit_status(c, 2);
+    check_fit("lag frame 2 to its end", fit_fitted[c][2], must, 32'd0);
+    wait_edge(line_edge(base[4], 80));
+    must |= fit_status(c, 3) | status_bits(ROW_MISSING);
+    check_fit("TUSER with TLAST after the faulty frame 3", fit_fitted[c][3], must, 32'd0);
+    wait_edge(line_edge(base[4], LAG_LINES + 174));
+    must |= fit_status(c, 4);
+    check_fit("misplaced TUSER with TLAST in frame 4", fit_fitted[c][4], must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
   // each run is a process of its own, so that the simulator builds its code separately
   bit started = 1'b0;
-  string known [7] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late"};
+  string known [9] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last"};
 
   task automatic finish_run();
     repeat (12) @(posedge pix_clk);
@@ -2399,5 +2842,21 @@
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
