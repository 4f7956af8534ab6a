`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PIX_CHAINS = 6;
  localparam realtime PERIOD = 40.0;
  localparam int MIN_COMPARED = 64;

  logic        pix_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en_e;
  logic        scan_mode_e;

  // unused functional outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic        out_tvalid;
  logic [31:0] out_tdata;
  logic        out_tuser;
  logic        out_tlast;
  logic [31:0] apbw_prdata;
  logic        apbw_pready;
  logic        apbw_pslverr;
  logic        apbe_psel;
  logic        apbe_penable;
  logic        apbe_pwrite;
  logic [12:0] apbe_paddr;
  logic [31:0] apbe_pwdata;
  logic        fsync_e;
  /* verilator lint_on UNUSEDSIGNAL */

  slc u_dut (
    .pix_clk      (pix_clk),
    .apb_clk      (apb_clk),
    .pix_rst_n    (1'b1),
    .apb_rst_n    (1'b1),
    .inst_id      (1'b0),
    .lead_tvalid  (1'b0),
    .lead_tdata   (32'h0),
    .lead_tuser   (1'b0),
    .lead_tlast   (1'b0),
    .lag_tvalid   (1'b0),
    .lag_tdata    (32'h0),
    .lag_tuser    (1'b0),
    .lag_tlast    (1'b0),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .apbw_psel    (1'b0),
    .apbw_penable (1'b0),
    .apbw_pwrite  (1'b0),
    .apbw_paddr   (13'h0),
    .apbw_pwdata  (32'h0),
    .apbw_prdata  (apbw_prdata),
    .apbw_pready  (apbw_pready),
    .apbw_pslverr (apbw_pslverr),
    .apbe_psel    (apbe_psel),
    .apbe_penable (apbe_penable),
    .apbe_pwrite  (apbe_pwrite),
    .apbe_paddr   (apbe_paddr),
    .apbe_pwdata  (apbe_pwdata),
    .apbe_prdata  (32'h0),
    .apbe_pready  (1'b0),
    .apbe_pslverr (1'b0),
    .fsync_w      (1'b0),
    .fsync_e      (fsync_e),
    .scan_en_w    (1'b1),
    .scan_mode_w  (1'b1),
    .scan_in_w    (scan_in),
    .scan_en_e    (scan_en_e),
    .scan_mode_e  (scan_mode_e),
    .scan_out_e   (scan_out)
  );

  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   cycles;
  bit   pattern [CHAINS][];
  logic captured [CHAINS][];

  // one shift cycle a period: drive after the falling edge, sample the lockup latch before the rising one
  task automatic shift_pix();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pix_clk = 1'b1;
      #(PERIOD / 2);
      pix_clk = 1'b0;
      #(PERIOD / 8);
      for (int chain = 0; chain < PIX_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < PIX_CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 8);
    end
  endtask

  // the apb clock runs a quarter period behind, as the clocks are unrelated
  task automatic shift_apb();
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      apb_clk = 1'b1;
      #(PERIOD / 2);
      apb_clk = 1'b0;
      #(PERIOD / 8);
      for (int chain = PIX_CHAINS; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 4);
      for (int chain = PIX_CHAINS; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 8);
    end
  endtask

  // the first delay at which the chain's output repeats the pattern to the end of the run
  function automatic int measured_delay(int chain);
    for (int delay = 0; delay <= cycles - MIN_COMPARED; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        same = captured[chain][cycle] === (pattern[chain][cycle - delay] ^ inverted[chain]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int extra_bits;
    int longest;
    int failed;

    extra_bits = 256;
    void'($value$plusargs("extra_bits=%d", extra_bits));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      string name;
      name = $sformatf("chain%0d_length=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      name = $sformatf("chain%0d_inverted=%%d", chain);
      value = 0;
      void'($value$plusargs(name, value));
      inverted[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + extra_bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      captured[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom_range(1));
      end
    end

    #(PERIOD);
    fork
      shift_pix();
      shift_apb();
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      int compared;
      int mismatches;
      int unknown;
      delay = measured_delay(chain);
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        compared++;
        if ($isunknown(captured[chain][cycle])) begin
          unknown++;
        end
        if (captured[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          mismatches++;
        end
      end
      if (delay != length[chain] || mismatches != 0 || compared < MIN_COMPARED) begin
        failed++;
      end
      $display("chain %0d clock %s length %0d delay %0d compared %0d mismatches %0d unknown %0d %s", chain,
               chain < PIX_CHAINS ? "pix_clk" : "apb_clk", length[chain], delay, compared, mismatches, unknown,
               delay == length[chain] && mismatches == 0 && compared >= MIN_COMPARED ? "pass" : "FAIL");
    end

    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
