module slc_binning (
  input  logic        clk,
  input  logic        rst_n,

  // the intake's valid, user, last and frame flags are not needed: beat_good covers them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        beat_valid,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic        frame_start,
  input  logic        frame_ok,
  input  logic        frame_whole,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] beat_data,
  input  logic        beat_good,
  input  logic [9:0]  beat_x,
  input  logic [8:0]  beat_y,

  output logic        lbw_valid,
  output logic [2:0]  lbw_macro,
  output logic [8:0]  lbw_addr,
  output logic [63:0] lbw_data,
  output logic        row_done,
  output logic [6:0]  row_index,
  output logic [4:0]  row_slot
);

  localparam logic [7:0] LastColumn = 8'd159;

  // horizontal sums of four beats
  logic signed [17:0] hsum_i;
  logic signed [17:0] hsum_q;
  logic signed [15:0] pixel_i;
  logic signed [15:0] pixel_q;
  logic [1:0]         phase;

  assign pixel_i = beat_data[15:0];
  assign pixel_q = beat_data[31:16];
  assign phase   = beat_x[1:0];

  always_ff @(posedge clk) begin
    if (beat_good) begin
      if (phase == 2'd0) begin
        hsum_i <= 18'(pixel_i);
        hsum_q <= 18'(pixel_q);
      end else begin
        hsum_i <= hsum_i + 18'(pixel_i);
        hsum_q <= hsum_q + 18'(pixel_q);
      end
    end
  end

  // column complete on its fourth beat
  logic       column_valid;
  logic [7:0] column;
  logic [1:0] column_line;
  logic [6:0] column_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= beat_good & (phase == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_good & (phase == 2'd3)) begin
      column      <= beat_x[9:2];
      column_line <= beat_y[1:0];
      column_row  <= beat_y[8:2];
    end
  end

  // bin memories: the read goes out on the second beat of a column and the write one cycle after
  // the fourth, so the two never meet whatever the gaps between beats
  logic        bin_cs;
  logic        bin_we;
  logic [7:0]  bin_addr;
  logic [31:0] bin_wdata_i;
  logic [31:0] bin_wdata_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bin_rdata_i;
  logic [31:0] bin_rdata_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        read_request;
  logic        write_request;

  assign read_request  = beat_good & (phase == 2'd1) & (beat_y[1:0] != 2'd0);
  assign write_request = column_valid & (column_line != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_cs <= 1'b0;
      bin_we <= 1'b0;
    end else begin
      bin_cs <= read_request | write_request;
      bin_we <= write_request;
    end
  end

  slc_sram_256x32 u_bin_i (
    .clk   (clk),
    .cs    (bin_cs),
    .we    (bin_we),
    .addr  (bin_addr),
    .wdata (bin_wdata_i),
    .rdata (bin_rdata_i)
  );

  slc_sram_256x32 u_bin_q (
    .clk   (clk),
    .cs    (bin_cs),
    .we    (bin_we),
    .addr  (bin_addr),
    .wdata (bin_wdata_q),
    .rdata (bin_rdata_q)
  );

  // capture flops at the macro pins, partial sums use 20 of the 32 bits
  logic signed [19:0] stored_i;
  logic signed [19:0] stored_q;

  always_ff @(posedge clk) begin
    stored_i <= bin_rdata_i[19:0];
    stored_q <= bin_rdata_q[19:0];
  end

  // partial sums
  logic signed [19:0] partial_i;
  logic signed [19:0] partial_q;

  always_comb begin
    if (column_line == 2'd0) begin
      partial_i = 20'(hsum_i);
      partial_q = 20'(hsum_q);
    end else begin
      partial_i = stored_i + 20'(hsum_i);
      partial_q = stored_q + 20'(hsum_q);
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      bin_addr <= beat_x[9:2];
    end else if (write_request) begin
      bin_addr <= column;
    end
    if (write_request) begin
      bin_wdata_i <= 32'(partial_i);
      bin_wdata_q <= 32'(partial_q);
    end
  end

  // totals of the fourth line
  logic               total_valid;
  logic signed [19:0] total_i;
  logic signed [19:0] total_q;
  logic [7:0]         total_column;
  logic [6:0]         total_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= column_valid & (column_line == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid & (column_line == 2'd3)) begin
      total_i      <= partial_i;
      total_q      <= partial_q;
      total_column <= column;
      total_row    <= column_row;
    end
  end

  // rounding to the bin, half away from zero
  logic signed [15:0] bin_i;
  logic signed [15:0] bin_q;

  assign bin_i = 16'((total_i + (total_i[19] ? 20'sd7 : 20'sd8)) >>> 4);
  assign bin_q = 16'((total_q + (total_q[19] ? 20'sd7 : 20'sd8)) >>> 4);

  // line-buffer words of two bins
  logic [6:0]  word_column;
  logic [31:0] even_bin;
  logic [4:0]  slot;
  logic        last_word;

  assign word_column = total_column[7:1];

  always_ff @(posedge clk) begin
    if (total_valid & ~total_column[0]) begin
      even_bin <= {bin_q, bin_i};
    end
    if (total_valid & total_column[0]) begin
      lbw_data  <= {bin_q, bin_i, even_bin};
      lbw_macro <= 3'(word_column % 7'd5);
      lbw_addr  <= {slot, 4'(word_column / 7'd5)};
      row_index <= total_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lbw_valid <= 1'b0;
      last_word <= 1'b0;
      row_done  <= 1'b0;
    end else begin
      lbw_valid <= total_valid & total_column[0];
      last_word <= total_valid & (total_column == LastColumn);
      row_done  <= last_word;
    end
  end

  // slot of the bin row being written, counted across frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot     <= '0;
      row_slot <= '0;
    end else if (last_word) begin
      slot     <= slot + 5'd1;
      row_slot <= slot;
    end
  end

endmodule
