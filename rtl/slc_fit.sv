module slc_fit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stray_valid,
  input  logic [6:0]  stray_row,
  input  logic [7:0]  stray_col,
  // the fit follows fit_start and fit_abort and needs no frame number
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  stray_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] stray_data,
  input  logic [4:0]  row_base_slot,
  input  logic        fit_start,
  input  logic        fit_abort,

  output logic        fit_rd_valid,
  output logic [2:0]  fit_rd_macro,
  output logic [8:0]  fit_rd_addr,
  input  logic        fit_rd_grant,
  input  logic [63:0] fit_rd_data,

  output logic [31:0] fitted_scale,
  output logic        fit_done,
  output logic        d_zero,
  output logic        scale_sat
);

  localparam logic [6:0] LastRow    = 7'd119;
  localparam logic [7:0] LastColumn = 8'd159;

  // frame being accumulated
  logic active;

  // border bins
  logic       border;
  logic       final_bin;
  logic [6:0] word_column;
  logic [4:0] bin_slot;

  assign border      = (stray_row == 7'd0) | (stray_row == LastRow) | (stray_col == 8'd0) | (stray_col == LastColumn);
  assign final_bin   = (stray_row == LastRow) & (stray_col == LastColumn);
  assign word_column = stray_col[7:1];
  assign bin_slot    = row_base_slot + 5'(stray_row);

  // read of the measured bin
  logic [31:0] fetch_stray;
  logic        fetch_odd;
  logic        fetch_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_rd_valid <= 1'b0;
    end else if (fit_start | fit_abort) begin
      fit_rd_valid <= 1'b0;
    end else if (stray_valid & active & border) begin
      fit_rd_valid <= 1'b1;
    end else if (fit_rd_grant) begin
      fit_rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stray_valid & active & border) begin
      fetch_stray  <= stray_data;
      fetch_odd    <= stray_col[0];
      fetch_last   <= final_bin;
      fit_rd_macro <= 3'(word_column % 7'd5);
      fit_rd_addr  <= {bin_slot, 4'(word_column / 7'd5)};
    end
  end

  logic granted;
  logic arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= 1'b0;
      arrived <= 1'b0;
    end else begin
      granted <= fit_rd_valid & fit_rd_grant & ~(fit_start | fit_abort);
      arrived <= granted & ~(fit_start | fit_abort);
    end
  end

  // six products per bin through one multiplier
  logic signed [15:0] stray_i;
  logic signed [15:0] stray_q;
  logic signed [15:0] measured_i;
  logic signed [15:0] measured_q;
  logic               mac_last;
  logic               step_valid;
  logic [2:0]         step;

  always_ff @(posedge clk) begin
    if (arrived) begin
      stray_i    <= fetch_stray[15:0];
      stray_q    <= fetch_stray[31:16];
      measured_i <= fetch_odd ? fit_rd_data[47:32] : fit_rd_data[15:0];
      measured_q <= fetch_odd ? fit_rd_data[63:48] : fit_rd_data[31:16];
      mac_last   <= fetch_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step       <= '0;
    end else if (fit_start | fit_abort) begin
      step_valid <= 1'b0;
      step       <= '0;
    end else if (arrived) begin
      step_valid <= 1'b1;
      step       <= '0;
    end else if (step_valid) begin
      step_valid <= step != 3'd5;
      step       <= step + 3'd1;
    end
  end

  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;

  assign factor_a = step[0] ? stray_q : stray_i;

  always_comb begin
    case (step)
      3'd0: factor_b = measured_i;
      3'd1: factor_b = measured_q;
      3'd2: factor_b = measured_q;
      3'd3: factor_b = measured_i;
      3'd4: factor_b = stray_i;
      default: factor_b = stray_q;
    endcase
  end

  logic               product_valid;
  logic [2:0]         product_step;
  logic signed [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= step_valid & ~(fit_start | fit_abort);
    end
  end

  always_ff @(posedge clk) begin
    product_step <= step;
    product      <= factor_a * factor_b;
  end

  // exact sums over the border
  logic signed [41:0] sum_n_i;
  logic signed [41:0] sum_n_q;
  logic signed [41:0] sum_d;
  logic               sums_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_n_i <= '0;
      sum_n_q <= '0;
      sum_d   <= '0;
    end else if (fit_start) begin
      sum_n_i <= '0;
      sum_n_q <= '0;
      sum_d   <= '0;
    end else if (product_valid) begin
      case (product_step)
        3'd0, 3'd1: sum_n_i <= sum_n_i + 42'(product);
        3'd2: sum_n_q <= sum_n_q + 42'(product);
        3'd3: sum_n_q <= sum_n_q - 42'(product);
        default: sum_d <= sum_d + 42'(product);
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      sums_final <= product_valid & (product_step == 3'd5) & mac_last & ~fit_abort;
      if (fit_start) begin
        active <= 1'b1;
      end else if (fit_abort | (stray_valid & final_bin)) begin
        active <= 1'b0;
      end
    end
  end

  // restoring divider, I then Q
  typedef enum logic [2:0] {
    DivIdle,
    DivMagnitude,
    DivCheck,
    DivIterate,
    DivStore,
    DivFinish
  } div_state_t;

  div_state_t         div_state;
  logic               div_component;
  logic signed [41:0] numerator_i;
  logic signed [41:0] numerator_q;
  logic [41:0]        denominator;
  logic [41:0]        magnitude;
  logic               negative;
  logic [41:0]        remainder;
  logic [1:0]         low_bits;
  logic [14:0]        quotient;
  logic [3:0]         count;
  logic               saturated;
  logic               any_saturated;
  logic [15:0]        result_i;
  logic [15:0]        result_q;
  logic [15:0]        component;

  logic signed [41:0] numerator;
  logic [43:0]        limit;
  logic [42:0]        trial;
  // a difference without borrow is below the divisor, so its bit 42 is never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0]        difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign numerator  = div_component ? numerator_q : numerator_i;

  always_comb begin
    if (saturated) begin
      component = negative ? 16'h8000 : 16'h7fff;
    end else if (negative) begin
      component = 16'(-{1'b0, quotient});
    end else begin
      component = {1'b0, quotient};
    end
  end
  assign limit      = {denominator, 2'b00};
  assign trial      = {remainder, low_bits[1]};
  assign difference = {1'b0, trial} - {2'b00, denominator};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_state     <= DivIdle;
      div_component <= 1'b0;
      fitted_scale  <= '0;
      fit_done      <= 1'b0;
      d_zero        <= 1'b0;
      scale_sat     <= 1'b0;
      any_saturated <= 1'b0;
    end else begin
      fit_done  <= 1'b0;
      d_zero    <= 1'b0;
      scale_sat <= 1'b0;
      if (fit_abort) begin
        div_state <= DivIdle;
      end else begin
        case (div_state)
          DivIdle: begin
            if (sums_final) begin
              div_state     <= DivMagnitude;
              div_component <= 1'b0;
              any_saturated <= 1'b0;
            end
          end
          DivMagnitude: begin
            if (denominator == '0) begin
              div_state <= DivIdle;
              fit_done  <= 1'b1;
              d_zero    <= 1'b1;
            end else begin
              div_state <= DivCheck;
            end
          end
          DivCheck: begin
            div_state <= ({2'b00, magnitude} >= limit) ? DivStore : DivIterate;
          end
          DivIterate: begin
            if (count == 4'd0) begin
              div_state <= DivStore;
            end
          end
          DivStore: begin
            if (div_component) begin
              div_state <= DivFinish;
            end else begin
              div_state     <= DivMagnitude;
              div_component <= 1'b1;
            end
            any_saturated <= any_saturated | saturated;
          end
          default: begin
            div_state    <= DivIdle;
            fitted_scale <= {result_q, result_i};
            fit_done     <= 1'b1;
            scale_sat    <= any_saturated;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    case (div_state)
      DivIdle: begin
        if (sums_final) begin
          numerator_i <= sum_n_i;
          numerator_q <= sum_n_q;
          denominator <= sum_d;
        end
      end
      DivMagnitude: begin
        magnitude <= numerator[41] ? 42'(-numerator) : numerator;
        negative  <= numerator[41];
      end
      DivCheck: begin
        saturated <= {2'b00, magnitude} >= limit;
        remainder <= {2'b00, magnitude[41:2]};
        low_bits  <= magnitude[1:0];
        quotient  <= '0;
        count     <= 4'd14;
      end
      DivIterate: begin
        if (difference[43]) begin
          remainder <= trial[41:0];
        end else begin
          remainder <= difference[41:0];
        end
        quotient <= {quotient[13:0], ~difference[43]};
        low_bits <= {low_bits[0], 1'b0};
        count    <= count - 4'd1;
      end
      DivStore: begin
        if (div_component) begin
          result_q <= component;
        end else begin
          result_i <= component;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
