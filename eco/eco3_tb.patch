--- a/tb/slc_tb.sv
+++ b/tb/slc_tb.sv
@@ -2757,9 +2757,640 @@
     if (!streams_idle()) fail("streams still running at the end");
   endtask
 
+  // release 1.4: an access held by an apb reset acts only once the domain acts again, and line 0 of a lag
+  // frame is corrected after a lag fault with no TLAST and after exactly four idle cycles
+  localparam logic [31:0] TAP_BEFORE_RESET = 32'h0111_0022;
+  localparam logic [31:0] TAP_HELD = 32'h0233_0044;
+  localparam int ROW0_LINE = 63;
+  localparam int ROW_START_DELAY = 7;
+  localparam int EXTRA_BEAT_DELAY = 30000;
+  localparam int SHORT_LINE = 40;
+  localparam int STOP_LINE = 60;
+  localparam int STOP_BEAT = 320;
+
+  // these runs keep going past a mismatch, so that each fails at the check that names it
+  function automatic void expect_clean(string what);
+    if (mismatches > 0) fail($sformatf("%s: %0d beats wrong from pixel cycle %0d", what, mismatches, first_mismatch));
+  endfunction
+
+  function automatic longint row0_edge(longint at);
+    return line_edge(at, ROW0_LINE) + BEATS - 1 + ROW_START_DELAY;
+  endfunction
+
+  // the apb edges fall 24.7 ns before row 0 for one probe start in five
+  function automatic longint held_write_probe(longint nominal);
+    realtime lead;
+    for (longint at = nominal; at < nominal + 5; at++) begin
+      lead = edge_time(row0_edge(at)) - apb_edge_time(apb_edge_after(edge_time(row0_edge(at)) - 25.0));
+      if (lead >= 21.0 && lead <= 25.0) return at;
+    end
+    fail("bench: no probe start puts an apb edge 21 to 25 ns before row 0");
+    return nominal;
+  endfunction
+
+  function automatic line_t extra_lag_beat(longint at, int c, int frame);
+    line_t l;
+    l = make_line(at, c, frame, LINES, EXP_PASS, 0, 0, 0);
+    l.beats = 1;
+    l.last_at = -1;
+    return l;
+  endfunction
+
+  // the last lag line queued stops after the given beats, without TLAST
+  function automatic void stop_last_lag(int beats);
+    lag_q[lag_q.size() - 1].beats = beats;
+    lag_q[lag_q.size() - 1].last_at = -1;
+    lag_end = lag_q[lag_q.size() - 1].start + beats - 1;
+  endfunction
+
+  // a tap write whose setup phase ends in an apb reset completes after it with the old value as read data.
+  // Then the same write, refused while a commit is armed, has its setup phase end 24.7 ns before row 0 of
+  // the probe that loads the commit and meets an apb reset 20 ns before that row 0. The commit must load
+  // whole, taps A after the zero taps B, and the write must act only after the reset
+  task automatic test_apb_reset_hold();
+    int c;
+    int seen;
+    longint at;
+    longint first;
+    longint second;
+    longint row0;
+    longint setup_end;
+    longint released;
+    longint ended;
+    logic [31:0] committed;
+    logic [31:0] held;
+    logic [31:0] rdata;
+    logic error;
+    diagnose = 1'b1;
+    bring_up(1'b0);
+
+    reg_write(REG_TAP, TAP_BEFORE_RESET);
+    reg_expect(REG_TAP, TAP_BEFORE_RESET, "TAP 0x400 before the apb reset");
+    @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1'b0;
+    fork
+      begin
+        @(posedge apb_clk);
+        apb_transfer(1'b1, own(REG_TAP), TAP_HELD, rdata, error, 1'b1);
+      end
+      begin
+        repeat (7) @(posedge apb_clk);
+        #1;
+        released = apb_edge_now();
+        apb_rst_n = 1'b1;
+      end
+    join
+    if (error) fail("TAP write held by an apb reset ended with PSLVERR");
+    if (apb_end_edge != released + 4)
+      fail($sformatf("TAP write held by an apb reset completed %0d apb_clk edges after the release, not 4",
+                     apb_end_edge - released));
+    if (rdata !== TAP_BEFORE_RESET)
+      fail($sformatf("TAP write held by an apb reset: PRDATA %h, expected %h from before the write", rdata, TAP_BEFORE_RESET));
+    reg_expect(REG_TAP, TAP_HELD, "TAP 0x400 after the held write");
+
+    c = load_case("stray");
+    probe_case = c;
+    probe_map_a = get_map(c, 1);
+    probe_map_b = zero_map();
+    committed = case_taps[c][5];
+    held = ~committed & 32'h03FF_03FF;
+    program_set(SET_A);
+    commit();
+    at = edge_now() + 2000;
+    lead_slot(at, c, 0, 0, FAULT_NONE, 0, 0, WARM_PERIOD);
+    first = at + LINES * WARM_PERIOD + 2000;
+    second = held_write_probe(first + PROBE_CYCLES);
+    push_probe(first);
+    push_probe(second);
+    watchdog_edge = line_edge(second, PROBE_LINES) + 40 * LINE_CYCLES;
+
+    wait_edge(at + 70 * WARM_PERIOD);
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 0");
+    program_set(SET_B);
+    commit();
+    wait_edge(line_edge(first, 66));
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of the first probe");
+    program_set(SET_A);
+    commit();
+    probe_check(first, SET_B, "first probe", seen);
+
+    row0 = row0_edge(second);
+    setup_end = apb_edge_after(edge_time(row0) - 25.0);
+    note($sformatf("TAP write setup phase ends %0.1f ns before row 0, apb reset 20 ns before it",
+                   edge_time(row0) - apb_edge_time(setup_end)));
+    fork
+      begin
+        while (apb_edge_now() < setup_end - 1) @(posedge apb_clk);
+        apb_transfer(1'b1, own(tap_offset(0, 0, 5)), held, rdata, error, 1'b1);
+        ended = apb_end_edge;
+      end
+      begin
+        #(edge_time(row0) - 20.0 - $realtime);
+        apb_reset_pulse();
+        released = apb_edge_now();
+      end
+    join
+    reg_expect(REG_COMMIT, 32'd0, "COMMIT after the apb reset before row 0");
+    probe_check(second, SET_A, "commit with a TAP write held across an apb reset 20 ns before row 0", seen);
+    if (error) fail("TAP write held across the apb reset before row 0 ended with PSLVERR");
+    if (ended != released + 4)
+      fail($sformatf("TAP write held across the apb reset before row 0 completed %0d apb_clk edges after the release, not 4",
+                     ended - released));
+    if (rdata !== committed)
+      fail($sformatf("TAP write held across the apb reset before row 0: PRDATA %h, expected the committed %h", rdata, committed));
+    reg_expect(tap_offset(0, 0, 5), held, "TAP 0x414 after the held write");
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  // lead frames 0 and 1 whole and lead frame 2 to line 75 at nominal timing. Lag frame 0 ends in a beat
+  // without TUSER or TLAST, an extra line fault 2,161 cycles before the lag TUSER of frame 1, far inside
+  // the idle limit. Lag frame 1 faults in a short line in line 40, and its beats stop in line 60 at beat
+  // 320. Line 0 of lag frames 1 and 2 must be corrected from beat 0, without ROW_MISSING
+  task automatic test_lag_fault_open();
+    int c;
+    longint base;
+    logic [31:0] must;
+    diagnose = 1'b1;
+    c = load_case("stray");
+    if (case_frames[c] < 3 || case_from[c] >= 0) fail("case stray must have three frames of one taps set");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base = edge_now() + 2000;
+    lead_slot(base, c, 0, 0);
+    lead_slot(slot_edge(base, 1), c, 1, 0);
+    lead_slot(slot_edge(base, 2), c, 2, 0, FAULT_NONE, 0, 0, LINE_CYCLES, PROBE_LINES - 1);
+    lag_slot(base, c, 0, EXP_CORR, get_map(c, 0), 0, 0);
+    push_lag(extra_lag_beat(line_edge(base, LAG_LINES + LINES - 1) + BEATS - 1 + EXTRA_BEAT_DELAY, c, 0));
+    lag_slot(slot_edge(base, 1), c, 1, EXP_CORR, get_map(c, 1), 0, 0, FAULT_SHORT, SHORT_LINE, 300, LINES, STOP_LINE);
+    stop_last_lag(STOP_BEAT);
+    lag_slot(slot_edge(base, 2), c, 2, EXP_CORR, get_map(c, 2), 0, 0, FAULT_NONE, 0, 0, LINES, 3);
+    watchdog_edge = line_edge(slot_edge(base, 2), PROBE_LINES) + 40 * LINE_CYCLES;
+
+    wait_edge(line_edge(slot_edge(base, 1), LAG_LINES + 4));
+    expect_clean("line 0 of lag frame 1 after an extra line fault of lag frame 0 without TLAST");
+    must = fit_status(c, 0) | status_bits(LAG_FAULT);
+    check_fit("lag frame 1 after an extra line fault of lag frame 0", fit_fitted[c][0], must, 32'd0);
+    wait_edge(line_edge(slot_edge(base, 2), LAG_LINES + 4));
+    expect_clean("line 0 of lag frame 2 after lag frame 1 faulted in line 40 and stopped in line 60");
+    must |= fit_status(c, 1);
+    check_fit("lag frame 2 after lag frame 1 faulted and stopped", fit_fitted[c][1], must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  // lead frame 0 of 480 lines at 800-cycle lines and lead frame 1 five cycles after its last TLAST, so that
+  // the lag replay starts frame 1 after exactly four idle cycles. Lag lines 0 to 3 of frame 1 must be
+  // corrected from beat 0, without ROW_MISSING
+  task automatic test_lag_four_idle();
+    int c;
+    longint base;
+    longint next;
+    diagnose = 1'b1;
+    c = load_case("stray");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base = edge_now() + 2000;
+    next = line_edge(base, LINES - 1) + BEATS - 1 + 5;
+    lead_slot(base, c, 0, 0);
+    lead_slot(next, c, 1, 0, FAULT_NONE, 0, 0, LINE_CYCLES, PROBE_LINES - 1);
+    lag_slot(base, c, 0, EXP_CORR, get_map(c, 0), 0, 0);
+    lag_slot(next, c, 1, EXP_CORR, get_map(c, 1), 0, 0, FAULT_NONE, 0, 0, LINES, 3);
+    watchdog_edge = line_edge(next, PROBE_LINES) + 40 * LINE_CYCLES;
+
+    wait_edge(line_edge(next, LAG_LINES + 4));
+    expect_clean("line 0 of lag frame 1 four idle cycles after the TLAST of lag line 479");
+    check_fit("lag frame 1 four idle cycles after lag frame 0", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  // rows 105 to 119 of a whole frame fall due on the cadence whatever lead TUSER follows its line 479, a row
+  // whose oldest input slot the next frame writes while it runs is either exact or abandoned, and the fit of
+  // a frame ends before row 0 of the next one clears it
+
+  localparam int TAIL_FIRST = 105;
+  localparam int BIN_ROW_EDGE = 5;
+  localparam int CADENCE_CYCLES = 3200;
+  localparam int ROW_START_EDGE = 2;
+  localparam int ROW_WRITE_FIRST = 2723;
+  localparam int ROW_WRITE_LAST = 2725;
+  localparam int FIT_END_CYCLES = 50771;
+  localparam int ROW0_DUE_LINE = 63;
+  localparam int READ_MARGIN = 6;
+  localparam int SHORT_PERIOD = 720;
+  localparam int DRAIN_PERIOD = 760;
+  // the fit of the frame on 700-cycle lines must end before row 0 of the frame after the pause falls due
+  localparam int SETTLE_CYCLES = 12000;
+  localparam int NEXT_LEAD_LINES = 90;
+  localparam int NEXT_LAG_LINES = 14;
+
+  localparam int TAIL_WRITTEN = 0;
+  localparam int TAIL_ABSENT = 1;
+  localparam int TAIL_EITHER = 2;
+
+  longint tail_ready_first [ROWS];
+  longint tail_ready_last [ROWS];
+  int tail_state [ROWS];
+  int tail_map;
+  int tail_from_line;
+  string tail_check;
+  bit tail_armed = 1'b0;
+  bit tail_on = 1'b0;
+  int tail_y;
+  int tail_x;
+  longint tail_line_start;
+  bit tail_ring_valid [RING];
+  int tail_ring_y [RING];
+  int tail_ring_x [RING];
+  longint tail_ring_start [RING];
+  logic [31:0] tail_ring_lag [RING];
+  int tail_beats = 0;
+  int tail_open_beats = 0;
+  int tail_mismatches = 0;
+  longint tail_first_mismatch = 0;
+
+  function automatic longint paced_edge(longint base, int line, int period);
+    return base + longint'(line) * period;
+  endfunction
+
+  // lag lines LAG_LINES behind the lead lines at the same period; lines from timed_from on are left to the
+  // tail check
+  function automatic void paced_lag_frame(longint base, int c, int frame, int period, int map, int timed_from,
+                                          int last = LINES - 1);
+    for (int y = 0; y <= last; y++)
+      push_lag(make_line(paced_edge(base, y + LAG_LINES, period), c, frame, y, (y >= timed_from) ? EXP_ANY : EXP_CORR,
+                         map, 0, 0));
+  endfunction
+
+  // rows 105 to 119 of the frame whose line 479 ends at edge tlast. Bin row q-103 of the next frame, written in
+  // its line 4q-409, takes the slot of bin row q-15, so a row still running then may be abandoned instead,
+  // and one not started when row 0 of the next frame falls due is abandoned
+  function automatic void plan_tail(longint tlast, longint next_base, int period);
+    longint start;
+    longint row0_due;
+    row0_due = paced_edge(next_base, ROW0_DUE_LINE, period) + BEATS - 1 + BIN_ROW_EDGE;
+    for (int q = 0; q < ROWS; q++) tail_state[q] = TAIL_WRITTEN;
+    for (int q = TAIL_FIRST; q < ROWS; q++) begin
+      start = tlast + BIN_ROW_EDGE + longint'(q - TAIL_FIRST + 1) * CADENCE_CYCLES + ROW_START_EDGE;
+      tail_ready_first[q] = start + ROW_WRITE_FIRST + 1;
+      tail_ready_last[q] = start + ROW_WRITE_LAST + 1;
+      if (paced_edge(next_base, 4 * (q - 103) + 3, period) < tail_ready_last[q]) tail_state[q] = TAIL_EITHER;
+      if (start > row0_due) tail_state[q] = TAIL_ABSENT;
+    end
+  endfunction
+
+  // 1 when the line starting at edge start reads column c of row r after the row's last write, 0 before it, and
+  // 2 near it. Columns 0 and 1 are read before the line and again while missing, up to beat 9, their last use
+  function automatic int tail_seen(int r, int c, longint start, bit absent);
+    longint read_first;
+    longint read_last;
+    if (absent) return 0;
+    if (r < TAIL_FIRST) return 1;
+    read_first = (c < 2) ? start : start + 4 * c - 7;
+    read_last = (c < 2) ? start + 9 : read_first;
+    if (read_first - READ_MARGIN >= tail_ready_last[r]) return 1;
+    if (read_last + READ_MARGIN < tail_ready_first[r]) return 0;
+    return 2;
+  endfunction
+
+  function automatic bit tail_value(int y, int x, longint start, logic [31:0] lag, bit absent0, bit absent1,
+                                    output logic [31:0] value);
+    int r;
+    int d;
+    int c;
+    int e;
+    int rows [2];
+    int columns [2];
+    int row_weight [2];
+    int column_weight [2];
+    bit absent [2];
+    int seen [2][2];
+    int sum;
+    int result [2];
+    r = ((y + 6) >> 2) - 2;
+    d = (y - 2) - 4 * r;
+    c = ((x + 6) >> 2) - 2;
+    e = (x - 2) - 4 * c;
+    rows[0] = clamp(r, ROWS - 1);
+    rows[1] = clamp(r + 1, ROWS - 1);
+    columns[0] = clamp(c, COLUMNS - 1);
+    columns[1] = clamp(c + 1, COLUMNS - 1);
+    row_weight[0] = 7 - 2 * d;
+    row_weight[1] = 2 * d + 1;
+    column_weight[0] = 7 - 2 * e;
+    column_weight[1] = 2 * e + 1;
+    absent[0] = absent0;
+    absent[1] = absent1;
+    for (int k = 0; k < 2; k++)
+      for (int j = 0; j < 2; j++) begin
+        seen[k][j] = tail_seen(rows[k], columns[j], start, absent[k]);
+        if (seen[k][j] == 2) return 1'b0;
+      end
+    for (int q = 0; q < 2; q++) begin
+      sum = 0;
+      for (int k = 0; k < 2; k++)
+        for (int j = 0; j < 2; j++)
+          if (seen[k][j] == 1) sum += row_weight[k] * column_weight[j] * stray_part(tail_map, rows[k], columns[j], q[0]);
+      result[q] = sat16((q == 0 ? int'($signed(lag[15:0])) : int'($signed(lag[31:16]))) - round6(sum));
+    end
+    value = {result[1][15:0], result[0][15:0]};
+    return 1'b1;
+  endfunction
+
+  function automatic bit tail_allows(int r, bit absent);
+    if (tail_state[r] == TAIL_EITHER) return 1'b1;
+    return absent == (tail_state[r] == TAIL_ABSENT);
+  endfunction
+
+  // a row that may be abandoned is decided by the first beat that tells the two apart, and holds for the frame
+  function automatic void check_tail_beat(longint e, int i);
+    int y;
+    int x;
+    int r;
+    int rows [2];
+    bit fits_written [2];
+    bit fits_absent [2];
+    bit matched;
+    bit open;
+    bit found;
+    logic [31:0] value;
+    logic [31:0] expected;
+    y = tail_ring_y[i];
+    x = tail_ring_x[i];
+    r = ((y + 6) >> 2) - 2;
+    rows[0] = clamp(r, ROWS - 1);
+    rows[1] = clamp(r + 1, ROWS - 1);
+    fits_written[0] = 1'b0;
+    fits_written[1] = 1'b0;
+    fits_absent[0] = 1'b0;
+    fits_absent[1] = 1'b0;
+    matched = 1'b0;
+    open = 1'b0;
+    found = 1'b0;
+    expected = '0;
+    for (int v = 0; v < 4; v++) begin
+      bit defined;
+      if (rows[0] == rows[1] && v[0] != v[1]) continue;
+      if (!tail_allows(rows[0], v[0]) || !tail_allows(rows[1], v[1])) continue;
+      defined = tail_value(y, x, tail_ring_start[i], tail_ring_lag[i], v[0], v[1], value);
+      if (defined && !found) begin
+        expected = value;
+        found = 1'b1;
+      end
+      if (defined && value !== out_tdata) continue;
+      if (!defined) open = 1'b1;
+      matched = 1'b1;
+      for (int k = 0; k < 2; k++) begin
+        if (v[k]) fits_absent[k] = 1'b1;
+        else fits_written[k] = 1'b1;
+      end
+    end
+    tail_beats++;
+    if (open) tail_open_beats++;
+    if (!matched) begin
+      tail_mismatches++;
+      if (tail_mismatches == 1) tail_first_mismatch = e;
+      if (tail_mismatches <= 5)
+        $display("MISMATCH at pixel cycle %0d: lag frame y %0d x %0d: out %h, expected %h (lag %h), rows %0d and %0d",
+                 e, y, x, out_tdata, expected, tail_ring_lag[i], rows[0], rows[1]);
+      return;
+    end
+    for (int k = 0; k < 2; k++) begin
+      if (tail_state[rows[k]] != TAIL_EITHER || fits_written[k] == fits_absent[k]) continue;
+      tail_state[rows[k]] = fits_absent[k] ? TAIL_ABSENT : TAIL_WRITTEN;
+      note($sformatf("%s: row %0d %s, seen at lag line %0d beat %0d", tail_check, rows[k],
+                     fits_absent[k] ? "abandoned" : "written", y, x));
+    end
+  endfunction
+
+  always @(posedge pix_clk) begin
+    longint e;
+    int i;
+    e = pix_edges;
+    if (e >= LATENCY) begin
+      i = int'((e - LATENCY) % RING);
+      if (tail_ring_valid[i]) begin
+        tail_ring_valid[i] = 1'b0;
+        if (out_tvalid === 1'b1) check_tail_beat(e, i);
+      end
+    end
+    if (tail_mismatches > 0 && (tail_mismatches >= 5 || e > tail_first_mismatch + 200))
+      fail($sformatf("%s: %0d beats differ from the rows that the cadence has written, from pixel cycle %0d",
+                     tail_check, tail_mismatches, tail_first_mismatch));
+    if (pix_rst_n === 1'b1 && lag_tvalid === 1'b1) begin
+      if (lag_tuser === 1'b1) begin
+        tail_on = tail_armed;
+        tail_armed = 1'b0;
+        tail_y = 0;
+        tail_x = 0;
+      end
+      if (tail_on) begin
+        if (tail_x == 0) tail_line_start = e;
+        if (tail_y >= tail_from_line) begin
+          i = int'(e % RING);
+          tail_ring_valid[i] = 1'b1;
+          tail_ring_y[i] = tail_y;
+          tail_ring_x[i] = tail_x;
+          tail_ring_start[i] = tail_line_start;
+          tail_ring_lag[i] = lag_tdata;
+        end
+        tail_x++;
+        if (lag_tlast === 1'b1) begin
+          tail_x = 0;
+          tail_y++;
+          if (tail_y == LINES) tail_on = 1'b0;
+        end
+      end
+    end
+  end
+
+  function automatic string tail_rows();
+    string text;
+    text = "";
+    for (int q = TAIL_FIRST; q < ROWS; q++)
+      text = {text, $sformatf(" %0d%s", q, (tail_state[q] == TAIL_ABSENT) ? "a" : (tail_state[q] == TAIL_EITHER) ? "?" : "")};
+    return text;
+  endfunction
+
+  // lead frame 0 has 480 lines, and frame 1 opens two idle cycles after its line 479. Frame 1 has 520 lines,
+  // and a lead TUSER with TLAST (frame x) follows its line 479 at once. Frame 2 opens 416,000 cycles after
+  // frame 1. The lag stream replays frames 0, 1 and x 72 lines later, frames 1 and x a little later still, so
+  // that each lag TUSER finds four idle cycles after the TLAST before it
+  task automatic test_tuser_tail();
+    int c;
+    longint base [3];
+    longint tlast [2];
+    logic [31:0] must;
+    c = load_case("tuser_tail");
+    if (case_frames[c] < 2) fail("case tuser_tail must have two frames");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base[0] = edge_now() + 2000;
+    tlast[0] = line_edge(base[0], LINES - 1) + BEATS - 1;
+    base[1] = tlast[0] + 3;
+    tlast[1] = line_edge(base[1], LINES - 1) + BEATS - 1;
+    base[2] = slot_edge(base[1], 1);
+    lead_slot(base[0], c, 0, 0);
+    lead_slot(base[1], c, 1, 0);
+    push_lead(tuser_last_beat(tlast[1] + 1, c, 1, EXP_IDLE));
+    lead_slot(base[2], c, 2, 0, FAULT_NONE, 0, 0, LINE_CYCLES, 39);
+    lag_slot(base[0], c, 0, EXP_CORR, get_map(c, 0), 0, 0);
+    lag_slot(base[1] + 2, c, 1, EXP_CORR, get_map(c, 1), 0, 0);
+    push_lag(tuser_last_beat(tlast[1] + 1 + LAG_LINES * LINE_CYCLES + 6, c, 1, EXP_PASS));
+    watchdog_edge = line_edge(base[2], 60);
+
+    wait_edge(tlast[0] + FIT_END_CYCLES + 38);
+    check_fit("frame 1 two idle cycles after line 479 of frame 0", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+    wait_edge(line_edge(base[1], 500));
+    must = fit_status(c, 0) | status_bits(LEAD_FAULT);
+    check_fit("TUSER with TLAST right after line 479 of frame 1", fit_fitted[c][0], must, 32'd0);
+    wait_edge(line_edge(base[2], 32));
+    must = fit_status(c, 1) | status_bits(LEAD_FAULT, ROW_ABANDONED, LAG_FAULT);
+    check_fit("fit of frame 1 after lag frame 1", fit_fitted[c][1], must, 32'd0);
+    wait_edge(line_edge(base[2], 40));
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  // a frame on 700-cycle lines gives the scale, and frame 1 follows after a pause. Frame 1 has 480 lines of
+  // period cycles, frame 2 opens where its line 480 would start, and the lag stream runs 72 such lines
+  // behind. Lag lines 418 to 479 of frame 1 read rows 105 to 119 as the cadence writes them, and lag lines 0
+  // to 13 of frame 2 are corrected with the scale that row 0 of frame 2 takes
+  task automatic run_short_blank(string name, int period, bit fit_stands);
+    int c;
+    longint base [3];
+    longint tlast;
+    logic [31:0] must;
+    c = load_case(name);
+    if (case_frames[c] < 3 || case_from[c] >= 0) fail($sformatf("case %s must have three frames of one taps set", name));
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base[0] = edge_now() + 2000;
+    base[1] = paced_edge(base[0], LINES, WARM_PERIOD) + SETTLE_CYCLES;
+    base[2] = paced_edge(base[1], LINES, period);
+    tlast = paced_edge(base[1], LINES - 1, period) + BEATS - 1;
+    lead_slot(base[0], c, 0, 0, FAULT_NONE, 0, 0, WARM_PERIOD);
+    lead_slot(base[1], c, 1, 0, FAULT_NONE, 0, 0, period);
+    lead_slot(base[2], c, 2, 0, FAULT_NONE, 0, 0, period, NEXT_LEAD_LINES - 1);
+    paced_lag_frame(base[1], c, 1, period, get_map(c, 1), 4 * TAIL_FIRST - 2);
+    paced_lag_frame(base[2], c, 2, period, get_map(c, 2), LINES, NEXT_LAG_LINES - 1);
+    plan_tail(tlast, base[2], period);
+    tail_map = get_map(c, 1);
+    tail_from_line = 4 * TAIL_FIRST - 2;
+    tail_check = $sformatf("lag lines %0d to %0d of frame 1 on %0d-cycle lines", tail_from_line, LINES - 1, period);
+    tail_armed = 1'b1;
+    note($sformatf("rows on the cadence (a abandoned, ? either):%s", tail_rows()));
+    watchdog_edge = paced_edge(base[2], NEXT_LEAD_LINES + 20, period);
+
+    wait_edge(paced_edge(base[1], 70, period));
+    check_fit("fit of the frame on 700-cycle lines", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+    if (fit_stands) begin
+      wait_edge(paced_edge(base[2], 70, period));
+      must = fit_status(c, 1) | status_bits(ROW_MISSING);
+      check_fit($sformatf("fit of frame 1 on %0d-cycle lines, row 0 of frame 2 waiting for the engine", period),
+                fit_fitted[c][1], must, 32'd0);
+    end
+    wait_edge(paced_edge(base[1], LINES + LAG_LINES, period) + 40);
+    if (tail_beats != (LINES - tail_from_line) * BEATS)
+      fail($sformatf("%s: %0d beats checked, expected %0d", tail_check, tail_beats, (LINES - tail_from_line) * BEATS));
+    note($sformatf("%s: %0d beats checked, %0d near a row's last write; rows:%s", tail_check, tail_beats,
+                   tail_open_beats, tail_rows()));
+    must = fit_status(c, 1) | status_bits(ROW_MISSING);
+    if (!fit_stands) must |= status_bits(ROW_ABANDONED);
+    check_fit(tail_check, fit_fitted[c][1], must, 32'd0);
+    wait_edge(paced_edge(base[2], NEXT_LEAD_LINES + 1, period));
+    check_fit("lag lines 0 to 13 of frame 2", fit_fitted[c][1], must, 32'd0);
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
+  task automatic test_short_blank();
+    run_short_blank("short_blank", SHORT_PERIOD, 1'b0);
+  endtask
+
+  task automatic test_fit_drain();
+    run_short_blank("fit_drain", DRAIN_PERIOD, 1'b1);
+  endtask
+
+  localparam int BOUND_PERIOD = 750;
+  localparam int BOUND_DELAY = 23;
+  localparam int ROW_FOLLOW = 2721;
+
+  // lead frame 0 at nominal timing, frame 1 416,000 cycles later on 750-cycle lines without blanking, and
+  // frame 2 23 cycles after line 480 of frame 1 would start, so that row 0 of frame 2 falls due 23 cycles
+  // after row 119 of frame 1. The lag stream replays frame 0 57,600 cycles later and frames 1 and 2 72 of
+  // their lines later. The fit of frame 1 must stand, and row 0 of frame 2 must wait only for row 119
+  task automatic test_row0_bound();
+    int c;
+    longint base [3];
+    longint tlast;
+    longint row119_due;
+    longint row0_due;
+    longint lag_end_edge;
+    int lowest;
+    logic [31:0] must;
+    logic [31:0] data;
+    diagnose = 1'b1;
+    c = load_case("stray");
+    if (case_frames[c] < 3 || case_from[c] >= 0) fail("case stray must have three frames of one taps set");
+    bring_up(1'b0);
+    program_taps(c, 1'b0);
+    commit();
+    base[0] = edge_now() + 2000;
+    base[1] = slot_edge(base[0], 1);
+    tlast = paced_edge(base[1], LINES - 1, BOUND_PERIOD) + BEATS - 1;
+    base[2] = paced_edge(base[1], LINES, BOUND_PERIOD) + BOUND_DELAY;
+    row119_due = tlast + BIN_ROW_EDGE + longint'(ROWS - TAIL_FIRST) * CADENCE_CYCLES;
+    row0_due = paced_edge(base[2], ROW0_DUE_LINE, BOUND_PERIOD) + BEATS - 1 + BIN_ROW_EDGE;
+    if (row0_due - row119_due != BOUND_DELAY)
+      fail($sformatf("bench: row 0 of frame 2 due %0d cycles after row 119 of frame 1", row0_due - row119_due));
+    lowest = int'(row119_due + ROW_START_EDGE + ROW_FOLLOW + ROW_WRITE_FIRST - row0_due);
+    lead_slot(base[0], c, 0, 0);
+    lead_slot(base[1], c, 1, 0, FAULT_NONE, 0, 0, BOUND_PERIOD);
+    lead_slot(base[2], c, 2, 0, FAULT_NONE, 0, 0, BOUND_PERIOD, ROW0_DUE_LINE);
+    lag_slot(base[0], c, 0, EXP_CORR, get_map(c, 0), 0, 0);
+    paced_lag_frame(base[1], c, 1, BOUND_PERIOD, get_map(c, 1), 4 * TAIL_FIRST - 2);
+    paced_lag_frame(base[2], c, 2, BOUND_PERIOD, get_map(c, 2), LINES, 1);
+    plan_tail(tlast, base[2], BOUND_PERIOD);
+    tail_map = get_map(c, 1);
+    tail_from_line = 4 * TAIL_FIRST - 2;
+    tail_check = $sformatf("lag lines %0d to %0d of frame 1 on %0d-cycle lines", tail_from_line, LINES - 1, BOUND_PERIOD);
+    lag_end_edge = paced_edge(base[2], LAG_LINES + 1, BOUND_PERIOD) + BEATS - 1;
+    watchdog_edge = lag_end_edge + 20 * LINE_CYCLES;
+    note($sformatf("row 119 of frame 1 due at %0d, row 0 of frame 2 at %0d; rows on the cadence (a abandoned, ? either):%s",
+                   row119_due, row0_due, tail_rows()));
+
+    // lag frame 1 arms the tail check, lag frame 0 must not
+    wait_edge(line_edge(base[0], LAG_LINES + LINES - 1) + BEATS + LATENCY);
+    expect_clean("lag frame 0 at nominal timing");
+    tail_armed = 1'b1;
+    check_fit("fit of frame 0 at nominal timing", fit_fitted[c][0], fit_status(c, 0), 32'd0);
+
+    wait_edge(paced_edge(base[1], LINES + LAG_LINES - 1, BOUND_PERIOD) + BEATS + LATENCY);
+    expect_clean($sformatf("lag lines 0 to %0d of frame 1 on %0d-cycle lines", tail_from_line - 1, BOUND_PERIOD));
+    if (tail_beats != (LINES - tail_from_line) * BEATS)
+      fail($sformatf("%s: %0d beats checked, expected %0d", tail_check, tail_beats, (LINES - tail_from_line) * BEATS));
+    note($sformatf("%s: %0d beats checked, %0d near a row's last write; rows:%s", tail_check, tail_beats,
+                   tail_open_beats, tail_rows()));
+    must = fit_status(c, 1) | status_bits(ROW_MISSING);
+    check_fit($sformatf("fit of frame 1 with row 0 of frame 2 due %0d cycles after its row 119", BOUND_DELAY),
+              fit_fitted[c][1], must, 32'd0);
+    read_row_cycles(data);
+    if (data < lowest || data >= ROW_FOLLOW + ROW_WRITE_LAST)
+      fail($sformatf("ROW_CYCLES %0d with row 0 of frame 2 due %0d cycles after row 119 of frame 1, expected %0d to %0d",
+                     data, BOUND_DELAY, lowest, ROW_FOLLOW + ROW_WRITE_LAST - 1));
+
+    wait_edge(lag_end_edge + LATENCY + 1);
+    expect_clean("lag lines 0 and 1 of frame 2, from row 0 scaled by the fit of frame 1");
+    if (!streams_idle()) fail("streams still running at the end");
+  endtask
+
   // each run is a process of its own, so that the simulator builds its code separately
   bit started = 1'b0;
-  string known [9] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last"};
+  string known [16] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late", "gaps", "tuser_last",
+                         "apb_reset_hold", "lag_fault_open", "lag_four_idle", "tuser_tail", "short_blank", "fit_drain",
+                         "row0_bound"};
 
   task automatic finish_run();
     repeat (12) @(posedge pix_clk);
@@ -2858,5 +3489,61 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "apb_reset_hold") begin
+      test_apb_reset_hold();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "lag_fault_open") begin
+      test_lag_fault_open();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "lag_four_idle") begin
+      test_lag_four_idle();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "tuser_tail") begin
+      test_tuser_tail();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "short_blank") begin
+      test_short_blank();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "fit_drain") begin
+      test_fit_drain();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "row0_bound") begin
+      test_row0_bound();
+      finish_run();
+    end
+  end
 
 endmodule
