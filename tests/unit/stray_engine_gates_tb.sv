// the low-power stray-row engine against release 1.1's, on one stimulus, with the new clock gates
// checked in every cycle
module stray_engine_gates_tb;

  parameter int RANK = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #4 clk = ~clk;

  // stimulus
  logic                lbw_drive = 1'b0;
  logic [2:0]          lbw_macro = '0;
  logic [8:0]          lbw_addr = '0;
  logic [63:0]         lbw_data = '0;
  logic                fit_read_drive = 1'b0;
  logic [2:0]          fit_rd_macro = '0;
  logic [8:0]          fit_rd_addr = '0;
  logic                row_done_drive = 1'b0;
  logic [6:0]          bin_row_index = '0;
  logic [4:0]          bin_row_slot = '0;
  logic                frame_start_drive = 1'b0;
  logic                fault_drive = 1'b0;
  logic                commit_req = 1'b0;
  logic [RANK*640-1:0] pending_taps = '0;
  logic                fit_en = 1'b1;
  logic [31:0]         fitted_scale = '0;
  logic [1:0]          written_pipe = '0;

  // the binning, the fit, the intake and the scale share the engine's reset, so nothing arrives
  // from them while it is asserted
  logic lbw_valid;
  logic fit_rd_valid;
  logic bin_row_done;
  logic lead_frame_start;
  logic lead_fault;
  logic row_written;

  assign lbw_valid        = lbw_drive & rst_n;
  assign fit_rd_valid     = fit_read_drive & rst_n;
  assign bin_row_done     = row_done_drive & rst_n;
  assign lead_frame_start = frame_start_drive & rst_n;
  assign lead_fault       = fault_drive & rst_n;
  assign row_written      = written_pipe[1] & rst_n;

  typedef struct packed {
    logic        fit_rd_grant;
    logic [63:0] fit_rd_data;
    logic [1:0]  lead_frame_id;
    logic        lead_frame_ok;
    logic        commit_ack;
    logic [31:0] active_scale;
    logic        row_start;
    logic [6:0]  row_start_row;
    logic [1:0]  row_start_slot;
    logic [1:0]  row_frame_id;
    logic [4:0]  row_base_slot;
    logic        fit_start;
    logic        fit_abort;
    logic        stray_valid;
    logic [6:0]  stray_row;
    logic [7:0]  stray_col;
    logic [1:0]  stray_frame;
    logic [31:0] stray_data;
    logic        row_abandoned;
    logic [15:0] row_cycles_max;
  } outputs_t;

  outputs_t lp_out;
  outputs_t release_out;

  slc_stray_engine #(
    .RANK (RANK)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lbw_valid        (lbw_valid),
    .lbw_macro        (lbw_macro),
    .lbw_addr         (lbw_addr),
    .lbw_data         (lbw_data),
    .fit_rd_valid     (fit_rd_valid),
    .fit_rd_macro     (fit_rd_macro),
    .fit_rd_addr      (fit_rd_addr),
    .fit_rd_grant     (lp_out.fit_rd_grant),
    .fit_rd_data      (lp_out.fit_rd_data),
    .bin_row_done     (bin_row_done),
    .bin_row_index    (bin_row_index),
    .bin_row_slot     (bin_row_slot),
    .lead_frame_start (lead_frame_start),
    .lead_fault       (lead_fault),
    .lead_frame_id    (lp_out.lead_frame_id),
    .lead_frame_ok    (lp_out.lead_frame_ok),
    .commit_req       (commit_req),
    .commit_ack       (lp_out.commit_ack),
    .pending_taps     (pending_taps),
    .fit_en           (fit_en),
    .fitted_scale     (fitted_scale),
    .active_scale     (lp_out.active_scale),
    .row_start        (lp_out.row_start),
    .row_start_row    (lp_out.row_start_row),
    .row_start_slot   (lp_out.row_start_slot),
    .row_frame_id     (lp_out.row_frame_id),
    .row_base_slot    (lp_out.row_base_slot),
    .fit_start        (lp_out.fit_start),
    .fit_abort        (lp_out.fit_abort),
    .stray_valid      (lp_out.stray_valid),
    .stray_row        (lp_out.stray_row),
    .stray_col        (lp_out.stray_col),
    .stray_frame      (lp_out.stray_frame),
    .stray_data       (lp_out.stray_data),
    .row_written      (row_written),
    .row_abandoned    (lp_out.row_abandoned),
    .row_cycles_max   (lp_out.row_cycles_max)
  );

  slc_stray_engine_release #(
    .RANK (RANK)
  ) reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .lbw_valid        (lbw_valid),
    .lbw_macro        (lbw_macro),
    .lbw_addr         (lbw_addr),
    .lbw_data         (lbw_data),
    .fit_rd_valid     (fit_rd_valid),
    .fit_rd_macro     (fit_rd_macro),
    .fit_rd_addr      (fit_rd_addr),
    .fit_rd_grant     (release_out.fit_rd_grant),
    .fit_rd_data      (release_out.fit_rd_data),
    .bin_row_done     (bin_row_done),
    .bin_row_index    (bin_row_index),
    .bin_row_slot     (bin_row_slot),
    .lead_frame_start (lead_frame_start),
    .lead_fault       (lead_fault),
    .lead_frame_id    (release_out.lead_frame_id),
    .lead_frame_ok    (release_out.lead_frame_ok),
    .commit_req       (commit_req),
    .commit_ack       (release_out.commit_ack),
    .pending_taps     (pending_taps),
    .fit_en           (fit_en),
    .fitted_scale     (fitted_scale),
    .active_scale     (release_out.active_scale),
    .row_start        (release_out.row_start),
    .row_start_row    (release_out.row_start_row),
    .row_start_slot   (release_out.row_start_slot),
    .row_frame_id     (release_out.row_frame_id),
    .row_base_slot    (release_out.row_base_slot),
    .fit_start        (release_out.fit_start),
    .fit_abort        (release_out.fit_abort),
    .stray_valid      (release_out.stray_valid),
    .stray_row        (release_out.stray_row),
    .stray_col        (release_out.stray_col),
    .stray_frame      (release_out.stray_frame),
    .stray_data       (release_out.stray_data),
    .row_written      (row_written),
    .row_abandoned    (release_out.row_abandoned),
    .row_cycles_max   (release_out.row_cycles_max)
  );

  longint cycle = 0;
  bit     checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // errors by kind, the first few of each printed
  localparam int KINDS = 7;
  localparam int ENABLE = 0;
  localparam int TEST_ENABLE = 1;
  localparam int GATED_CLOCK = 2;
  localparam int REGISTER = 3;
  localparam int HELD = 4;
  localparam int OUTPUT = 5;
  localparam int COVERAGE = 6;

  string  kind_name [KINDS] = '{"enable", "test enable", "gated clock", "gated register", "held register", "output",
                                "coverage"};
  longint kind_errors [KINDS] = '{default: 0};
  longint errors = 0;

  task automatic fail(input int kind, input string message);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= 5) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // wrong-enable runs: the window gate held open shifts the window in every cycle, and the taps gate
  // held closed loses every tap load
  string wrong_enable;

  initial begin
    if (!$value$plusargs("wrong_enable=%s", wrong_enable)) begin
      wrong_enable = "";
    end
    if (wrong_enable != "") begin
      $display("wrong enable: %s", wrong_enable);
    end
    if (wrong_enable == "u_window_gate") begin
      force dut.u_row_engine.u_window_gate.enable = 1'b1;
    end
    if (wrong_enable == "u_taps_gate") begin
      force dut.u_sequencer.u_taps_gate.enable = 1'b0;
    end
  end

  // scan: the RTL has no chains, so with scan_en high the revision's window shifts in every cycle
  // where the release's holds. The window is compared again from the end of the reset that follows
  // every scan episode, entry by entry as new columns shift in, and stray_data from the next stray bin
  // after that reset
  bit scan_disturbed = 1'b0;
  bit stray_data_stale = 1'b0;
  int window_fresh = 31;

  always @(posedge clk) begin
    if (scan_en || scan_disturbed) begin
      window_fresh <= 0;
    end else if (reference.u_row_engine.shift && window_fresh < 31) begin
      window_fresh <= window_fresh + 1;
    end
  end

  // gate enables, sampled just before each edge, where the gate's latch has closed on them
  localparam int GATES = 2;
  localparam int WINDOW = 0;
  localparam int TAPS = 1;

  string  gate_name [GATES];
  logic   lp_enable [GATES];
  logic   release_enable [GATES];
  logic   gate_test_enable [GATES];
  int     gated_edges [GATES];
  int     edges_seen [GATES];
  bit     open_at_edge [GATES];
  longint open_cycles [GATES];
  longint closed_cycles [GATES];
  longint scan_cycles [GATES];
  int     enable_errors [GATES];

  initial begin
    gate_name[WINDOW] = "u_window_gate";
    gate_name[TAPS]   = "u_taps_gate";
    for (int g = 0; g < GATES; g++) begin
      gated_edges[g] = 0;
      edges_seen[g] = 0;
      open_at_edge[g] = 1'b0;
      open_cycles[g] = 0;
      closed_cycles[g] = 0;
      scan_cycles[g] = 0;
      enable_errors[g] = 0;
    end
  end

  always_comb begin
    lp_enable[WINDOW]             = dut.u_row_engine.u_window_gate.enable;
    release_enable[WINDOW]        = reference.u_row_engine.shift;
    gate_test_enable[WINDOW]      = dut.u_row_engine.u_window_gate.test_enable;
    lp_enable[TAPS]               = dut.u_sequencer.u_taps_gate.enable;
    release_enable[TAPS]          = reference.u_sequencer.load_taps;
    gate_test_enable[TAPS]        = dut.u_sequencer.u_taps_gate.test_enable;
  end

  always @(posedge dut.u_row_engine.u_window_gate.gated_clk) begin
    gated_edges[WINDOW]++;
  end

  always @(posedge dut.u_sequencer.u_taps_gate.gated_clk) begin
    gated_edges[TAPS]++;
  end

  always @(posedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      open_at_edge[g] = lp_enable[g] | scan_en;
      if (checking) begin
        if (lp_enable[g] !== release_enable[g]) begin
          enable_errors[g]++;
          fail(ENABLE, $sformatf("%s enable %b, release condition %b", gate_name[g], lp_enable[g], release_enable[g]));
        end
        if (gate_test_enable[g] !== scan_en) begin
          fail(TEST_ENABLE, $sformatf("%s test enable %b with scan_en %b", gate_name[g], gate_test_enable[g], scan_en));
        end
        if (scan_en) begin
          scan_cycles[g]++;
        end else if (lp_enable[g]) begin
          open_cycles[g]++;
        end else begin
          closed_cycles[g]++;
        end
      end
    end
  end

  // gated clocks: one edge for every clock edge at which the gate was open, none otherwise
  int gated_clock_errors = 0;

  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (checking && (gated_edges[g] - edges_seen[g]) != int'(open_at_edge[g])) begin
        gated_clock_errors++;
        fail(GATED_CLOCK, $sformatf("%s gave %0d gated clock edges, open %b (scan_en %b)", gate_name[g],
                                    gated_edges[g] - edges_seen[g], open_at_edge[g], scan_en));
      end
      edges_seen[g] = gated_edges[g];
    end
  end

  // gated registers against the release, and held while their gate stays closed
  bit reset_since_check = 1'b0;

  always @(negedge rst_n) begin
    reset_since_check = 1'b1;
  end

  for (genvar r = 0; r < RANK; r++) begin : g_window_check
    logic [35:0] held [31];
    int          edges_held = 0;

    always @(negedge clk) begin
      if (checking) begin
        for (int k = 0; k < 31; k++) begin
          if (!scan_disturbed && k > 30 - window_fresh &&
              dut.u_row_engine.g_rank[r].window[k] !== reference.u_row_engine.g_rank[r].window[k]) begin
            fail(REGISTER, $sformatf("rank %0d window[%0d] %h, release %h", r, k,
                                     dut.u_row_engine.g_rank[r].window[k], reference.u_row_engine.g_rank[r].window[k]));
          end
          if (gated_edges[WINDOW] == edges_held && dut.u_row_engine.g_rank[r].window[k] !== held[k]) begin
            fail(HELD, $sformatf("rank %0d window[%0d] changed with u_window_gate closed", r, k));
          end
        end
      end
      held       = dut.u_row_engine.g_rank[r].window;
      edges_held = gated_edges[WINDOW];
    end
  end

  logic [RANK*640-1:0] taps_held;
  int                  taps_edges_held = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (dut.u_sequencer.active_taps !== reference.u_sequencer.active_taps) begin
        fail(REGISTER, "active_taps differ from the release's");
      end
      if (gated_edges[TAPS] == taps_edges_held && !reset_since_check && rst_n &&
          dut.u_sequencer.active_taps !== taps_held) begin
        fail(HELD, "active_taps changed with u_taps_gate closed and no reset");
      end
    end
    taps_held         = dut.u_sequencer.active_taps;
    taps_edges_held   = gated_edges[TAPS];
    reset_since_check = 1'b0;
  end

  // the line-buffer capture registers keep their clock, so they follow the release's in every cycle
  always @(negedge clk) begin
    if (checking) begin
      for (int m = 0; m < 5; m++) begin
        if (dut.u_line_buffer.capture[m] !== reference.u_line_buffer.capture[m]) begin
          fail(REGISTER, $sformatf("capture[%0d] %h, release %h", m, dut.u_line_buffer.capture[m],
                                   reference.u_line_buffer.capture[m]));
        end
      end
    end
  end

  // outputs
  `define COMPARE_OUTPUT(field) \
    if (lp_out.field !== release_out.field) begin \
      fail(OUTPUT, $sformatf("output %s %h, release %h", `"field`", lp_out.field, release_out.field)); \
    end

  longint stray_data_skipped = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (release_out.stray_valid && !scan_disturbed) begin
        stray_data_stale = 1'b0;
      end
      if (stray_data_stale) begin
        stray_data_skipped++;
      end else begin
        `COMPARE_OUTPUT(stray_data)
      end
      `COMPARE_OUTPUT(fit_rd_grant)
      `COMPARE_OUTPUT(fit_rd_data)
      `COMPARE_OUTPUT(lead_frame_id)
      `COMPARE_OUTPUT(lead_frame_ok)
      `COMPARE_OUTPUT(commit_ack)
      `COMPARE_OUTPUT(active_scale)
      `COMPARE_OUTPUT(row_start)
      `COMPARE_OUTPUT(row_start_row)
      `COMPARE_OUTPUT(row_start_slot)
      `COMPARE_OUTPUT(row_frame_id)
      `COMPARE_OUTPUT(row_base_slot)
      `COMPARE_OUTPUT(fit_start)
      `COMPARE_OUTPUT(fit_abort)
      `COMPARE_OUTPUT(stray_valid)
      `COMPARE_OUTPUT(stray_row)
      `COMPARE_OUTPUT(stray_col)
      `COMPARE_OUTPUT(stray_frame)
      `COMPARE_OUTPUT(row_abandoned)
      `COMPARE_OUTPUT(row_cycles_max)
    end
  end

  // coverage of the stimulus, read from the release
  longint frames_started = 0;
  longint frames_faulted = 0;
  longint rows_started = 0;
  longint rows_abandoned = 0;
  longint tap_loads = 0;
  longint commits_sampled = 0;
  longint commits_after_start = 0;
  longint commits_withdrawn = 0;
  longint resets = 0;
  longint resets_in_shift = 0;
  longint resets_in_tap_load = 0;
  longint resets_in_scan = 0;
  longint scan_episodes = 0;
  longint scan_in_row = 0;
  longint lane_waits = 0;
  longint last_frame_start = -100;
  logic   commit_req_last = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (lead_frame_start) begin
        frames_started++;
        last_frame_start = cycle;
        if (commit_req && !release_out.commit_ack) begin
          commits_sampled++;
        end
      end
      if (lead_fault) begin
        frames_faulted++;
      end
      if (reference.u_sequencer.start) begin
        rows_started++;
      end
      if (release_out.row_abandoned) begin
        rows_abandoned++;
      end
      if (reference.u_sequencer.load_taps) begin
        tap_loads++;
      end
      if (commit_req && !commit_req_last && cycle - last_frame_start <= 5) begin
        commits_after_start++;
      end
      if (!commit_req && commit_req_last && reference.u_sequencer.commit_sampled) begin
        commits_withdrawn++;
      end
      // the row engine waits for the next column group from the lanes
      if (reference.u_row_engine.need_column && !reference.u_row_engine.group_valid &&
          (reference.u_row_engine.state == 3'd2 ||
           (reference.u_row_engine.state == 3'd3 && reference.u_row_engine.tap_index == 4'd15))) begin
        lane_waits++;
      end
    end
    commit_req_last <= commit_req;
  end

  // stimulus tasks
  int reset_epoch = 0;
  int slot_count = 0;
  bit fit_hog = 1'b0;
  bit commit_busy = 1'b0;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // waits that end early when a reset starts, since the units upstream restart after it
  task automatic idle(input int count, input int epoch);
    for (int i = 0; i < count && epoch == reset_epoch; i++) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [RANK*640-1:0] random_taps();
    logic [RANK*640-1:0] taps;
    for (int i = 0; i < RANK * 20; i++) begin
      taps[32*i +: 32] = $urandom;
    end
    return taps;
  endfunction

  // reset asserted just after a clock edge and released just after another, at least four cycles
  // long; one that would overlap another is left out
  task automatic reset_pulse(input int length);
    #1;
    if (!rst_n) begin
      return;
    end
    rst_n = 1'b0;
    reset_epoch++;
    resets++;
    wait_cycles(length);
    #1;
    rst_n = 1'b1;
    scan_disturbed = 1'b0;
  endtask

  // reset asserted in the middle of a cycle in which the release shifts the window in a running row,
  // if one comes within the limit
  task automatic reset_at_shift(input int length, input int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        return;
      end
    end while (!(reference.u_row_engine.shift && reference.u_row_engine.issue && rst_n));
    #1;
    rst_n = 1'b0;
    reset_epoch++;
    resets++;
    resets_in_shift++;
    wait_cycles(length);
    #1;
    rst_n = 1'b1;
  endtask

  // reset asserted in the middle of the cycle of a tap load, which is then never made
  task automatic reset_at_tap_load(input int length, input int limit);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        return;
      end
    end while (!(reference.u_sequencer.load_taps && rst_n));
    #1;
    rst_n = 1'b0;
    reset_epoch++;
    resets++;
    resets_in_tap_load++;
    wait_cycles(length);
    #1;
    rst_n = 1'b1;
  endtask

  // scan shift for a few cycles, then the functional reset that always follows it
  task automatic scan_then_reset(input int length);
    #1;
    if (!rst_n || scan_en) begin
      return;
    end
    scan_en = 1'b1;
    scan_disturbed = 1'b1;
    stray_data_stale = 1'b1;
    scan_episodes++;
    if (reference.u_row_engine.state != 3'd0) begin
      scan_in_row++;
    end
    wait_cycles(length);
    #1;
    scan_en = 1'b0;
    wait_cycles(2);
    reset_pulse(4 + $urandom_range(4));
  endtask

  // scan shift inside a reset
  task automatic scan_in_reset(input int length);
    #1;
    if (!rst_n || scan_en) begin
      return;
    end
    rst_n = 1'b0;
    reset_epoch++;
    resets++;
    resets_in_scan++;
    wait_cycles(2);
    #1;
    scan_en = 1'b1;
    scan_disturbed = 1'b1;
    stray_data_stale = 1'b1;
    scan_episodes++;
    wait_cycles(length);
    #1;
    scan_en = 1'b0;
    wait_cycles(2);
    #1;
    rst_n = 1'b1;
    scan_disturbed = 1'b0;
  endtask

  // the APB side of a commit: new pending taps, the request until the acknowledge or until it is
  // withdrawn, then the four-phase return; a pixel reset does not reach the APB side
  task automatic commit_taps(input int withdraw_after);
    int waited;
    while (commit_busy) begin
      @(posedge clk);
    end
    commit_busy = 1'b1;
    pending_taps <= random_taps();
    @(posedge clk);
    commit_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!release_out.commit_ack && (withdraw_after == 0 || waited < withdraw_after));
    commit_req <= 1'b0;
    do begin
      @(posedge clk);
    end while (release_out.commit_ack);
    commit_busy = 1'b0;
  endtask

  task automatic commit_later(input int delay, input int withdraw_after);
    fork
      begin
        wait_cycles(delay);
        commit_taps(withdraw_after);
      end
    join_none
  endtask

  // one lead frame: 80 words a bin row with random gaps, bin rows 0..15 quickly since no stray row
  // runs before bin row 15 completes, later ones at run_period; a reset ends the frame
  task automatic run_frame(input int rows, input int fill_period, input int run_period, input bit fault,
                           input int blank);
    int epoch;
    epoch = reset_epoch;
    frame_start_drive <= 1'b1;
    @(posedge clk);
    frame_start_drive <= 1'b0;
    for (int q = 0; q < rows; q++) begin
      longint row_begin;
      int     period;
      int     slot;
      row_begin = cycle;
      period = (q < 16) ? fill_period : run_period;
      slot = slot_count % 32;
      for (int w = 0; w < 80; w++) begin
        idle($urandom_range(1, 5), epoch);
        if (epoch != reset_epoch) begin
          return;
        end
        lbw_drive <= 1'b1;
        lbw_macro <= 3'(w % 5);
        lbw_addr  <= 9'(16 * slot + w / 5);
        lbw_data  <= {$urandom, $urandom};
        @(posedge clk);
        lbw_drive <= 1'b0;
      end
      idle(period - int'(cycle - row_begin) - 1, epoch);
      if (epoch != reset_epoch) begin
        return;
      end
      row_done_drive <= 1'b1;
      bin_row_index  <= 7'(q);
      bin_row_slot   <= 5'(slot);
      slot_count++;
      @(posedge clk);
      row_done_drive <= 1'b0;
      if ($urandom_range(7) == 0) begin
        fit_en <= ~fit_en;
        fitted_scale <= $urandom;
      end
    end
    if (fault) begin
      fault_drive <= 1'b1;
      @(posedge clk);
      fault_drive <= 1'b0;
    end
    idle(blank, epoch);
  endtask

  task automatic after_reset(input int gap);
    wait (rst_n == 1'b1);
    wait_cycles(gap);
  endtask

  // fit reads: occasional random reads, or a request held for long stretches to stall the lanes
  always @(posedge clk) begin
    if (!fit_read_drive || release_out.fit_rd_grant) begin
      fit_read_drive <= fit_hog || ($urandom_range(47) == 0);
      fit_rd_macro   <= 3'($urandom_range(4));
      fit_rd_addr    <= 9'($urandom_range(511));
    end
  end

  task automatic hog_later(input int delay, input int length);
    fork
      begin
        wait_cycles(delay);
        fit_hog = 1'b1;
        wait_cycles(length);
        fit_hog = 1'b0;
      end
    join_none
  endtask

  // the scale's last write of a row, two cycles after the row's last stray bin
  always @(posedge clk) begin
    written_pipe <= {written_pipe[0], release_out.stray_valid && release_out.stray_col == 8'd159};
  end

  int seed;
  int random_frames;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", random_frames)) begin
      random_frames = 20;
    end
    void'($urandom(seed));

    wait_cycles(2);
    checking = 1'b1;
    wait_cycles(4);
    #1;
    rst_n = 1'b1;
    wait_cycles(10);

    // a whole frame with a commit armed before its TUSER, and a short vertical blank, so that its
    // last rows still wait on the cadence when the next frame starts
    commit_later(0, 0);
    wait_cycles(4);
    run_frame(120, 700, 3000, 1'b0, 2000);

    // a commit raised just after TUSER misses the frame, which faults after bin row 40
    commit_later(2 + $urandom_range(3), 0);
    run_frame(41, 700, 3000, 1'b1, 3000);

    // the next frame samples it, and a reset lands in the cycle of its tap load
    fork
      reset_at_tap_load(4 + $urandom_range(6), 20000);
    join_none
    run_frame(20, 700, 3000, 1'b0, 0);
    after_reset(200);

    // the commit is sampled again and loaded; a reset lands on a window shift in row 3
    fork
      begin
        wait_cycles(16 * 700 + 3 * 3000 + $urandom_range(2000));
        reset_at_shift(4 + $urandom_range(6), 5000);
      end
    join_none
    run_frame(30, 700, 3000, 1'b0, 0);
    after_reset(100);

    // scan shift in the middle of a running row, then reset; a new commit is withdrawn before row 0
    commit_later(0, 2000);
    wait_cycles(3);
    fork
      begin
        wait_cycles(16 * 700 + 2 * 3000 + $urandom_range(1000));
        scan_then_reset(10 + $urandom_range(40));
      end
    join_none
    run_frame(30, 700, 3000, 1'b0, 0);
    after_reset(100);

    // fit reads held from bin row 18 on stall the lanes until rows are abandoned; a commit armed five
    // cycles before TUSER is loaded at row 0
    commit_later(0, 0);
    wait_cycles(5);
    hog_later(16 * 700 + 2 * 3000, 6500);
    run_frame(36, 700, 3000, 1'b1, 4000);

    // resets at random cycles, one with scan shift inside it, in frames with tight bin rows
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          wait_cycles($urandom_range(2000, 16 * 700 + 8 * 2700));
          if (k == 1) begin
            scan_in_reset(5 + $urandom_range(20));
          end else begin
            reset_pulse(4 + $urandom_range(8));
          end
        end
      join_none
      if ($urandom_range(1) == 0) begin
        commit_later($urandom_range(10), 0);
      end
      run_frame(34, 700, 2700, 1'b1, 0);
      after_reset(50 + $urandom_range(200));
    end

    // a second whole frame at a tight cadence, commit armed at TUSER, fit reads held mid-frame, and
    // one more scan episode after it
    commit_later(0, 0);
    wait_cycles(1);
    hog_later(16 * 700 + 50 * 2800, 3000);
    run_frame(120, 700, 2800, 1'b0, 60000);
    scan_then_reset(20);
    wait_cycles(500);

    // random frames: length, cadence, fault, commit, fit reads held, and one reset or scan episode
    for (int k = 0; k < random_frames; k++) begin
      int rows;
      int start;
      rows = $urandom_range(17, 60);
      start = $urandom_range(100, 16 * 700 + (rows - 16) * 2600);
      case ($urandom_range(5))
        0: commit_later($urandom_range(10), 0);
        1: commit_later($urandom_range(10), $urandom_range(100, 15000));
        default: begin
        end
      endcase
      if ($urandom_range(3) == 0) begin
        hog_later($urandom_range(16 * 700, 16 * 700 + (rows - 16) * 2600), $urandom_range(500, 7000));
      end
      fork
        begin
          wait_cycles(start);
          case ($urandom_range(7))
            0: reset_pulse(4 + $urandom_range(8));
            1: reset_at_shift(4 + $urandom_range(8), 5000);
            2: reset_at_tap_load(4 + $urandom_range(8), 5000);
            3: scan_then_reset(1 + $urandom_range(50));
            4: scan_in_reset(1 + $urandom_range(20));
            default: begin
            end
          endcase
        end
      join_none
      run_frame(rows, 700, $urandom_range(2600, 3400), $urandom_range(1), $urandom_range(0, 6000));
      after_reset($urandom_range(10, 300));
    end
    wait_cycles(60000);

    report();
    $finish;
  end

  task automatic report();
    bit missing;
    missing = 1'b0;
    for (int g = 0; g < GATES; g++) begin
      $display("gate %-13s open %8d closed %8d scan %6d cycles, %0d enable errors", gate_name[g],
               open_cycles[g], closed_cycles[g], scan_cycles[g], enable_errors[g]);
      if (open_cycles[g] == 0 || closed_cycles[g] == 0 || scan_cycles[g] == 0) begin
        fail(COVERAGE, $sformatf("%s not seen open, closed and in scan", gate_name[g]));
      end
    end
    $display("frames %0d (faulted %0d), rows started %0d, abandoned %0d, tap loads %0d", frames_started,
             frames_faulted, rows_started, rows_abandoned, tap_loads);
    $display("commits sampled at TUSER %0d, raised 1..5 cycles after TUSER %0d, withdrawn after sampling %0d",
             commits_sampled, commits_after_start, commits_withdrawn);
    $display("resets %0d (in a window shift %0d, in a tap load %0d, around scan %0d), scan episodes %0d (in a row %0d)",
             resets, resets_in_shift, resets_in_tap_load, resets_in_scan, scan_episodes, scan_in_row);
    $display("row engine waiting for the lanes %0d cycles, stray_data left uncompared after scan in %0d cycles",
             lane_waits, stray_data_skipped);
    if (frames_faulted == 0 || rows_abandoned == 0 || tap_loads < 2 || commits_sampled < 2 ||
        commits_after_start == 0 || commits_withdrawn == 0 || resets_in_shift == 0 || resets_in_tap_load == 0 ||
        resets_in_scan == 0 || scan_in_row == 0 || lane_waits == 0) begin
      missing = 1'b1;
    end
    if (missing) begin
      fail(COVERAGE, "a case of the stimulus was not reached");
    end
    $display("%0d cycles, %0d gated clock errors", cycle, gated_clock_errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      string counts;
      counts = "";
      for (int k = 0; k < KINDS; k++) begin
        if (kind_errors[k] != 0 && counts != "") begin
          counts = {counts, ", "};
        end
        if (kind_errors[k] != 0) begin
          counts = {counts, $sformatf("%s %0d", kind_name[k], kind_errors[k])};
        end
      end
      $display("FAIL: %0d errors (%s)", errors, counts);
    end
  endtask

endmodule
