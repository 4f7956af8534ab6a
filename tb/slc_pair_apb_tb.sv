`timescale 1ns/1ps

module slc_pair_apb_tb;

  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 7.3;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int LATENCY = 4;
  localparam int BEATS = 640;
  localparam int LINE_CYCLES = 800;
  localparam int ACCESS_LIMIT = 200;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_INFO = 12'h008;
  localparam logic [11:0] REG_SCALE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ROW_CYCLES = 12'h018;

  localparam int ROW_MISSING = 3;
  localparam int LAG_UNPAIRED = 6;

  // clocks
  real pix_period = 8.0;
  real apb_period = APB_PERIOD;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint pix_cycle = 0;
  longint apb_cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) pix_period = period;
    forever begin
      #(pix_period / 2.0);
      pix_cycle++;
      pix_clk = 1'b1;
      #(pix_period / 2.0);
      pix_clk = 1'b0;
    end
  end

  // odd phase, so that no apb edge meets a pixel edge
  initial begin
    #(APB_PHASE);
    forever begin
      apb_cycle++;
      apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

  // design ports
  logic        pix_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        f0_lead_tvalid = 1'b0;
  logic [31:0] f0_lead_tdata = '0;
  logic        f0_lead_tuser = 1'b0;
  logic        f0_lead_tlast = 1'b0;
  logic        f0_lag_tvalid = 1'b0;
  logic [31:0] f0_lag_tdata = '0;
  logic        f0_lag_tuser = 1'b0;
  logic        f0_lag_tlast = 1'b0;
  logic        f0_out_tvalid;
  logic [31:0] f0_out_tdata;
  logic        f0_out_tuser;
  logic        f0_out_tlast;
  logic        f1_lead_tvalid = 1'b0;
  logic [31:0] f1_lead_tdata = '0;
  logic        f1_lead_tuser = 1'b0;
  logic        f1_lead_tlast = 1'b0;
  logic        f1_lag_tvalid = 1'b0;
  logic [31:0] f1_lag_tdata = '0;
  logic        f1_lag_tuser = 1'b0;
  logic        f1_lag_tlast = 1'b0;
  logic        f1_out_tvalid;
  logic [31:0] f1_out_tdata;
  logic        f1_out_tuser;
  logic        f1_out_tlast;
  logic        apbw_psel = 1'b0;
  logic        apbw_penable = 1'b0;
  logic        apbw_pwrite = 1'b0;
  logic [12:0] apbw_paddr = '0;
  logic [31:0] apbw_pwdata = '0;
  logic [31:0] apbw_prdata;
  logic        apbw_pready;
  logic        apbw_pslverr;
  logic        apbe_psel;
  logic        apbe_penable;
  logic        apbe_pwrite;
  logic [12:0] apbe_paddr;
  logic [31:0] apbe_pwdata;
  logic [31:0] apbe_prdata = '0;
  logic        apbe_pready = 1'b0;
  logic        apbe_pslverr = 1'b0;
  logic        fsync_w = 1'b0;
  logic        fsync_e;
  logic        scan_en_w = 1'b0;
  logic        scan_mode_w = 1'b0;
  logic [5:0]  scan_in_pix = '0;
  logic [1:0]  scan_in_apb = '0;
  logic [7:0]  scan_in_w;
  logic        scan_en_e;
  logic        scan_mode_e;
  logic [7:0]  scan_out_e;

  assign scan_in_w = {scan_in_apb, scan_in_pix};

  slc_pair dut (
    .pix_clk        (pix_clk),
    .apb_clk        (apb_clk),
    .pix_rst_n      (pix_rst_n),
    .apb_rst_n      (apb_rst_n),
    .f0_lead_tvalid (f0_lead_tvalid),
    .f0_lead_tdata  (f0_lead_tdata),
    .f0_lead_tuser  (f0_lead_tuser),
    .f0_lead_tlast  (f0_lead_tlast),
    .f0_lag_tvalid  (f0_lag_tvalid),
    .f0_lag_tdata   (f0_lag_tdata),
    .f0_lag_tuser   (f0_lag_tuser),
    .f0_lag_tlast   (f0_lag_tlast),
    .f0_out_tvalid  (f0_out_tvalid),
    .f0_out_tdata   (f0_out_tdata),
    .f0_out_tuser   (f0_out_tuser),
    .f0_out_tlast   (f0_out_tlast),
    .f1_lead_tvalid (f1_lead_tvalid),
    .f1_lead_tdata  (f1_lead_tdata),
    .f1_lead_tuser  (f1_lead_tuser),
    .f1_lead_tlast  (f1_lead_tlast),
    .f1_lag_tvalid  (f1_lag_tvalid),
    .f1_lag_tdata   (f1_lag_tdata),
    .f1_lag_tuser   (f1_lag_tuser),
    .f1_lag_tlast   (f1_lag_tlast),
    .f1_out_tvalid  (f1_out_tvalid),
    .f1_out_tdata   (f1_out_tdata),
    .f1_out_tuser   (f1_out_tuser),
    .f1_out_tlast   (f1_out_tlast),
    .apbw_psel      (apbw_psel),
    .apbw_penable   (apbw_penable),
    .apbw_pwrite    (apbw_pwrite),
    .apbw_paddr     (apbw_paddr),
    .apbw_pwdata    (apbw_pwdata),
    .apbw_prdata    (apbw_prdata),
    .apbw_pready    (apbw_pready),
    .apbw_pslverr   (apbw_pslverr),
    .apbe_psel      (apbe_psel),
    .apbe_penable   (apbe_penable),
    .apbe_pwrite    (apbe_pwrite),
    .apbe_paddr     (apbe_paddr),
    .apbe_pwdata    (apbe_pwdata),
    .apbe_prdata    (apbe_prdata),
    .apbe_pready    (apbe_pready),
    .apbe_pslverr   (apbe_pslverr),
    .fsync_w        (fsync_w),
    .fsync_e        (fsync_e),
    .scan_en_w      (scan_en_w),
    .scan_mode_w    (scan_mode_w),
    .scan_in_w      (scan_in_w),
    .scan_en_e      (scan_en_e),
    .scan_mode_e    (scan_mode_e),
    .scan_out_e     (scan_out_e)
  );

  // verdict
  string test_name = "";
  int checks = 0;
  int errors = 0;
  string first_error = "";

  function automatic void error(string what);
    errors++;
    if (errors == 1) first_error = what;
    if (errors <= 20)
      $display("ERROR at %0.1f ns, pixel cycle %0d, apb cycle %0d: %s", $realtime, pix_cycle, apb_cycle, what);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) error(what);
  endfunction

  function automatic void finish_run();
    if (errors == 0 && checks > 0) begin
      $display("%s: %0d checks passed", test_name, checks);
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL %s made no check", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d of %0d checks failed, the first: %s", test_name, errors, checks, first_error);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // bench random numbers, the same in every simulator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // third neighbour east of u_f1, never addressed, so its return is noise

  logic [31:0] east_state = 32'h0BAD_F00D;
  int east_setups = 0;

  function automatic logic [31:0] east_step(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  always @(apb_clk) begin
    #3;
    east_state = east_step(east_state);
    apbe_pready = east_state[0];
    apbe_pslverr = east_state[1];
    apbe_prdata = east_step(east_state ^ 32'h5A5A_A5A5);
  end

  // the request passes east unchanged in every state
  function automatic void east_compare(string when);
    checks++;
    if (apbe_psel !== apbw_psel || apbe_penable !== apbw_penable || apbe_pwrite !== apbw_pwrite
        || apbe_paddr !== apbw_paddr || apbe_pwdata !== apbw_pwdata)
      error($sformatf("%s: east request sel %b en %b wr %b addr %h data %h, west request %b %b %b %h %h", when,
                      apbe_psel, apbe_penable, apbe_pwrite, apbe_paddr, apbe_pwdata,
                      apbw_psel, apbw_penable, apbw_pwrite, apbw_paddr, apbw_pwdata));
  endfunction

  always @(negedge apb_clk) begin
    east_compare("mid apb cycle");
    if (apbe_psel === 1'b1 && apbe_penable === 1'b0) east_setups++;
  end

  // apb master on the west port, called 1 ns after an apb edge

  logic [31:0] read_data;
  logic read_error;
  int access_waits;
  int accesses = 0;
  realtime access_start;
  realtime access_end;

  task automatic apb_access(bit write, logic [12:0] address, logic [31:0] data);
    logic ready;
    logic [31:0] sampled_data;
    logic sampled_error;
    apbw_psel = 1'b1;
    apbw_penable = 1'b0;
    apbw_pwrite = write;
    apbw_paddr = address;
    apbw_pwdata = data;
    accesses++;
    access_start = $realtime - 1.0;
    #0.1;
    east_compare("setup phase");
    @(posedge apb_clk);
    #1;
    apbw_penable = 1'b1;
    #0.1;
    east_compare("access phase");
    access_waits = 0;
    forever begin
      #(apb_period - 2.1);
      ready = apbw_pready;
      sampled_data = apbw_prdata;
      sampled_error = apbw_pslverr;
      east_compare("before the access edge");
      if (apb_rst_n !== 1'b1) check(ready === 1'b0, $sformatf("PREADY %b during the apb reset, access to %h", ready, address));
      @(posedge apb_clk);
      if (ready === 1'b1) break;
      if (ready !== 1'b0) error($sformatf("PREADY unknown in the access to %h", address));
      access_waits++;
      if (access_waits > ACCESS_LIMIT) begin
        error($sformatf("access to %h not answered after %0d cycles", address, ACCESS_LIMIT));
        break;
      end
      #1;
    end
    access_end = $realtime;
    read_data = sampled_data;
    read_error = sampled_error;
    check(!$isunknown(sampled_error), $sformatf("PSLVERR unknown in the access to %h", address));
    if (!write && sampled_error === 1'b0)
      check(!$isunknown(sampled_data), $sformatf("read of %h returned unknown bits %h", address, sampled_data));
    #1;
    apbw_psel = 1'b0;
    apbw_penable = 1'b0;
    apbw_pwrite = 1'b0;
    apbw_paddr = 13'(random32());
    apbw_pwdata = random32();
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge apb_clk);
    #1;
  endtask

  // register helpers

  function automatic string where(bit inst, logic [11:0] offset);
    return $sformatf("u_f%0d offset %h", inst, offset);
  endfunction

  task automatic expect_read(bit inst, logic [11:0] offset, logic [31:0] want, string what, bit no_wait = 1'b0);
    apb_access(1'b0, {inst, offset}, random32());
    check(read_error === 1'b0 && read_data === want,
          $sformatf("%s: read at %s gave %h with PSLVERR %b, expected %h", what, where(inst, offset), read_data,
                    read_error, want));
    if (no_wait)
      check(access_waits == 0, $sformatf("%s: read at %s took %0d wait states", what, where(inst, offset), access_waits));
  endtask

  task automatic expect_write(bit inst, logic [11:0] offset, logic [31:0] data, string what, bit no_wait = 1'b0);
    apb_access(1'b1, {inst, offset}, data);
    check(read_error === 1'b0, $sformatf("%s: write of %h at %s ended with PSLVERR", what, data, where(inst, offset)));
    if (no_wait)
      check(access_waits == 0, $sformatf("%s: write at %s took %0d wait states", what, where(inst, offset), access_waits));
  endtask

  task automatic expect_read_error(bit inst, logic [11:0] offset, string what);
    apb_access(1'b0, {inst, offset}, random32());
    check(read_error === 1'b1 && read_data === '0,
          $sformatf("%s: read at %s gave %h with PSLVERR %b, expected PSLVERR and zero", what, where(inst, offset),
                    read_data, read_error));
  endtask

  task automatic expect_write_error(bit inst, logic [11:0] offset, logic [31:0] data, string what);
    apb_access(1'b1, {inst, offset}, data);
    check(read_error === 1'b1, $sformatf("%s: write of %h at %s ended without PSLVERR", what, data, where(inst, offset)));
  endtask

  function automatic logic [11:0] tap_offset(int r, int kernel, int t);
    return 12'(32'h400 + 32'h80 * r + 32'h40 * kernel + 4 * t);
  endfunction

  function automatic logic [31:0] tap_value();
    return random32() & 32'h03FF_03FF;
  endfunction

  // resets

  task automatic reset_all();
    @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_idle(4);
  endtask

  // low for exactly the given number of apb edges, returning 1 ns after the last
  task automatic apb_reset(int cycles);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
  endtask

  // low for exactly the given number of pixel periods, released 1 ns after an apb edge
  task automatic pix_reset_to_apb_edge(int cycles);
    realtime release_time;
    realtime now;
    int spans;
    @(posedge apb_clk);
    now = $realtime;
    spans = 1;
    while (real'(spans) * apb_period + 1.0 - real'(cycles) * pix_period < 1.0) spans++;
    release_time = now + real'(spans) * apb_period + 1.0;
    #(release_time - real'(cycles) * pix_period - now);
    pix_rst_n = 1'b0;
    #(real'(cycles) * pix_period);
    pix_rst_n = 1'b1;
  endtask

  // pixel reset of the given length from now
  task automatic pix_reset_pulse(int cycles);
    pix_rst_n = 1'b0;
    #(real'(cycles) * pix_period);
    pix_rst_n = 1'b1;
  endtask

  // stream drivers with 800-cycle lines, random gaps and at least four idle cycles after TLAST

  int stream_start [4];
  int stream_lines [4];
  bit stream_on [4];
  int stream_x [4];
  int stream_line [4];
  int stream_cycle [4];
  logic stream_valid [4];
  logic [31:0] stream_data [4];
  logic stream_user [4];
  logic stream_last [4];

  function automatic void stream_advance(int s);
    int slack;
    logic [31:0] noise;
    noise = random32();
    stream_valid[s] = 1'b0;
    stream_data[s] = random32();
    stream_user[s] = noise[8];
    stream_last[s] = noise[9];
    if (!stream_on[s] || stream_cycle[s] < stream_start[s] || stream_line[s] >= stream_lines[s]) begin
      stream_cycle[s]++;
      return;
    end
    if ((stream_cycle[s] - stream_start[s]) % LINE_CYCLES == 0) stream_x[s] = 0;
    slack = (LINE_CYCLES - 8) - ((stream_cycle[s] - stream_start[s]) % LINE_CYCLES) - (BEATS - stream_x[s]);
    if (stream_x[s] < BEATS && !(slack > 0 && noise[2:0] == 3'd0)) begin
      stream_valid[s] = 1'b1;
      stream_user[s] = stream_line[s] == 0 && stream_x[s] == 0;
      stream_last[s] = stream_x[s] == BEATS - 1;
      stream_x[s]++;
    end
    if ((stream_cycle[s] - stream_start[s]) % LINE_CYCLES == LINE_CYCLES - 1) stream_line[s]++;
    stream_cycle[s]++;
  endfunction

  bit streams_running = 1'b0;

  initial begin
    for (int s = 0; s < 4; s++) stream_on[s] = 1'b0;
    forever begin
      @(posedge pix_clk);
      #1;
      if (streams_running) begin
        for (int s = 0; s < 4; s++) stream_advance(s);
        f0_lead_tvalid = stream_valid[0];
        f0_lead_tdata = stream_data[0];
        f0_lead_tuser = stream_user[0];
        f0_lead_tlast = stream_last[0];
        f0_lag_tvalid = stream_valid[1];
        f0_lag_tdata = stream_data[1];
        f0_lag_tuser = stream_user[1];
        f0_lag_tlast = stream_last[1];
        f1_lead_tvalid = stream_valid[2];
        f1_lead_tdata = stream_data[2];
        f1_lead_tuser = stream_user[2];
        f1_lead_tlast = stream_last[2];
        f1_lag_tvalid = stream_valid[3];
        f1_lag_tdata = stream_data[3];
        f1_lag_tuser = stream_user[3];
        f1_lag_tlast = stream_last[3];
      end
    end
  end

  task automatic start_streams(int f0_lead_lines, int f0_lag_lines, int f1_lead_lines, int f1_lag_lines, int lag_delay);
    stream_lines[0] = f0_lead_lines;
    stream_lines[1] = f0_lag_lines;
    stream_lines[2] = f1_lead_lines;
    stream_lines[3] = f1_lag_lines;
    for (int s = 0; s < 4; s++) begin
      stream_on[s] = stream_lines[s] > 0;
      stream_start[s] = (s % 2 == 1) ? lag_delay : 0;
      stream_x[s] = 0;
      stream_line[s] = 0;
      stream_cycle[s] = 0;
    end
    streams_running = 1'b1;
  endtask

  // outputs against the lag inputs four cycles earlier, sampled mid-cycle

  bit output_check_on = 1'b0;
  bit out_valid_low_check = 1'b0;
  logic ring_valid [2][8];
  logic [31:0] ring_data [2][8];
  logic ring_user [2][8];
  logic ring_last [2][8];
  int ring_at = 0;
  longint passed_beats [2];
  longint output_errors = 0;

  task automatic compare_output(int inst, logic valid, logic [31:0] data, logic user, logic last);
    int i;
    i = (ring_at + 8 - LATENCY) % 8;
    checks++;
    if (valid !== ring_valid[inst][i]) begin
      output_errors++;
      error($sformatf("u_f%0d out_tvalid %b, the lag input had TVALID %b %0d cycles before", inst, valid,
                      ring_valid[inst][i], LATENCY));
    end else if (valid === 1'b1 && (data !== ring_data[inst][i] || user !== ring_user[inst][i] || last !== ring_last[inst][i])) begin
      output_errors++;
      error($sformatf("u_f%0d out beat %h user %b last %b, the lag beat %0d cycles before was %h user %b last %b", inst,
                      data, user, last, LATENCY, ring_data[inst][i], ring_user[inst][i], ring_last[inst][i]));
    end else if (valid === 1'b1) begin
      passed_beats[inst]++;
    end
  endtask

  always @(negedge pix_clk) begin
    ring_at = (ring_at + 1) % 8;
    ring_valid[0][ring_at] = f0_lag_tvalid;
    ring_data[0][ring_at] = f0_lag_tdata;
    ring_user[0][ring_at] = f0_lag_tuser;
    ring_last[0][ring_at] = f0_lag_tlast;
    ring_valid[1][ring_at] = f1_lag_tvalid;
    ring_data[1][ring_at] = f1_lag_tdata;
    ring_user[1][ring_at] = f1_lag_tuser;
    ring_last[1][ring_at] = f1_lag_tlast;
    if (output_check_on && output_errors < 10) begin
      compare_output(0, f0_out_tvalid, f0_out_tdata, f0_out_tuser, f0_out_tlast);
      compare_output(1, f1_out_tvalid, f1_out_tdata, f1_out_tuser, f1_out_tlast);
    end
    if (out_valid_low_check) begin
      check(f0_out_tvalid === 1'b0, $sformatf("u_f0 out_tvalid %b during the pixel reset", f0_out_tvalid));
      check(f1_out_tvalid === 1'b0, $sformatf("u_f1 out_tvalid %b during the pixel reset", f1_out_tvalid));
    end
  end

  // watchdog on the pixel cycle count
  longint watchdog_limit = 1000;

  always @(posedge pix_clk)
    if (pix_cycle >= watchdog_limit) begin
      error($sformatf("watchdog: %s still running after %0d pixel cycles", test_name, watchdog_limit));
      finish_run();
    end

  // idle cycles with PSEL low and a random request: each instance takes the idle address as its
  // decision at every edge, so the west return shows, one edge later, the read data register of the
  // instance that the address selects, with PREADY and PSLVERR low and never the east noise
  task automatic idle_return_check(logic [31:0] held_f0, logic [31:0] held_f1, bit last_inst, int cycles);
    bit chosen;
    logic [31:0] held;
    chosen = last_inst;
    for (int n = 0; n < cycles; n++) begin
      apbw_paddr = 13'(random32());
      apbw_pwrite = random32() % 2 == 0;
      apbw_pwdata = random32();
      held = chosen ? held_f1 : held_f0;
      @(negedge apb_clk);
      #1;
      check(apbw_pready === 1'b0 && apbw_pslverr === 1'b0 && apbw_prdata === held,
            $sformatf("idle cycle %0d after an access, address of u_f%0d sampled last: PREADY %b PSLVERR %b PRDATA %h, expected 0 0 %h",
                      n, chosen, apbw_pready, apbw_pslverr, apbw_prdata, held));
      chosen = apbw_paddr[12];
      @(posedge apb_clk);
      #1;
    end
  endtask

  // registers of both instances through the chain

  task automatic run_apb();
    logic [31:0] info [2];
    int rank;
    logic [11:0] taps [4];
    logic [31:0] tap_f0 [4];
    logic [31:0] tap_f1 [4];
    logic [11:0] unmapped [$];
    logic [31:0] value;
    logic [11:0] offset;
    logic [31:0] all_f0 [192];
    logic [31:0] all_f1 [192];
    logic [31:0] ctrl_f0;

    reset_all();

    // identity and reset values
    for (int inst = 0; inst < 2; inst++) begin
      apb_access(1'b0, {inst[0], REG_INFO}, random32());
      info[inst] = read_data;
      check(read_error === 1'b0 && access_waits == 0,
            $sformatf("INFO read at u_f%0d: PSLVERR %b after %0d wait states", inst, read_error, access_waits));
      check(read_data[8] === inst[0] && (read_data & ~32'h0000_010F) === '0,
            $sformatf("INFO at u_f%0d reads %h, expected inst_id %0d in bit 8 and RANK in 3:0", inst, read_data, inst));
      check(read_data[3:0] >= 4'd2 && read_data[3:0] <= 4'd6,
            $sformatf("INFO at u_f%0d reads %h: RANK %0d outside 2..6", inst, read_data, read_data[3:0]));
    end
    check(info[0][3:0] === info[1][3:0], $sformatf("RANK differs: %0d at u_f0, %0d at u_f1", info[0][3:0], info[1][3:0]));
    rank = int'(info[0][3:0]);
    if (rank < 2 || rank > 6) rank = 2;
    note($sformatf("INFO u_f0 %h u_f1 %h, RANK %0d", info[0], info[1], rank));

    for (int inst = 0; inst < 2; inst++) begin
      expect_read(inst[0], REG_CTRL, 32'h3, "CTRL after reset", 1'b1);
      expect_read(inst[0], REG_COMMIT, 32'h0, "COMMIT after reset", 1'b1);
      expect_read(inst[0], REG_SCALE, 32'h0, "SCALE after reset");
      check(access_waits >= 1, $sformatf("SCALE at u_f%0d answered without waiting for the pixel domain", inst));
      note($sformatf("SCALE read at u_f%0d: %0d wait states", inst, access_waits));
      expect_read(inst[0], REG_STATUS, 32'h0, "STATUS after reset");
      expect_read(inst[0], REG_ROW_CYCLES, 32'h0, "ROW_CYCLES after reset");
    end

    // CTRL of one instance leaves the other alone
    expect_write(1'b0, REG_CTRL, 32'h0, "CTRL", 1'b1);
    expect_read(1'b0, REG_CTRL, 32'h0, "CTRL after writing u_f0", 1'b1);
    expect_read(1'b1, REG_CTRL, 32'h3, "u_f1 CTRL after writing u_f0", 1'b1);
    expect_write(1'b1, REG_CTRL, 32'h1, "CTRL", 1'b1);
    expect_read(1'b1, REG_CTRL, 32'h1, "CTRL after writing u_f1", 1'b1);
    expect_read(1'b0, REG_CTRL, 32'h0, "u_f0 CTRL after writing u_f1", 1'b1);
    expect_write(1'b0, REG_CTRL, 32'h2, "CTRL", 1'b1);
    expect_read(1'b0, REG_CTRL, 32'h2, "CTRL after writing u_f0", 1'b1);
    expect_read(1'b1, REG_CTRL, 32'h1, "u_f1 CTRL after writing u_f0", 1'b1);

    // pending taps, first and last of each kernel's range
    taps[0] = tap_offset(0, 0, 0);
    taps[1] = tap_offset(0, 1, 15);
    taps[2] = tap_offset(rank - 1, 0, 7);
    taps[3] = tap_offset(rank - 1, 1, 15);
    for (int i = 0; i < 4; i++) begin
      tap_f0[i] = tap_value();
      tap_f1[i] = tap_value() ^ 32'h0001_0001;
      expect_write(1'b1, taps[i], tap_f1[i], "TAP", 1'b1);
      expect_write(1'b0, taps[i], tap_f0[i], "TAP", 1'b1);
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(1'b0, taps[i], tap_f0[i], "TAP read back", 1'b1);
      expect_read(1'b1, taps[i], tap_f1[i], "TAP read back", 1'b1);
    end

    // unmapped offsets, absent ranks and read-only registers
    unmapped = '{12'h00C, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h700, 12'h7FC, 12'h800, 12'hC00, 12'hFFC};
    if (rank < 6) begin
      unmapped.push_back(tap_offset(rank, 0, 0));
      unmapped.push_back(tap_offset(rank, 1, 15));
    end
    for (int inst = 0; inst < 2; inst++) begin
      foreach (unmapped[i]) begin
        expect_read_error(inst[0], unmapped[i], "unmapped offset");
        expect_write_error(inst[0], unmapped[i], 32'hFFFF_FFFF, "unmapped offset");
      end
      expect_write_error(inst[0], REG_INFO, 32'h0, "read-only INFO");
      expect_write_error(inst[0], REG_SCALE, 32'hFFFF_FFFF, "read-only SCALE");
      expect_write_error(inst[0], REG_STATUS, 32'hFFFF_FFFF, "read-only STATUS");
      expect_write_error(inst[0], REG_ROW_CYCLES, 32'hFFFF_FFFF, "read-only ROW_CYCLES");
      expect_read(inst[0], REG_INFO, info[inst], "INFO after refused writes", 1'b1);
    end
    expect_read(1'b0, REG_CTRL, 32'h2, "CTRL after refused writes", 1'b1);
    expect_read(1'b1, REG_CTRL, 32'h1, "CTRL after refused writes", 1'b1);
    expect_read(1'b0, taps[0], tap_f0[0], "TAP after refused writes", 1'b1);
    expect_read(1'b1, taps[0], tap_f1[0], "TAP after refused writes", 1'b1);

    // a commit armed at u_f0 refuses tap writes there only
    expect_write(1'b0, REG_COMMIT, 32'h1, "COMMIT", 1'b1);
    expect_read(1'b0, REG_COMMIT, 32'h1, "COMMIT armed at u_f0", 1'b1);
    expect_read(1'b1, REG_COMMIT, 32'h0, "u_f1 COMMIT with u_f0 armed", 1'b1);
    expect_write_error(1'b0, taps[0], tap_f0[0] ^ 32'h0000_0155, "TAP write while armed");
    expect_write_error(1'b0, taps[3], tap_f0[3] ^ 32'h02AA_0000, "TAP write while armed");
    expect_write_error(1'b0, REG_COMMIT, 32'h1, "COMMIT write while armed");
    expect_read(1'b0, taps[0], tap_f0[0], "TAP after a refused write", 1'b1);
    expect_read(1'b0, taps[3], tap_f0[3], "TAP after a refused write", 1'b1);
    expect_read(1'b0, REG_COMMIT, 32'h1, "COMMIT after a refused write", 1'b1);
    tap_f1[0] = tap_value();
    expect_write(1'b1, taps[0], tap_f1[0], "TAP write at u_f1 with u_f0 armed", 1'b1);
    expect_read(1'b1, taps[0], tap_f1[0], "TAP at u_f1 with u_f0 armed", 1'b1);
    expect_write(1'b0, REG_CTRL, 32'h1, "CTRL write while armed", 1'b1);
    expect_read(1'b0, REG_CTRL, 32'h1, "CTRL written while armed", 1'b1);

    // then at u_f1 as well, neither taken without a lead frame
    expect_write(1'b1, REG_COMMIT, 32'h1, "COMMIT", 1'b1);
    expect_read(1'b1, REG_COMMIT, 32'h1, "COMMIT armed at u_f1", 1'b1);
    expect_write_error(1'b1, taps[1], tap_f1[1] ^ 32'h0001_0000, "TAP write while armed");
    expect_read(1'b1, taps[1], tap_f1[1], "TAP after a refused write", 1'b1);
    apb_idle(40);
    expect_read(1'b0, REG_COMMIT, 32'h1, "COMMIT still armed at u_f0", 1'b1);
    expect_read(1'b1, REG_COMMIT, 32'h1, "COMMIT still armed at u_f1", 1'b1);

    // an apb reset withdraws both commits and keeps the pending taps
    apb_reset(4);
    apb_idle(4);
    for (int inst = 0; inst < 2; inst++) begin
      expect_read(inst[0], REG_COMMIT, 32'h0, "COMMIT after the apb reset", 1'b1);
      expect_read(inst[0], REG_CTRL, 32'h3, "CTRL after the apb reset", 1'b1);
      for (int i = 0; i < 4; i++)
        expect_read(inst[0], taps[i], inst == 0 ? tap_f0[i] : tap_f1[i], "TAP kept through the apb reset", 1'b1);
    end
    value = tap_value();
    expect_write(1'b0, taps[0], value, "TAP write after the apb reset", 1'b1);
    expect_read(1'b0, taps[0], value, "TAP after the apb reset", 1'b1);

    // every tap of both instances, among other registers, refused offsets and the other instance
    for (int n = 0; n < rank * 32; n++) begin
      offset = tap_offset(n / 32, (n / 16) % 2, n % 16);
      all_f0[n] = tap_value();
      all_f1[n] = tap_value() ^ 32'h0002_0002;
      expect_write(1'b1, offset, all_f1[n], "TAP", 1'b1);
      case (n % 5)
        0: begin
          ctrl_f0 = random32() & 32'h3;
          expect_write(1'b0, REG_CTRL, ctrl_f0 | 32'hFFFF_FFFC, "CTRL among tap writes", 1'b1);
        end
        1: expect_write(1'b0, REG_COMMIT, 32'hFFFF_FFFE, "COMMIT without bit 0 among tap writes", 1'b1);
        2: expect_write_error(1'b0, unmapped[n % unmapped.size()], all_f0[n], "unmapped offset among tap writes");
        3: expect_read_error(1'b0, offset | 12'(1 + n % 3), "misaligned tap offset");
        default: if (n > 0) expect_read(1'b0, tap_offset((n - 1) / 32, ((n - 1) / 16) % 2, (n - 1) % 16), all_f0[n - 1],
                                        "TAP among tap writes", 1'b1);
      endcase
      expect_write(1'b0, offset, all_f0[n], "TAP", 1'b1);
      expect_write_error(1'b0, offset | 12'(1 + n % 3), ~all_f0[n], "misaligned tap offset");
      expect_write_error(1'b1, offset | 12'(3 - n % 3), ~all_f1[n], "misaligned tap offset");
      expect_read(1'b1, offset, all_f1[n], "TAP after a write at u_f0", 1'b1);
    end
    for (int n = 0; n < rank * 32; n++) begin
      offset = tap_offset(n / 32, (n / 16) % 2, n % 16);
      expect_read(1'b0, offset, all_f0[n], "TAP after writing all", 1'b1);
      expect_read(1'b1, offset, all_f1[n], "TAP after writing all", 1'b1);
    end
    expect_read(1'b0, REG_CTRL, ctrl_f0, "CTRL after the tap writes", 1'b1);
    expect_read(1'b1, REG_CTRL, 32'h3, "u_f1 CTRL after the tap writes", 1'b1);
    expect_read(1'b0, REG_COMMIT, 32'h0, "COMMIT after writes without bit 0", 1'b1);
    note($sformatf("%0d taps written and read back at each instance", rank * 32));

    // with PSEL low the return follows the idle address one edge later
    expect_read(1'b0, REG_COMMIT, 32'h0, "u_f0 COMMIT before idle cycles", 1'b1);
    expect_read(1'b1, REG_CTRL, 32'h3, "u_f1 CTRL before idle cycles", 1'b1);
    idle_return_check(32'h0, 32'h3, 1'b1, 24);
    expect_read(1'b0, REG_CTRL, ctrl_f0, "u_f0 CTRL before idle cycles", 1'b1);
    idle_return_check(ctrl_f0, 32'h3, 1'b0, 24);

    // every access showed its request on the east port once
    apb_idle(2);
    check(east_setups == accesses, $sformatf("%0d setup phases reached the east port for %0d accesses", east_setups, accesses));
    note($sformatf("%0d accesses", accesses));
  endtask

  // resets

  task automatic run_resets();
    realtime released;
    int normal_waits [2];
    bit done_before;

    reset_all();

    // an access in the first cycle after an apb reset of minimum length, read and then write
    for (int inst = 0; inst < 2; inst++) begin
      expect_write(inst[0], REG_CTRL, 32'h0, "CTRL before the apb reset", 1'b1);
      apb_reset(4);
      released = $realtime;
      expect_read(inst[0], REG_CTRL, 32'h3, "first access after the apb reset");
      note($sformatf("read at u_f%0d in the first cycle after the apb reset: %0d wait states", inst, access_waits));
      check(access_waits <= 4, $sformatf("first read at u_f%0d after the apb reset took %0d wait states", inst, access_waits));
      apb_reset(4);
      expect_write(inst[0], REG_CTRL, inst == 0 ? 32'h1 : 32'h2, "first access after the apb reset");
      note($sformatf("write at u_f%0d in the first cycle after the apb reset: %0d wait states", inst, access_waits));
      check(access_waits <= 4, $sformatf("first write at u_f%0d after the apb reset took %0d wait states", inst, access_waits));
      expect_read(inst[0], REG_CTRL, inst == 0 ? 32'h1 : 32'h2, "CTRL written in the first cycle after the apb reset", 1'b1);
      expect_read(!inst[0], REG_CTRL, 32'h3, "the other CTRL", 1'b1);
      expect_write(inst[0], REG_CTRL, 32'h3, "CTRL", 1'b1);
    end

    // accesses started during the apb reset wait with PREADY low until it ends
    for (int inst = 0; inst < 2; inst++) begin
      for (int w = 0; w < 2; w++) begin
        bit write;
        write = w[0];
        fork
          begin
            apb_reset(7);
            released = $realtime;
          end
          begin
            apb_idle(2);
            apb_access(write, {inst[0], REG_CTRL}, 32'h1);
          end
        join
        check(access_end > released && read_error === 1'b0 && (write || read_data === 32'h3),
              $sformatf("%s at u_f%0d during the apb reset ended at %0.1f ns (reset released at %0.1f ns), PSLVERR %b, data %h",
                        write ? "write" : "read", inst, access_end, released, read_error, read_data));
        check(access_end < released + 5.0 * apb_period,
              $sformatf("access at u_f%0d during the apb reset ended %0.1f ns after the release", inst, access_end - released));
        apb_idle(1);
        expect_read(inst[0], REG_CTRL, write ? 32'h1 : 32'h3, "CTRL after an access during the apb reset", 1'b1);
        expect_write(inst[0], REG_CTRL, 32'h3, "CTRL", 1'b1);
      end
    end

    // an access in the first cycle after a pixel reset of minimum length
    for (int inst = 0; inst < 2; inst++) begin
      pix_reset_to_apb_edge(4);
      apb_access(1'b0, {inst[0], REG_SCALE}, 32'h0);
      note($sformatf("SCALE read at u_f%0d in the first cycle after the pixel reset: PSLVERR %b, data %h, %0d wait states",
                     inst, read_error, read_data, access_waits));
      check(read_data === '0, $sformatf("SCALE at u_f%0d read %h in the first cycle after the pixel reset", inst, read_data));
      expect_read(inst[0], REG_SCALE, 32'h0, "second SCALE read after the pixel reset");
      normal_waits[inst] = access_waits;
      pix_reset_to_apb_edge(4);
      expect_write(inst[0], REG_CTRL, 32'h1, "first access after the pixel reset", 1'b1);
      expect_read(inst[0], REG_CTRL, 32'h1, "CTRL after the pixel reset", 1'b1);
      expect_write(inst[0], REG_CTRL, 32'h3, "CTRL", 1'b1);

      // released anywhere in an apb cycle, the access starting at the next apb edge
      @(posedge apb_clk);
      #7;
      pix_reset_pulse(4);
      @(posedge apb_clk);
      #1;
      apb_access(1'b0, {inst[0], REG_STATUS}, 32'h0);
      note($sformatf("STATUS read at u_f%0d in the next apb cycle after the pixel reset: PSLVERR %b, data %h", inst, read_error,
                     read_data));
      check(read_data === '0, $sformatf("STATUS at u_f%0d read %h in the first cycle after the pixel reset", inst, read_data));
      expect_read(inst[0], REG_STATUS, 32'h0, "second STATUS read after the pixel reset");
    end

    // both resets together
    for (int inst = 0; inst < 2; inst++) begin
      expect_write(inst[0], REG_CTRL, 32'h0, "CTRL before both resets", 1'b1);
      @(posedge apb_clk);
      #1;
      pix_rst_n = 1'b0;
      apb_rst_n = 1'b0;
      repeat (4) @(posedge apb_clk);
      #1;
      pix_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      expect_read(inst[0], REG_CTRL, 32'h3, "first access after both resets");
      check(access_waits <= 4, $sformatf("first read at u_f%0d after both resets took %0d wait states", inst, access_waits));
      expect_read(inst[0], REG_ROW_CYCLES, 32'h0, "ROW_CYCLES after both resets");
    end

    // pixel reset with pixel-domain reads, other registers and stream beats
    apb_idle(1);
    pix_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge pix_clk);
        #1;
        f0_lag_tvalid = 1'b1;
        f1_lag_tvalid = 1'b1;
        f0_lead_tvalid = 1'b1;
        f1_lead_tvalid = 1'b1;
        f0_lag_tuser = 1'b1;
        f1_lag_tuser = 1'b1;
        @(negedge pix_clk);
        out_valid_low_check = 1'b1;
        repeat (150) begin
          @(posedge pix_clk);
          #1;
          f0_lag_tdata = random32();
          f1_lag_tdata = random32();
          f0_lag_tuser = 1'b0;
          f1_lag_tuser = 1'b0;
        end
        f0_lag_tvalid = 1'b0;
        f1_lag_tvalid = 1'b0;
        f0_lead_tvalid = 1'b0;
        f1_lead_tvalid = 1'b0;
      end
      begin
        for (int inst = 0; inst < 2; inst++) begin
          expect_read_error(inst[0], REG_SCALE, "SCALE during the pixel reset");
          expect_read_error(inst[0], REG_STATUS, "STATUS during the pixel reset");
          expect_read_error(inst[0], REG_ROW_CYCLES, "ROW_CYCLES during the pixel reset");
          expect_read(inst[0], REG_CTRL, 32'h3, "CTRL during the pixel reset", 1'b1);
          expect_write(inst[0], tap_offset(0, 0, 1), 32'h0155_02AA, "TAP during the pixel reset", 1'b1);
          expect_read(inst[0], tap_offset(0, 0, 1), 32'h0155_02AA, "TAP during the pixel reset", 1'b1);
        end
      end
    join
    apb_idle(1);
    pix_rst_n = 1'b1;
    repeat (20) @(negedge pix_clk);
    out_valid_low_check = 1'b0;
    apb_idle(4);
    for (int inst = 0; inst < 2; inst++) expect_read(inst[0], REG_SCALE, 32'h0, "SCALE after the pixel reset");

    // a pixel reset in each cycle of a readback wait ends it with PSLVERR
    for (int inst = 0; inst < 2; inst++) begin
      for (int k = 0; k <= normal_waits[inst]; k++) begin
        fork
          begin
            apb_access(1'b0, {inst[0], REG_SCALE}, 32'h0);
          end
          begin
            @(posedge apb_clk);
            repeat (k) @(posedge apb_clk);
            #1;
            released = $realtime;
            pix_reset_pulse(4);
          end
        join
        done_before = access_end < released;
        note($sformatf("SCALE read at u_f%0d, pixel reset %0.1f ns after the setup edge: PSLVERR %b after %0d wait states",
                       inst, released - access_start, read_error, access_waits));
        if (done_before) begin
          check(read_error === 1'b0 && read_data === '0,
                $sformatf("SCALE read at u_f%0d ending before the pixel reset: PSLVERR %b data %h", inst, read_error, read_data));
        end else begin
          check(read_error === 1'b1 && read_data === '0,
                $sformatf("SCALE read at u_f%0d with a pixel reset in wait cycle %0d: PSLVERR %b data %h", inst, k,
                          read_error, read_data));
          check(access_end < released + 2.0 * apb_period,
                $sformatf("SCALE read at u_f%0d ended %0.1f ns after the pixel reset asserted", inst, access_end - released));
        end
        apb_idle(4);
        expect_read(inst[0], REG_SCALE, 32'h0, "SCALE read after a pixel reset in a readback");
      end
      note($sformatf("pixel reset in each of the %0d wait cycles of a SCALE read at u_f%0d", normal_waits[inst] + 1, inst));
    end

    apb_idle(2);
    check(east_setups == accesses, $sformatf("%0d setup phases reached the east port for %0d accesses", east_setups, accesses));
  endtask

  // frame sync, scan feedthroughs, empty scan chains and streams out of reset

  task automatic run_chain();
    logic fsync_history [3];
    logic [31:0] status [2];
    logic [5:0] held_pix;
    logic [1:0] held_apb;
    int scan_pix_cycles;
    int scan_apb_cycles;

    reset_all();

    // frame sync through one register per instance
    @(posedge pix_clk);
    for (int n = 0; n < 300; n++) begin
      #1;
      fsync_w = n < 100 ? random32() % 3 == 0 : n == 150;
      @(negedge pix_clk);
      fsync_history[2] = fsync_history[1];
      fsync_history[1] = fsync_history[0];
      fsync_history[0] = fsync_w;
      if (n >= 2)
        check(fsync_e === fsync_history[2], $sformatf("fsync_e %b, fsync_w was %b two pixel cycles before", fsync_e,
                                                      fsync_history[2]));
      @(posedge pix_clk);
    end
    #1;
    fsync_w = 1'b0;

    // scan enable and mode pass through
    for (int i = 0; i < 8; i++) begin
      scan_en_w = i[0];
      scan_mode_w = i[1];
      #0.1;
      check(scan_en_e === scan_en_w && scan_mode_e === scan_mode_w,
            $sformatf("scan_en_e %b scan_mode_e %b, scan_en_w %b scan_mode_w %b", scan_en_e, scan_mode_e, scan_en_w, scan_mode_w));
      #3;
      check(scan_en_e === scan_en_w && scan_mode_e === scan_mode_w,
            $sformatf("scan_en_e %b scan_mode_e %b, scan_en_w %b scan_mode_w %b", scan_en_e, scan_mode_e, scan_en_w, scan_mode_w));
    end

    // empty chains in shift, each bit through two lockup latches open while its clock is low
    scan_en_w = 1'b1;
    scan_mode_w = 1'b1;
    pix_period = SHIFT_PERIOD;
    apb_period = SHIFT_PERIOD;
    repeat (3) @(posedge apb_clk);
    scan_pix_cycles = 0;
    scan_apb_cycles = 0;
    fork
      begin
        @(posedge pix_clk);
        #1;
        scan_in_pix = 6'(random32());
        @(negedge pix_clk);
        #1;
        held_pix = scan_in_pix;
        repeat (64) begin
          @(posedge pix_clk);
          #1;
          check(scan_out_e[5:0] === held_pix, $sformatf("scan_out_e[5:0] %b after the pixel edge, %b was shifted in",
                                                         scan_out_e[5:0], held_pix));
          scan_in_pix = 6'(random32());
          #1;
          check(scan_out_e[5:0] === held_pix, $sformatf("scan_out_e[5:0] %b follows scan_in_w %b while pix_clk is high",
                                                         scan_out_e[5:0], scan_in_pix));
          @(negedge pix_clk);
          #1;
          check(scan_out_e[5:0] === scan_in_pix, $sformatf("scan_out_e[5:0] %b, scan_in_w %b while pix_clk is low",
                                                            scan_out_e[5:0], scan_in_pix));
          #1;
          scan_in_pix = 6'(random32());
          held_pix = scan_in_pix;
          #1;
          check(scan_out_e[5:0] === scan_in_pix, $sformatf("scan_out_e[5:0] %b, scan_in_w %b while pix_clk is low",
                                                            scan_out_e[5:0], scan_in_pix));
          check(scan_en_e === 1'b1 && scan_mode_e === 1'b1, "scan_en_e and scan_mode_e low in shift");
          scan_pix_cycles++;
        end
      end
      begin
        @(posedge apb_clk);
        #1;
        scan_in_apb = 2'(random32());
        @(negedge apb_clk);
        #1;
        held_apb = scan_in_apb;
        repeat (64) begin
          @(posedge apb_clk);
          #1.5;
          check(scan_out_e[7:6] === held_apb, $sformatf("scan_out_e[7:6] %b after the apb edge, %b was shifted in",
                                                         scan_out_e[7:6], held_apb));
          scan_in_apb = 2'(random32());
          #1;
          check(scan_out_e[7:6] === held_apb, $sformatf("scan_out_e[7:6] %b follows scan_in_w %b while apb_clk is high",
                                                         scan_out_e[7:6], scan_in_apb));
          @(negedge apb_clk);
          #1.5;
          check(scan_out_e[7:6] === scan_in_apb, $sformatf("scan_out_e[7:6] %b, scan_in_w %b while apb_clk is low",
                                                            scan_out_e[7:6], scan_in_apb));
          #1;
          scan_in_apb = 2'(random32());
          held_apb = scan_in_apb;
          #1;
          check(scan_out_e[7:6] === scan_in_apb, $sformatf("scan_out_e[7:6] %b, scan_in_w %b while apb_clk is low",
                                                            scan_out_e[7:6], scan_in_apb));
          scan_apb_cycles++;
        end
      end
    join
    note($sformatf("%0d pixel and %0d apb shift cycles through the empty chains", scan_pix_cycles, scan_apb_cycles));
    scan_en_w = 1'b0;
    scan_mode_w = 1'b0;
    scan_in_pix = '0;
    scan_in_apb = '0;
    pix_period = 8.0;
    void'($value$plusargs("period_ns=%f", pix_period));
    apb_period = APB_PERIOD;
    reset_all();

    // streams out of reset pass unchanged, paired at u_f0 and unpaired at u_f1
    passed_beats[0] = 0;
    passed_beats[1] = 0;
    @(posedge pix_clk);
    @(negedge pix_clk);
    output_check_on = 1'b1;
    @(posedge pix_clk);
    #1;
    start_streams(6, 4, 0, 4, 2 * LINE_CYCLES);
    repeat (6 * LINE_CYCLES + 20) @(posedge pix_clk);
    streams_running = 1'b0;
    #1;
    f0_lead_tvalid = 1'b0;
    f0_lag_tvalid = 1'b0;
    f1_lead_tvalid = 1'b0;
    f1_lag_tvalid = 1'b0;
    repeat (10) @(posedge pix_clk);
    output_check_on = 1'b0;
    check(passed_beats[0] == 4 * BEATS && passed_beats[1] == 4 * BEATS,
          $sformatf("%0d and %0d beats left u_f0 and u_f1, %0d were sent to each", passed_beats[0], passed_beats[1], 4 * BEATS));
    note($sformatf("%0d lag beats passed each instance unchanged", passed_beats[0]));

    // status as of the frame sync, at both instances
    apb_idle(1);
    for (int inst = 0; inst < 2; inst++) expect_read(inst[0], REG_STATUS, 32'h0, "STATUS before the frame sync");

    // frame sync during a STATUS read at u_f1
    // it arrives one apb cycle after the read request rose, when the request has crossed and the
    // transfer register holds the value to return, so the read must not see it
    apb_idle(1);
    fork
      apb_access(1'b0, {1'b1, REG_STATUS}, 32'h0);
      begin
        repeat (2) @(posedge apb_clk);
        #1;
        fsync_w = 1'b1;
        #(pix_period);
        fsync_w = 1'b0;
      end
    join
    note($sformatf("STATUS read at u_f1 with a frame sync in its wait states: %h after %0d wait states", read_data,
                   access_waits));
    check(read_error === 1'b0 && read_data === 32'h0,
          $sformatf("STATUS at u_f1 read %h with PSLVERR %b, expected the value of the transfer made before the frame sync",
                    read_data, read_error));
    apb_idle(2);
    for (int inst = 0; inst < 2; inst++) begin
      apb_access(1'b0, {inst[0], REG_STATUS}, 32'h0);
      status[inst] = read_data;
      check(read_error === 1'b0, $sformatf("STATUS read at u_f%0d ended with PSLVERR", inst));
      expect_read(inst[0], REG_SCALE, 32'h0, "SCALE after the frame sync");
    end
    note($sformatf("STATUS after the frame sync: u_f0 %h, u_f1 %h", status[0], status[1]));
    check(status[0] === (32'h1 << ROW_MISSING),
          $sformatf("u_f0 STATUS %h, expected ROW_MISSING alone for a paired frame read before its rows exist", status[0]));
    check(status[1][LAG_UNPAIRED] === 1'b1 && (status[1] & ~32'h48) === '0,
          $sformatf("u_f1 STATUS %h, expected LAG_UNPAIRED for a lag frame with no lead frame", status[1]));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    case (test_name)
      "apb": watchdog_limit = 200000;
      "resets": watchdog_limit = 200000;
      "chain": watchdog_limit = 200000;
      default: watchdog_limit = 1000;
    endcase
    case (test_name)
      "apb": run_apb();
      "resets": run_resets();
      "chain": run_chain();
      default: error($sformatf("unknown run '%s', expected +test=apb, resets or chain", test_name));
    endcase
    finish_run();
  end

endmodule
