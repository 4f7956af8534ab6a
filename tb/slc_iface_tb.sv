`timescale 1ns/1ps

module slc_iface_tb #(
  parameter int RANK = 2
);

  localparam real PIX_PERIOD = 8.0;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_START = 7.3;
  localparam int BEATS = 640;
  localparam int LINE_CYCLES = 800;
  localparam int ACCESS_LIMIT = 200;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_INFO = 12'h008;
  localparam logic [11:0] REG_SCALE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ROW_CYCLES = 12'h018;
  localparam logic [11:0] REG_UNMAPPED = 12'h00C;

  localparam int LAG_UNPAIRED = 6;

  // clocks
  // pixel edge n (from 1) rises at (n - 0.5) periods; the apb clock keeps its edges at least
  // 0.25 ns away from every pixel edge, so that no synchronizer samples a changing input
  real apb_period = APB_PERIOD;
  real apb_stretch = 0.0;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint pix_edge = 0;
  longint apb_edge = 0;
  realtime apb_times [$];

  initial begin
    forever begin
      #(PIX_PERIOD / 2.0);
      pix_edge++;
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2.0);
      pix_clk = 1'b0;
    end
  end

  function automatic realtime pix_time(longint n);
    return (real'(n) - 0.5) * PIX_PERIOD;
  endfunction

  // the k-th pixel edge after time t
  function automatic longint pix_edge_after(realtime t, int k);
    longint n;
    n = longint'($floor(t / PIX_PERIOD + 0.5));
    while (n > 0 && pix_time(n) > t) n--;
    while (pix_time(n + 1) <= t) n++;
    return n + k;
  endfunction

  function automatic realtime clear_of_pixel_edges(realtime t);
    real offset;
    offset = t - pix_time(pix_edge_after(t, 0));
    if (offset < 0.25 || offset > PIX_PERIOD - 0.25) return t + 0.5;
    return t;
  endfunction

  function automatic realtime apb_next(realtime previous, real period);
    return clear_of_pixel_edges(previous + period);
  endfunction

  initial begin
    realtime next;
    next = clear_of_pixel_edges(APB_START);
    forever begin
      #(next - $realtime);
      apb_edge++;
      apb_times.push_back($realtime);
      apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_clk = 1'b0;
      next = clear_of_pixel_edges($realtime + apb_period / 2.0 + apb_stretch);
      apb_stretch = 0.0;
    end
  end

  function automatic realtime apb_time(longint m);
    return apb_times[m - 1];
  endfunction

  // the first apb edge after time t, among the edges already made
  function automatic longint apb_edge_after(realtime t);
    longint m;
    m = apb_edge;
    while (m > 1 && apb_time(m - 1) > t) m--;
    if (apb_time(m) <= t) return m + 1;
    return m;
  endfunction

  // apb edge count at time t in the future, with the period as it stands
  function automatic longint predict_apb_edges(realtime t);
    longint m;
    realtime edge_time;
    m = apb_edge;
    edge_time = apb_time(m);
    while (1) begin
      edge_time = apb_next(edge_time, apb_period);
      if (edge_time > t) break;
      m++;
    end
    return m;
  endfunction

  // design ports
  logic        pix_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        inst_id = 1'b0;
  logic        lead_tvalid = 1'b0;
  logic [31:0] lead_tdata = '0;
  logic        lead_tuser = 1'b0;
  logic        lead_tlast = 1'b0;
  logic        lag_tvalid = 1'b0;
  logic [31:0] lag_tdata = '0;
  logic        lag_tuser = 1'b0;
  logic        lag_tlast = 1'b0;
  logic        out_tvalid;
  logic [31:0] out_tdata;
  logic        out_tuser;
  logic        out_tlast;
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
  logic [7:0]  scan_in_w = '0;
  logic        scan_en_e;
  logic        scan_mode_e;
  logic [7:0]  scan_out_e;

  slc #(
    .RANK (RANK)
  ) dut (
    .pix_clk      (pix_clk),
    .apb_clk      (apb_clk),
    .pix_rst_n    (pix_rst_n),
    .apb_rst_n    (apb_rst_n),
    .inst_id      (inst_id),
    .lead_tvalid  (lead_tvalid),
    .lead_tdata   (lead_tdata),
    .lead_tuser   (lead_tuser),
    .lead_tlast   (lead_tlast),
    .lag_tvalid   (lag_tvalid),
    .lag_tdata    (lag_tdata),
    .lag_tuser    (lag_tuser),
    .lag_tlast    (lag_tlast),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .apbw_psel    (apbw_psel),
    .apbw_penable (apbw_penable),
    .apbw_pwrite  (apbw_pwrite),
    .apbw_paddr   (apbw_paddr),
    .apbw_pwdata  (apbw_pwdata),
    .apbw_prdata  (apbw_prdata),
    .apbw_pready  (apbw_pready),
    .apbw_pslverr (apbw_pslverr),
    .apbe_psel    (apbe_psel),
    .apbe_penable (apbe_penable),
    .apbe_pwrite  (apbe_pwrite),
    .apbe_paddr   (apbe_paddr),
    .apbe_pwdata  (apbe_pwdata),
    .apbe_prdata  (apbe_prdata),
    .apbe_pready  (apbe_pready),
    .apbe_pslverr (apbe_pslverr),
    .fsync_w      (fsync_w),
    .fsync_e      (fsync_e),
    .scan_en_w    (scan_en_w),
    .scan_mode_w  (scan_mode_w),
    .scan_in_w    (scan_in_w),
    .scan_en_e    (scan_en_e),
    .scan_mode_e  (scan_mode_e),
    .scan_out_e   (scan_out_e)
  );

  // verdict
  string test_name = "";
  string wrong_name = "";
  int checks = 0;
  int errors = 0;
  string first_error = "";

  function automatic void error(string what);
    errors++;
    if (errors == 1) first_error = what;
    if (errors <= 20)
      $display("ERROR at %0.1f ns, pixel edge %0d, apb edge %0d: %s", $realtime, pix_edge, apb_edge, what);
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

  // +wrong=NAME shifts the expectation of one check, which must then fail
  function automatic int wrong(string name);
    return wrong_name == name ? 1 : 0;
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // east neighbour, a slave with random wait states, errors and data
  always @(posedge apb_clk) begin
    logic [31:0] noise;
    #3;
    noise = random32();
    apbe_pready = noise[0];
    apbe_pslverr = noise[1];
    apbe_prdata = random32();
  end

  // the east return in the last apb cycle
  logic [31:0] apbe_prdata_at_end;
  logic apbe_pslverr_at_end;

  always @(negedge apb_clk) begin
    #1;
    apbe_prdata_at_end = apbe_prdata;
    apbe_pslverr_at_end = apbe_pslverr;
  end

  // apb master, called 1 ns after an apb edge; the setup phase ends at the next edge

  logic [31:0] read_data;
  logic read_error;
  int access_waits;
  longint setup_edge;
  longint complete_edge;
  logic [31:0] wait_data [$];

  function automatic logic [12:0] own_address(logic [11:0] offset);
    return {inst_id, offset};
  endfunction

  task automatic apb_access(bit write, logic [12:0] address, logic [31:0] data);
    logic ready;
    logic [31:0] sampled_data;
    logic sampled_error;
    apbw_psel = 1'b1;
    apbw_penable = 1'b0;
    apbw_pwrite = write;
    apbw_paddr = address;
    apbw_pwdata = data;
    wait_data.delete();
    @(posedge apb_clk);
    setup_edge = apb_edge;
    #1;
    apbw_penable = 1'b1;
    access_waits = 0;
    forever begin
      @(negedge apb_clk);
      #1;
      ready = apbw_pready;
      sampled_data = apbw_prdata;
      sampled_error = apbw_pslverr;
      @(posedge apb_clk);
      if (ready === 1'b1) break;
      if (ready !== 1'b0) error($sformatf("PREADY unknown in the access to %h", address));
      wait_data.push_back(sampled_data);
      access_waits++;
      if (access_waits > ACCESS_LIMIT) begin
        error($sformatf("access to %h not answered after %0d cycles", address, ACCESS_LIMIT));
        break;
      end
    end
    complete_edge = apb_edge;
    read_data = sampled_data;
    read_error = sampled_error;
    #1;
    apbw_psel = 1'b0;
    apbw_penable = 1'b0;
    apbw_pwrite = 1'b0;
    apbw_paddr = own_address(12'(random32()));
    apbw_pwdata = random32();
  endtask

  // an access whose setup phase ends at the given apb edge
  task automatic apb_access_at(longint target, bit write, logic [12:0] address, logic [31:0] data);
    if (apb_edge >= target) error($sformatf("bench: setup edge %0d already passed", target));
    while (apb_edge < target - 1) @(posedge apb_clk);
    #1;
    apb_access(write, address, data);
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge apb_clk);
    #1;
  endtask

  function automatic string offset_name(logic [11:0] offset);
    case (offset)
      REG_CTRL: return "CTRL";
      REG_COMMIT: return "COMMIT";
      REG_INFO: return "INFO";
      REG_SCALE: return "SCALE";
      REG_STATUS: return "STATUS";
      REG_ROW_CYCLES: return "ROW_CYCLES";
      default: return $sformatf("offset %h", offset);
    endcase
  endfunction

  task automatic expect_read(logic [11:0] offset, logic [31:0] want, string what);
    apb_access(1'b0, own_address(offset), random32());
    check(read_error === 1'b0 && read_data === (want ^ 32'(wrong("read_value"))),
          $sformatf("%s: read of %s gave %h with PSLVERR %b, expected %h", what, offset_name(offset), read_data,
                    read_error, want));
  endtask

  task automatic expect_write(logic [11:0] offset, logic [31:0] data, string what);
    apb_access(1'b1, own_address(offset), data);
    check(read_error === 1'(wrong("write_error")),
          $sformatf("%s: write of %h to %s ended with PSLVERR", what, data, offset_name(offset)));
  endtask

  function automatic logic [11:0] tap_offset(int r, int kernel, int t);
    return 12'(32'h400 + 32'h80 * r + 32'h40 * kernel + 4 * t);
  endfunction

  task automatic write_all_taps();
    for (int n = 0; n < RANK * 32; n++)
      expect_write(tap_offset(n / 32, (n / 16) % 2, n % 16), random32() & 32'h03FF_03FF, "tap set");
  endtask

  // handshake of an idle readback: the request rises at edge request, is seen at the second pixel
  // edge after it, the transfer loads at the third, the acknowledge is seen at the second apb edge
  // after that and the response is given at the next, so the read completes one edge later
  function automatic longint readback_complete_edge(longint request);
    longint load;
    load = pix_edge_after(apb_time(request), 3);
    return apb_edge_after(pix_time(load)) + 3;
  endfunction

  // resets

  task automatic reset_both();
    @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    apb_idle(6);
  endtask

  // pixel reset of four cycles from time start, released clear of both clocks' edges
  realtime pix_reset_asserted;

  task automatic pix_reset_at(realtime start, output realtime released);
    realtime rise;
    rise = clear_of_pixel_edges(start + 4.0 * PIX_PERIOD);
    while (1) begin
      longint m;
      m = predict_apb_edges(rise);
      if (rise - apb_time_predicted(m) > 0.25 && apb_time_predicted(m + 1) - rise > 0.25) break;
      rise = clear_of_pixel_edges(rise + 0.3);
    end
    #(rise - 4.0 * PIX_PERIOD - $realtime);
    pix_rst_n = 1'b0;
    pix_reset_asserted = $realtime;
    #(4.0 * PIX_PERIOD);
    pix_rst_n = 1'b1;
    released = $realtime;
  endtask

  function automatic realtime apb_time_predicted(longint m);
    realtime edge_time;
    if (m <= apb_edge) return apb_time(m);
    edge_time = apb_time(apb_edge);
    for (longint i = apb_edge; i < m; i++) edge_time = apb_next(edge_time, apb_period);
    return edge_time;
  endfunction

  // watchdog on the pixel edge count
  longint watchdog_limit = 1000;

  always @(posedge pix_clk)
    if (pix_edge >= watchdog_limit) begin
      error($sformatf("watchdog: %s still running after %0d pixel edges", test_name, watchdog_limit));
      finish_run();
    end

  // accesses held across an apb reset of four cycles

  task automatic run_apb_reset();
    logic [11:0] offsets [3] = '{REG_CTRL, REG_CTRL, REG_SCALE};
    int setups [5] = '{-2, 1, 2, 3, 4};
    real offsets_in_cycle [4] = '{1.6, 6.1, 12.7, 18.2};
    int counts [2][3];

    reset_both();
    for (int p = 0; p < 4; p++) begin
      for (int kind = 0; kind < 3; kind++) begin
        foreach (setups[i]) begin
          int k;
          bit write;
          longint base;
          longint last_low;
          longint expected;
          logic [31:0] ctrl_value;
          k = setups[i];
          write = kind == 1;
          ctrl_value = random32() & 32'h1;
          expect_write(REG_CTRL, ctrl_value, "CTRL before the apb reset");
          apb_stretch = 0.37 * real'(p * 15 + kind * 5 + i);
          apb_idle(3);
          base = apb_edge;
          fork
            begin
              #(offsets_in_cycle[p] - 1.0);
              apb_rst_n = 1'b0;
              #(4.0 * apb_period);
              apb_rst_n = 1'b1;
            end
            begin
              apb_access_at(base + 4 + k, write, own_address(offsets[kind]), 32'h0);
            end
          join
          // e0 is the last apb edge before the reset rose
          last_low = base + 4;
          if (offsets[kind] == REG_CTRL) begin
            expected = (k <= 3 ? last_low + 4 : last_low + 5) + wrong("ctrl_edge");
            check(complete_edge == expected,
                  $sformatf("CTRL %s with setup at e%0d of an apb reset: completed at e%0d, expected e%0d",
                            write ? "write" : "read", k, complete_edge - last_low, expected - last_low));
            check(read_error === 1'b0 && (write || read_data === (32'h3 ^ 32'(wrong("reset_value")))),
                  $sformatf("CTRL read with setup at e%0d of an apb reset: PSLVERR %b data %h, expected 3", k, read_error,
                            read_data));
            if (write) expect_read(REG_CTRL, 32'(wrong("reset_value")), "CTRL written across the apb reset");
            counts[0][kind]++;
          end else begin
            longint low;
            longint high;
            low = (k <= 3 ? last_low + 7 : last_low + 8) + 2 * wrong("scale_edge");
            high = low + 1;
            check(complete_edge >= low && complete_edge <= high,
                  $sformatf("SCALE read with setup at e%0d of an apb reset: completed at e%0d, expected e%0d or e%0d", k,
                            complete_edge - last_low, low - last_low, high - last_low));
            expected = readback_complete_edge(k <= 3 ? last_low + 3 : last_low + k) + wrong("scale_exact");
            check(complete_edge == expected,
                  $sformatf("SCALE read with setup at e%0d: completed at e%0d, the handshake gives e%0d", k,
                            complete_edge - last_low, expected - last_low));
            check(read_error === 1'b0 && read_data === 32'h0,
                  $sformatf("SCALE read across the apb reset: PSLVERR %b data %h", read_error, read_data));
            if (complete_edge == low) counts[1][0]++;
            else counts[1][1]++;
          end
          apb_idle(2);
        end
      end
    end
    note($sformatf("CTRL accesses: %0d reads and %0d writes; SCALE reads completing at the earlier edge %0d times, at the later %0d",
                   counts[0][0], counts[0][1], counts[1][0], counts[1][1]));
  endtask

  // pixel-domain reads across a pixel reset of four cycles

  task automatic pix_reset_read(int k, logic [11:0] offset, real delay, string clock_case);
    realtime released;
    longint last_low;
    bit refused;
    longint target;
    string outcome;
    if (k == 0) begin
      // the setup phase ends at e0, the last apb edge inside the reset
      apb_idle(2);
      target = apb_edge + 2;
      fork
        pix_reset_at(apb_time_predicted(target) + delay - 4.0 * PIX_PERIOD, released);
        apb_access_at(target, 1'b0, own_address(offset), 32'h0);
      join
    end else begin
      apb_idle(2);
      fork
        pix_reset_at(apb_time(apb_edge) + delay, released);
        begin
          target = predict_apb_edges(apb_time(apb_edge) + delay + 4.0 * PIX_PERIOD + 0.3) + k;
          apb_access_at(target, 1'b0, own_address(offset), 32'h0);
        end
      join
    end
    last_low = apb_edge_after(released) - 1;
    check(setup_edge - last_low == k, $sformatf("bench: setup at e%0d, planned e%0d", setup_edge - last_low, k));
    if (apb_period > 4.0 * PIX_PERIOD)
      check(apb_edge_after(pix_reset_asserted) == last_low + 1, "bench: an apb edge inside the pixel reset");
    refused = k <= 2 - wrong("pslverr_window");
    outcome = read_error === 1'b1 ? $sformatf("PSLVERR after %0d wait states", access_waits)
                                  : $sformatf("data after %0d wait states", access_waits);
    note($sformatf("%s read, setup at e%0d of a pixel reset released %0.1f ns after e0 (%s): %s", offset_name(offset), k,
                   released - apb_time(last_low), clock_case, outcome));
    if (refused) begin
      check(read_error === 1'b1 && access_waits == 0 && read_data === 32'h0,
            $sformatf("%s read with setup at e%0d of a pixel reset (%s): PSLVERR %b after %0d wait states, data %h, expected PSLVERR, no wait state, zero",
                      offset_name(offset), k, clock_case, read_error, access_waits, read_data));
    end else begin
      check(read_error === 1'b0 && read_data === 32'h0 && access_waits >= 1
            && access_waits <= 2 + int'($ceil(3.0 * PIX_PERIOD / apb_period)),
            $sformatf("%s read with setup at e%0d of a pixel reset (%s): PSLVERR %b after %0d wait states, data %h, expected a normal read",
                      offset_name(offset), k, clock_case, read_error, access_waits, read_data));
      check(complete_edge == readback_complete_edge(setup_edge) + wrong("wait_exact"),
            $sformatf("%s read with setup at e%0d of a pixel reset (%s): completed at e%0d, the handshake gives e%0d",
                      offset_name(offset), k, clock_case, complete_edge - last_low, readback_complete_edge(setup_edge) - last_low));
    end
  endtask

  task automatic run_pix_reset();
    logic [11:0] offsets [3] = '{REG_SCALE, REG_STATUS, REG_ROW_CYCLES};
    real delays [5] = '{1.3, 5.1, 9.7, 14.2, 18.6};
    int reads;

    reset_both();

    // nominal clocks: every reset of four pixel cycles holds at least one apb edge
    reads = 0;
    for (int d = 0; d < 5; d++)
      for (int k = 0; k <= 4; k++) begin
        pix_reset_read(k, offsets[(d + k) % 3], delays[d] * (k == 0 ? 0.55 : 1.0), "apb_clk 20 ns");
        reads++;
      end

    // apb_clk at 40 ns, each reset between two apb edges
    apb_period = 40.0;
    apb_idle(3);
    for (int d = 0; d < 4; d++)
      for (int k = 1; k <= 4; k++) begin
        pix_reset_read(k, offsets[(d + k) % 3], 1.2 + 1.6 * real'(d), "apb_clk 40 ns");
        reads++;
      end
    apb_period = APB_PERIOD;
    apb_idle(3);
    note($sformatf("%0d reads across pixel resets", reads));
  endtask

  // frame sync sampled at edges 1 to 5 after a pixel reset

  bit fsync_reset_check = 1'b0;

  always @(negedge pix_clk)
    if (fsync_reset_check && pix_rst_n === 1'b0)
      check(fsync_e === 1'(wrong("fsync_reset")), $sformatf("fsync_e %b during the pixel reset", fsync_e));

  task automatic run_fsync();
    int counted_syncs;
    reset_both();
    counted_syncs = 0;
    fsync_reset_check = 1'b1;
    for (int d = 0; d < 4; d++)
      for (int k = 1; k <= 5; k++) begin
        longint last_low;
        bit counted;

        // a pulse in the cycle before the reset, which the reset clears from fsync_e
        @(posedge pix_clk);
        #1;
        fsync_w = 1'b1;
        @(posedge pix_clk);
        #(1.0 + 1.3 * real'(d));
        fsync_w = 1'b0;
        pix_rst_n = 1'b0;
        #(4.0 * PIX_PERIOD);
        pix_rst_n = 1'b1;
        last_low = pix_edge;

        counted = k >= 3 - wrong("fsync_edge");
        fork
          begin
            while (pix_edge < last_low + k - 1) @(posedge pix_clk);
            #1;
            fsync_w = 1'b1;
            @(posedge pix_clk);
            #1;
            fsync_w = 1'b0;
          end
          for (int n = 1; n <= k + 3; n++) begin
            @(posedge pix_clk);
            @(negedge pix_clk);
            check(pix_edge == last_low + n, "bench: pixel edge count");
            check(fsync_e === (counted && n == k),
                  $sformatf("fsync_w sampled at e%0d after the pixel reset: fsync_e %b after e%0d, expected %b", k, fsync_e,
                            n, counted && n == k));
          end
        join
        if (counted) counted_syncs++;
      end
    fsync_reset_check = 1'b0;
    note($sformatf("%0d frame syncs after 20 pixel resets, %0d expected at fsync_e", 20, counted_syncs));
  endtask

  // readback wait states over many phases

  task automatic run_wait_states();
    logic [11:0] offsets [3] = '{REG_SCALE, REG_STATUS, REG_ROW_CYCLES};
    real periods [3] = '{20.0, 40.0, 11.0};
    int histogram [3][3][10];
    int phases;

    reset_both();
    phases = 48;
    foreach (periods[p]) begin
      int limit;
      apb_period = periods[p];
      apb_idle(4);
      limit = int'($ceil(3.0 * PIX_PERIOD / apb_period));
      for (int i = 0; i < phases; i++) begin
        longint expected;
        apb_stretch = 0.43 + 0.17 * real'(i % 5);
        apb_idle(3);

        // two or more idle cycles: exactly the handshake
        expect_read(offsets[i % 3], 32'h0, "read after idle cycles");
        expected = readback_complete_edge(setup_edge) + wrong("wait_exact");
        check(complete_edge == expected,
              $sformatf("read of %s after idle cycles (apb_clk %0.1f ns): %0d wait states, the handshake gives %0d",
                        offset_name(offsets[i % 3]), apb_period, access_waits, expected - setup_edge - 1));
        check(access_waits <= 2 + limit, $sformatf("%0d wait states after idle cycles, at most %0d", access_waits, 2 + limit));
        if (apb_period == APB_PERIOD)
          check(access_waits >= 3 && access_waits <= 4 - wrong("wait_table"),
                $sformatf("%0d wait states after idle cycles, expected 3 or 4", access_waits));
        histogram[p][0][access_waits < 10 ? access_waits : 9]++;

        // directly after it
        expect_read(offsets[(i + 1) % 3], 32'h0, "read back to back");
        check(access_waits <= 2 + 2 * limit,
              $sformatf("%0d wait states back to back (apb_clk %0.1f ns), at most %0d", access_waits, apb_period, 2 + 2 * limit));
        if (apb_period == APB_PERIOD)
          check(access_waits >= 3 && access_waits <= 6 - wrong("wait_back"),
                $sformatf("%0d wait states back to back, expected 3 to 6", access_waits));
        histogram[p][2][access_waits < 10 ? access_waits : 9]++;

        // one idle cycle after that
        apb_idle(1);
        expect_read(offsets[(i + 2) % 3], 32'h0, "read after one idle cycle");
        check(access_waits <= 2 + 2 * limit,
              $sformatf("%0d wait states after one idle cycle (apb_clk %0.1f ns), at most %0d", access_waits, apb_period,
                        2 + 2 * limit));
        if (apb_period == APB_PERIOD)
          check(access_waits >= 3 && access_waits <= 5 - wrong("wait_one_idle"),
                $sformatf("%0d wait states after one idle cycle, expected 3 to 5", access_waits));
        histogram[p][1][access_waits < 10 ? access_waits : 9]++;
      end
      for (int gap = 0; gap < 3; gap++) begin
        string line;
        line = "";
        for (int w = 0; w < 10; w++)
          if (histogram[p][gap][w] > 0) line = {line, $sformatf(" %0d:%0d", w, histogram[p][gap][w])};
        note($sformatf("apb_clk %0.1f ns, %s: wait states and reads%s", apb_period,
                       gap == 0 ? "two or more idle cycles" : gap == 1 ? "one idle cycle" : "back to back", line));
      end
    end
    apb_period = APB_PERIOD;
    apb_idle(2);
  endtask

  // the read data register on apbw_prdata

  // idle cycles with a random address: the return follows the address one edge later, the own
  // register or the east return
  task automatic idle_prdata_check(logic [31:0] held, int cycles, string what);
    bit own;
    own = apbw_paddr[12] == inst_id;
    for (int n = 0; n < cycles; n++) begin
      apbw_paddr = 13'(random32());
      @(negedge apb_clk);
      #1;
      if (own)
        check(apbw_prdata === (held ^ 32'(wrong("prdata_hold"))) && apbw_pready === 1'b0 && apbw_pslverr === 1'b0,
              $sformatf("%s, idle cycle %0d: PRDATA %h PREADY %b PSLVERR %b, expected %h 0 0", what, n, apbw_prdata,
                        apbw_pready, apbw_pslverr, held));
      else
        check(apbw_prdata === (apbe_prdata ^ 32'(wrong("prdata_east"))) && apbw_pready === apbe_pready
              && apbw_pslverr === apbe_pslverr,
              $sformatf("%s, idle cycle %0d with the other instance's address: PRDATA %h PREADY %b PSLVERR %b, east %h %b %b",
                        what, n, apbw_prdata, apbw_pready, apbw_pslverr, apbe_prdata, apbe_pready, apbe_pslverr));
      own = apbw_paddr[12] == inst_id;
      @(posedge apb_clk);
      #1;
    end
    // end on this instance's address, so that the register shows after one edge
    apbw_paddr = own_address(12'(random32()));
    apb_idle(1);
  endtask

  // an access, then the value on apbw_prdata at its end and in the idle cycles after it
  task automatic prdata_access(bit write, logic [11:0] offset, logic [31:0] data, bit error_expected,
                               logic [31:0] shown, string what);
    apb_access(write, own_address(offset), data);
    check(read_error === (error_expected ^ 1'(wrong("prdata_error"))),
          $sformatf("%s: %s of %s ended with PSLVERR %b", what, write ? "write" : "read", offset_name(offset), read_error));
    check(read_data === (shown ^ 32'(write ? wrong("prdata_write") : 0)),
          $sformatf("%s: PRDATA %h at the end of the %s of %s, expected %h", what, read_data, write ? "write" : "read",
                    offset_name(offset), shown));
    idle_prdata_check(shown, 4, what);
  endtask

  task automatic run_read_data();
    logic [31:0] info;
    logic [31:0] tap_a;
    logic [31:0] tap_b;
    logic [11:0] tap;
    logic [31:0] status;

    reset_both();
    note($sformatf("inst_id %0d", inst_id));
    info = 32'(RANK) | (32'(inst_id) << 8);
    tap = tap_offset(RANK - 1, 1, 9);
    tap_a = random32() & 32'h03FF_03FF;
    tap_b = tap_a ^ 32'h0155_02AA;

    // reads load what they return
    prdata_access(1'b0, REG_CTRL, 0, 1'b0, 32'h3, "CTRL read");
    prdata_access(1'b0, REG_INFO, 0, 1'b0, info, "INFO read");

    // writes load the value before the write
    expect_write(tap, tap_a, "first TAP write");
    idle_prdata_check(apbw_prdata, 2, "after the first TAP write");
    prdata_access(1'b1, tap, tap_b, 1'b0, tap_a, "TAP write");
    prdata_access(1'b0, tap, 0, 1'b0, tap_b, "TAP read");
    prdata_access(1'b1, REG_CTRL, 32'h1, 1'b0, 32'h3, "CTRL write");
    prdata_access(1'b1, REG_CTRL, 32'hFFFF_FFFE, 1'b0, 32'h1, "CTRL write");
    prdata_access(1'b0, REG_CTRL, 0, 1'b0, 32'h2, "CTRL read");
    prdata_access(1'b1, REG_COMMIT, 32'h0, 1'b0, 32'h0, "COMMIT write of 0");
    prdata_access(1'b1, REG_COMMIT, 32'h1, 1'b0, 32'h0, "COMMIT write of 1");
    prdata_access(1'b1, REG_COMMIT, 32'h0, 1'b1, 32'h1, "COMMIT write while armed");
    prdata_access(1'b1, tap, tap_a, 1'b1, tap_b, "TAP write while armed");
    prdata_access(1'b1, REG_INFO, 32'hFFFF_FFFF, 1'b1, info, "INFO write");
    prdata_access(1'b1, REG_UNMAPPED, 32'hFFFF_FFFF, 1'b1, 32'h0, "unmapped write");
    prdata_access(1'b0, REG_CTRL, 0, 1'b0, 32'h2, "CTRL read");
    prdata_access(1'b1, REG_SCALE, 32'hFFFF_FFFF, 1'b1, 32'h0, "SCALE write");
    prdata_access(1'b0, REG_INFO, 0, 1'b0, info, "INFO read");
    prdata_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, 1'b1, 32'h0, "STATUS write");
    prdata_access(1'b0, REG_COMMIT, 0, 1'b0, 32'h1, "COMMIT read");
    prdata_access(1'b1, REG_ROW_CYCLES, 32'hFFFF_FFFF, 1'b1, 32'h0, "ROW_CYCLES write");
    prdata_access(1'b0, REG_INFO, 0, 1'b0, info, "INFO read");
    prdata_access(1'b0, REG_UNMAPPED, 0, 1'b1, 32'h0, "unmapped read");
    prdata_access(1'b0, tap, 0, 1'b0, tap_b, "TAP read");
    prdata_access(1'b0, REG_CTRL | 12'h2, 0, 1'b1, 32'h0, "misaligned read");

    // the other instance's access leaves the register alone
    prdata_access(1'b0, tap, 0, 1'b0, tap_b, "TAP read");
    apb_access(1'b0, {!inst_id, REG_CTRL}, 0);
    check(read_data === (apbe_prdata_at_end ^ 32'(wrong("prdata_east"))) && read_error === apbe_pslverr_at_end,
          $sformatf("access to the other instance: PRDATA %h PSLVERR %b, the east return was %h %b", read_data, read_error,
                    apbe_prdata_at_end, apbe_pslverr_at_end));
    apbw_paddr = own_address(12'(random32()));
    apb_idle(1);
    idle_prdata_check(tap_b, 6, "after an access to the other instance");

    // held through both resets, with this instance's address on the idle bus
    apbw_paddr = own_address(REG_CTRL);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    repeat (4) begin
      @(negedge apb_clk);
      check(apbw_prdata === (tap_b ^ 32'(wrong("prdata_hold"))) && apbw_pready === 1'b0,
            $sformatf("PRDATA %h PREADY %b during the apb reset, expected %h 0", apbw_prdata, apbw_pready, tap_b));
    end
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_idle(4);
    idle_prdata_check(tap_b, 4, "after the apb reset");
    prdata_access(1'b0, REG_COMMIT, 0, 1'b0, 32'h0, "COMMIT read after the apb reset");
    prdata_access(1'b0, tap, 0, 1'b0, tap_b, "TAP read");
    pix_rst_n = 1'b0;
    repeat (3) begin
      @(negedge apb_clk);
      check(apbw_prdata === (tap_b ^ 32'(wrong("prdata_hold"))),
            $sformatf("PRDATA %h during the pixel reset, expected %h", apbw_prdata, tap_b));
    end
    prdata_access(1'b0, REG_SCALE, 0, 1'b1, 32'h0, "SCALE read during the pixel reset");
    pix_rst_n = 1'b1;
    apb_idle(4);
    idle_prdata_check(32'h0, 4, "after the pixel reset");

    // a status bit through a frame sync: zero in the wait states, the value at the end
    @(posedge pix_clk);
    #1;
    lag_tvalid = 1'b1;
    lag_tuser = 1'b1;
    @(posedge pix_clk);
    #1;
    lag_tvalid = 1'b0;
    lag_tuser = 1'b0;
    repeat (4) @(posedge pix_clk);
    #1;
    fsync_w = 1'b1;
    @(posedge pix_clk);
    #1;
    fsync_w = 1'b0;
    apb_idle(2);
    status = 32'h1 << LAG_UNPAIRED;
    for (int n = 0; n < 6; n++) begin
      logic [11:0] offset;
      logic [31:0] value;
      offset = n % 3 == 0 ? REG_STATUS : n % 3 == 1 ? REG_SCALE : REG_ROW_CYCLES;
      value = offset == REG_STATUS ? status : 32'h0;
      prdata_access(1'b0, REG_INFO, 0, 1'b0, info, "INFO read before a readback");
      prdata_access(1'b0, offset, 0, 1'b0, value, "readback");
      check(wait_data.size() >= 1 + wrong("prdata_wait") * 8, $sformatf("read of %s without wait states", offset_name(offset)));
      foreach (wait_data[w])
        check(wait_data[w] === 32'(wrong("prdata_wait")),
              $sformatf("read of %s: PRDATA %h in wait state %0d, expected zero", offset_name(offset), wait_data[w], w));
    end
    apb_idle(2);
  endtask

  // commits around row 0

  longint row0_edge;
  longint lead_start_edge;

  // a lead frame cut after line 63, whose stray row 0 starts at the seventh edge after the edge that
  // samples the TLAST beat of line 63
  task automatic lead_frame_to_row0();
    @(posedge pix_clk);
    #1;
    lead_start_edge = pix_edge;
    row0_edge = pix_edge + 1 + 63 * LINE_CYCLES + (BEATS - 1) + 7;
    fork
      begin
        for (int y = 0; y < 64; y++)
          for (int c = 0; c < LINE_CYCLES; c++) begin
            lead_tvalid = c < BEATS;
            lead_tuser = y == 0 && c == 0;
            lead_tlast = c == BEATS - 1;
            lead_tdata = random32();
            @(posedge pix_clk);
            #1;
          end
        lead_tvalid = 1'b0;
        lead_tuser = 1'b0;
        lead_tlast = 1'b0;
      end
    join_none
  endtask

  function automatic string x_label(longint offset);
    if (offset == 0) return "X";
    return offset > 0 ? $sformatf("X+%0d", offset) : $sformatf("X%0d", offset);
  endfunction

  // the apb edge X at which ARMED clears: the third after row 0 starts at pixel edge R
  function automatic longint armed_clear_edge();
    return predict_apb_edges(pix_time(row0_edge)) + 3 + wrong("commit_clear");
  endfunction

  int commit_frames = 0;

  task automatic commit_frame(int plan);
    longint x;
    realtime released;

    // a pixel reset between frames starts each frame afresh, the armed commit kept; each frame
    // meets the apb clock at another phase
    apb_stretch = 1.3 + 2.9 * real'(commit_frames);
    commit_frames++;
    apb_idle(2);
    pix_reset_at($realtime + 1.0, released);
    repeat (10) @(posedge pix_clk);
    expect_read(REG_COMMIT, 32'h1, "COMMIT armed before the frame");
    lead_frame_to_row0();
    x = armed_clear_edge();
    case (plan)
      0: begin
        for (longint s = x - 6; s <= x; s += 2) begin
          apb_access_at(s, 1'b0, own_address(REG_COMMIT), 0);
          check(read_error === 1'b0 && read_data === 32'h1,
                $sformatf("COMMIT read with setup at %s: %h, expected 1", x_label(s - x), read_data));
        end
        apb_access_at(x + 2, 1'b0, own_address(REG_COMMIT), 0);
        check(read_error === 1'b0 && read_data === 32'h0, $sformatf("COMMIT read with setup at X+2: %h, expected 0", read_data));
      end
      1: begin
        for (longint s = x - 5; s <= x - 1; s += 2) begin
          apb_access_at(s, 1'b0, own_address(REG_COMMIT), 0);
          check(read_error === 1'b0 && read_data === 32'h1,
                $sformatf("COMMIT read with setup at %s: %h, expected 1", x_label(s - x), read_data));
        end
        apb_access_at(x + 1, 1'b0, own_address(REG_COMMIT), 0);
        check(read_error === 1'b0 && read_data === 32'h0, $sformatf("COMMIT read with setup at X+1: %h, expected 0", read_data));
      end
      2: begin
        apb_access_at(x - 2, 1'b0, own_address(REG_COMMIT), 0);
        check(read_data === 32'h1, $sformatf("COMMIT read with setup at X-2: %h, expected 1", read_data));
        apb_access_at(x, 1'b1, own_address(REG_COMMIT), 32'h1);
        check(read_error === (1'b1 ^ 1'(wrong("commit_write"))), "COMMIT write with setup at X: no PSLVERR, while ARMED still read 1");
        apb_access_at(x + 2, 1'b0, own_address(REG_COMMIT), 0);
        check(read_data === 32'h0, $sformatf("COMMIT read at X+2 after a refused write: %h, expected 0", read_data));
      end
      default: begin
        apb_access_at(x - 1, 1'b0, own_address(REG_COMMIT), 0);
        check(read_data === 32'h1, $sformatf("COMMIT read with setup at X-1: %h, expected 1", read_data));
        apb_access_at(x + 1, 1'b1, own_address(REG_COMMIT), 32'h1);
        check(read_error === 1'(wrong("commit_write")), "COMMIT write with setup at X+1 ended with PSLVERR");
        apb_access_at(x + 3, 1'b0, own_address(REG_COMMIT), 0);
        check(read_data === 32'h1, $sformatf("COMMIT read at X+3 after the write at X+1: %h, expected 1", read_data));
      end
    endcase

    // the schedule rested on the pixel edge of row 0
    check(apb_time(x - wrong("commit_clear")) > pix_time(row0_edge)
          && apb_edge_after(pix_time(row0_edge)) + 2 == x - wrong("commit_clear"),
          "bench: X is not the third apb edge after row 0");
    wait (pix_edge > row0_edge + 10);
    note($sformatf("frame %0d, plan %0d: row 0 at pixel edge %0d of the frame, X %0.1f ns after it", commit_frames, plan,
                   row0_edge - lead_start_edge, apb_time(x - wrong("commit_clear")) - pix_time(row0_edge)));
  endtask

  task automatic run_commit();
    reset_both();
    write_all_taps();

    // ARMED around X, even and odd setup edges
    for (int f = 0; f < 6; f++) begin
      expect_write(REG_COMMIT, 32'h1, "COMMIT");
      commit_frame(f % 2);
    end

    // COMMIT writes at X and X+1
    expect_write(REG_COMMIT, 32'h1, "COMMIT");
    commit_frame(2);
    expect_write(REG_COMMIT, 32'h1, "COMMIT");
    commit_frame(3);

    // the commit of X+1 loads at the next row 0
    commit_frame(0);
  endtask

  initial begin
    int strap;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("wrong=%s", wrong_name)) wrong_name = "";
    if ($value$plusargs("inst_id=%d", strap)) inst_id = strap[0];
    case (test_name)
      "apb_reset": watchdog_limit = 100000;
      "pix_reset": watchdog_limit = 100000;
      "fsync": watchdog_limit = 100000;
      "wait_states": watchdog_limit = 200000;
      "read_data": watchdog_limit = 100000;
      "commit": watchdog_limit = 600000;
      default: watchdog_limit = 1000;
    endcase
    case (test_name)
      "apb_reset": run_apb_reset();
      "pix_reset": run_pix_reset();
      "fsync": run_fsync();
      "wait_states": run_wait_states();
      "read_data": run_read_data();
      "commit": run_commit();
      default: error($sformatf("unknown run '%s', expected +test=apb_reset, pix_reset, fsync, wait_states, read_data or commit",
                               test_name));
    endcase
    if (wrong_name != "") note($sformatf("expectation '%s' shifted", wrong_name));
    finish_run();
  end

endmodule
