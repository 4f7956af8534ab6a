module slc_row_engine #(
  parameter int RANK = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                start,
  input  logic [6:0]          start_row,
  input  logic [1:0]          start_frame,
  input  logic [RANK*320-1:0] row_taps,

  input  logic                group_valid,
  input  logic [RANK*360-1:0] group_results,
  output logic                group_taken,

  output logic                done,
  output logic                stray_valid,
  output logic [6:0]          stray_row,
  output logic [7:0]          stray_col,
  output logic [1:0]          stray_frame,
  output logic [31:0]         stray_data
);

  typedef enum logic [2:0] {
    IDLE,
    ZERO_FILL,
    COLUMN_FILL,
    RUN,
    FLUSH
  } state_t;

  state_t      state;
  logic [3:0]  zero_count;
  logic [7:0]  column_in;
  logic [3:0]  group_index;
  logic [7:0]  out_col;
  logic [3:0]  tap_index;

  logic        need_column;
  logic        shift;
  logic        window_clk;
  logic        shift_hold;
  logic        issue;

  logic        valid_1;
  logic        first_1;
  logic        last_1;
  logic [7:0]  col_1;
  logic        valid_2;
  logic        first_2;
  logic        last_2;
  logic [7:0]  col_2;
  logic        valid_3;
  logic [7:0]  col_3;
  logic        valid_4;
  logic [7:0]  col_4;

  logic [RANK*16-1:0] rank_all_i;
  logic [RANK*16-1:0] rank_all_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;

  // control
  assign need_column = column_in < 8'd160;

  always_comb begin
    shift      = 1'b0;
    shift_hold = 1'b0;
    issue      = 1'b0;
    case (state)
      ZERO_FILL: begin
        shift = 1'b1;
      end
      COLUMN_FILL: begin
        shift      = group_valid;
        shift_hold = group_valid;
      end
      RUN: begin
        if (tap_index != 4'd15) begin
          issue = 1'b1;
        end else if (!need_column || group_valid) begin
          issue      = 1'b1;
          shift      = 1'b1;
          shift_hold = need_column;
        end
      end
      default: begin
      end
    endcase
  end

  assign group_taken = shift_hold & (group_index == 4'd9);

  // the window moves only on a shift, one cycle in 16 of a running row, so its clock is gated by the
  // shift itself and its registers load in every cycle of that clock
  slc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      zero_count  <= '0;
      column_in   <= '0;
      group_index <= '0;
      out_col     <= '0;
      tap_index   <= '0;
      stray_row   <= '0;
      stray_frame <= '0;
    end else begin
      if (shift_hold) begin
        column_in   <= column_in + 8'd1;
        group_index <= (group_index == 4'd9) ? 4'd0 : group_index + 4'd1;
      end else if (shift && state == RUN) begin
        column_in <= column_in + 8'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state       <= ZERO_FILL;
            zero_count  <= '0;
            column_in   <= '0;
            group_index <= '0;
            stray_row   <= start_row;
            stray_frame <= start_frame;
          end
        end
        ZERO_FILL: begin
          zero_count <= zero_count + 4'd1;
          if (zero_count == 4'd14) begin
            state <= COLUMN_FILL;
          end
        end
        COLUMN_FILL: begin
          if (shift_hold && column_in == 8'd15) begin
            state     <= RUN;
            out_col   <= '0;
            tap_index <= '0;
          end
        end
        RUN: begin
          if (issue) begin
            tap_index <= tap_index + 4'd1;
          end
          if (shift) begin
            out_col <= out_col + 8'd1;
            if (out_col == 8'd159) begin
              state <= FLUSH;
            end
          end
        end
        FLUSH: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1     <= 1'b0;
      first_1     <= 1'b0;
      last_1      <= 1'b0;
      col_1       <= '0;
      valid_2     <= 1'b0;
      first_2     <= 1'b0;
      last_2      <= 1'b0;
      col_2       <= '0;
      valid_3     <= 1'b0;
      col_3       <= '0;
      valid_4     <= 1'b0;
      col_4       <= '0;
      stray_valid <= 1'b0;
      stray_col   <= '0;
      done        <= 1'b0;
    end else begin
      valid_1     <= issue;
      first_1     <= tap_index == 4'd0;
      last_1      <= tap_index == 4'd15;
      col_1       <= out_col;
      valid_2     <= valid_1;
      first_2     <= first_1;
      last_2      <= last_1;
      col_2       <= col_1;
      valid_3     <= valid_2 & last_2;
      col_3       <= col_2;
      valid_4     <= valid_3;
      col_4       <= col_3;
      stray_valid <= valid_4;
      done        <= valid_4 && col_4 == 8'd159;
      if (valid_4) begin
        stray_col <= col_4;
      end
    end
  end

  for (genvar r = 0; r < RANK; r++) begin : g_rank
    logic [35:0]        window [31];
    logic [35:0]        incoming;
    logic [35:0]        near;
    logic [35:0]        far;
    logic signed [18:0] pair_i;
    logic signed [18:0] pair_q;
    logic signed [9:0]  tap_i;
    logic signed [9:0]  tap_q;
    logic signed [10:0] low_i;
    logic signed [10:0] low_q;
    logic signed [8:0]  high_i;
    logic signed [8:0]  high_q;
    logic signed [20:0] low_ii;
    logic signed [20:0] low_qq;
    logic signed [20:0] low_iq;
    logic signed [20:0] low_qi;
    logic signed [18:0] high_ii;
    logic signed [18:0] high_qq;
    logic signed [18:0] high_iq;
    logic signed [18:0] high_qi;
    logic signed [21:0] product_low_i;
    logic signed [21:0] product_low_q;
    logic signed [19:0] product_high_i;
    logic signed [19:0] product_high_q;
    logic signed [33:0] term_low_i;
    logic signed [33:0] term_low_q;
    logic signed [33:0] term_high_i;
    logic signed [33:0] term_high_q;
    logic signed [33:0] acc_i;
    logic signed [33:0] acc_q;
    logic signed [15:0] rank_i;
    logic signed [15:0] rank_q;

    // column entering the window
    always_comb begin
      incoming = '0;
      for (int k = 0; k < 10; k++) begin
        if (shift_hold && group_index == 4'(k)) begin
          incoming = group_results[((k/2)*RANK + r)*72 + (k%2)*36 +: 36];
        end
      end
    end

    always_ff @(posedge window_clk) begin
      for (int k = 0; k < 30; k++) begin
        window[k] <= window[k+1];
      end
      window[30] <= incoming;
    end

    // pair selection and pre-add
    assign near = window[15 - 32'(tap_index)];
    assign far  = (tap_index == 4'd0) ? 36'd0 : window[15 + 32'(tap_index)];

    always_ff @(posedge clk) begin
      if (issue) begin
        pair_i <= {near[17], near[17:0]} + {far[17], far[17:0]};
        pair_q <= {near[35], near[35:18]} + {far[35], far[35:18]};
        tap_i  <= row_taps[320*r + 20*tap_index +: 10];
        tap_q  <= row_taps[320*r + 20*tap_index + 10 +: 10];
      end
    end

    // complex product in two halves of the pair, added in the accumulator so that no full-width
    // multiplier sits in one cycle
    assign low_i   = {1'b0, pair_i[9:0]};
    assign low_q   = {1'b0, pair_q[9:0]};
    assign high_i  = pair_i[18:10];
    assign high_q  = pair_q[18:10];
    assign low_ii  = tap_i * low_i;
    assign low_qq  = tap_q * low_q;
    assign low_iq  = tap_i * low_q;
    assign low_qi  = tap_q * low_i;
    assign high_ii = tap_i * high_i;
    assign high_qq = tap_q * high_q;
    assign high_iq = tap_i * high_q;
    assign high_qi = tap_q * high_i;

    always_ff @(posedge clk) begin
      product_low_i  <= {low_ii[20], low_ii} - {low_qq[20], low_qq};
      product_low_q  <= {low_iq[20], low_iq} + {low_qi[20], low_qi};
      product_high_i <= {high_ii[18], high_ii} - {high_qq[18], high_qq};
      product_high_q <= {high_iq[18], high_iq} + {high_qi[18], high_qi};
    end

    // accumulate, starting from the rounding offset of a positive sum
    assign term_low_i  = {{12{product_low_i[21]}}, product_low_i};
    assign term_low_q  = {{12{product_low_q[21]}}, product_low_q};
    assign term_high_i = {{4{product_high_i[19]}}, product_high_i, 10'd0};
    assign term_high_q = {{4{product_high_q[19]}}, product_high_q, 10'd0};

    always_ff @(posedge clk) begin
      if (valid_2) begin
        if (first_2) begin
          acc_i <= 34'sd256 + term_high_i + term_low_i;
          acc_q <= 34'sd256 + term_high_q + term_low_q;
        end else begin
          acc_i <= acc_i + term_high_i + term_low_i;
          acc_q <= acc_q + term_high_q + term_low_q;
        end
      end
    end

    // rank result
    always_ff @(posedge clk) begin
      if (valid_3) begin
        rank_i <= slc_round_sat16(acc_i);
        rank_q <= slc_round_sat16(acc_q);
      end
    end

    assign rank_all_i[16*r +: 16] = rank_i;
    assign rank_all_q[16*r +: 16] = rank_q;
  end

  // rank sum
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int r = 0; r < RANK; r++) begin
      total_i = total_i + {{3{rank_all_i[16*r+15]}}, rank_all_i[16*r +: 16]};
      total_q = total_q + {{3{rank_all_q[16*r+15]}}, rank_all_q[16*r +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    if (valid_4) begin
      stray_data <= {slc_sat16(total_q), slc_sat16(total_i)};
    end
  end

  function automatic logic signed [15:0] slc_sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      slc_sat16 = 16'sd32767;
    end else if (value < -19'sd32768) begin
      slc_sat16 = -16'sd32768;
    end else begin
      slc_sat16 = value[15:0];
    end
  endfunction

  // the accumulator holds the sum plus 256, which rounds a positive sum; a negative sum needs 255,
  // so its result is one lower where the nine bits below the result are zero
  function automatic logic signed [15:0] slc_round_sat16(input logic signed [33:0] biased);
    logic signed [24:0] high;
    logic               down;
    high = biased[33:9];
    down = (biased[8:0] == 9'd0) && (biased[33] || high == 25'sd0);
    if (high > 25'sd32767) begin
      slc_round_sat16 = 16'sd32767;
    end else if (high < -25'sd32768 || (high == -25'sd32768 && down)) begin
      slc_round_sat16 = -16'sd32768;
    end else begin
      slc_round_sat16 = high[15:0] - {15'd0, down};
    end
  endfunction

endmodule
