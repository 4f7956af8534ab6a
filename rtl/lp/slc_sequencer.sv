module slc_sequencer #(
  parameter int RANK = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                bin_row_done,
  input  logic [6:0]          bin_row_index,
  input  logic [4:0]          bin_row_slot,
  input  logic                lead_frame_start,
  input  logic                lead_fault,
  output logic [1:0]          lead_frame_id,
  output logic                lead_frame_ok,

  output logic                lane_rd_valid,
  output logic [8:0]          lane_rd_addr,
  input  logic                lane_rd_grant,
  output logic                lane_clk_en,

  output logic                lane_load_first,
  output logic                lane_load_pair,
  output logic                lane_zero_word,
  output logic                lane_zero_first,
  output logic                lane_zero_last,
  output logic                lane_load_tap,
  output logic [RANK*20-1:0]  lane_col_taps,
  output logic                lane_mul_odd,
  output logic                lane_mul_high,
  output logic                lane_acc_en,
  output logic                lane_acc_init,
  output logic                lane_sel_odd,
  output logic                lane_acc_high,
  output logic                lane_round,

  output logic                group_valid,
  input  logic                group_taken,
  input  logic                engine_done,
  output logic [RANK*320-1:0] row_taps,

  input  logic                commit_req,
  output logic                commit_ack,
  input  logic [RANK*640-1:0] pending_taps,
  input  logic                fit_en,
  input  logic [31:0]         fitted_scale,
  output logic [31:0]         active_scale,

  output logic                row_start,
  output logic [6:0]          row_start_row,
  output logic [1:0]          row_start_slot,
  output logic [1:0]          row_frame_id,
  output logic [4:0]          row_base_slot,
  output logic                fit_start,
  output logic                fit_abort,
  input  logic                row_written,
  output logic                row_abandoned,
  output logic [15:0]         row_cycles_max
);

  localparam logic [6:0]  ROWS        = 7'd120;
  localparam logic [11:0] CADENCE_END = 12'd3199;
  localparam logic [19:0] CADENCE     = 20'd3200;

  // lead frame
  logic        lead_live;
  logic [4:0]  lead_base;

  // schedule context: the frame whose rows are started next
  logic        sched_lead;
  logic [1:0]  sched_id;
  logic [4:0]  sched_base;
  logic [6:0]  sched_next;
  logic [6:0]  sched_due;
  logic        sched_tail;
  logic        cadence_on;
  logic [11:0] cadence_count;
  logic [19:0] head_due_time;

  // row in the engine
  logic        run_active;
  logic [2:0]  run_drain;
  logic [19:0] run_due_time;
  logic        fit_on;
  logic        fit_sched;
  logic        fit_lead;

  // taps, scale and commit
  logic [RANK*640-1:0] active_taps;
  logic                taps_clk;
  logic                commit_sampled;

  // monitor
  logic [19:0] timer;
  logic [19:0] last_due_time;
  logic        elapsed_valid;
  logic [19:0] elapsed;
  logic [15:0] elapsed_sat;

  // next state of the schedule
  logic        start;
  logic        load_taps;
  logic        lead_live_n;
  logic [1:0]  lead_id_n;
  logic [4:0]  lead_base_n;
  logic        sched_lead_n;
  logic [1:0]  sched_id_n;
  logic [4:0]  sched_base_n;
  logic [6:0]  sched_next_n;
  logic [6:0]  sched_due_n;
  logic        sched_tail_n;
  logic        cadence_on_n;
  logic [11:0] cadence_count_n;
  logic [19:0] head_due_time_n;
  logic        abandon_sched;
  logic        abandon_lead;
  logic        abort_fit;
  logic        switch_now;
  logic        row0_due;
  logic        due_event;
  logic [6:0]  due_row;
  logic        head_pending;
  logic [4:0]  oldest_slot;
  logic [4:0]  oldest_row;

  assign head_pending = (sched_next < ROWS) && (sched_next < sched_due);
  assign oldest_row   = (sched_next > 7'd15) ? 5'(sched_next - 7'd15) : 5'd0;
  assign oldest_slot  = sched_base + oldest_row;

  // a frame boundary or a fault changes the context, so no row starts in that cycle
  assign start = head_pending && !run_active && !lead_frame_start && !lead_fault;

  always_comb begin
    lead_live_n     = lead_live;
    lead_id_n       = lead_frame_id;
    lead_base_n     = lead_base;
    sched_lead_n    = sched_lead;
    sched_id_n      = sched_id;
    sched_base_n    = sched_base;
    sched_next_n    = start ? sched_next + 7'd1 : sched_next;
    sched_due_n     = sched_due;
    sched_tail_n    = sched_tail;
    cadence_on_n    = cadence_on;
    cadence_count_n = cadence_count;
    abandon_sched   = 1'b0;
    abandon_lead    = 1'b0;
    abort_fit       = 1'b0;
    switch_now      = 1'b0;
    row0_due        = 1'b0;
    due_event       = 1'b0;
    due_row         = sched_due;

    // bin rows of the lead frame
    if (bin_row_done && lead_live) begin
      if (bin_row_index == 7'd0) begin
        lead_base_n = bin_row_slot;
        if (sched_lead) begin
          sched_base_n = bin_row_slot;
        end
      end
      if (sched_lead) begin
        if (bin_row_index >= 7'd15) begin
          sched_due_n = bin_row_index - 7'd14;
          due_event   = 1'b1;
          due_row     = bin_row_index - 7'd15;
        end
        if (bin_row_index == 7'd119) begin
          sched_tail_n    = 1'b1;
          cadence_on_n    = 1'b1;
          cadence_count_n = '0;
        end
      end else if (bin_row_index == 7'd15) begin
        row0_due = 1'b1;
      end

      // the next bin row overwrites the oldest input of a row still waiting
      if (head_pending && !start && bin_row_slot == oldest_slot - 5'd1) begin
        sched_next_n  = sched_next + 7'd1;
        abandon_sched = 1'b1;
      end
    end

    // rows past 104 fall due on the cadence
    if (cadence_on) begin
      if (cadence_count == CADENCE_END) begin
        cadence_count_n = '0;
        sched_due_n     = sched_due + 7'd1;
        due_event       = 1'b1;
        due_row         = sched_due;
        if (sched_due == ROWS - 7'd1) begin
          cadence_on_n = 1'b0;
        end
      end else begin
        cadence_count_n = cadence_count + 12'd1;
      end
    end

    // fault of the lead frame
    if (lead_fault && lead_live) begin
      lead_live_n = 1'b0;
      if (fit_on && fit_lead) begin
        abort_fit = 1'b1;
      end
      if (sched_lead) begin
        if (sched_next_n < ROWS) begin
          abandon_sched = 1'b1;
        end
        sched_next_n = ROWS;
        cadence_on_n = 1'b0;
      end else begin
        abandon_lead = 1'b1;
      end
    end

    // new lead frame
    if (lead_frame_start) begin
      if (lead_live_n && !sched_lead) begin
        abandon_lead = 1'b1;
      end
      lead_live_n = 1'b1;
      lead_id_n   = lead_frame_id + 2'd1;
      row0_due    = 1'b0;
      if (sched_next_n < ROWS && (sched_tail_n || !sched_lead)) begin
        sched_lead_n = 1'b0;
      end else begin
        if (sched_next_n < ROWS) begin
          abandon_sched = 1'b1;
        end
        switch_now = 1'b1;
      end
    end else if (!sched_lead && lead_live_n && (sched_next_n >= ROWS || row0_due)) begin
      // the old frame has nothing left, or row 0 of the lead frame is due
      if (sched_next_n < ROWS) begin
        abandon_sched = 1'b1;
      end
      switch_now = 1'b1;
    end

    if (switch_now) begin
      sched_lead_n    = 1'b1;
      sched_id_n      = lead_id_n;
      sched_base_n    = lead_base_n;
      sched_next_n    = '0;
      sched_due_n     = row0_due ? 7'd1 : 7'd0;
      sched_tail_n    = 1'b0;
      cadence_on_n    = 1'b0;
      cadence_count_n = '0;
      if (row0_due) begin
        due_event = 1'b1;
        due_row   = '0;
      end
    end

    if (abandon_sched && fit_on && fit_sched) begin
      abort_fit = 1'b1;
    end

    // due time of the row at the head
    head_due_time_n = head_due_time;
    if (due_event && due_row == sched_next_n) begin
      head_due_time_n = timer;
    end else if (sched_next_n != sched_next && sched_next_n < sched_due_n) begin
      head_due_time_n = head_due_time + CADENCE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_live     <= 1'b0;
      lead_frame_id <= '0;
      lead_frame_ok <= 1'b0;
      lead_base     <= '0;
      sched_lead    <= 1'b1;
      sched_id      <= '0;
      sched_base    <= '0;
      sched_next    <= ROWS;
      sched_due     <= '0;
      sched_tail    <= 1'b0;
      cadence_on    <= 1'b0;
      cadence_count <= '0;
      head_due_time <= '0;
      row_abandoned <= 1'b0;
      fit_abort     <= 1'b0;
    end else begin
      lead_live     <= lead_live_n;
      lead_frame_id <= lead_id_n;
      lead_frame_ok <= lead_frame_start | (lead_frame_ok & ~lead_fault);
      lead_base     <= lead_base_n;
      sched_lead    <= sched_lead_n;
      sched_id      <= sched_id_n;
      sched_base    <= sched_base_n;
      sched_next    <= sched_next_n;
      sched_due     <= sched_due_n;
      sched_tail    <= sched_tail_n;
      cadence_on    <= cadence_on_n;
      cadence_count <= cadence_count_n;
      head_due_time <= head_due_time_n;
      row_abandoned <= abandon_sched | abandon_lead;
      fit_abort     <= abort_fit;
    end
  end

  // row start
  assign load_taps = start && sched_next == 7'd0 && sched_lead && commit_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start      <= 1'b0;
      row_start_row  <= '0;
      row_start_slot <= '0;
      row_frame_id   <= '0;
      row_base_slot  <= '0;
      fit_start      <= 1'b0;
      run_active     <= 1'b0;
      run_drain      <= '0;
      run_due_time   <= '0;
      fit_on         <= 1'b0;
      fit_sched      <= 1'b0;
      fit_lead       <= 1'b0;
    end else begin
      row_start <= start;
      fit_start <= start && sched_next == 7'd0;
      if (start) begin
        row_start_row  <= sched_next;
        row_start_slot <= sched_next[1:0];
        row_frame_id   <= sched_id;
        row_base_slot  <= sched_base;
        run_due_time   <= head_due_time;
      end

      // a few idle cycles after the last stray bin before the next row may start
      if (start) begin
        run_active <= 1'b1;
      end else if (engine_done) begin
        run_drain <= 3'd4;
      end else if (run_drain != 3'd0) begin
        run_drain <= run_drain - 3'd1;
        if (run_drain == 3'd1) begin
          run_active <= 1'b0;
        end
      end

      // frame being fitted
      if (start && sched_next == 7'd0) begin
        fit_on    <= 1'b1;
        fit_sched <= 1'b1;
        fit_lead  <= sched_lead;
      end else begin
        if (abort_fit || (engine_done && row_start_row == 7'd119)) begin
          fit_on <= 1'b0;
        end
        if (switch_now) begin
          fit_sched <= 1'b0;
        end
        if (lead_frame_start) begin
          fit_lead <= 1'b0;
        end
      end
    end
  end

  // commit and scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_sampled <= 1'b0;
      commit_ack     <= 1'b0;
      active_scale   <= '0;
    end else begin
      if (!commit_req) begin
        commit_sampled <= 1'b0;
        commit_ack     <= 1'b0;
      end else if (load_taps) begin
        commit_sampled <= 1'b0;
        commit_ack     <= 1'b1;
      end else if (lead_frame_start) begin
        commit_sampled <= ~commit_ack;
      end
      if (start && sched_next == 7'd0 && fit_en) begin
        active_scale <= fitted_scale;
      end
    end
  end

  // active taps, clocked only in the cycle of a tap load. The load select stays in front of the
  // registers, so the pending taps still reach them only through the qualified crossing
  slc_clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (load_taps),
    .test_enable (test_enable),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_taps <= '0;
    end else if (load_taps) begin
      active_taps <= pending_taps;
    end
  end

  for (genvar r = 0; r < RANK; r++) begin : g_row_taps
    assign row_taps[320*r +: 320] = active_taps[640*r + 320 +: 320];
  end

  // row-time monitor
  assign elapsed_sat = (elapsed[19:16] != 4'd0) ? 16'hffff : elapsed[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer          <= '0;
      last_due_time  <= '0;
      elapsed_valid  <= 1'b0;
      elapsed        <= '0;
      row_cycles_max <= '0;
    end else begin
      timer         <= timer + 20'd1;
      elapsed_valid <= row_written;
      if (engine_done) begin
        last_due_time <= run_due_time;
      end
      if (row_written) begin
        elapsed <= timer - last_due_time;
      end
      if (elapsed_valid && elapsed_sat > row_cycles_max) begin
        row_cycles_max <= elapsed_sat;
      end
    end
  end

  // lane read schedule
  // a group is 32 slots: pairs of rows q-15+p and q+15-p for p = 0..14, then an empty slot and row q
  logic              issue_on;
  logic              groups_done;
  logic [4:0]        slot_j;
  logic [3:0]        slot_g;
  logic signed [8:0] slot_low;
  logic signed [8:0] slot_high;
  logic              slot_access;
  logic              slot_mask;
  logic [8:0]        slot_addr;
  logic              advance;
  logic [1:0]        pair_gap;
  logic              load_slot;

  logic [4:0]        next_j;
  logic [3:0]        next_g;
  logic signed [8:0] next_low;
  logic signed [8:0] next_high;
  logic signed [8:0] next_row;
  logic              next_in_range;
  logic signed [8:0] row_low;
  logic signed [8:0] row_high;
  logic [4:0]        next_slot;

  assign row_low   = {2'b00, row_start_row} - 9'sd15;
  assign row_high  = {2'b00, row_start_row} + 9'sd15;
  assign advance   = issue_on && (!slot_access || lane_rd_grant) && (!slot_j[0] || pair_gap == 2'd0);
  assign load_slot = row_start || advance;

  always_comb begin
    if (row_start) begin
      next_j    = '0;
      next_g    = '0;
      next_low  = row_low;
      next_high = row_high;
    end else begin
      next_j = slot_j + 5'd1;
      next_g = (slot_j == 5'd31) ? slot_g + 4'd1 : slot_g;
      if (slot_j == 5'd31) begin
        next_low  = row_low;
        next_high = row_high;
      end else if (slot_j[0]) begin
        next_low  = slot_low + 9'sd1;
        next_high = slot_high - 9'sd1;
      end else begin
        next_low  = slot_low;
        next_high = slot_high;
      end
    end
    next_row      = next_j[0] ? next_high : next_low;
    next_in_range = (next_row >= 9'sd0) && (next_row <= 9'sd119);
    next_slot     = row_base_slot + next_row[4:0];
  end

  assign lane_rd_valid = issue_on & slot_access & (~slot_j[0] | (pair_gap == 2'd0));
  assign lane_rd_addr  = slot_addr;

  // slot tokens, aligned with the read data at the lanes two cycles after the read
  logic        token1_valid;
  logic        token1_second;
  logic        token1_mask;
  logic        token1_init;
  logic        token1_last;
  logic        token1_first_group;
  logic        token1_last_group;
  logic [3:0]  token1_tap;
  logic        token2_valid;
  logic        token2_second;
  logic        token2_init;
  logic        token2_last;
  logic [3:0]  token2_tap;
  logic [8:3]  mac_valid;
  logic [7:3]  mac_init;
  logic [8:3]  mac_last;
  logic        acc_full;
  logic        hold_full;
  logic        round_even;
  logic        round_odd;
  logic        transfer;

  // the accumulators move to the holding registers once the row engine has taken the last group
  assign transfer = acc_full && (!hold_full || group_taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_on    <= 1'b0;
      groups_done <= 1'b0;
      slot_j      <= '0;
      slot_g      <= '0;
      slot_low    <= '0;
      slot_high   <= '0;
      slot_access <= 1'b0;
      slot_mask   <= 1'b0;
      slot_addr   <= '0;
    end else begin
      if (load_slot) begin
        slot_j      <= next_j;
        slot_g      <= next_g;
        slot_low    <= next_low;
        slot_high   <= next_high;
        slot_access <= next_in_range && next_j != 5'd30;
        slot_mask   <= !next_in_range || next_row == 9'sd0 || next_row == 9'sd119 || next_j == 5'd30;
        slot_addr   <= {next_slot, next_g};
      end
      if (row_start) begin
        issue_on    <= 1'b1;
        groups_done <= 1'b0;
      end else if (advance && slot_j == 5'd31) begin
        issue_on <= 1'b0;
        if (slot_g == 4'd15) begin
          groups_done <= 1'b1;
        end
      end else if (transfer && !groups_done) begin
        issue_on <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token1_valid       <= 1'b0;
      token1_second      <= 1'b0;
      token1_mask        <= 1'b0;
      token1_init        <= 1'b0;
      token1_last        <= 1'b0;
      token1_first_group <= 1'b0;
      token1_last_group  <= 1'b0;
      token1_tap         <= '0;
      token2_valid       <= 1'b0;
      token2_second      <= 1'b0;
      token2_init        <= 1'b0;
      token2_last        <= 1'b0;
      token2_tap         <= '0;
      lane_zero_word     <= 1'b0;
      lane_zero_first    <= 1'b0;
      lane_zero_last     <= 1'b0;
      mac_valid          <= '0;
      mac_init           <= '0;
      mac_last           <= '0;
      pair_gap           <= '0;
      acc_full           <= 1'b0;
      hold_full          <= 1'b0;
      round_even         <= 1'b0;
      round_odd          <= 1'b0;
    end else begin
      token1_valid <= advance;
      if (advance) begin
        token1_second      <= slot_j[0];
        token1_mask        <= slot_mask;
        token1_init        <= slot_j[4:1] == 4'd0;
        token1_last        <= slot_j == 5'd31;
        token1_first_group <= slot_g == 4'd0;
        token1_last_group  <= slot_g == 4'd15;
        token1_tap         <= 4'd15 - slot_j[4:1];
      end

      token2_valid    <= token1_valid;
      token2_second   <= token1_second;
      token2_init     <= token1_init;
      token2_last     <= token1_last;
      token2_tap      <= token1_tap;
      lane_zero_word  <= token1_mask;
      lane_zero_first <= token1_first_group;
      lane_zero_last  <= token1_last_group;

      // a pair holds the MAC for four cycles, so second rows are read at least four cycles apart
      if (advance && slot_j[0]) begin
        pair_gap <= 2'd3;
      end else if (pair_gap != 2'd0) begin
        pair_gap <= pair_gap - 2'd1;
      end

      mac_valid <= {mac_valid[7:3], token2_valid & token2_second};
      mac_init  <= {mac_init[6:3], token2_init};
      mac_last  <= {mac_last[7:3], token2_last};

      if (mac_valid[8] && mac_last[8]) begin
        acc_full <= 1'b1;
      end else if (transfer) begin
        acc_full <= 1'b0;
      end
      round_even <= transfer;
      round_odd  <= round_even;
      if (round_odd) begin
        hold_full <= 1'b1;
      end else if (group_taken) begin
        hold_full <= 1'b0;
      end
    end
  end

  // column taps of the slot, broadcast to the lanes
  always_ff @(posedge clk) begin
    for (int r = 0; r < RANK; r++) begin
      lane_col_taps[20*r +: 20] <= active_taps[640*r + 20*token2_tap +: 20];
    end
  end

  assign lane_load_first = token2_valid & ~token2_second;
  assign lane_load_pair  = token2_valid & token2_second;
  // operands: even low, even high, odd low, odd high; multiplied a cycle later, accumulated two later
  assign lane_load_tap   = mac_valid[3];
  assign lane_mul_high   = mac_valid[4] | mac_valid[6];
  assign lane_mul_odd    = mac_valid[5] | mac_valid[6];
  assign lane_acc_en     = |mac_valid[8:5];
  assign lane_acc_high   = mac_valid[6] | mac_valid[8];
  assign lane_acc_init   = (mac_valid[5] & mac_init[5]) | (mac_valid[7] & mac_init[7]);
  assign lane_sel_odd    = mac_valid[7] | mac_valid[8] | round_odd;
  assign lane_round      = round_even | round_odd;
  assign lane_clk_en     = token2_valid | (|mac_valid) | round_even | round_odd;
  assign group_valid     = hold_full;

endmodule
