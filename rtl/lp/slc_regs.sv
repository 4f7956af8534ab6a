module slc_regs #(
  parameter int RANK = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                inst_id,

  input  logic                reg_sel,
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  // only the tap and control fields of the write data are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         reg_rdata,
  output logic                reg_ready,
  output logic                reg_error,

  output logic                corr_en,
  output logic                fit_en,

  output logic                commit_req,
  input  logic                commit_ack,
  output logic [RANK*640-1:0] pending_taps,

  output logic                readback_req,
  input  logic                readback_ack,
  input  logic [79:0]         readback_data,
  input  logic                pix_in_reset
);

  localparam int TAPS = RANK * 32;
  localparam int INDEX_BITS = $clog2(TAPS);
  localparam logic [9:0] TAP_FIRST = 10'h100;
  localparam logic [9:0] TAP_END = 10'(256 + TAPS);

  logic [9:0]            word;
  logic                  aligned;
  logic                  hit_ctrl;
  logic                  hit_commit;
  logic                  hit_info;
  logic                  hit_scale;
  logic                  hit_status;
  logic                  hit_row_cycles;
  logic                  hit_tap;
  logic [INDEX_BITS-1:0] tap_index;

  logic                  pending;
  logic                  readback;
  logic                  readable;
  logic                  writable;
  logic                  refused;
  logic                  accepted;
  logic                  write_done;
  logic                  tap_write;
  logic                  transfer_seen;
  logic [31:0]           read_value;
  logic [31:0]           readback_value;

  logic                  corr_en_q;
  logic                  fit_en_q;
  logic                  armed_q;
  logic                  commit_req_q;
  logic                  readback_req_q;
  logic                  done_q;
  logic                  error_q;
  logic                  fail_q;
  logic [31:0]           rdata_q;
  logic [19:0]           tap_q [TAPS];
  logic [TAPS-1:0]       tap_load;
  logic                  pending_clk;

  // address decode
  assign word           = reg_addr[11:2];
  assign aligned        = (reg_addr[1:0] == 2'b00);
  assign hit_ctrl       = aligned & (word == 10'd0);
  assign hit_commit     = aligned & (word == 10'd1);
  assign hit_info       = aligned & (word == 10'd2);
  assign hit_scale      = aligned & (word == 10'd4);
  assign hit_status     = aligned & (word == 10'd5);
  assign hit_row_cycles = aligned & (word == 10'd6);
  assign hit_tap        = aligned & (word >= TAP_FIRST) & (word < TAP_END);
  assign tap_index      = INDEX_BITS'(word - TAP_FIRST);

  // access classes
  assign pending  = reg_sel & !reg_ready;
  assign readback = !reg_write & (hit_scale | hit_status | hit_row_cycles);
  assign readable = hit_ctrl | hit_commit | hit_info | hit_tap;
  assign writable = hit_ctrl | hit_commit | hit_tap;
  assign refused  = armed_q & (hit_commit | hit_tap);
  assign accepted = reg_write ? (writable & !refused) : readable;

  assign write_done    = pending & reg_write & accepted;
  assign transfer_seen = readback_req_q & readback_ack;

  // read data
  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[1:0] = {fit_en_q, corr_en_q};
    end
    if (hit_commit) begin
      read_value[0] = armed_q;
    end
    if (hit_info) begin
      read_value[3:0] = 4'(RANK);
      read_value[8]   = inst_id;
    end
    if (hit_tap) begin
      read_value[9:0]   = tap_q[tap_index][9:0];
      read_value[25:16] = tap_q[tap_index][19:10];
    end
  end

  always_comb begin
    readback_value = '0;
    if (transfer_seen) begin
      if (hit_scale) begin
        readback_value = readback_data[31:0];
      end
      if (hit_status) begin
        readback_value[15:0] = readback_data[47:32];
      end
      if (hit_row_cycles) begin
        readback_value = readback_data[79:48];
      end
    end
  end

  // response
  // fail_q is the only response flop that samples pix_in_reset, which asserts asynchronously, so
  // a reset that lands on a clock edge cannot split the response between data and error
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
      fail_q  <= 1'b0;
    end else begin
      done_q  <= pending & (!readback | transfer_seen);
      error_q <= pending & !readback & !accepted;
      fail_q  <= pending & readback & pix_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      rdata_q <= readback ? readback_value : read_value;
    end
  end

  assign reg_ready = done_q | fail_q;
  assign reg_error = error_q | fail_q;
  assign reg_rdata = rdata_q;

  // readback handshake
  // a new request waits until the acknowledge of the previous one has fallen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_req_q <= 1'b0;
    end else begin
      readback_req_q <= pending & readback & !pix_in_reset & !readback_ack;
    end
  end

  assign readback_req = readback_req_q;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_en_q <= 1'b1;
      fit_en_q  <= 1'b1;
    end else if (write_done & hit_ctrl) begin
      corr_en_q <= reg_wdata[0];
      fit_en_q  <= reg_wdata[1];
    end
  end

  assign corr_en = corr_en_q;
  assign fit_en  = fit_en_q;

  // commit handshake
  // the request waits for the acknowledge of the previous commit to fall, and the armed state ends
  // only when the acknowledge is seen, after the pixel side has loaded the taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q      <= 1'b0;
      commit_req_q <= 1'b0;
    end else begin
      if (write_done & hit_commit & reg_wdata[0]) begin
        armed_q <= 1'b1;
      end else if (commit_req_q & commit_ack) begin
        armed_q <= 1'b0;
      end
      commit_req_q <= armed_q & !commit_ack;
    end
  end

  assign commit_req = commit_req_q;

  // pending taps
  assign tap_write = pending & reg_write & !armed_q;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_load[i] = tap_write & aligned & (word == TAP_FIRST + 10'(i));
    end
  end

  // the bank's clock runs only in a cycle that loads one of its registers; each register keeps its
  // own select, so a write still reaches only the addressed tap
  slc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (|tap_load),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      if (tap_load[i]) begin
        tap_q[i] <= {reg_wdata[25:16], reg_wdata[9:0]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      pending_taps[20*i +: 20] = tap_q[i];
    end
  end

endmodule
