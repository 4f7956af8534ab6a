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

  // operands, held for the four products
  logic signed [15:0] stray_i;
  logic signed [15:0] stray_q;
  logic signed [15:0] scale_i;
  logic signed [15:0] scale_q;
  logic [6:0]         row;
  logic [7:0]         column;
  logic [1:0]         frame;

  always_ff @(posedge clk) begin
    if (stray_valid) begin
      stray_i <= stray_data[15:0];
      stray_q <= stray_data[31:16];
      scale_i <= active_scale[15:0];
      scale_q <= active_scale[31:16];
      row     <= stray_row;
      column  <= stray_col;
      frame   <= stray_frame;
    end
  end

  // one multiplier, four steps: SI*KI, SQ*KQ, SI*KQ, SQ*KI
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

  logic signed [15:0] factor_s;
  logic signed [15:0] factor_k;

  assign factor_s = step[0] ? stray_q : stray_i;
  assign factor_k = (step[0] ^ step[1]) ? scale_q : scale_i;

  logic               product_valid;
  logic [1:0]         product_step;
  logic signed [31:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_step <= step;
    product      <= factor_s * factor_k;
  end

  // complex accumulation
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic               sum_valid;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      case (product_step)
        2'd0: sum_i <= 33'(product);
        2'd1: sum_i <= sum_i - 33'(product);
        2'd2: sum_q <= 33'(product);
        default: sum_q <= sum_q + 33'(product);
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & (product_step == 2'd3);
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
