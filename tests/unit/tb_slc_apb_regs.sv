`timescale 1ns / 1ps

module tb_slc_apb_regs;

  parameter int RANK = 4;
  localparam int TAPS = RANK * 32;
  localparam logic [31:0] TERMINAL_DATA = 32'hbad0_bad0;

  int errors = 0;

  logic clk;
  initial clk = 1'b0;
  always #10 clk = ~clk;

  logic rst0_n = 1'b0;
  logic rst1_n = 1'b0;
  logic pix_reset0 = 1'b0;
  logic pix_reset1 = 1'b0;

  // west bus, driven by the bench
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [12:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // link between the two instances
  logic        link_psel;
  logic        link_penable;
  logic        link_pwrite;
  logic [12:0] link_paddr;
  logic [31:0] link_pwdata;
  logic [31:0] link_prdata;
  logic        link_pready;
  logic        link_pslverr;

  // east end of the chain, never addressed
  logic        end_psel;
  logic        end_penable;
  logic        end_pwrite;
  logic [12:0] end_paddr;
  logic [31:0] end_pwdata;

  // register buses and crossings
  logic                reg0_sel;
  logic                reg0_write;
  logic [11:0]         reg0_addr;
  logic [31:0]         reg0_wdata;
  logic [31:0]         reg0_rdata;
  logic                reg0_ready;
  logic                reg0_error;
  logic                corr_en0;
  logic                fit_en0;
  logic                commit_req0;
  logic                commit_ack0;
  logic [RANK*640-1:0] taps0;
  logic                readback_req0;
  logic                readback_ack0;
  logic [79:0]         readback_data0;

  logic                reg1_sel;
  logic                reg1_write;
  logic [11:0]         reg1_addr;
  logic [31:0]         reg1_wdata;
  logic [31:0]         reg1_rdata;
  logic                reg1_ready;
  logic                reg1_error;
  logic                corr_en1;
  logic                fit_en1;
  logic                commit_req1;
  logic                commit_ack1;
  logic [RANK*640-1:0] taps1;
  logic                readback_req1;
  logic                readback_ack1;
  logic [79:0]         readback_data1;

  // west instance
  slc_apb u_apb0 (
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
    .apbe_psel    (link_psel),
    .apbe_penable (link_penable),
    .apbe_pwrite  (link_pwrite),
    .apbe_paddr   (link_paddr),
    .apbe_pwdata  (link_pwdata),
    .apbe_prdata  (link_prdata),
    .apbe_pready  (link_pready),
    .apbe_pslverr (link_pslverr),
    .reg_sel      (reg0_sel),
    .reg_write    (reg0_write),
    .reg_addr     (reg0_addr),
    .reg_wdata    (reg0_wdata),
    .reg_rdata    (reg0_rdata),
    .reg_ready    (reg0_ready),
    .reg_error    (reg0_error)
  );

  slc_regs #(
    .RANK (RANK)
  ) u_regs0 (
    .clk           (clk),
    .rst_n         (rst0_n),
    .inst_id       (1'b0),
    .reg_sel       (reg0_sel),
    .reg_write     (reg0_write),
    .reg_addr      (reg0_addr),
    .reg_wdata     (reg0_wdata),
    .reg_rdata     (reg0_rdata),
    .reg_ready     (reg0_ready),
    .reg_error     (reg0_error),
    .corr_en       (corr_en0),
    .fit_en        (fit_en0),
    .commit_req    (commit_req0),
    .commit_ack    (commit_ack0),
    .pending_taps  (taps0),
    .readback_req  (readback_req0),
    .readback_ack  (readback_ack0),
    .readback_data (readback_data0),
    .pix_in_reset  (pix_reset0)
  );

  pixel_side_model #(
    .RANK (RANK)
  ) u_pix0 (
    .clk           (clk),
    .pix_in_reset  (pix_reset0),
    .commit_req    (commit_req0),
    .commit_ack    (commit_ack0),
    .pending_taps  (taps0),
    .readback_req  (readback_req0),
    .readback_ack  (readback_ack0),
    .readback_data (readback_data0)
  );

  // east instance
  slc_apb u_apb1 (
    .clk          (clk),
    .inst_id      (1'b1),
    .apbw_psel    (link_psel),
    .apbw_penable (link_penable),
    .apbw_pwrite  (link_pwrite),
    .apbw_paddr   (link_paddr),
    .apbw_pwdata  (link_pwdata),
    .apbw_prdata  (link_prdata),
    .apbw_pready  (link_pready),
    .apbw_pslverr (link_pslverr),
    .apbe_psel    (end_psel),
    .apbe_penable (end_penable),
    .apbe_pwrite  (end_pwrite),
    .apbe_paddr   (end_paddr),
    .apbe_pwdata  (end_pwdata),
    .apbe_prdata  (TERMINAL_DATA),
    .apbe_pready  (1'b1),
    .apbe_pslverr (1'b1),
    .reg_sel      (reg1_sel),
    .reg_write    (reg1_write),
    .reg_addr     (reg1_addr),
    .reg_wdata    (reg1_wdata),
    .reg_rdata    (reg1_rdata),
    .reg_ready    (reg1_ready),
    .reg_error    (reg1_error)
  );

  slc_regs #(
    .RANK (RANK)
  ) u_regs1 (
    .clk           (clk),
    .rst_n         (rst1_n),
    .inst_id       (1'b1),
    .reg_sel       (reg1_sel),
    .reg_write     (reg1_write),
    .reg_addr      (reg1_addr),
    .reg_wdata     (reg1_wdata),
    .reg_rdata     (reg1_rdata),
    .reg_ready     (reg1_ready),
    .reg_error     (reg1_error),
    .corr_en       (corr_en1),
    .fit_en        (fit_en1),
    .commit_req    (commit_req1),
    .commit_ack    (commit_ack1),
    .pending_taps  (taps1),
    .readback_req  (readback_req1),
    .readback_ack  (readback_ack1),
    .readback_data (readback_data1),
    .pix_in_reset  (pix_reset1)
  );

  pixel_side_model #(
    .RANK (RANK)
  ) u_pix1 (
    .clk           (clk),
    .pix_in_reset  (pix_reset1),
    .commit_req    (commit_req1),
    .commit_ack    (commit_ack1),
    .pending_taps  (taps1),
    .readback_req  (readback_req1),
    .readback_ack  (readback_ack1),
    .readback_data (readback_data1)
  );

  // checks
  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // the request reaches both east ports unchanged at all times
  always @(clk) begin
    #3;
    check({link_psel, link_penable, link_pwrite, link_paddr, link_pwdata} ==
          {psel, penable, pwrite, paddr, pwdata}, "request feedthrough of the west instance");
    check({end_psel, end_penable, end_pwrite, end_paddr, end_pwdata} ==
          {psel, penable, pwrite, paddr, pwdata}, "request feedthrough of the east instance");
  end

  // an instance in reset never completes an access to its own addresses
  /* verilator lint_off SYNCASYNCNET */
  always @(negedge clk) begin
    #1;
    if (psel && penable) begin
      if (!rst0_n && paddr[12] == 1'b0) begin
        check(!pready, "ready on the west instance during its reset");
      end
      if (!rst1_n && paddr[12] == 1'b1) begin
        check(!pready, "ready on the east instance during its reset");
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  initial begin
    #2ms;
    $fatal(1, "time-out");
  end

  // apb master
  task automatic apb(input logic [12:0] address, input logic write, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output int waits);
    @(negedge clk);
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
        $fatal(1, "access to %h never ends", address);
      end
      @(negedge clk);
    end
    read_data = prdata;
    error     = pslverr;
    @(negedge clk);
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = '0;
  endtask

  logic [31:0] read_data;
  logic        error;
  int          waits;

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic error_expected);
    apb(address, 1'b1, data, read_data, error, waits);
    check(error == error_expected, $sformatf("write %h: pslverr %b", address, error));
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] value, input logic error_expected);
    apb(address, 1'b0, 32'hffff_ffff, read_data, error, waits);
    check(error == error_expected, $sformatf("read %h: pslverr %b", address, error));
    check(read_data == value, $sformatf("read %h: %h, expected %h", address, read_data, value));
  endtask

  function automatic logic [12:0] tap_address(input logic instance_id, input int index);
    return {instance_id, 12'(12'h400 + 4 * index)};
  endfunction

  function automatic logic [31:0] tap_word(input logic [19:0] tap);
    return {6'd0, tap[19:10], 6'd0, tap[9:0]};
  endfunction

  logic [19:0] expected_taps0 [TAPS];
  logic [19:0] expected_taps1 [TAPS];

  task automatic check_packing();
    for (int i = 0; i < TAPS; i++) begin
      check(taps0[20*i +: 20] == expected_taps0[i], $sformatf("packed tap %0d of the west instance", i));
      check(taps1[20*i +: 20] == expected_taps1[i], $sformatf("packed tap %0d of the east instance", i));
    end
  endtask

  int          loads;
  logic [RANK*640-1:0] taps_before;

  initial begin
    // reset, east first; an access to the east instance passes while the west one is in reset
    repeat (4) @(negedge clk);
    rst1_n = 1'b1;
    read_expect({1'b1, 12'h000}, 32'h3, 1'b0);
    read_expect({1'b1, 12'h008}, 32'h100 | RANK, 1'b0);

    fork
      begin
        apb({1'b0, 12'h008}, 1'b0, 32'd0, read_data, error, waits);
      end
      begin
        repeat (8) @(negedge clk);
        rst0_n = 1'b1;
      end
    join
    check(!error && read_data == RANK, "info after the west reset ends");
    check(waits >= 7, $sformatf("west access waited %0d cycles through reset", waits));

    // control and information
    read_expect({1'b0, 12'h000}, 32'h3, 1'b0);
    check(corr_en0 && fit_en0, "control reset value");
    write_expect({1'b0, 12'h000}, 32'h2, 1'b0);
    read_expect({1'b0, 12'h000}, 32'h2, 1'b0);
    check(!corr_en0 && fit_en0, "control outputs after a write");
    check(corr_en1 && fit_en1, "control outputs of the other instance");
    write_expect({1'b0, 12'h000}, 32'hffff_fffd, 1'b0);
    read_expect({1'b0, 12'h000}, 32'h1, 1'b0);
    read_expect({1'b1, 12'h000}, 32'h3, 1'b0);
    read_expect({1'b0, 12'h008}, RANK, 1'b0);
    read_expect({1'b1, 12'h008}, 32'h100 | RANK, 1'b0);
    read_expect({1'b0, 12'h004}, 32'h0, 1'b0);

    // no wait state on an own register, through the feedthrough as well
    apb({1'b0, 12'h000}, 1'b0, 32'd0, read_data, error, waits);
    check(waits == 0, $sformatf("west register took %0d wait states", waits));
    apb({1'b1, 12'h000}, 1'b0, 32'd0, read_data, error, waits);
    check(waits == 0, $sformatf("east register took %0d wait states", waits));
    apb({1'b1, 12'h404}, 1'b1, 32'd0, read_data, error, waits);
    check(waits == 0, $sformatf("east tap write took %0d wait states", waits));

    // unmapped, misaligned, beyond the ranks and read-only
    for (int inst = 0; inst < 2; inst++) begin
      logic id;
      id = inst[0];
      read_expect({id, 12'h00c}, 32'd0, 1'b1);
      read_expect({id, 12'h01c}, 32'd0, 1'b1);
      read_expect({id, 12'h3fc}, 32'd0, 1'b1);
      read_expect({id, 12'h001}, 32'd0, 1'b1);
      read_expect({id, 12'h402}, 32'd0, 1'b1);
      read_expect({id, 12'(12'h400 + 12'h80 * RANK)}, 32'd0, 1'b1);
      read_expect({id, 12'hffc}, 32'd0, 1'b1);
      write_expect({id, 12'h001}, 32'h0, 1'b1);
      write_expect({id, 12'h008}, 32'h0, 1'b1);
      write_expect({id, 12'h010}, 32'h0, 1'b1);
      write_expect({id, 12'h014}, 32'h0, 1'b1);
      write_expect({id, 12'h018}, 32'h0, 1'b1);
      write_expect({id, 12'h020}, 32'h0, 1'b1);
      write_expect({id, 12'(12'h400 + 12'h80 * RANK)}, 32'h0, 1'b1);
    end
    read_expect({1'b0, 12'h000}, 32'h1, 1'b0);
    read_expect({1'b1, 12'h000}, 32'h3, 1'b0);
    check(u_pix0.readback_loads == 0 && u_pix1.readback_loads == 0, "readback started by a refused access");

    // pending taps, all of them, with the unused bits set
    for (int i = 0; i < TAPS; i++) begin
      expected_taps0[i] = 20'($urandom);
      expected_taps1[i] = 20'($urandom);
      write_expect(tap_address(1'b0, i), tap_word(expected_taps0[i]) | 32'hfc00_fc00, 1'b0);
      write_expect(tap_address(1'b1, i), tap_word(expected_taps1[i]) | 32'hfc00_fc00, 1'b0);
    end
    for (int i = 0; i < TAPS; i++) begin
      read_expect(tap_address(1'b0, i), tap_word(expected_taps0[i]), 1'b0);
      read_expect(tap_address(1'b1, i), tap_word(expected_taps1[i]), 1'b0);
    end
    check_packing();

    // commit: writing zero does not arm
    write_expect({1'b0, 12'h004}, 32'hffff_fffe, 1'b0);
    read_expect({1'b0, 12'h004}, 32'h0, 1'b0);
    repeat (4) @(negedge clk);
    check(!commit_req0, "commit request after a zero write");

    // commit: armed writes are refused and change nothing
    u_pix0.commit_delay = 40;
    write_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    read_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    write_expect(tap_address(1'b0, 5), 32'h0, 1'b1);
    write_expect(tap_address(1'b0, TAPS - 1), 32'h0, 1'b1);
    write_expect({1'b0, 12'h004}, 32'h1, 1'b1);
    write_expect({1'b0, 12'h004}, 32'h0, 1'b1);
    write_expect(tap_address(1'b1, 5), tap_word(expected_taps1[5]), 1'b0);
    write_expect({1'b0, 12'h000}, 32'h3, 1'b0);
    read_expect(tap_address(1'b0, 5), tap_word(expected_taps0[5]), 1'b0);
    check_packing();
    check(commit_req0, "commit request while armed");
    wait (u_pix0.commit_loads == 1);
    for (int i = 0; i < TAPS; i++) begin
      check(u_pix0.loaded_taps[20*i +: 20] == expected_taps0[i], $sformatf("committed tap %0d", i));
    end
    repeat (3) @(negedge clk);
    read_expect({1'b0, 12'h004}, 32'h0, 1'b0);
    check(!commit_req0, "commit request after the acknowledge");

    // a second commit waits for the first acknowledge to fall
    u_pix0.commit_delay = 2;
    u_pix0.commit_release = 30;
    write_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    wait (u_pix0.commit_loads == 2);
    wait (!commit_req0);
    repeat (3) @(negedge clk);
    expected_taps0[7] = 20'h5a5a5;
    write_expect(tap_address(1'b0, 7), tap_word(expected_taps0[7]), 1'b0);
    write_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    check(commit_ack0, "acknowledge still high for the second commit");
    read_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    check(!commit_req0, "second request before the acknowledge fell");
    wait (u_pix0.commit_loads == 3);
    check(u_pix0.loaded_taps[20*7 +: 20] == 20'h5a5a5, "tap of the second commit");
    u_pix0.commit_release = 3;

    // readback values and wait states
    apb({1'b0, 12'h010}, 1'b0, 32'd0, read_data, error, waits);
    check(!error && read_data == 32'h1234_5678, $sformatf("scale %h", read_data));
    check(waits > u_pix0.readback_delay, $sformatf("scale readback waited %0d cycles", waits));
    read_expect({1'b0, 12'h014}, 32'h55, 1'b0);
    read_expect({1'b0, 12'h018}, 32'h0a5c, 1'b0);
    u_pix1.scale = 32'h8000_7fff;
    u_pix1.status = 16'h007f;
    u_pix1.row_cycles = 16'hffff;
    read_expect({1'b1, 12'h010}, 32'h8000_7fff, 1'b0);
    read_expect({1'b1, 12'h014}, 32'h7f, 1'b0);
    read_expect({1'b1, 12'h018}, 32'hffff, 1'b0);
    check(u_pix0.readback_loads == 3 && u_pix1.readback_loads == 3, "one transfer per readback");

    // back-to-back readbacks wait for the acknowledge to fall
    u_pix0.readback_release = 12;
    u_pix0.scale = 32'h0000_0001;
    read_expect({1'b0, 12'h010}, 32'h0000_0001, 1'b0);
    u_pix0.scale = 32'h0000_0002;
    apb({1'b0, 12'h010}, 1'b0, 32'd0, read_data, error, waits);
    check(!error && read_data == 32'h0000_0002, "second back-to-back readback");
    check(waits > u_pix0.readback_release, $sformatf("second readback waited only %0d cycles", waits));
    u_pix0.readback_release = 3;

    // pixel domain in reset: readbacks fail at once, other registers answer
    pix_reset0 = 1'b1;
    loads = u_pix0.readback_loads;
    apb({1'b0, 12'h014}, 1'b0, 32'd0, read_data, error, waits);
    check(error && read_data == 32'd0, "readback during a pixel reset");
    check(waits == 0, $sformatf("failed readback took %0d wait states", waits));
    read_expect({1'b0, 12'h000}, 32'h3, 1'b0);
    read_expect({1'b1, 12'h010}, 32'h8000_7fff, 1'b0);
    check(!readback_req0 && u_pix0.readback_loads == loads, "request raised during a pixel reset");
    @(negedge clk);
    pix_reset0 = 1'b0;

    // pixel reset asserted while a readback waits
    u_pix0.readback_delay = 40;
    fork
      begin
        apb({1'b0, 12'h018}, 1'b0, 32'd0, read_data, error, waits);
      end
      begin
        repeat (10) @(negedge clk);
        #3;
        pix_reset0 = 1'b1;
      end
    join
    check(error && read_data == 32'd0, "readback cut by a pixel reset");
    check(waits >= 8 && waits <= 10, $sformatf("readback cut after %0d cycles", waits));
    repeat (6) @(negedge clk);
    check(!readback_req0, "request after a pixel reset");
    pix_reset0 = 1'b0;
    u_pix0.readback_delay = 4;
    u_pix0.row_cycles = 16'h0c80;
    read_expect({1'b0, 12'h018}, 32'h0c80, 1'b0);

    // apb reset while a readback waits: the access waits and then completes
    u_pix0.readback_delay = 20;
    u_pix0.status = 16'h0003;
    fork
      begin
        apb({1'b0, 12'h014}, 1'b0, 32'd0, read_data, error, waits);
      end
      begin
        repeat (6) @(negedge clk);
        #5;
        rst0_n = 1'b0;
        repeat (4) @(negedge clk);
        rst0_n = 1'b1;
      end
    join
    check(!error && read_data == 32'h3, $sformatf("readback across an apb reset: %h %b", read_data, error));
    check(u_pix0.protocol_errors == 0, "four-phase rule across the apb reset");
    read_expect({1'b0, 12'h000}, 32'h3, 1'b0);
    u_pix0.readback_delay = 4;

    // apb reset while armed: the commit is withdrawn and the taps stay
    u_pix0.commit_delay = 50;
    loads = u_pix0.commit_loads;
    write_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    repeat (5) @(negedge clk);
    taps_before = taps0;
    #7;
    rst0_n = 1'b0;
    #1;
    check(!commit_req0, "commit request during the apb reset");
    repeat (4) @(negedge clk);
    rst0_n = 1'b1;
    check(taps0 == taps_before, "pending taps across the apb reset");
    read_expect({1'b0, 12'h004}, 32'h0, 1'b0);
    repeat (60) @(negedge clk);
    check(u_pix0.commit_loads == loads, "withdrawn commit loaded");
    u_pix0.commit_delay = 3;
    write_expect({1'b0, 12'h004}, 32'h1, 1'b0);
    wait (u_pix0.commit_loads == loads + 1);
    check(u_pix0.loaded_taps == taps_before, "commit after the apb reset");

    // first access after each reset ends, setup phase at several offsets from the release
    for (int offset = -5; offset <= 3; offset++) begin
      for (int inst = 0; inst < 2; inst++) begin
        logic [31:0] value;
        value = 32'(offset + 5) & 32'h3;
        @(negedge clk);
        #4;
        if (inst == 0) begin
          rst0_n = 1'b0;
        end else begin
          rst1_n = 1'b0;
        end
        fork
          begin
            repeat (6) @(negedge clk);
            if (inst == 0) begin
              rst0_n = 1'b1;
            end else begin
              rst1_n = 1'b1;
            end
          end
          begin
            repeat (5 + offset) @(negedge clk);
            apb({inst[0], 12'h000}, 1'b1, value, read_data, error, waits);
            check(!error, $sformatf("first write after reset, offset %0d, instance %0d", offset, inst));
          end
        join
        read_expect({inst[0], 12'h000}, value, 1'b0);
        read_expect({!inst[0], 12'h008}, {23'd0, !inst[0], 4'd0, 4'(RANK)}, 1'b0);
      end
    end

    check(u_pix0.protocol_errors == 0 && u_pix1.protocol_errors == 0, "four-phase rule");

    if (errors != 0) begin
      $fatal(1, "%0d checks failed", errors);
    end
    $display("PASS slc_apb and slc_regs, RANK %0d", RANK);
    $finish;
  end

endmodule
