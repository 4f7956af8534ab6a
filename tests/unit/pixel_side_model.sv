module pixel_side_model #(
  parameter int RANK = 4
) (
  input  logic                clk,
  input  logic                pix_in_reset,
  input  logic                commit_req,
  output logic                commit_ack,
  input  logic [RANK*640-1:0] pending_taps,
  input  logic                readback_req,
  output logic                readback_ack,
  output logic [79:0]         readback_data
);

  int commit_delay = 3;
  int commit_release = 3;
  int readback_delay = 4;
  int readback_release = 3;

  int commit_loads;
  int readback_loads;
  int withdrawn;
  int protocol_errors;

  logic [RANK*640-1:0] loaded_taps;
  logic [31:0]         scale = 32'h1234_5678;
  logic [15:0]         status = 16'h0055;
  logic [15:0]         row_cycles = 16'h0a5c;

  int   commit_count;
  int   readback_count;
  logic commit_req_last;
  logic readback_req_last;

  initial begin
    commit_loads = 0;
    readback_loads = 0;
    withdrawn = 0;
    protocol_errors = 0;
    commit_count = 0;
    readback_count = 0;
    commit_req_last = 1'b0;
    readback_req_last = 1'b0;
    commit_ack = 1'b0;
    readback_ack = 1'b0;
    readback_data = '0;
  end

  // commit: load the taps, then acknowledge
  always @(posedge clk) begin
    if (pix_in_reset) begin
      commit_ack <= 1'b0;
      commit_count <= 0;
    end else if (!commit_ack) begin
      if (commit_req) begin
        if (commit_count >= commit_delay) begin
          loaded_taps <= pending_taps;
          commit_loads <= commit_loads + 1;
          commit_ack <= 1'b1;
          commit_count <= 0;
        end else begin
          commit_count <= commit_count + 1;
        end
      end else begin
        if (commit_count != 0) begin
          withdrawn <= withdrawn + 1;
        end
        commit_count <= 0;
      end
    end else if (!commit_req) begin
      if (commit_count >= commit_release) begin
        commit_ack <= 1'b0;
        commit_count <= 0;
      end else begin
        commit_count <= commit_count + 1;
      end
    end
  end

  // readback: fill the transfer register, then acknowledge
  always @(posedge clk) begin
    if (pix_in_reset) begin
      readback_ack <= 1'b0;
      readback_count <= 0;
    end else if (!readback_ack) begin
      if (readback_req) begin
        if (readback_count >= readback_delay) begin
          readback_data <= {16'd0, row_cycles, status, scale};
          readback_loads <= readback_loads + 1;
          readback_ack <= 1'b1;
          readback_count <= 0;
        end else begin
          readback_count <= readback_count + 1;
        end
      end else begin
        if (readback_count != 0) begin
          withdrawn <= withdrawn + 1;
        end
        readback_count <= 0;
      end
    end else if (!readback_req) begin
      if (readback_count >= readback_release) begin
        readback_ack <= 1'b0;
        readback_count <= 0;
      end else begin
        readback_count <= readback_count + 1;
      end
    end
  end

  // four-phase rule: a request never rises while its acknowledge is still high
  always @(posedge clk) begin
    if (commit_req && !commit_req_last && commit_ack) begin
      protocol_errors <= protocol_errors + 1;
    end
    if (readback_req && !readback_req_last && readback_ack) begin
      protocol_errors <= protocol_errors + 1;
    end
    commit_req_last <= commit_req;
    readback_req_last <= readback_req;
  end

endmodule
