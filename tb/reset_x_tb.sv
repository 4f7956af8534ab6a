`timescale 1ns / 1ps

module reset_x_tb #(
  parameter int RANK = 0
);

  localparam realtime PIX_PERIOD = 8.0;
  localparam realtime APB_PERIOD = 20.0;
  localparam int CONTROLS = 11;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 5;
  localparam int IDLE_CYCLES = 60;

  logic        pix_clk;
  logic        apb_clk;
  logic        pix_rst_n;
  logic        apb_rst_n;
  logic        inst_id;

  logic        lead_tvalid;
  logic [31:0] lead_tdata;
  logic        lead_tuser;
  logic        lead_tlast;
  logic        lag_tvalid;
  logic [31:0] lag_tdata;
  logic        lag_tuser;
  logic        lag_tlast;
  logic        out_tvalid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] out_tdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        out_tuser;
  logic        out_tlast;

  logic        apbw_psel;
  logic        apbw_penable;
  logic        apbw_pwrite;
  logic [12:0] apbw_paddr;
  logic [31:0] apbw_pwdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] apbw_prdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        apbw_pready;
  logic        apbw_pslverr;
  logic        apbe_psel;
  logic        apbe_penable;
  logic        apbe_pwrite;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] apbe_paddr;
  logic [31:0] apbe_pwdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] apbe_prdata;
  logic        apbe_pready;
  logic        apbe_pslverr;

  logic        fsync_w;
  logic        fsync_e;

  logic        scan_en_w;
  logic        scan_mode_w;
  logic [7:0]  scan_in_w;
  logic        scan_en_e;
  logic        scan_mode_e;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  scan_out_e;
  /* verilator lint_on UNUSEDSIGNAL */

  // the netlists carry no parameter, the RTL takes the bench's rank
  if (RANK == 0) begin : g_netlist
    slc u_dut (.*);
  end else begin : g_rtl
    slc #(
      .RANK (RANK)
    ) u_dut (.*);
  end

  always #(PIX_PERIOD / 2) pix_clk = !pix_clk;

  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  // control outputs, data outputs aside
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"out_tvalid", "out_tuser", "out_tlast", "apbw_pready", "apbw_pslverr", "fsync_e",
                              "apbe_psel", "apbe_penable", "apbe_pwrite", "scan_en_e", "scan_mode_e"};

  assign controls = {scan_mode_e, scan_en_e, apbe_pwrite, apbe_penable, apbe_psel, fsync_e, apbw_pslverr,
                     apbw_pready, out_tlast, out_tuser, out_tvalid};

  bit      checking;
  int      unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int      samples;

  // every control output counts at every sample, the APB response idle or not: no control output may be
  // unknown after both resets
  task automatic sample();
    for (int k = 0; k < CONTROLS; k++) begin
      if ($isunknown(controls[k])) begin
        if (unknown[k] == 0) begin
          first_unknown[k] = $realtime;
        end
        unknown[k]++;
      end
    end
    samples++;
  endtask

  // sampled mid-cycle in both domains
  always @(negedge pix_clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      sample();
    end
  end

  // known input values of the run, the buses idle
  task automatic drive_inputs(bit returns);
    lead_tdata = $urandom;
    lag_tdata = $urandom;
    apbw_paddr = 13'($urandom);
    apbw_pwdata = $urandom;
    apbe_prdata = returns ? 32'hffff_ffff : 32'h0;
    apbe_pready = returns;
    apbe_pslverr = returns;
  endtask

  function automatic string padded(string text);
    string result = text;
    while (result.len() < 14) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // one access, driven after the apb falling edge; false when it gets no answer
  task automatic apb_access(logic [12:0] address, bit write, output bit answered);
    @(negedge apb_clk);
    apbw_paddr = address;
    apbw_pwrite = write;
    apbw_pwdata = $urandom;
    apbw_psel = 1'b1;
    @(negedge apb_clk);
    apbw_penable = 1'b1;
    answered = 1'b0;
    for (int cycle = 0; cycle < 64 && !answered; cycle++) begin
      @(posedge apb_clk);
      answered = apbw_pready === 1'b1;
    end
    @(negedge apb_clk);
    apbw_psel = 1'b0;
    apbw_penable = 1'b0;
    apbw_pwrite = 1'b0;
  endtask

  initial begin
    int failed;
    int unanswered;
    bit answered;

    // known values from the start, resets released
    pix_clk = 1'b0;
    apb_clk = 1'b0;
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    inst_id = 1'b0;
    lead_tvalid = 1'b0;
    lead_tuser = 1'b0;
    lead_tlast = 1'b0;
    lag_tvalid = 1'b0;
    lag_tuser = 1'b0;
    lag_tlast = 1'b0;
    apbw_psel = 1'b0;
    apbw_penable = 1'b0;
    apbw_pwrite = 1'b0;
    fsync_w = 1'b0;
    scan_en_w = 1'b0;
    scan_mode_w = 1'b0;
    scan_in_w = 8'h0;
    drive_inputs(1'b0);
    checking = 1'b0;
    samples = 0;

    // both resets asserted together, released apart and off the clock edges
    #(1.0);
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);
    pix_rst_n = 1'b1;
    #(3 * PIX_PERIOD + 1.5);
    apb_rst_n = 1'b1;
    #(SETTLE_CYCLES * APB_PERIOD);

    // idle after the release, with the east returns low and then high
    checking = 1'b1;
    #(IDLE_CYCLES * APB_PERIOD);
    drive_inputs(1'b1);
    #(IDLE_CYCLES * APB_PERIOD);

    // first accesses: CTRL, a tap write, STATUS across the crossing, and the other instance
    unanswered = 0;
    apb_access({inst_id, 12'h000}, 1'b0, answered);
    unanswered += int'(!answered);
    apb_access({inst_id, 12'h400}, 1'b1, answered);
    unanswered += int'(!answered);
    apb_access({inst_id, 12'h014}, 1'b0, answered);
    unanswered += int'(!answered);
    apb_access({!inst_id, 12'h000}, 1'b0, answered);
    unanswered += int'(!answered);
    #(SETTLE_CYCLES * APB_PERIOD);
    checking = 1'b0;

    failed = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown[k] != 0) begin
        failed++;
        $display("%sFAIL  unknown in %0d of %0d samples, first at %0.1f ns", padded(names[k]), unknown[k], samples,
                 first_unknown[k]);
      end else begin
        $display("%spass  known in %0d samples", padded(names[k]), samples);
      end
    end
    if (unanswered != 0) begin
      failed++;
      $display("%sFAIL  %0d of 4 accesses without an answer", padded("apb accesses"), unanswered);
    end
    if (failed != 0) begin
      $error("reset check: %0d failures", failed);
    end
    $display("reset check: %0d passed, %0d failed", CONTROLS - failed, failed);
    $finish;
  end

endmodule
