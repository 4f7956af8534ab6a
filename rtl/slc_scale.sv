module slc_scale (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stray_valid,
  input  logic [6:0]  stray_row,
  input  logic [7:0]  stray_col,
  input  logic [1:0]  stray_frame,
  input  logic [31:0] stray_data,
  input  logic [31:0] active_scale,

  output logic        cbw_valid,
  output logic [1:0]  cbw_slot,
  output logic [7:0]  cbw_addr,
  output logic [31:0] cbw_data,
  output logic        cbw_last,
  output logic [6:0]  cbw_row,
  output logic [1:0]  cbw_frame,
  output logic        row_written
);

  localparam logic [7:0] LastColumn = 8'd159;

  // four steps: SI*KI, SQ*KQ, SI*KQ, SQ*KI
  logic       step_valid;
  logic [1:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step       <= '0;
    end else if (stray_valid) begin
      step_valid <= 1'b1;
      step       <= '0;
    end else if (step_valid) begin
      step_valid <= step != 2'd3;
      step       <= step + 2'd1;
    end
  end

  // operands rotate into place for each step, so no select sits in front of the multipliers
  logic signed [15:0] stray_now;
  logic signed [15:0] stray_next;
  logic signed [15:0] scale_now;
  logic signed [15:0] scale_next;
  logic [6:0]         row;
  logic [7:0]         column;
  logic [1:0]         frame;

  always_ff @(posedge clk) begin
    if (stray_valid) begin
      stray_now  <= stray_data[15:0];
      stray_next <= stray_data[31:16];
      scale_now  <= active_scale[15:0];
      scale_next <= active_scale[31:16];
      row        <= stray_row;
      column     <= stray_col;
      frame      <= stray_frame;
    end else if (step_valid) begin
      stray_now  <= stray_next;
      stray_next <= stray_now;
      if (step != 2'd1) begin
        scale_now  <= scale_next;
        scale_next <= scale_now;
      end
    end
  end

  // partial products by the low and high byte of K
  logic               partial_valid;
  logic [1:0]         partial_step;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_step <= step;
    partial_low  <= stray_now * $signed({1'b0, scale_now[7:0]});
    partial_high <= stray_now * $signed(scale_now[15:8]);
  end

  // complex accumulation
  // both partials and the sum meet in one carry-save row ahead of a single carry chain. The subtracting step
  // adds to the inverted sum and inverts the total, which gives sum - high - low.
  logic signed [32:0] low;
  logic signed [32:0] high;
  logic signed [32:0] base;
  logic               invert;
  logic signed [32:0] carry_save;
  logic [31:0]        carry;
  logic signed [32:0] total;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic               sum_valid;

  assign low    = 33'(partial_low);
  assign high   = 33'($signed({partial_high, 8'd0}));
  assign invert = partial_step == 2'd1;

  always_comb begin
    case (partial_step)
      2'd1: base = ~sum_i;
      2'd3: base = sum_q;
      default: base = '0;
    endcase
  end

  assign carry_save = base ^ high ^ low;
  assign carry      = (base[31:0] & high[31:0]) | (base[31:0] & low[31:0]) | (high[31:0] & low[31:0]);
  assign total      = carry_save + {carry, 1'b0};

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      if (partial_step[1]) begin
        sum_q <= total;
      end else begin
        sum_i <= invert ? ~total : total;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid & (partial_step == 2'd3);
    end
  end

  // rounding by 13 bits, half away from zero
  logic signed [19:0] rounded_i;
  logic signed [19:0] rounded_q;
  logic               rounded_valid;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      rounded_i <= 20'((sum_i + (sum_i[32] ? 33'sd4095 : 33'sd4096)) >>> 13);
      rounded_q <= 20'((sum_q + (sum_q[32] ? 33'sd4095 : 33'sd4096)) >>> 13);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sum_valid;
    end
  end

  // saturation and the correction-buffer write
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (rounded_valid) begin
      cbw_slot  <= row[1:0];
      cbw_addr  <= column;
      cbw_data  <= {saturate(rounded_q), saturate(rounded_i)};
      cbw_row   <= row;
      cbw_frame <= frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cbw_valid   <= 1'b0;
      cbw_last    <= 1'b0;
      row_written <= 1'b0;
    end else begin
      cbw_valid   <= rounded_valid;
      cbw_last    <= rounded_valid & (column == LastColumn);
      row_written <= rounded_valid & (column == LastColumn);
    end
  end

endmodule
