// the low-power slc_regs against release 1.1's on one APB stimulus, with the pending bank's clock
// gate checked in every cycle
module regs_gates_tb;

  parameter int RANK = 4;

  localparam int TAPS = RANK * 32;
  localparam logic [9:0] TAP_FIRST = 10'h100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #10 clk = ~clk;

  // west bus; the east return is the end of the chain
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [12:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        east_psel;
  logic        east_penable;
  logic        east_pwrite;
  logic [12:0] east_paddr;
  logic [31:0] east_pwdata;

  logic        reg_sel;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        commit_ack;
  logic        readback_ack;
  logic [79:0] readback_data;

  typedef struct packed {
    logic [31:0]         reg_rdata;
    logic                reg_ready;
    logic                reg_error;
    logic                corr_en;
    logic                fit_en;
    logic                commit_req;
    logic                readback_req;
    logic [RANK*640-1:0] pending_taps;
  } outputs_t;

  outputs_t lp_out;
  outputs_t release_out;

  slc_apb u_apb (
    .clk          (clk),
    .inst_id      (1'b0),
    .apbw_psel    (psel),
    .apbw_penable (penable),
    .apbw_pwrite  (pwrite),
    .apbw_paddr   (paddr),
    .apbw_pwdata  (pwdata),
    .apbw_prdata  (prdata),
    .apbw_pready  (pready),
    .apbw_pslverr (pslverr),
    .apbe_psel    (east_psel),
    .apbe_penable (east_penable),
    .apbe_pwrite  (east_pwrite),
    .apbe_paddr   (east_paddr),
    .apbe_pwdata  (east_pwdata),
    .apbe_prdata  (32'hbad0_bad0),
    .apbe_pready  (1'b1),
    .apbe_pslverr (1'b1),
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (lp_out.reg_rdata),
    .reg_ready    (lp_out.reg_ready),
    .reg_error    (lp_out.reg_error)
  );

  slc_regs #(
    .RANK (RANK)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .inst_id       (1'b0),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (lp_out.reg_rdata),
    .reg_ready     (lp_out.reg_ready),
    .reg_error     (lp_out.reg_error),
    .corr_en       (lp_out.corr_en),
    .fit_en        (lp_out.fit_en),
    .commit_req    (lp_out.commit_req),
    .commit_ack    (commit_ack),
    .pending_taps  (lp_out.pending_taps),
    .readback_req  (lp_out.readback_req),
    .readback_ack  (readback_ack),
    .readback_data (readback_data),
    .pix_in_reset  (1'b0)
  );

  slc_regs_release #(
    .RANK (RANK)
  ) reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .inst_id       (1'b0),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (release_out.reg_rdata),
    .reg_ready     (release_out.reg_ready),
    .reg_error     (release_out.reg_error),
    .corr_en       (release_out.corr_en),
    .fit_en        (release_out.fit_en),
    .commit_req    (release_out.commit_req),
    .commit_ack    (commit_ack),
    .pending_taps  (release_out.pending_taps),
    .readback_req  (release_out.readback_req),
    .readback_ack  (readback_ack),
    .readback_data (readback_data),
    .pix_in_reset  (1'b0)
  );

  pixel_side_model #(
    .RANK (RANK)
  ) u_pix (
    .clk           (clk),
    .pix_in_reset  (1'b0),
    .commit_req    (release_out.commit_req),
    .commit_ack    (commit_ack),
    .pending_taps  (release_out.pending_taps),
    .readback_req  (release_out.readback_req),
    .readback_ack  (readback_ack),
    .readback_data (readback_data)
  );

  longint cycle = 0;
  bit     checking = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // errors by kind, the first few of each printed
  localparam int KINDS = 7;
  localparam int ENABLE = 0;
  localparam int TEST_ENABLE = 1;
  localparam int GATED_CLOCK = 2;
  localparam int REGISTER = 3;
  localparam int HELD = 4;
  localparam int OUTPUT = 5;
  localparam int COVERAGE = 6;

  string  kind_name [KINDS] = '{"enable", "test enable", "gated clock", "gated register", "held register", "output",
                                "coverage"};
  longint kind_errors [KINDS] = '{default: 0};
  longint errors = 0;

  task automatic fail(input int kind, input string message);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= 5) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // wrong-enable run: the gate never opens, so accepted tap writes are lost
  string wrong_enable;

  initial begin
    if (!$value$plusargs("wrong_enable=%s", wrong_enable)) begin
      wrong_enable = "";
    end
    if (wrong_enable != "") begin
      $display("wrong enable: %s", wrong_enable);
    end
    if (wrong_enable == "u_pending_gate") begin
      force dut.u_pending_gate.enable = 1'b0;
    end
  end

  // the release's load condition of each tap register, and their OR
  logic [TAPS-1:0] tap_load;
  logic            release_enable;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      tap_load[i] = reference.tap_write & reference.aligned & (reference.word == TAP_FIRST + 10'(i));
    end
    release_enable = |tap_load;
  end

  // gate enable, sampled just before each edge, where the gate's latch has closed on it
  int     gated_edges = 0;
  int     edges_seen = 0;
  bit     open_at_edge = 1'b0;
  longint open_cycles = 0;
  longint closed_cycles = 0;
  longint scan_cycles = 0;

  always @(posedge dut.u_pending_gate.gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    open_at_edge = dut.u_pending_gate.enable | scan_en;
    if (checking) begin
      if (dut.u_pending_gate.enable !== release_enable) begin
        fail(ENABLE, $sformatf("u_pending_gate enable %b, release condition %b (address %h, write %b)",
                               dut.u_pending_gate.enable, release_enable, reg_addr, reg_write));
      end
      if (dut.u_pending_gate.test_enable !== scan_en) begin
        fail(TEST_ENABLE, $sformatf("u_pending_gate test enable %b with scan_en %b", dut.u_pending_gate.test_enable,
                                    scan_en));
      end
      if (scan_en) begin
        scan_cycles++;
      end else if (dut.u_pending_gate.enable) begin
        open_cycles++;
      end else begin
        closed_cycles++;
      end
    end
  end

  // gated clock, pending bank and outputs
  logic [19:0] held [TAPS];

  `define COMPARE_OUTPUT(field) \
    if (lp_out.field !== release_out.field) begin \
      fail(OUTPUT, $sformatf("output %s %h, release %h", `"field`", lp_out.field, release_out.field)); \
    end

  always @(negedge clk) begin
    if (checking) begin
      if ((gated_edges - edges_seen) != int'(open_at_edge)) begin
        fail(GATED_CLOCK, $sformatf("u_pending_gate gave %0d gated clock edges, open %b (scan_en %b)",
                                    gated_edges - edges_seen, open_at_edge, scan_en));
      end
      for (int i = 0; i < TAPS; i++) begin
        if (dut.tap_q[i] !== reference.tap_q[i]) begin
          fail(REGISTER, $sformatf("tap_q[%0d] %h, release %h", i, dut.tap_q[i], reference.tap_q[i]));
        end
        if (gated_edges == edges_seen && dut.tap_q[i] !== held[i]) begin
          fail(HELD, $sformatf("tap_q[%0d] changed with u_pending_gate closed", i));
        end
      end
      `COMPARE_OUTPUT(reg_rdata)
      `COMPARE_OUTPUT(reg_ready)
      `COMPARE_OUTPUT(reg_error)
      `COMPARE_OUTPUT(corr_en)
      `COMPARE_OUTPUT(fit_en)
      `COMPARE_OUTPUT(commit_req)
      `COMPARE_OUTPUT(readback_req)
      for (int i = 0; i < TAPS; i++) begin
        if (lp_out.pending_taps[20*i +: 20] !== release_out.pending_taps[20*i +: 20]) begin
          fail(OUTPUT, $sformatf("output pending_taps, tap %0d %h, release %h", i, lp_out.pending_taps[20*i +: 20],
                                 release_out.pending_taps[20*i +: 20]));
        end
      end
    end
    held       = dut.tap_q;
    edges_seen = gated_edges;
  end

  // coverage of the stimulus, read from the release
  logic [TAPS-1:0] taps_loaded = '0;
  longint tap_writes = 0;
  longint writes_refused = 0;
  longint writes_misaligned = 0;
  longint writes_other = 0;
  longint writes_back_to_back = 0;
  longint writes_in_reset = 0;
  longint writes_in_scan = 0;
  longint resets = 0;
  longint resets_in_tap_write = 0;
  longint scan_episodes = 0;
  logic   ready_last = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      taps_loaded |= tap_load;
      if (release_enable) begin
        tap_writes++;
        if (ready_last) begin
          writes_back_to_back++;
        end
        if (!rst_n) begin
          writes_in_reset++;
        end
        if (scan_en) begin
          writes_in_scan++;
        end
      end
      if (reference.pending && reg_write) begin
        if (reference.refused && reference.hit_tap) begin
          writes_refused++;
        end
        if (!reference.aligned && reference.word >= TAP_FIRST && reference.word < TAP_FIRST + 10'(TAPS)) begin
          writes_misaligned++;
        end
        if (!reference.hit_tap && reference.aligned) begin
          writes_other++;
        end
      end
    end
    ready_last <= psel & penable & pready;
  end

  // apb master, driving on falling edges; the next access may start in the cycle after the last one
  // ends, with PSEL kept high
  int waits;

  task automatic apb(input logic [12:0] address, input logic write, input logic [31:0] data, input bit keep_select);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge clk);
    penable = 1'b1;
    waits   = 0;
    forever begin
      #1;
      if (pready) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        $display("ERROR: access to %h never ends", address);
        $finish;
      end
      @(negedge clk);
    end
    @(negedge clk);
    penable = 1'b0;
    if (!keep_select) begin
      psel  = 1'b0;
      paddr = '0;
      repeat ($urandom_range(1, 3)) @(negedge clk);
    end
  endtask

  function automatic logic [12:0] tap_address(input int index);
    return {1'b0, 12'(12'h400 + 4 * index)};
  endfunction

  // resets asserted at any point of a cycle but the edges, at least four cycles long; a reset
  // that would overlap another is left out
  task automatic reset_pulse(input int length);
    if (!rst_n) begin
      return;
    end
    if (reg_sel && reg_write && reference.hit_tap) begin
      resets_in_tap_write++;
    end
    rst_n = 1'b0;
    resets++;
    repeat (length) @(negedge clk);
    #($urandom_range(1, 9));
    rst_n = 1'b1;
  endtask

  task automatic reset_later(input int delay, input int length);
    fork
      begin
        repeat (delay) @(negedge clk);
        #($urandom_range(1, 9) + 10 * $urandom_range(1));
        reset_pulse(length);
      end
    join_none
  endtask

  // a reset in the setup phase, the access phase or just after a tap write
  task automatic reset_in_tap_write(input int index, input int phase);
    fork
      begin
        repeat (phase) @(negedge clk);
        #($urandom_range(1, 9));
        reset_pulse(4 + $urandom_range(4));
      end
    join_none
    apb(tap_address(index), 1'b1, $urandom, 1'b0);
    wait (rst_n);
  endtask

  task automatic scan_later(input int delay, input int length);
    fork
      begin
        repeat (delay) @(negedge clk);
        #($urandom_range(1, 9));
        scan_en = 1'b1;
        scan_episodes++;
        repeat (length) @(negedge clk);
        #($urandom_range(1, 9));
        scan_en = 1'b0;
      end
    join_none
  endtask

  // one access of a random class
  task automatic random_access();
    int          pick;
    logic [12:0] address;
    pick = $urandom_range(15);
    case (pick)
      0, 1, 2, 3, 4, 5: address = tap_address($urandom_range(TAPS - 1));
      6:       address = {1'b0, 12'(12'h400 + 4 * $urandom_range(TAPS - 1) + $urandom_range(1, 3))};
      7:       address = {1'b0, 12'(12'h400 + 4 * (TAPS + $urandom_range(3)))};
      8:       address = 13'h0000;
      9:       address = {1'b0, 12'($urandom_range(1, 7) * 4)};
      10:      address = {1'b0, 12'($urandom)};
      11:      address = {1'b1, 12'(12'h400 + 4 * $urandom_range(TAPS - 1))};
      12:      address = 13'h0004;
      default: address = tap_address($urandom_range(TAPS - 1));
    endcase
    apb(address, $urandom_range(3) != 0, (pick == 12) ? 32'($urandom_range(1)) : $urandom, $urandom_range(2) == 0);
  endtask

  int seed;
  int accesses;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("accesses=%d", accesses)) begin
      accesses = 20000;
    end
    void'($urandom(seed));

    repeat (2) @(negedge clk);
    checking = 1'b1;
    repeat (4) @(negedge clk);
    #3;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // every tap register, half of them back to back
    for (int i = 0; i < TAPS; i++) begin
      apb(tap_address(i), 1'b1, $urandom, i % 2 == 0);
    end
    psel = 1'b0;
    for (int i = 0; i < TAPS; i += 7) begin
      apb(tap_address(i), 1'b0, 32'd0, 1'b0);
    end

    // writes refused while a commit is armed, then accepted once it is acknowledged
    u_pix.commit_delay = 60;
    apb(13'h0004, 1'b1, 32'h1, 1'b0);
    for (int i = 0; i < 12; i++) begin
      apb(tap_address($urandom_range(TAPS - 1)), 1'b1, $urandom, 1'b1);
    end
    psel = 1'b0;
    wait (!release_out.commit_req && !commit_ack);
    @(negedge clk);
    apb(tap_address(0), 1'b1, $urandom, 1'b0);

    // misaligned and other addresses
    for (int offset = 1; offset < 4; offset++) begin
      apb({1'b0, 12'(12'h400 + offset)}, 1'b1, $urandom, 1'b0);
      apb({1'b0, 12'(12'h400 + 4 * (TAPS - 1) + offset)}, 1'b1, $urandom, 1'b0);
    end
    apb({1'b0, 12'(12'h400 + 4 * TAPS)}, 1'b1, $urandom, 1'b0);
    apb(13'h0000, 1'b1, 32'h0, 1'b0);
    apb(13'h0008, 1'b1, $urandom, 1'b0);
    apb(13'h03fc, 1'b1, $urandom, 1'b0);
    apb({1'b1, 12'h400}, 1'b1, $urandom, 1'b0);

    // resets in each phase of a tap write, and scan shift across writes
    for (int phase = 0; phase < 4; phase++) begin
      reset_in_tap_write($urandom_range(TAPS - 1), phase);
      repeat (2) @(negedge clk);
    end
    scan_later(1, 30);
    for (int i = 0; i < 8; i++) begin
      apb(tap_address($urandom_range(TAPS - 1)), 1'b1, $urandom, 1'b1);
    end
    psel = 1'b0;
    wait (!scan_en);
    @(negedge clk);

    // random traffic with resets, scan episodes and commits
    u_pix.commit_delay = 20;
    for (int n = 0; n < accesses; n++) begin
      if ($urandom_range(150) == 0) begin
        reset_later($urandom_range(8), 4 + $urandom_range(8));
      end
      if ($urandom_range(400) == 0) begin
        scan_later($urandom_range(8), 1 + $urandom_range(40));
      end
      random_access();
    end
    psel = 1'b0;
    repeat (100) @(negedge clk);

    report();
    $finish;
  end

  task automatic report();
    $display("gate u_pending_gate open %0d closed %0d scan %0d cycles", open_cycles, closed_cycles, scan_cycles);
    $display("tap writes %0d (back to back %0d, in reset %0d, in scan %0d), registers loaded %0d of %0d",
             tap_writes, writes_back_to_back, writes_in_reset, writes_in_scan, $countones(taps_loaded), TAPS);
    $display("writes refused while armed %0d, misaligned tap addresses %0d, other addresses %0d",
             writes_refused, writes_misaligned, writes_other);
    $display("resets %0d (in a tap write %0d), scan episodes %0d", resets, resets_in_tap_write, scan_episodes);
    if (open_cycles == 0 || closed_cycles == 0 || scan_cycles == 0) begin
      fail(COVERAGE, "u_pending_gate not seen open, closed and in scan");
    end
    if (taps_loaded != '1 || writes_back_to_back == 0 || writes_in_reset == 0 || writes_in_scan == 0 ||
        writes_refused == 0 || writes_misaligned == 0 || writes_other == 0 || resets_in_tap_write == 0) begin
      fail(COVERAGE, "a case of the stimulus was not reached");
    end
    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      string counts;
      counts = "";
      for (int k = 0; k < KINDS; k++) begin
        if (kind_errors[k] != 0 && counts != "") begin
          counts = {counts, ", "};
        end
        if (kind_errors[k] != 0) begin
          counts = {counts, $sformatf("%s %0d", kind_name[k], kind_errors[k])};
        end
      end
      $display("FAIL: %0d errors (%s)", errors, counts);
    end
  endtask

endmodule
