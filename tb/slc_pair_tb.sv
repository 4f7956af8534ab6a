`timescale 1ns/1ps

module slc_pair_tb;

  import slc_scene_pkg::*;

  localparam int BEATS = 640;
  localparam int LINES = 480;
  localparam int LINE_CYCLES = 800;
  localparam int FRAME_CYCLES = 520 * LINE_CYCLES;
  localparam int LAG_LINES = 72;
  localparam int LATENCY = 4;
  localparam int ROWS = 120;
  localparam int COLUMNS = 160;
  localparam int MAP_WORDS = ROWS * COLUMNS;
  localparam int TAP_WORDS = 192;
  localparam int RING = 16;
  localparam int FRAMES = 2;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 7.3;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_INFO = 12'h008;
  localparam logic [11:0] REG_SCALE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ROW_CYCLES = 12'h018;

  // clocks; the edge counters step just before each rising edge
  real pix_period = 8.0;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint pix_edges = 0;
  longint apb_edges = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) pix_period = period;
    forever begin
      #(pix_period / 2.0);
      pix_edges++;
      pix_clk = 1'b1;
      #(pix_period / 2.0);
      pix_clk = 1'b0;
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_edges++;
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // design ports; index 0 is u_f0 (west), 1 is u_f1 (east)
  logic        pix_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        lead_tvalid [2];
  logic [31:0] lead_tdata [2];
  logic        lead_tuser [2];
  logic        lead_tlast [2];
  logic        lag_tvalid [2];
  logic [31:0] lag_tdata [2];
  logic        lag_tuser [2];
  logic        lag_tlast [2];
  logic        out_tvalid [2];
  logic [31:0] out_tdata [2];
  logic        out_tuser [2];
  logic        out_tlast [2];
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

  initial begin
    for (int i = 0; i < 2; i++) begin
      lead_tvalid[i] = 1'b0;
      lead_tdata[i] = '0;
      lead_tuser[i] = 1'b0;
      lead_tlast[i] = 1'b0;
      lag_tvalid[i] = 1'b0;
      lag_tdata[i] = '0;
      lag_tuser[i] = 1'b0;
      lag_tlast[i] = 1'b0;
    end
  end

  slc_pair dut (
    .pix_clk         (pix_clk),
    .apb_clk         (apb_clk),
    .pix_rst_n       (pix_rst_n),
    .apb_rst_n       (apb_rst_n),
    .f0_lead_tvalid  (lead_tvalid[0]),
    .f0_lead_tdata   (lead_tdata[0]),
    .f0_lead_tuser   (lead_tuser[0]),
    .f0_lead_tlast   (lead_tlast[0]),
    .f0_lag_tvalid   (lag_tvalid[0]),
    .f0_lag_tdata    (lag_tdata[0]),
    .f0_lag_tuser    (lag_tuser[0]),
    .f0_lag_tlast    (lag_tlast[0]),
    .f0_out_tvalid   (out_tvalid[0]),
    .f0_out_tdata    (out_tdata[0]),
    .f0_out_tuser    (out_tuser[0]),
    .f0_out_tlast    (out_tlast[0]),
    .f1_lead_tvalid  (lead_tvalid[1]),
    .f1_lead_tdata   (lead_tdata[1]),
    .f1_lead_tuser   (lead_tuser[1]),
    .f1_lead_tlast   (lead_tlast[1]),
    .f1_lag_tvalid   (lag_tvalid[1]),
    .f1_lag_tdata    (lag_tdata[1]),
    .f1_lag_tuser    (lag_tuser[1]),
    .f1_lag_tlast    (lag_tlast[1]),
    .f1_out_tvalid   (out_tvalid[1]),
    .f1_out_tdata    (out_tdata[1]),
    .f1_out_tuser    (out_tuser[1]),
    .f1_out_tlast    (out_tlast[1]),
    .apbw_psel       (apbw_psel),
    .apbw_penable    (apbw_penable),
    .apbw_pwrite     (apbw_pwrite),
    .apbw_paddr      (apbw_paddr),
    .apbw_pwdata     (apbw_pwdata),
    .apbw_prdata     (apbw_prdata),
    .apbw_pready     (apbw_pready),
    .apbw_pslverr    (apbw_pslverr),
    .apbe_psel       (apbe_psel),
    .apbe_penable    (apbe_penable),
    .apbe_pwrite     (apbe_pwrite),
    .apbe_paddr      (apbe_paddr),
    .apbe_pwdata     (apbe_pwdata),
    .apbe_prdata     (apbe_prdata),
    .apbe_pready     (apbe_pready),
    .apbe_pslverr    (apbe_pslverr),
    .fsync_w         (fsync_w),
    .fsync_e         (fsync_e),
    .scan_en_w       (scan_en_w),
    .scan_mode_w     (scan_mode_w),
    .scan_in_w       (scan_in_w),
    .scan_en_e       (scan_en_e),
    .scan_mode_e     (scan_mode_e),
    .scan_out_e      (scan_out_e)
  );

  string test_name;
  string cases_dir = "tests/cases";
  int rank = 0;
  longint watchdog_edge = 64'd200000;
  bit checks_on = 1'b0;
  bit finished = 1'b0;
  int mismatches = 0;
  longint first_mismatch = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, pixel cycle %0d)", reason, test_name, pix_edges);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", pix_edges, text);
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches == 1) first_mismatch = pix_edges;
    if (mismatches <= 5) $display("MISMATCH at pixel cycle %0d: %s", pix_edges, text);
  endfunction

  task automatic wait_edge(longint e);
    if (pix_edges > e) fail($sformatf("bench schedule slipped past pixel cycle %0d", e));
    while (pix_edges < e) @(posedge pix_clk);
  endtask

  // scene and expected maps of the two instances' cases

  int case_seed [2];
  int case_shift [2];
  int case_dc_i [2];
  int case_dc_q [2];
  int case_border [2];
  int case_border_i [2];
  int case_border_q [2];
  int case_gain [2];
  string case_name [2];
  string case_taps [2];
  logic [31:0] taps [2][TAP_WORDS];
  logic [31:0] fitted [2][FRAMES];
  logic [31:0] tmap [2][FRAMES][MAP_WORDS];
  logic [31:0] map_buffer [MAP_WORDS];

  function automatic int to_int(string word);
    int value;
    if ($sscanf(word, "%d", value) != 1) fail($sformatf("not a number: '%s'", word));
    return value;
  endfunction

  function automatic void load_case(int i, string name);
    string text;
    string key;
    string first;
    string second;
    string path;
    int fd;
    int frame;
    int d_zero;
    int sat;
    logic [31:0] fit;
    logic [31:0] active;
    case_name[i] = name;
    case_seed[i] = 0;
    case_shift[i] = 0;
    case_dc_i[i] = 0;
    case_dc_q[i] = 0;
    case_border[i] = 0;
    case_border_i[i] = 0;
    case_border_q[i] = 0;
    case_gain[i] = 0;
    case_taps[i] = "";
    path = {cases_dir, "/", name, ".case"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    while ($fgets(text, fd) > 0) begin
      for (int k = 0; k < text.len(); k++) begin
        if (text[k] == "#") begin
          text = (k == 0) ? "" : text.substr(0, k - 1);
          break;
        end
      end
      key = "";
      first = "";
      second = "";
      void'($sscanf(text, "%s %s %s", key, first, second));
      if (key == "" || first == "") continue;
      case (key)
        "seed": case_seed[i] = to_int(first);
        "shift": case_shift[i] = to_int(first);
        "dc_i": case_dc_i[i] = to_int(first);
        "dc_q": case_dc_q[i] = to_int(first);
        "border": case_border[i] = first == "const" ? 1 : first == "scaled" ? 2 : 0;
        "border_i": case_border_i[i] = to_int(first);
        "border_q": case_border_q[i] = to_int(first);
        "border_gain": case_gain[i] = to_int(first);
        "taps": case_taps[i] = first;
        "taps_from": fail($sformatf("%s: the pair bench takes one tap set per case", path));
        default: ;
      endcase
    end
    $fclose(fd);
    path = {cases_dir, "/", case_taps[i], ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    $fclose(fd);
    for (int k = 0; k < TAP_WORDS; k++) map_buffer[k] = 32'hFFFF_FFFF;
    $readmemh(path, map_buffer, 0, TAP_WORDS - 1);
    for (int k = 0; k < TAP_WORDS; k++) begin
      if ((map_buffer[k] & 32'hFC00_FC00) != 0) fail($sformatf("%s: line %0d is not a tap word", path, k));
      taps[i][k] = map_buffer[k];
    end
    path = {cases_dir, "/expected/", name, ".fit"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    while ($fgets(text, fd) > 0)
      if ($sscanf(text, "%d %h %h %d %d", frame, fit, active, d_zero, sat) == 5 && frame < FRAMES) fitted[i][frame] = fit;
    $fclose(fd);
    for (int f = 0; f < FRAMES; f++) begin
      path = $sformatf("%s/expected/%s.f%0d.hex", cases_dir, name, f);
      fd = $fopen(path, "r");
      if (fd == 0) fail($sformatf("cannot read %s", path));
      $fclose(fd);
      map_buffer[MAP_WORDS - 1] = 32'hDEAD_0001;
      $readmemh(path, map_buffer);
      if (map_buffer[MAP_WORDS - 1] == 32'hDEAD_0001) fail($sformatf("%s is short", path));
      for (int k = 0; k < MAP_WORDS; k++) tmap[i][f][k] = map_buffer[k];
    end
  endfunction

  function automatic logic [31:0] pixel(int i, int frame, int y, int x);
    return scene_pixel(case_seed[i], case_shift[i], case_dc_i[i], case_dc_q[i], case_border[i],
                       case_border_i[i], case_border_q[i], case_gain[i], frame, y, x);
  endfunction

  function automatic int stray_part(int i, int f, int r, int c, bit q);
    logic [31:0] word;
    word = tmap[i][f][r * COLUMNS + c];
    return q ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] corrected(int i, int f, int y, int x, logic [31:0] lag);
    int r;
    int d;
    int c;
    int e;
    int r0;
    int r1;
    int c0;
    int c1;
    int sum;
    int result [2];
    r = ((y + 6) >> 2) - 2;
    d = (y - 2) - 4 * r;
    c = ((x + 6) >> 2) - 2;
    e = (x - 2) - 4 * c;
    r0 = clamp(r, ROWS - 1);
    r1 = clamp(r + 1, ROWS - 1);
    c0 = clamp(c, COLUMNS - 1);
    c1 = clamp(c + 1, COLUMNS - 1);
    for (int q = 0; q < 2; q++) begin
      sum = (7 - 2 * d) * (7 - 2 * e) * stray_part(i, f, r0, c0, q[0]) + (7 - 2 * d) * (2 * e + 1) * stray_part(i, f, r0, c1, q[0])
          + (2 * d + 1) * (7 - 2 * e) * stray_part(i, f, r1, c0, q[0]) + (2 * d + 1) * (2 * e + 1) * stray_part(i, f, r1, c1, q[0]);
      result[q] = sat16((q == 0 ? int'($signed(lag[15:0])) : int'($signed(lag[31:16]))) - round6(sum));
    end
    return {result[1][15:0], result[0][15:0]};
  endfunction

  // streams: frame f of an instance's case at the real timing from edge base, the lag stream 72 lines later;
  // short runs send a few lines that the scale, still zero, leaves unchanged

  longint base = -1;
  int frames = 0;
  int lines = LINES;
  bit correct = 1'b1;

  int ring_mode [2][RING];
  logic [31:0] ring_want [2][RING];
  logic ring_user [2][RING];
  logic ring_last [2][RING];
  int ring_y [2][RING];
  int ring_x [2][RING];
  longint out_start [2];
  longint previous_start [2];
  longint out_beats [2];
  longint frame_beats [2];
  longint checked = 0;
  bit fsync_before [2];
  longint release_edge = 0;
  bit reset_before = 1'b0;

  // a pause holds both streams of an instance from edge pause_at for pause_cycles edges; the rest of that frame
  // comes later by as much, and the next frame keeps its time
  longint pause_at [2] = '{-1, -1};
  int pause_cycles [2] = '{0, 0};

  // position of a stream in the schedule: frame, line and beat, or -1 when idle
  function automatic int position(int i, longint e, int offset_lines, output int frame, output int y);
    longint t;
    int line;
    int beat;
    frame = -1;
    y = -1;
    if (base < 0 || e < base + longint'(offset_lines) * LINE_CYCLES) return -1;
    t = e - base - longint'(offset_lines) * LINE_CYCLES;
    if (pause_at[i] >= 0 && e >= pause_at[i]) begin
      if (e < pause_at[i] + pause_cycles[i]) return -1;
      if (t / FRAME_CYCLES == (pause_at[i] - base - longint'(offset_lines) * LINE_CYCLES) / FRAME_CYCLES) t -= pause_cycles[i];
    end
    frame = int'(t / FRAME_CYCLES);
    line = int'((t % FRAME_CYCLES) / LINE_CYCLES);
    beat = int'(t % LINE_CYCLES);
    if (frame >= frames || line >= lines || beat >= BEATS) return -1;
    y = line;
    return beat;
  endfunction

  always @(posedge pix_clk) begin
    longint e;
    int frame;
    int y;
    int x;
    int k;
    e = pix_edges;
    if (pix_rst_n === 1'b1 && !reset_before) release_edge = e;
    reset_before = pix_rst_n === 1'b1;
    for (int i = 0; i < 2; i++) begin
      // output of the lag beat sampled LATENCY edges ago
      k = int'((e + RING - LATENCY) % RING);
      if (pix_rst_n !== 1'b1) begin
        for (int j = 0; j < RING; j++) ring_mode[i][j] = 0;
      end else if (checks_on) begin
        if (ring_mode[i][k] == 0 && out_tvalid[i] !== 1'b0)
          mismatch($sformatf("instance %0d: output beat %b %h with no lag beat before it", i, out_tvalid[i], out_tdata[i]));
        if (ring_mode[i][k] == 1 && (out_tvalid[i] !== 1'b1 || out_tdata[i] !== ring_want[i][k] || out_tuser[i] !== ring_user[i][k]
            || out_tlast[i] !== ring_last[i][k]))
          mismatch($sformatf("instance %0d y %0d x %0d: out %b%b%b %h, expected 1%b%b %h", i, ring_y[i][k], ring_x[i][k],
                             out_tvalid[i], out_tuser[i], out_tlast[i], out_tdata[i], ring_user[i][k], ring_last[i][k], ring_want[i][k]));
        if (ring_mode[i][k] == 1) checked++;
        if (out_tvalid[i] === 1'b1 && out_tuser[i] === 1'b1) begin
          previous_start[i] = out_start[i];
          out_start[i] = e;
          frame_beats[i] = out_beats[i];
          out_beats[i] = 0;
        end
        if (out_tvalid[i] === 1'b1) out_beats[i]++;
      end
      ring_mode[i][k] = 0;

      // the lag beat the design samples at this edge
      k = int'(e % RING);
      ring_mode[i][k] = 0;
      if (pix_rst_n === 1'b1 && e >= release_edge + 4 && lag_tvalid[i] === 1'b1) begin
        x = position(i, e, LAG_LINES, frame, y);
        ring_mode[i][k] = 1;
        ring_user[i][k] = lag_tuser[i];
        ring_last[i][k] = lag_tlast[i];
        ring_y[i][k] = y;
        ring_x[i][k] = x;
        ring_want[i][k] = correct ? corrected(i, frame, y, x, lag_tdata[i]) : lag_tdata[i];
      end

      // beats for the next edge
      x = position(i, e + 1, 0, frame, y);
      lead_tvalid[i] <= x >= 0;
      lead_tdata[i] <= x >= 0 ? pixel(i, frame, y, x) : 32'h0;
      lead_tuser[i] <= x == 0 && y == 0;
      lead_tlast[i] <= x == BEATS - 1;
      x = position(i, e + 1, LAG_LINES, frame, y);
      lag_tvalid[i] <= x >= 0;
      lag_tdata[i] <= x >= 0 ? pixel(i, frame, y, x) : 32'h0;
      lag_tuser[i] <= x == 0 && y == 0;
      lag_tlast[i] <= x == BEATS - 1;
    end

    // frame sync passes each instance's register once
    if (checks_on && pix_rst_n === 1'b1 && e >= release_edge + 6 && fsync_e !== fsync_before[1])
      mismatch($sformatf("fsync_e %b, fsync_w was %b two cycles before", fsync_e, fsync_before[1]));
    fsync_before[1] = fsync_before[0];
    fsync_before[0] = fsync_w;
    if (mismatches > 0 && (mismatches >= 5 || e > first_mismatch + 200))
      fail($sformatf("%0d mismatches from pixel cycle %0d", mismatches, first_mismatch));
    if (e > watchdog_edge) fail("watchdog: the run took too long");
  end

  // apb master, one process; drives 1 ns after an edge and samples 1 ns before the next

  logic [12:0] request_address;
  logic [31:0] request_data;
  bit request_write;
  bit request_now;
  logic [31:0] response_data;
  logic response_error;
  int response_waits;
  event apb_request;
  event apb_done;
  logic [31:0] read_noise = 32'h0DD5_EED5;

  initial begin
    int waits;
    logic ready;
    logic [31:0] data;
    logic error;
    forever begin
      @(apb_request);
      if (!request_now) @(posedge apb_clk);
      #1;
      apbw_psel = 1'b1;
      apbw_penable = 1'b0;
      apbw_pwrite = request_write;
      apbw_paddr = request_address;
      read_noise = mix(read_noise);
      apbw_pwdata = request_write ? request_data : read_noise;
      @(posedge apb_clk);
      #1;
      apbw_penable = 1'b1;
      waits = 0;
      forever begin
        #(APB_PERIOD - 2.0);
        ready = apbw_pready;
        data = apbw_prdata;
        error = apbw_pslverr;
        @(posedge apb_clk);
        if (ready === 1'b1) break;
        if (ready !== 1'b0) fail($sformatf("pready unknown in an access to %h", request_address));
        waits++;
        if (waits > 400) fail($sformatf("access to %h not answered after 400 cycles", request_address));
        #1;
      end
      if ($isunknown(error) || (!request_write && !error && $isunknown(data)))
        fail($sformatf("unknown response %h %b to an access to %h", data, error, request_address));
      response_data = data;
      response_error = error;
      response_waits = waits;
      #1;
      apbw_psel = 1'b0;
      apbw_penable = 1'b0;
      apbw_pwrite = 1'b0;
      -> apb_done;
    end
  end

  task automatic apb_transfer(bit write, logic [12:0] address, logic [31:0] data, output logic [31:0] rdata,
                              output logic error, input bit now = 1'b0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    -> apb_request;
    @(apb_done);
    rdata = response_data;
    error = response_error;
  endtask

  task automatic reg_write(int i, logic [11:0] offset, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, {i[0], offset}, data, rdata, error);
    if (error) fail($sformatf("instance %0d: write of %h to %h ended with PSLVERR", i, data, offset));
  endtask

  task automatic reg_expect(int i, logic [11:0] offset, logic [31:0] want, string what);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b0, {i[0], offset}, '0, rdata, error);
    if (error || rdata !== want)
      fail($sformatf("instance %0d, %s: register %h reads %h error %b, expected %h", i, what, offset, rdata, error, want));
  endtask

  // the same read four times, one more idle apb cycle before each, so the transfers meet the pixel clock in
  // different phases
  task automatic reg_expect_phases(int i, logic [11:0] offset, logic [31:0] want, string what);
    for (int k = 0; k < 4; k++) begin
      repeat (k) @(posedge apb_clk);
      reg_expect(i, offset, want, $sformatf("%s, read %0d", what, k));
    end
  endtask

  // every tap of both instances, each its own value, the same offset of the other instance written between
  task automatic tap_walk();
    logic [31:0] value [2][];
    logic [11:0] offset;
    for (int i = 0; i < 2; i++) value[i] = new[rank * 32];
    for (int k = 0; k < rank * 32; k++) begin
      offset = 12'(32'h400 + 4 * k);
      for (int i = 0; i < 2; i++) begin
        value[i][k] = mix(32'(k) ^ (i == 0 ? 32'h7A90_0000 : 32'h7A91_0000)) & 32'h03FF_03FF;
        reg_write(i, offset, value[i][k]);
      end
    end
    for (int i = 0; i < 2; i++)
      for (int k = 0; k < rank * 32; k++)
        reg_expect(i, 12'(32'h400 + 4 * k), value[i][k], "tap after both instances' taps were written");
  endtask

  // beyond the east instance nothing answers: its return carries noise that must never come west
  logic [31:0] noise = 32'h0BAD_F00D;

  always @(posedge apb_clk) begin
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    apbe_prdata <= mix(noise);
    apbe_pready <= noise[0];
    apbe_pslverr <= noise[1];
  end

  always @(negedge apb_clk) begin
    if (checks_on && (apbe_psel !== apbw_psel || apbe_penable !== apbw_penable || apbe_pwrite !== apbw_pwrite
        || (apbw_psel === 1'b1 && (apbe_paddr !== apbw_paddr || (apbw_pwrite === 1'b1 && apbe_pwdata !== apbw_pwdata)))))
      fail("the east request of the pair differs from its west request");
  end

  task automatic fsync_pulse();
    @(posedge pix_clk);
    #1;
    fsync_w = 1'b1;
    @(posedge pix_clk);
    #1;
    fsync_w = 1'b0;
    repeat (6) @(posedge pix_clk);
  endtask

  // a SCALE read with a frame sync sampled while it waits returns the snapshot of its request, not the new one
  task automatic fsync_during_read(int i, logic [31:0] want);
    logic [31:0] data;
    logic error;
    fork
      apb_transfer(1'b0, {i[0], REG_SCALE}, '0, data, error);
      begin
        repeat (2) @(posedge apb_clk);
        repeat (3) @(posedge pix_clk);
        #1;
        fsync_w = 1'b1;
        @(posedge pix_clk);
        #1;
        fsync_w = 1'b0;
      end
    join
    repeat (6) @(posedge pix_clk);
    if (error || data !== want)
      fail($sformatf("instance %0d: SCALE read across a frame sync gives %h error %b, expected %h", i, data, error, want));
  endtask

  task automatic bring_up();
    logic [31:0] data;
    logic error;
    #1;
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (4) @(posedge apb_clk);
    for (int i = 0; i < 2; i++) begin
      apb_transfer(1'b0, {i[0], REG_INFO}, '0, data, error);
      if (error || data[8] !== i[0] || data[3:0] < 2 || data[3:0] > 6)
        fail($sformatf("instance %0d: INFO reads %h error %b", i, data, error));
      rank = int'(data[3:0]);
      reg_expect(i, REG_CTRL, 32'd3, "CTRL after reset");
    end
  endtask

  task automatic program_taps(int i);
    for (int r = 0; r < rank; r++)
      for (int k = 0; k < 32; k++)
        reg_write(i, 12'(32'h400 + 32'h80 * r + 4 * k), taps[i][r * 32 + k]);
    reg_write(i, REG_COMMIT, 32'd1);
  endtask

  task automatic finish_run();
    repeat (12) @(posedge pix_clk);
    if (mismatches > 0) fail($sformatf("%0d mismatches from pixel cycle %0d", mismatches, first_mismatch));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // both instances run two frames at once; one frame sync gives both fits
  task automatic test_workload();
    logic [31:0] data;
    logic [31:0] cycles [2];
    load_case(0, "workload");
    load_case(1, "stray");
    bring_up();
    program_taps(0);
    program_taps(1);
    frames = FRAMES;
    base = pix_edges + 2000;

    // both streams of each instance stop for 1,022 cycles inside a line of frame 1, which is corrected with the
    // scale of frame 0, so the lag intake sees a gap longer than a line; the frame must still leave right in full
    pause_at[0] = base + FRAME_CYCLES + 200 * LINE_CYCLES + 123;
    pause_at[1] = base + FRAME_CYCLES + 100 * LINE_CYCLES + 300;
    pause_cycles = '{1022, 1022};
    watchdog_edge = base + longint'(FRAMES) * FRAME_CYCLES + 40 * LINE_CYCLES;
    for (int f = 0; f < FRAMES; f++) begin
      wait_edge(base + longint'(f + 1) * FRAME_CYCLES + 32 * LINE_CYCLES);
      fsync_during_read(f, f == 0 ? 32'd0 : fitted[1][0]);
      for (int i = 0; i < 2; i++) begin
        reg_expect(i, REG_SCALE, fitted[i][f], $sformatf("SCALE after frame %0d", f));
        reg_expect_phases(i, REG_STATUS, 32'd0, $sformatf("STATUS after frame %0d", f));
      end
    end
    wait_edge(base + longint'(FRAMES) * FRAME_CYCLES + 34 * LINE_CYCLES);
    for (int i = 0; i < 2; i++) begin
      apb_transfer(1'b0, {i[0], REG_ROW_CYCLES}, '0, cycles[i], data[0]);
      if (data[0] || cycles[i] < 2560 || cycles[i] > 3200) fail($sformatf("instance %0d: ROW_CYCLES %0d", i, cycles[i]));
      if (frame_beats[i] != BEATS * LINES || out_beats[i] != BEATS * LINES || out_start[i] - previous_start[i] != FRAME_CYCLES)
        fail($sformatf("instance %0d: output frames of %0d and %0d beats, %0d cycles apart", i, frame_beats[i], out_beats[i],
                       out_start[i] - previous_start[i]));
    end
    $display("FIGURE frame_cycles %0d", out_start[0] - previous_start[0]);
    $display("FIGURE latency_cycles %0d", LATENCY);
    $display("FIGURE row_cycles %0d", cycles[0] > cycles[1] ? cycles[0] : cycles[1]);
    note($sformatf("%0d beats checked", checked));
  endtask

  // the apb chain, straps, resets, frame sync and scan through both instances, with a little traffic
  task automatic test_chain();
    logic [31:0] data;
    logic error;
    load_case(0, "workload");
    load_case(1, "stray");
    correct = 1'b0;
    bring_up();

    // each instance keeps its own registers
    tap_walk();
    reg_write(0, REG_CTRL, 32'd1);
    reg_write(1, REG_CTRL, 32'd2);
    reg_expect(0, REG_CTRL, 32'd1, "CTRL");
    reg_expect(1, REG_CTRL, 32'd2, "CTRL");
    reg_write(0, 12'h404, 32'h0155_0133);
    reg_write(1, 12'h404, 32'h0022_0311);
    reg_expect(0, 12'h404, 32'h0155_0133, "tap");
    reg_expect(1, 12'h404, 32'h0022_0311, "tap");
    reg_write(1, REG_COMMIT, 32'd1);
    reg_expect(0, REG_COMMIT, 32'd0, "COMMIT of the other instance armed");
    reg_expect(1, REG_COMMIT, 32'd1, "COMMIT armed");
    apb_transfer(1'b0, {1'b0, 12'hFFC}, '0, data, error);
    if (!error) fail("unmapped offset of instance 0 without PSLVERR");
    apb_transfer(1'b0, {1'b1, 12'hFFC}, '0, data, error);
    if (!error) fail("unmapped offset of instance 1 without PSLVERR");

    // traffic through both instances while the resets come and go
    frames = 1;
    lines = 12;
    base = pix_edges + 300;
    watchdog_edge = base + 200000;

    // apb reset: the first access after it, to either instance, is answered by that instance
    for (int i = 0; i < 2; i++) begin
      @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b0;
      repeat (4) @(posedge apb_clk);
      #1;
      apb_rst_n = 1'b1;
      apb_transfer(1'b0, {i[0], REG_CTRL}, '0, data, error, 1'b1);
      if (error || data !== 32'd3) fail($sformatf("first access to instance %0d after an apb reset: %h error %b", i, data, error));
    end
    reg_expect(1, REG_COMMIT, 32'd0, "COMMIT after an apb reset");
    reg_expect(0, 12'h404, 32'h0155_0133, "tap after an apb reset");
    reg_expect(1, 12'h404, 32'h0022_0311, "tap after an apb reset");

    // pixel reset: control registers answer at once, pixel-domain ones after the reset ends
    wait_edge(base + 4 * LINE_CYCLES + 100);
    for (int i = 0; i < 2; i++) begin
      @(posedge apb_clk);
      #1;
      pix_rst_n = 1'b0;
      repeat (4) @(posedge pix_clk);
      @(posedge apb_clk);
      #1;
      pix_rst_n = 1'b1;
      apb_transfer(1'b0, {i[0], REG_CTRL}, '0, data, error, 1'b1);
      if (error || data !== 32'd3) fail($sformatf("first access to instance %0d after a pixel reset: %h error %b", i, data, error));
      repeat (4) @(posedge apb_clk);
      apb_transfer(1'b0, {i[0], REG_ROW_CYCLES}, '0, data, error);
      if (error || data !== 32'd0) fail($sformatf("instance %0d: ROW_CYCLES %h error %b after a pixel reset", i, data, error));
    end
    wait_edge(base + 13 * LINE_CYCLES + LAG_LINES * LINE_CYCLES);

    // frame sync through both registers, and scan through both instances
    for (int k = 0; k < 40; k++) begin
      @(posedge pix_clk);
      #1;
      data = mix(32'(k) ^ 32'hF5F5_0000);
      fsync_w = data[2];
    end
    fsync_w = 1'b0;
    repeat (4) @(posedge pix_clk);
    for (int i = 0; i < 2; i++) begin
      reg_expect(i, REG_SCALE, 32'd0, "SCALE at the last frame sync");
      reg_expect_phases(i, REG_STATUS, 32'h40, "STATUS at the last frame sync, the lag frame unpaired after the reset");
    end
    for (int k = 0; k < 8; k++) begin
      data = mix(32'(k) ^ 32'h5CA7_0000);
      scan_en_w = data[8];
      scan_in_w = data[7:0];
      repeat (3) @(posedge apb_clk);
      #1;
      if (scan_en_e !== scan_en_w || scan_mode_e !== scan_mode_w || scan_out_e !== scan_in_w)
        fail($sformatf("scan outputs %b %b %h, inputs %b %b %h", scan_en_e, scan_mode_e, scan_out_e, scan_en_w, scan_mode_w, scan_in_w));
    end
    scan_en_w = 1'b0;
    scan_in_w = '0;
    note($sformatf("%0d beats checked", checked));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    if (test_name != "workload" && test_name != "chain") fail($sformatf("unknown test %s", test_name));
  end

  initial begin
    #0;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0;
    if (test_name == "chain") begin
      test_chain();
      finish_run();
    end
  end

endmodule
