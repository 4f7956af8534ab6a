module slc_line_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lbw_valid,
  input  logic [2:0]   lbw_macro,
  input  logic [8:0]   lbw_addr,
  input  logic [63:0]  lbw_data,

  input  logic         fit_rd_valid,
  input  logic [2:0]   fit_rd_macro,
  input  logic [8:0]   fit_rd_addr,
  output logic         fit_rd_grant,
  output logic [63:0]  fit_rd_data,

  input  logic         lane_rd_valid,
  input  logic [8:0]   lane_rd_addr,
  output logic         lane_rd_grant,
  output logic [319:0] lane_rd_data
);

  logic [4:0]  macro_select;
  logic [4:0]  macro_write;
  logic [8:0]  macro_addr;
  logic [63:0] macro_rdata [5];
  logic [63:0] capture [5];
  logic [2:0]  fit_macro_d1;
  logic [2:0]  fit_macro_d2;

  // arbitration
  assign fit_rd_grant  = fit_rd_valid & ~lbw_valid;
  assign lane_rd_grant = lane_rd_valid & ~lbw_valid & ~fit_rd_valid;

  always_comb begin
    if (lbw_valid) begin
      macro_addr = lbw_addr;
    end else if (fit_rd_valid) begin
      macro_addr = fit_rd_addr;
    end else begin
      macro_addr = lane_rd_addr;
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_macro
    assign macro_write[m]  = lbw_valid & (lbw_macro == 3'(m));
    assign macro_select[m] = macro_write[m] | (fit_rd_grant & (fit_rd_macro == 3'(m))) | lane_rd_grant;
  end

  slc_sram_512x64 u_lb0 (
    .clk   (clk),
    .cs    (macro_select[0]),
    .we    (macro_write[0]),
    .addr  (macro_addr),
    .wdata (lbw_data),
    .rdata (macro_rdata[0])
  );

  slc_sram_512x64 u_lb1 (
    .clk   (clk),
    .cs    (macro_select[1]),
    .we    (macro_write[1]),
    .addr  (macro_addr),
    .wdata (lbw_data),
    .rdata (macro_rdata[1])
  );

  slc_sram_512x64 u_lb2 (
    .clk   (clk),
    .cs    (macro_select[2]),
    .we    (macro_write[2]),
    .addr  (macro_addr),
    .wdata (lbw_data),
    .rdata (macro_rdata[2])
  );

  slc_sram_512x64 u_lb3 (
    .clk   (clk),
    .cs    (macro_select[3]),
    .we    (macro_write[3]),
    .addr  (macro_addr),
    .wdata (lbw_data),
    .rdata (macro_rdata[3])
  );

  slc_sram_512x64 u_lb4 (
    .clk   (clk),
    .cs    (macro_select[4]),
    .we    (macro_write[4]),
    .addr  (macro_addr),
    .wdata (lbw_data),
    .rdata (macro_rdata[4])
  );

  // capture at the macro pins
  // read data arrives late in the cycle, so these flops take it every cycle with no enable in front
  always_ff @(posedge clk) begin
    for (int m = 0; m < 5; m++) begin
      capture[m] <= macro_rdata[m];
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_lane_data
    assign lane_rd_data[64*m +: 64] = capture[m];
  end

  // fit read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_macro_d1 <= '0;
      fit_macro_d2 <= '0;
    end else begin
      fit_macro_d1 <= fit_rd_macro;
      fit_macro_d2 <= fit_macro_d1;
    end
  end

  always_comb begin
    case (fit_macro_d2)
      3'd1:    fit_rd_data = capture[1];
      3'd2:    fit_rd_data = capture[2];
      3'd3:    fit_rd_data = capture[3];
      3'd4:    fit_rd_data = capture[4];
      default: fit_rd_data = capture[0];
    endcase
  end

endmodule
