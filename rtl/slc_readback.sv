module slc_readback (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fsync_w,
  output logic        fsync_e,

  input  logic [31:0] fitted_scale,
  input  logic        d_zero,
  input  logic        scale_sat,
  input  logic        row_abandoned,
  input  logic        row_missing,
  input  logic        lead_fault,
  input  logic        lag_fault,
  input  logic        lag_unpaired,
  input  logic [15:0] row_cycles_max,

  input  logic        readback_req,
  output logic        readback_ack,
  output logic [79:0] readback_data
);

  logic        fsync_q;
  logic [6:0]  events;
  logic [6:0]  status_q;
  logic [31:0] scale_snapshot;
  logic [6:0]  status_snapshot;
  logic        ack_q;
  logic [31:0] transfer_scale;
  logic [6:0]  transfer_status;
  logic [15:0] transfer_row_cycles;

  // frame sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsync_q <= 1'b0;
    end else begin
      fsync_q <= fsync_w;
    end
  end

  assign fsync_e = fsync_q;

  // sticky status
  assign events = {lag_unpaired, lag_fault, lead_fault, row_missing, row_abandoned, scale_sat, d_zero};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= status_q | events;
    end
  end

  // snapshot at the frame sync
  // it may reset: the apb side reads only the transfer register, and only after the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_snapshot  <= '0;
      status_snapshot <= '0;
    end else if (fsync_q) begin
      scale_snapshot  <= fitted_scale;
      status_snapshot <= status_q;
    end
  end

  // transfer towards the apb domain
  // loaded once per request and held until the request falls, so the apb side may read it
  // as soon as it sees the acknowledge
  always_ff @(posedge clk) begin
    if (readback_req & !ack_q) begin
      transfer_scale      <= scale_snapshot;
      transfer_status     <= status_snapshot;
      transfer_row_cycles <= row_cycles_max;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= readback_req;
    end
  end

  assign readback_ack  = ack_q;
  assign readback_data = {16'd0, transfer_row_cycles, 9'd0, transfer_status, transfer_scale};

endmodule
