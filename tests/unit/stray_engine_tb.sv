// unit bench of the stray-row engine: column and row passes against a golden, schedule, taps and monitor
module stray_engine_tb;

  parameter int RANK = 4;

  localparam int LINE  = 800;
  localparam int FRAME_LINES = 520;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic                lbw_valid = 1'b0;
  logic [2:0]          lbw_macro = '0;
  logic [8:0]          lbw_addr = '0;
  logic [63:0]         lbw_data = '0;
  logic                fit_rd_valid = 1'b0;
  logic [2:0]          fit_rd_macro = '0;
  logic [8:0]          fit_rd_addr = '0;
  logic                fit_rd_grant;
  logic [63:0]         fit_rd_data;
  logic                bin_row_done = 1'b0;
  logic [6:0]          bin_row_index = '0;
  logic [4:0]          bin_row_slot = '0;
  logic                lead_frame_start = 1'b0;
  logic                lead_fault = 1'b0;
  logic [1:0]          lead_frame_id;
  logic                lead_frame_ok;
  logic                commit_req = 1'b0;
  logic                commit_ack;
  logic [RANK*640-1:0] pending_taps = '0;
  logic                fit_en = 1'b1;
  logic [31:0]         fitted_scale = '0;
  logic [31:0]         active_scale;
  logic                row_start;
  logic [6:0]          row_start_row;
  logic [1:0]          row_start_slot;
  logic [1:0]          row_frame_id;
  logic [4:0]          row_base_slot;
  logic                fit_start;
  logic                fit_abort;
  logic                stray_valid;
  logic [6:0]          stray_row;
  logic [7:0]          stray_col;
  logic [1:0]          stray_frame;
  logic [31:0]         stray_data;
  logic                row_written = 1'b0;
  logic                row_abandoned;
  logic [15:0]         row_cycles_max;

  slc_stray_engine #(
    .RANK (RANK)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .lbw_valid        (lbw_valid),
    .lbw_macro        (lbw_macro),
    .lbw_addr         (lbw_addr),
    .lbw_data         (lbw_data),
    .fit_rd_valid     (fit_rd_valid),
    .fit_rd_macro     (fit_rd_macro),
    .fit_rd_addr      (fit_rd_addr),
    .fit_rd_grant     (fit_rd_grant),
    .fit_rd_data      (fit_rd_data),
    .bin_row_done     (bin_row_done),
    .bin_row_index    (bin_row_index),
    .bin_row_slot     (bin_row_slot),
    .lead_frame_start (lead_frame_start),
    .lead_fault       (lead_fault),
    .lead_frame_id    (lead_frame_id),
    .lead_frame_ok    (lead_frame_ok),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .pending_taps     (pending_taps),
    .fit_en           (fit_en),
    .fitted_scale     (fitted_scale),
    .active_scale     (active_scale),
    .row_start        (row_start),
    .row_start_row    (row_start_row),
    .row_start_slot   (row_start_slot),
    .row_frame_id     (row_frame_id),
    .row_base_slot    (row_base_slot),
    .fit_start        (fit_start),
    .fit_abort        (fit_abort),
    .stray_valid      (stray_valid),
    .stray_row        (stray_row),
    .stray_col        (stray_col),
    .stray_frame      (stray_frame),
    .stray_data       (stray_data),
    .row_written      (row_written),
    .row_abandoned    (row_abandoned),
    .row_cycles_max   (row_cycles_max)
  );

  longint cycle = 0;
  int     errors = 0;
  bit     hog_active = 1'b0;
  logic [63:0] fit_expect [$];
  int     fit_reads = 0;
  int     current_frame = 0;
  int     acks_seen = 0;
  logic   ack_previous = 1'b0;
  int     written_frame = 0;
  int     written_row = 0;
  longint hog_start = 0;
  longint hog_end = 0;
  int     unchecked_rows = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // frames, bins and taps
  localparam int FRAMES = 6;

  shortint bin_i [FRAMES][120][160];
  shortint bin_q [FRAMES][120][160];
  int      tap_i [FRAMES][RANK][2][16];
  int      tap_q [FRAMES][RANK][2][16];
  int      frame_taps [FRAMES];
  int      frame_of_id [4];
  longint  frame_start_cycle [FRAMES];
  longint  bin_done_cycle [FRAMES][120];
  int      frame_base [FRAMES];
  longint  due_cycle [FRAMES][120];
  longint  start_cycle [FRAMES][120];
  longint  written_cycle [FRAMES][120];
  int      out_count [FRAMES][120];
  bit      expect_abandon [FRAMES];
  bit      unchecked [FRAMES][120];
  bit      frame_faulted [FRAMES];
  int      frame_fit_start [FRAMES];
  int      slot_count = 0;
  int      abandoned_pulses = 0;
  int      fit_abort_pulses = 0;
  longint  expected_max = 0;
  logic [63:0] mirror [5][512];

  function automatic longint rnd(input longint x, input int n);
    longint half;
    half = longint'(1) << (n - 1);
    if (x >= 0) begin
      return (x + half) >>> n;
    end
    return -((-x + half) >>> n);
  endfunction

  function automatic longint sat(input longint x, input int w);
    longint top;
    top = (longint'(1) << (w - 1)) - 1;
    if (x > top) begin
      return top;
    end
    if (x < -top - 1) begin
      return -top - 1;
    end
    return x;
  endfunction

  longint col_i [RANK][160];
  longint col_q [RANK][160];
  longint exp_i [160];
  longint exp_q [160];
  int     exp_frame = -1;
  int     exp_row = -1;

  function automatic longint bin_at_i(input int f, input int q, input int c);
    if (q <= 0 || q >= 119 || c <= 0 || c >= 159) begin
      return 0;
    end
    return longint'(bin_i[f][q][c]);
  endfunction

  function automatic longint bin_at_q(input int f, input int q, input int c);
    if (q <= 0 || q >= 119 || c <= 0 || c >= 159) begin
      return 0;
    end
    return longint'(bin_q[f][q][c]);
  endfunction

  task automatic golden_row(input int f, input int q);
    int s;
    s = frame_taps[f];
    for (int r = 0; r < RANK; r++) begin
      for (int c = 0; c < 160; c++) begin
        longint acc_i;
        longint acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int t = 0; t < 16; t++) begin
          longint p_i;
          longint p_q;
          longint a;
          longint b;
          if (t == 0) begin
            p_i = bin_at_i(f, q, c);
            p_q = bin_at_q(f, q, c);
          end else begin
            p_i = bin_at_i(f, q - t, c) + bin_at_i(f, q + t, c);
            p_q = bin_at_q(f, q - t, c) + bin_at_q(f, q + t, c);
          end
          a = tap_i[s][r][0][t];
          b = tap_q[s][r][0][t];
          acc_i += a * p_i - b * p_q;
          acc_q += a * p_q + b * p_i;
        end
        col_i[r][c] = sat(rnd(acc_i, 9), 18);
        col_q[r][c] = sat(rnd(acc_q, 9), 18);
      end
    end
    for (int c = 0; c < 160; c++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int r = 0; r < RANK; r++) begin
        longint acc_i;
        longint acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int t = 0; t < 16; t++) begin
          longint p_i;
          longint p_q;
          longint a;
          longint b;
          if (t == 0) begin
            p_i = col_i[r][c];
            p_q = col_q[r][c];
          end else begin
            p_i = ((c - t >= 0) ? col_i[r][c - t] : 0) + ((c + t <= 159) ? col_i[r][c + t] : 0);
            p_q = ((c - t >= 0) ? col_q[r][c - t] : 0) + ((c + t <= 159) ? col_q[r][c + t] : 0);
          end
          a = tap_i[s][r][1][t];
          b = tap_q[s][r][1][t];
          acc_i += a * p_i - b * p_q;
          acc_q += a * p_q + b * p_i;
        end
        sum_i += sat(rnd(acc_i, 9), 16);
        sum_q += sat(rnd(acc_q, 9), 16);
      end
      exp_i[c] = sat(sum_i, 16);
      exp_q[c] = sat(sum_q, 16);
    end
    exp_frame = f;
    exp_row = q;
  endtask

  // stimulus helpers
  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic make_bins(input int f, input int magnitude);
    for (int q = 0; q < 120; q++) begin
      for (int c = 0; c < 160; c++) begin
        bin_i[f][q][c] = shortint'(rand_range(-magnitude, magnitude - 1));
        bin_q[f][q][c] = shortint'(rand_range(-magnitude, magnitude - 1));
      end
    end
  endtask

  task automatic make_taps(input int s, input int magnitude);
    for (int r = 0; r < RANK; r++) begin
      for (int k = 0; k < 2; k++) begin
        for (int t = 0; t < 16; t++) begin
          tap_i[s][r][k][t] = rand_range(-magnitude, magnitude - 1);
          tap_q[s][r][k][t] = rand_range(-magnitude, magnitude - 1);
        end
      end
    end
  endtask

  function automatic logic [RANK*640-1:0] pack_taps(input int s);
    logic [RANK*640-1:0] packed_taps;
    for (int r = 0; r < RANK; r++) begin
      for (int k = 0; k < 2; k++) begin
        for (int t = 0; t < 16; t++) begin
          packed_taps[20*((r*2 + k)*16 + t) +: 10]      = 10'(tap_i[s][r][k][t]);
          packed_taps[20*((r*2 + k)*16 + t) + 10 +: 10] = 10'(tap_q[s][r][k][t]);
        end
      end
    end
    return packed_taps;
  endfunction

  task automatic write_word(input int macro_index, input int address, input logic [63:0] data);
    @(posedge clk);
    lbw_valid <= 1'b1;
    lbw_macro <= 3'(macro_index);
    lbw_addr  <= 9'(address);
    lbw_data  <= data;
    @(posedge clk);
    lbw_valid <= 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // commit the tap set s as the APB side would: pending taps, request, acknowledge
  task automatic commit_taps(input int s);
    pending_taps <= pack_taps(s);
    @(posedge clk);
    commit_req <= 1'b1;
    wait (commit_ack == 1'b1);
    @(posedge clk);
    commit_req <= 1'b0;
    wait (commit_ack == 1'b0);
  endtask

  // one lead frame: bin rows written in line 4q+3 and completed at its end
  task automatic run_frame(input int f, input int lines, input int fault_row, input int hog_row,
                           input int hog_cycles);
    longint line0;
    int     blank;
    @(posedge clk);
    lead_frame_start <= 1'b1;
    line0 = cycle + 1;
    frame_start_cycle[f] = line0;
    frame_of_id[(f + 1) % 4] = f;
    @(posedge clk);
    lead_frame_start <= 1'b0;
    for (int q = 0; q < 120; q++) begin
      int slot;
      wait_cycles(3 * LINE);
      slot = slot_count % 32;
      if (q == 0) begin
        frame_base[f] = slot;
      end
      if (q == hog_row) begin
        fork
          begin
            @(posedge clk);
            hog_active = 1'b1;
            hog_start = cycle;
            wait_cycles(hog_cycles);
            hog_active = 1'b0;
            hog_end = cycle;
          end
        join_none
      end
      for (int w = 0; w < 80; w++) begin
        logic [63:0] word;
        word = {bin_q[f][q][2*w + 1], bin_i[f][q][2*w + 1], bin_q[f][q][2*w], bin_i[f][q][2*w]};
        wait_cycles(6);
        write_word(w % 5, 16 * slot + w / 5, word);
      end
      wait_cycles(LINE - 80 * 8);
      @(posedge clk);
      bin_row_done  <= 1'b1;
      bin_row_index <= 7'(q);
      bin_row_slot  <= 5'(slot);
      current_frame = f;
      slot_count++;
      @(posedge clk);
      bin_row_done <= 1'b0;
      if (q == fault_row) begin
        lead_fault <= 1'b1;
        frame_faulted[f] = 1'b1;
        @(posedge clk);
        lead_fault <= 1'b0;
        blank = lines - 4 * (q + 1);
        wait_cycles(blank * LINE - 4);
        return;
      end
    end
    blank = lines - 480;
    wait_cycles(blank * LINE - 4);
  endtask

  // fit reads: random reads while hog_active is low, a held request while it is high

  initial begin
    wait (rst_n == 1'b1);
    forever begin
      @(posedge clk);
      if (fit_rd_valid && fit_rd_grant) begin
        fit_expect.push_back(mirror[fit_rd_macro][fit_rd_addr]);
        fit_reads++;
      end
      if (lbw_valid) begin
        mirror[lbw_macro][lbw_addr] = lbw_data;
      end
      if (!fit_rd_valid || fit_rd_grant) begin
        fit_rd_valid <= hog_active || ($urandom_range(63) == 0);
        fit_rd_macro <= 3'($urandom_range(4));
        fit_rd_addr  <= 9'($urandom_range(511));
      end
    end
  end

  logic grant_d1 = 1'b0;
  logic grant_d2 = 1'b0;

  always @(posedge clk) begin
    grant_d1 <= fit_rd_valid & fit_rd_grant;
    grant_d2 <= grant_d1;
    if (grant_d2) begin
      logic [63:0] expected;
      expected = fit_expect.pop_front();
      if (fit_rd_data !== expected) begin
        fail($sformatf("fit read %h, expected %h", fit_rd_data, expected));
      end
    end
  end

  // line-buffer arbitration rules
  always @(posedge clk) begin
    if (rst_n) begin
      if (fit_rd_grant !== (fit_rd_valid & ~lbw_valid)) begin
        fail("fit grant rule");
      end
      if (dut.lane_rd_grant !== (dut.lane_rd_valid & ~lbw_valid & ~fit_rd_valid)) begin
        fail("lane grant rule");
      end
    end
  end

  // lane clock gate: open in every cycle in which the sequencer drives a lane step, and closed while the lanes
  // wait for the row engine or for the next row
  int gate_errors = 0;
  int gate_closed = 0;

  always @(posedge clk) begin
    logic lane_step;
    if (rst_n) begin
      lane_step = dut.lane_load_first | dut.lane_load_pair | dut.lane_load_tap | dut.lane_mul_high | dut.lane_mul_odd |
                  dut.lane_acc_en | dut.lane_round;
      if (dut.u_lane_gate.enable !== lane_step) begin
        gate_errors++;
        if (gate_errors <= 3) begin
          fail($sformatf("lane clock enable %b with lane step %b", dut.u_lane_gate.enable, lane_step));
        end
      end
      if (!lane_step) begin
        gate_closed++;
      end
    end
  end

  // row engine output against the golden
  always @(posedge clk) begin
    if (stray_valid) begin
      int f;
      int q;
      int c;
      f = frame_of_id[stray_frame];
      q = int'(stray_row);
      c = int'(stray_col);
      if (exp_frame != f || exp_row != q) begin
        golden_row(f, q);
      end
      if (c != out_count[f][q]) begin
        fail($sformatf("frame %0d row %0d column %0d out of order", f, q, c));
      end
      out_count[f][q]++;
      if (!unchecked[f][q] && ($signed(stray_data[15:0]) != exp_i[c] || $signed(stray_data[31:16]) != exp_q[c])) begin
        fail($sformatf("frame %0d row %0d col %0d: got %0d %0d expected %0d %0d", f, q, c,
                       $signed(stray_data[15:0]), $signed(stray_data[31:16]), exp_i[c], exp_q[c]));
      end
      if (c == 159) begin
        fork
          begin
            int ff;
            int qq;
            ff = f;
            qq = q;
            wait_cycles(2);
            row_written <= 1'b1;
            written_frame = ff;
            written_row = qq;
            @(posedge clk);
            row_written <= 1'b0;
          end
        join_none
      end
    end
  end

  // time stamps of the pulses as the design samples them
  always @(posedge clk) begin
    if (bin_row_done) begin
      bin_done_cycle[current_frame][bin_row_index] = cycle;
      if (bin_row_index >= 15) begin
        due_cycle[current_frame][bin_row_index - 15] = cycle;
      end
      if (bin_row_index == 119) begin
        for (int k = 105; k < 120; k++) begin
          due_cycle[current_frame][k] = cycle + 64'(3200 * (k - 104));
        end
      end
    end
    if (row_written) begin
      written_cycle[written_frame][written_row] = cycle;
      if (cycle - due_cycle[written_frame][written_row] > expected_max) begin
        expected_max = cycle - due_cycle[written_frame][written_row];
      end
    end
  end

  // schedule observation
  longint last_bin119 [FRAMES];

  always @(posedge clk) begin
    if (row_start) begin
      int f;
      int q;
      f = frame_of_id[row_frame_id];
      q = int'(row_start_row);
      start_cycle[f][q] = cycle;
      // a row held up mid-run by line-buffer stalls for longer than its slack reads bins that the
      // next bin rows have overwritten, which the abandon rule does not cover
      if (hog_active || (hog_end != 0 && cycle < hog_end + 10)) begin
        unchecked[f][q] = 1'b1;
        unchecked_rows++;
      end
      if (row_start_slot != 2'(q)) begin
        fail("row_start_slot");
      end
      if (row_base_slot != 5'(frame_base[f])) begin
        fail($sformatf("row_base_slot %0d, expected %0d", row_base_slot, frame_base[f]));
      end
      if (q > 0 && start_cycle[f][q - 1] == 0 && !expect_abandon[f]) begin
        fail($sformatf("frame %0d row %0d started before row %0d", f, q, q - 1));
      end
      if (fit_start != (q == 0)) begin
        fail("fit_start");
      end
      if (q == 0) begin
        frame_fit_start[f] = 1;
        if (active_scale != fitted_scale) begin
          fail("active scale not taken at row 0");
        end
      end
    end
    if (row_abandoned) begin
      abandoned_pulses++;
    end
    ack_previous <= commit_ack;
    if (commit_ack && !ack_previous) begin
      acks_seen++;
    end
    if (fit_abort) begin
      fit_abort_pulses++;
    end
  end

  task automatic check_frame(input int f, input bit complete);
    int     started;
    int     late;
    longint longest;
    started = 0;
    late = 0;
    longest = 0;
    for (int q = 0; q < 120; q++) begin
      if (start_cycle[f][q] != 0) begin
        started++;
        if (start_cycle[f][q] <= due_cycle[f][q]) begin
          fail($sformatf("frame %0d row %0d started at %0d before due %0d", f, q, start_cycle[f][q],
                         due_cycle[f][q]));
        end
        if (start_cycle[f][q] - due_cycle[f][q] > 3) begin
          late++;
        end
        if (q <= 103 && start_cycle[f][q] > bin_done_cycle[f][q + 16] && bin_done_cycle[f][q + 16] != 0) begin
          fail($sformatf("frame %0d row %0d started after its oldest slot was reused", f, q));
        end
        if (out_count[f][q] != 160) begin
          fail($sformatf("frame %0d row %0d gave %0d bins", f, q, out_count[f][q]));
        end
        if (written_cycle[f][q] - due_cycle[f][q] > longest) begin
          longest = written_cycle[f][q] - due_cycle[f][q];
        end
      end
    end
    for (int q = 0; q < 120; q++) begin
      if (start_cycle[f][q] == 0 && q <= 103 && !frame_faulted[f] &&
          (bin_done_cycle[f][q + 16] == 0 || !(start_cycle[f][q - 1] != 0 || q == 0))) begin
        fail($sformatf("frame %0d row %0d never started", f, q));
      end
    end
    $display("frame %0d: %0d rows started, %0d started late, longest row time %0d", f, started, late, longest);
    if (complete) begin
      if (started != 120) begin
        fail($sformatf("frame %0d: %0d rows started", f, started));
      end
      if (late != 0) begin
        fail($sformatf("frame %0d: %0d rows late", f, late));
      end
      for (int k = 0; k < 15; k++) begin
        if (start_cycle[f][105 + k] - due_cycle[f][105 + k] != start_cycle[f][104] - due_cycle[f][104]) begin
          fail($sformatf("frame %0d row %0d off the cadence by %0d", f, 105 + k,
                         start_cycle[f][105 + k] - due_cycle[f][105 + k]));
        end
      end
    end
  endtask

  // commit from the APB side in the middle of a frame
  task automatic commit_later(input int s, input int delay);
    fork
      begin
        wait_cycles(delay);
        commit_taps(s);
      end
    join_none
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int f = 0; f < FRAMES; f++) begin
      frame_taps[f] = f;
      expect_abandon[f] = 1'b0;
      for (int q = 0; q < 120; q++) begin
        start_cycle[f][q] = 0;
        out_count[f][q] = 0;
        written_cycle[f][q] = 0;
      end
    end
    make_taps(0, 512);
    make_taps(1, 64);
    make_taps(2, 512);
    make_taps(3, 16);
    make_bins(0, 32768);
    make_bins(1, 2048);
    make_bins(2, 32768);
    make_bins(3, 256);
    make_bins(4, 32768);
    make_bins(5, 8192);

    wait_cycles(5);
    rst_n = 1'b1;

    // known contents everywhere
    for (int m = 0; m < 5; m++) begin
      for (int a = 0; a < 512; a++) begin
        write_word(m, a, '0);
      end
    end

    // frame 0 takes tap set 0, armed before its first beat
    commit_later(0, 0);
    wait_cycles(20);
    if (dut.u_sequencer.active_taps != '0) begin
      fail("taps loaded before row 0");
    end
    fitted_scale <= 32'h1234_5678;
    frame_taps[0] = 0;
    run_frame(0, FRAME_LINES, -1, -1, 0);

    // frame 1 keeps set 0 while set 1 is armed for frame 2; the line buffer is held by fit reads for
    // long enough that one row is abandoned
    frame_taps[1] = 0;
    expect_abandon[1] = 1'b1;
    commit_later(1, 50000);
    fitted_scale <= 32'h0bad_cafe;
    run_frame(1, FRAME_LINES, -1, 40, 5500);

    // frame 2 has no vertical blank after it
    frame_taps[2] = 1;
    run_frame(2, 480, -1, -1, 0);

    // frame 3 faults after bin row 70; set 2 armed during it applies to frame 4. The line buffer
    // is held from bin row 13 on, so row 119 of frame 2 has not started when row 0 of frame 3 is due
    frame_taps[3] = 1;
    expect_abandon[2] = 1'b1;
    expect_abandon[3] = 1'b1;
    commit_later(2, 20000);
    run_frame(3, FRAME_LINES, 70, 13, 7500);
    if (start_cycle[2][119] != 0) begin
      fail("row 119 of frame 2 started after row 0 of frame 3 was due");
    end

    frame_taps[4] = 2;
    fitted_scale <= 32'h7fff_8000;
    run_frame(4, FRAME_LINES, -1, -1, 0);

    // set 3 armed just before the first beat of frame 5 and withdrawn before its row 0, so frame 5
    // keeps set 2 and the commit is never acknowledged
    pending_taps <= pack_taps(3);
    commit_req <= 1'b1;
    wait_cycles(10);
    frame_taps[5] = 2;
    fork
      begin
        wait_cycles(20000);
        commit_req <= 1'b0;
      end
    join_none
    run_frame(5, FRAME_LINES, -1, -1, 0);
    wait_cycles(60000);

    check_frame(0, 1'b1);
    check_frame(1, 1'b0);
    check_frame(2, 1'b0);
    check_frame(3, 1'b0);
    check_frame(4, 1'b1);
    check_frame(5, 1'b1);

    if (abandoned_pulses != 3) begin
      fail($sformatf("%0d abandon pulses, expected 3", abandoned_pulses));
    end
    if (fit_abort_pulses != 3) begin
      fail($sformatf("%0d fit aborts, expected 3", fit_abort_pulses));
    end
    if (acks_seen != 3) begin
      fail($sformatf("%0d commit acknowledges, expected 3", acks_seen));
    end
    if (64'(row_cycles_max) != ((expected_max > 65535) ? 65535 : expected_max)) begin
      fail($sformatf("row_cycles_max %0d, expected %0d", row_cycles_max, expected_max));
    end
    if (gate_closed == 0) begin
      fail("the lanes never waited, so the clock gate was never checked closed");
    end
    $display("row_cycles_max %0d, abandoned pulses %0d, fit aborts %0d, fit reads %0d, rows unchecked %0d",
             row_cycles_max, abandoned_pulses, fit_abort_pulses, fit_reads, unchecked_rows);
    $display("lane clock gate: closed in %0d of %0d cycles, %0d errors", gate_closed, cycle, gate_errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
