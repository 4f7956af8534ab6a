`timescale 1ns/1ps

module slc_tb;

  import slc_scene_pkg::*;

  localparam int BEATS = 640;
  localparam int LINES = 480;
  localparam int LINE_CYCLES = 800;
  localparam int FRAME_LINES = 520;
  localparam int FRAME_CYCLES = FRAME_LINES * LINE_CYCLES;
  localparam int LAG_LINES = 72;
  localparam int LATENCY = 4;
  localparam int ROWS = 120;
  localparam int COLUMNS = 160;
  localparam int MAP_WORDS = ROWS * COLUMNS;
  localparam int TAP_WORDS = 192;
  localparam int RING = 64;
  localparam int MAX_CASES = 8;
  localparam int MAX_MAPS = 24;
  localparam int MAX_FRAMES = 32;
  localparam int ROW_BUDGET = 3200;
  // a lead beat this many cycles after the last beat of line 479 reaches the sequencer 24 cycles after the last
  // stray bin of row 119 has left the row engine and 25 before the divider stores the scale; measured on the RTL,
  // row 119 starts 48,008 cycles after that last beat and its last bin leaves 2,715 cycles later
  localparam int LATE_FRAME_LINES = 552;
  localparam int LATE_FAULT_DELAY = 50745;
  localparam real APB_PERIOD = 20.0;
  localparam real APB_PHASE = 7.3;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_INFO = 12'h008;
  localparam logic [11:0] REG_SCALE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_ROW_CYCLES = 12'h018;
  localparam logic [11:0] REG_TAP = 12'h400;

  localparam int D_ZERO = 0;
  localparam int SCALE_SAT = 1;
  localparam int ROW_ABANDONED = 2;
  localparam int ROW_MISSING = 3;
  localparam int LEAD_FAULT = 4;
  localparam int LAG_FAULT = 5;
  localparam int LAG_UNPAIRED = 6;

  // what a lag beat must give at the output
  localparam int EXP_IDLE = 0;
  localparam int EXP_PASS = 1;
  localparam int EXP_CORR = 2;
  localparam int EXP_OPT = 3;
  localparam int EXP_ANY = 4;
  localparam int EXP_DUAL = 5;

  localparam int SET_A = 0;
  localparam int SET_B = 1;

  // clocks; the edge counters step just before each rising edge, so every process sees the same number
  real pix_period = 8.0;
  real apb_period = 20.0;
  bit apb_stopped = 1'b0;
  logic pix_clk = 1'b0;
  logic apb_clk = 1'b0;
  longint pix_edges = 0;
  longint apb_edges = 0;
  realtime pix_fall = 0.0;
  realtime apb_fall = 0.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) pix_period = period;
    forever begin
      #(pix_period / 2.0);
      pix_edges++;
      pix_clk = 1'b1;
      #(pix_period / 2.0);
      pix_fall = $realtime;
      pix_clk = 1'b0;
    end
  end

  // odd phase so that the two clocks never share an edge; a stopped clock still counts its edges, so the
  // edge times stay valid
  initial begin
    #(APB_PHASE);
    forever begin
      apb_edges++;
      if (!apb_stopped) apb_clk = 1'b1;
      #(apb_period / 2.0);
      apb_fall = $realtime;
      apb_clk = 1'b0;
      #(apb_period / 2.0);
    end
  end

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

  slc dut (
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

  // run state
  string test_name;
  string cases_dir = "tests/cases";
  int rank = 0;
  longint watchdog_edge = 64'd2000000;
  bit checks_on = 1'b0;
  longint trace_from = -1;
  longint trace_to = -1;
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, pixel cycle %0d, %0t)", reason, test_name, edge_now(), $realtime);
      $finish;
    end
  endfunction

  // a rule broken without corrupting data is recorded and the run goes on, so that one run reports them all
  string defects [$];

  function automatic void defect(string reason);
    if (defects.size() < 20) $display("DEFECT at pixel cycle %0d: %s", edge_now(), reason);
    defects.push_back(reason);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_now(), text);
  endfunction

  // pixel edge n (from 1) rises at (n - 0.5) periods, apb edge m at APB_PHASE + (m - 1) periods
  function automatic longint edge_now();
    return pix_edges;
  endfunction

  function automatic realtime edge_time(longint e);
    return (real'(e) - 0.5) * pix_period;
  endfunction

  function automatic longint apb_edge_now();
    return apb_edges;
  endfunction

  function automatic realtime apb_edge_time(longint m);
    return APB_PHASE + (real'(m) - 1.0) * APB_PERIOD;
  endfunction

  task automatic wait_edge(longint e);
    if (edge_now() > e) fail($sformatf("bench schedule slipped past pixel cycle %0d", e));
    while (edge_now() < e) @(posedge pix_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pix_clk);
  endtask

  // scene, case files and expected maps

  int case_count = 0;
  string case_name [MAX_CASES];
  int case_seed [MAX_CASES];
  int case_shift [MAX_CASES];
  int case_dc_i [MAX_CASES];
  int case_dc_q [MAX_CASES];
  int case_border [MAX_CASES];
  int case_border_i [MAX_CASES];
  int case_border_q [MAX_CASES];
  int case_gain [MAX_CASES];
  int case_frames [MAX_CASES];
  int case_from [MAX_CASES];
  int case_fault_frame [MAX_CASES];
  string case_fault_place [MAX_CASES];
  logic [31:0] case_taps [MAX_CASES][TAP_WORDS];
  logic [31:0] case_taps_later [MAX_CASES][TAP_WORDS];
  logic [31:0] fit_fitted [MAX_CASES][MAX_FRAMES];
  logic [31:0] fit_active [MAX_CASES][MAX_FRAMES];
  bit fit_d_zero [MAX_CASES][MAX_FRAMES];
  bit fit_sat [MAX_CASES][MAX_FRAMES];
  int fit_count [MAX_CASES];

  logic [31:0] tap_buffer [TAP_WORDS];
  logic [31:0] map_buffer [MAP_WORDS];
  logic [31:0] tmap [MAX_MAPS][MAP_WORDS];
  int map_case [MAX_MAPS];
  int map_frame [MAX_MAPS];
  int map_count = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int to_int(string word);
    int value;
    if ($sscanf(word, "%d", value) != 1) fail($sformatf("not a number: '%s'", word));
    return value;
  endfunction

  function automatic void read_taps(int c, string file, bit later);
    string path;
    path = {cases_dir, "/", file, ".hex"};
    if (!file_exists(path)) fail($sformatf("cannot read %s", path));
    for (int i = 0; i < TAP_WORDS; i++) tap_buffer[i] = 32'hFFFF_FFFF;
    $readmemh(path, tap_buffer);
    for (int i = 0; i < TAP_WORDS; i++) begin
      if ((tap_buffer[i] & 32'hFC00_FC00) != 0) fail($sformatf("%s: line %0d is not a tap word", path, i));
      if (later) case_taps_later[c][i] = tap_buffer[i];
      else case_taps[c][i] = tap_buffer[i];
    end
  endfunction

  function automatic void read_fit(int c);
    string path;
    string text;
    int fd;
    int frame;
    int d_zero;
    int sat;
    logic [31:0] fitted;
    logic [31:0] active;
    path = {cases_dir, "/expected/", case_name[c], ".fit"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    fit_count[c] = 0;
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%d %h %h %d %d", frame, fitted, active, d_zero, sat) != 5) continue;
      if (frame != fit_count[c] || frame >= MAX_FRAMES) fail($sformatf("%s: frame %0d out of order", path, frame));
      fit_fitted[c][frame] = fitted;
      fit_active[c][frame] = active;
      fit_d_zero[c][frame] = d_zero != 0;
      fit_sat[c][frame] = sat != 0;
      fit_count[c]++;
    end
    $fclose(fd);
    if (fit_count[c] < case_frames[c]) fail($sformatf("%s: %0d frames, the case has %0d", path, fit_count[c], case_frames[c]));
  endfunction

  function automatic int load_case(string name);
    string path;
    string text;
    string key;
    string first;
    string second;
    string taps_file;
    string later_file;
    int fd;
    int c;
    for (int i = 0; i < case_count; i++) if (case_name[i] == name) return i;
    if (case_count >= MAX_CASES) fail("too many cases");
    c = case_count;
    case_count++;
    case_name[c] = name;
    case_seed[c] = 0;
    case_shift[c] = 0;
    case_dc_i[c] = 0;
    case_dc_q[c] = 0;
    case_border[c] = 0;
    case_border_i[c] = 0;
    case_border_q[c] = 0;
    case_gain[c] = 0;
    case_frames[c] = 0;
    case_from[c] = -1;
    case_fault_frame[c] = -1;
    case_fault_place[c] = "";
    taps_file = "";
    later_file = "";
    path = {cases_dir, "/", name, ".case"};
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot read %s", path));
    while ($fgets(text, fd) > 0) begin
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "#") begin
          text = (i == 0) ? "" : text.substr(0, i - 1);
          break;
        end
      end
      key = "";
      first = "";
      second = "";
      // the count is not portable when fewer words than conversions are found
      void'($sscanf(text, "%s %s %s", key, first, second));
      if (key == "" || first == "") continue;
      case (key)
        "seed": case_seed[c] = to_int(first);
        "shift": case_shift[c] = to_int(first);
        "dc_i": case_dc_i[c] = to_int(first);
        "dc_q": case_dc_q[c] = to_int(first);
        "border": begin
          if (first == "same") case_border[c] = 0;
          else if (first == "const") case_border[c] = 1;
          else if (first == "scaled") case_border[c] = 2;
          else fail($sformatf("%s: border %s", path, first));
        end
        "border_i": case_border_i[c] = to_int(first);
        "border_q": case_border_q[c] = to_int(first);
        "border_gain": case_gain[c] = to_int(first);
        "frames": case_frames[c] = to_int(first);
        "taps": taps_file = first;
        "taps_from": begin
          case_from[c] = to_int(first);
          later_file = second;
        end
        "lead_fault": begin
          case_fault_frame[c] = to_int(first);
          case_fault_place[c] = second;
        end
        default: fail($sformatf("%s: unknown key %s", path, key));
      endcase
    end
    $fclose(fd);
    if (taps_file == "") fail($sformatf("%s: no taps", path));
    read_taps(c, taps_file, 1'b0);
    if (case_from[c] >= 0) read_taps(c, later_file, 1'b1);
    read_fit(c);
    return c;
  endfunction

  function automatic int get_map(int c, int frame);
    string path;
    int m;
    for (int i = 0; i < map_count; i++) if (map_case[i] == c && map_frame[i] == frame) return i;
    if (map_count >= MAX_MAPS) fail("too many stray maps");
    if (frame >= case_frames[c]) fail($sformatf("case %s has no frame %0d", case_name[c], frame));
    path = $sformatf("%s/expected/%s.f%0d.hex", cases_dir, case_name[c], frame);
    if (!file_exists(path)) fail($sformatf("cannot read %s", path));
    for (int i = 0; i < MAP_WORDS; i++) map_buffer[i] = 32'hxxxx_xxxx;
    map_buffer[MAP_WORDS - 1] = 32'hDEAD_0001;
    $readmemh(path, map_buffer);
    m = map_count;
    map_count++;
    map_case[m] = c;
    map_frame[m] = frame;
    for (int i = 0; i < MAP_WORDS; i++) begin
      if ($isunknown(map_buffer[i])) fail($sformatf("%s is short", path));
      tmap[m][i] = map_buffer[i];
    end
    if (map_buffer[MAP_WORDS - 1] == 32'hDEAD_0001) fail($sformatf("%s is short", path));
    return m;
  endfunction

  function automatic logic [31:0] pixel(int c, int frame, int y, int x);
    return scene_pixel(case_seed[c], case_shift[c], case_dc_i[c], case_dc_q[c], case_border[c],
                       case_border_i[c], case_border_q[c], case_gain[c], frame, y, x);
  endfunction

  function automatic int stray_part(int m, int r, int c, bit q);
    logic [31:0] word;
    word = tmap[m][r * COLUMNS + c];
    return q ? int'($signed(word[31:16])) : int'($signed(word[15:0]));
  endfunction

  function automatic logic [31:0] corrected(int m, int y, int x, logic [31:0] lag);
    int r;
    int d;
    int c;
    int e;
    int r0;
    int r1;
    int c0;
    int c1;
    int a0;
    int a1;
    int b0;
    int b1;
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
    a0 = 7 - 2 * d;
    a1 = 2 * d + 1;
    b0 = 7 - 2 * e;
    b1 = 2 * e + 1;
    for (int q = 0; q < 2; q++) begin
      sum = a0 * b0 * stray_part(m, r0, c0, q[0]) + a0 * b1 * stray_part(m, r0, c1, q[0])
          + a1 * b0 * stray_part(m, r1, c0, q[0]) + a1 * b1 * stray_part(m, r1, c1, q[0]);
      result[q] = sat16((q == 0 ? int'($signed(lag[15:0])) : int'($signed(lag[31:16]))) - round6(sum));
    end
    return {result[1][15:0], result[0][15:0]};
  endfunction

  // stream lines

  typedef struct packed {
    longint start;
    int src;
    int frame;
    int y;
    int beats;
    int user_at;
    int last_at;
    int gaps;
    int mode;
    int mode_at;
    int mode_after;
    int map_a;
    int map_b;
  } line_t;

  line_t lead_q [$];
  line_t lag_q [$];
  longint lead_end = 0;
  longint lag_end = 0;

  // the line on the pins, in plain variables for speed
  bit lead_busy = 1'b0;
  int lead_src;
  int lead_frame_index;
  int lead_y;
  int lead_beats;
  int lead_user_at;
  int lead_last_at;
  int lead_beat;
  int lead_slack;
  logic [31:0] lead_rng = 32'h1234_5678;

  bit lag_busy = 1'b0;
  int lag_src;
  int lag_frame_index;
  int lag_y;
  int lag_beats;
  int lag_user_at;
  int lag_last_at;
  int lag_beat;
  int lag_slack;
  int lag_mode;
  int lag_mode_at;
  int lag_mode_after;
  int lag_map_a;
  int lag_map_b;
  logic [31:0] lag_rng = 32'h9ABC_DEF1;

  // the lag beat now on the pins, as the bench generated it
  bit side_valid = 1'b0;
  logic side_user;
  logic side_last;
  logic [31:0] side_data;
  int side_src;
  int side_frame;
  int side_y;
  int side_x;
  int side_mode;
  int side_map_a;
  int side_map_b;

  function automatic line_t make_line(longint start, int src, int frame, int y, int mode, int map_a, int map_b, int gaps);
    line_t l;
    l.start = start;
    l.src = src;
    l.frame = frame;
    l.y = y;
    l.beats = BEATS;
    l.user_at = (y == 0) ? 0 : -1;
    l.last_at = BEATS - 1;
    l.gaps = gaps;
    l.mode = mode;
    l.mode_at = BEATS;
    l.mode_after = mode;
    l.map_a = map_a;
    l.map_b = map_b;
    return l;
  endfunction

  function automatic void push_lead(line_t l);
    if (l.start <= lead_end || l.start <= edge_now() + 1) fail($sformatf("bench: lead line %0d starts at %0d, too early", l.y, l.start));
    lead_end = l.start + l.beats + l.gaps - 1;
    lead_q.push_back(l);
  endfunction

  function automatic void push_lag(line_t l);
    if (l.start <= lag_end || l.start <= edge_now() + 1) fail($sformatf("bench: lag line %0d starts at %0d, too early", l.y, l.start));
    if (l.beats + l.gaps > LINE_CYCLES - 4) fail("bench: lag line leaves no idle cycles");
    lag_end = l.start + l.beats + l.gaps - 1;
    lag_q.push_back(l);
  endfunction

  function automatic logic [31:0] step_rng(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v << 13);
    v = v ^ (v >> 17);
    v = v ^ (v << 5);
    return v;
  endfunction

  // values for the beat that the design samples at the next edge
  function automatic void drive_streams(longint e);
    line_t l;
    bit valid;
    if (!lead_busy && lead_q.size() > 0 && lead_q[0].start == e + 1) begin
      l = lead_q.pop_front();
      lead_busy = 1'b1;
      lead_src = l.src;
      lead_frame_index = l.frame;
      lead_y = l.y;
      lead_beats = l.beats;
      lead_user_at = l.user_at;
      lead_last_at = l.last_at;
      lead_slack = l.gaps;
      lead_beat = 0;
    end
    valid = lead_busy;
    if (lead_busy && lead_slack > 0 && lead_beat > 0) begin
      lead_rng = step_rng(lead_rng);
      if (lead_rng[2:0] == 3'd0) begin
        valid = 1'b0;
        lead_slack--;
      end
    end
    if (valid) begin
      lead_tvalid <= 1'b1;
      lead_tdata <= pixel(lead_src, lead_frame_index, lead_y, lead_beat);
      lead_tuser <= lead_beat == lead_user_at;
      lead_tlast <= lead_beat == lead_last_at;
      lead_beat++;
      if (lead_beat == lead_beats) lead_busy = 1'b0;
    end else if (lead_tvalid) begin
      lead_tvalid <= 1'b0;
      lead_tdata <= 32'hxxxx_xxxx;
      lead_tuser <= 1'b0;
      lead_tlast <= 1'b0;
    end

    if (!lag_busy && lag_q.size() > 0 && lag_q[0].start == e + 1) begin
      l = lag_q.pop_front();
      lag_busy = 1'b1;
      lag_src = l.src;
      lag_frame_index = l.frame;
      lag_y = l.y;
      lag_beats = l.beats;
      lag_user_at = l.user_at;
      lag_last_at = l.last_at;
      lag_slack = l.gaps;
      lag_mode = l.mode;
      lag_mode_at = l.mode_at;
      lag_mode_after = l.mode_after;
      lag_map_a = l.map_a;
      lag_map_b = l.map_b;
      lag_beat = 0;
    end
    valid = lag_busy;
    if (lag_busy && lag_slack > 0 && lag_beat > 0) begin
      lag_rng = step_rng(lag_rng);
      if (lag_rng[2:0] == 3'd0) begin
        valid = 1'b0;
        lag_slack--;
      end
    end
    side_valid = valid;
    if (valid) begin
      side_data = pixel(lag_src, lag_frame_index, lag_y, lag_beat);
      side_user = lag_beat == lag_user_at;
      side_last = lag_beat == lag_last_at;
      side_src = lag_src;
      side_frame = lag_frame_index;
      side_y = lag_y;
      side_x = lag_beat;
      side_mode = (lag_beat < lag_mode_at) ? lag_mode : lag_mode_after;
      side_map_a = lag_map_a;
      side_map_b = lag_map_b;
      lag_tvalid <= 1'b1;
      lag_tdata <= side_data;
      lag_tuser <= side_user;
      lag_tlast <= side_last;
      lag_beat++;
      if (lag_beat == lag_beats) lag_busy = 1'b0;
    end else if (lag_tvalid) begin
      lag_tvalid <= 1'b0;
      lag_tdata <= 32'hxxxx_xxxx;
      lag_tuser <= 1'b0;
      lag_tlast <= 1'b0;
    end
  endfunction

  function automatic bit streams_idle();
    return lead_q.size() == 0 && lag_q.size() == 0 && !lead_busy && !lag_busy;
  endfunction

  // output check: each lag beat leaves a fixed number of cycles later

  int ring_mode [RING];
  logic ring_user [RING];
  logic ring_last [RING];
  logic [31:0] ring_lag [RING];
  logic [31:0] ring_exp_a [RING];
  logic [31:0] ring_exp_b [RING];
  int ring_src [RING];
  int ring_frame [RING];
  int ring_y [RING];
  int ring_x [RING];

  longint release_edge = 0;
  bit lag_live = 1'b0;
  int mismatches = 0;
  longint first_mismatch = 0;
  longint first_lag_edge = -1;
  longint first_out_edge = -1;
  bit dual_a = 1'b1;
  bit dual_b = 1'b1;
  int dual_beats = 0;
  longint out_starts [$];
  longint out_counts [$];
  longint out_beats = 0;
  longint checked_beats = 0;
  longint corrected_beats = 0;
  bit fsync_before = 1'b0;
  bit pix_rst_before = 1'b0;

  function automatic string beat_text(int i);
    return $sformatf("lag frame %s.f%0d y %0d x %0d",
                     (ring_src[i] >= 0 && ring_src[i] < case_count) ? case_name[ring_src[i]] : "?",
                     ring_frame[i], ring_y[i], ring_x[i]);
  endfunction

  // +diagnose keeps running and prints the first mismatch of every line
  bit diagnose = 1'b0;
  int diagnose_line = -1;

  function automatic void mismatch(longint e, string text);
    mismatches++;
    if (mismatches == 1) first_mismatch = e;
    if (mismatches <= 5 || (diagnose && (side_y != diagnose_line || mismatches <= 40))) $display("MISMATCH at pixel cycle %0d: %s", e, text);
    diagnose_line = side_y;
  endfunction

  function automatic void clear_ring();
    for (int i = 0; i < RING; i++) ring_mode[i] = EXP_IDLE;
  endfunction

  // the ring is indexed by the input cycle; the latency is taken from the first beat and then held fixed
  int latency = -1;
  bit valid_in_reset = 1'b0;

  function automatic void check_output(longint e);
    int i;
    int mode;
    // from a random start an asynchronous reset that finds its flops already low acts only at the first
    // edge, so the rule holds from the second edge on
    if (pix_rst_n !== 1'b1) begin
      if (out_tvalid !== 1'b0 && !valid_in_reset && e >= 2)
        defect($sformatf("out_tvalid %b at pixel cycle %0d, with pix_rst_n low since before that edge", out_tvalid, e));
      valid_in_reset = out_tvalid !== 1'b0;
      clear_ring();
      return;
    end
    valid_in_reset = 1'b0;
    if (!checks_on) return;
    if (out_tvalid !== 1'b1 && out_tvalid !== 1'b0) begin
      mismatch(e, "out_tvalid unknown");
      return;
    end
    if (latency < 0) begin
      if (out_tvalid === 1'b1) begin
        if (first_lag_edge < 0 || e - first_lag_edge > 7 || e - first_lag_edge < 1) begin
          mismatch(e, $sformatf("output beat %h with no lag beat 1 to 7 cycles before", out_tdata));
          return;
        end
        latency = int'(e - first_lag_edge);
        if (latency != LATENCY)
          defect($sformatf("output beats leave %0d cycles after their lag beats, the specification gives %0d", latency, LATENCY));
      end else begin
        if (first_lag_edge >= 0 && e > first_lag_edge + 7)
          mismatch(e, $sformatf("no output beat within 7 cycles of the first lag beat at %0d", first_lag_edge));
        return;
      end
    end
    i = int'((e - latency) % RING);
    mode = ring_mode[i];
    ring_mode[i] = EXP_IDLE;
    if (out_tvalid === 1'b1) begin
      if (first_out_edge < 0) first_out_edge = e;
      if (out_tuser === 1'b1) begin
        if (out_starts.size() > 0) out_counts.push_back(out_beats);
        out_starts.push_back(e);
        out_beats = 0;
      end
      out_beats++;
    end
    if (mode == EXP_IDLE) begin
      if (out_tvalid === 1'b1) mismatch(e, $sformatf("output beat %h with no lag beat %0d cycles before", out_tdata, latency));
      return;
    end
    if (mode == EXP_OPT) begin
      if (out_tvalid === 1'b1 && (out_tdata !== ring_lag[i] || out_tuser !== ring_user[i] || out_tlast !== ring_last[i]))
        mismatch(e, $sformatf("%s: out %h user %b last %b, lag beat %h user %b last %b passes unchanged",
                              beat_text(i), out_tdata, out_tuser, out_tlast, ring_lag[i], ring_user[i], ring_last[i]));
      return;
    end
    if (out_tvalid !== 1'b1) begin
      mismatch(e, $sformatf("%s: no output beat %0d cycles after the lag beat", beat_text(i), latency));
      return;
    end
    if (out_tuser !== ring_user[i] || out_tlast !== ring_last[i]) begin
      mismatch(e, $sformatf("%s: out tuser %b tlast %b, expected %b %b", beat_text(i), out_tuser, out_tlast,
                            ring_user[i], ring_last[i]));
      return;
    end
    checked_beats++;
    case (mode)
      EXP_PASS: begin
        if (out_tdata !== ring_lag[i])
          mismatch(e, $sformatf("%s: out %h, expected the lag beat %h unchanged", beat_text(i), out_tdata, ring_lag[i]));
      end
      EXP_CORR: begin
        corrected_beats++;
        if (out_tdata !== ring_exp_a[i])
          mismatch(e, $sformatf("%s: out %h, expected %h (lag %h)", beat_text(i), out_tdata, ring_exp_a[i], ring_lag[i]));
      end
      EXP_DUAL: begin
        corrected_beats++;
        dual_beats++;
        if (out_tdata !== ring_exp_a[i]) dual_a = 1'b0;
        if (out_tdata !== ring_exp_b[i]) dual_b = 1'b0;
        if (!dual_a && !dual_b)
          mismatch(e, $sformatf("%s: out %h, expected %h with taps A or %h with taps B, one set for the whole frame (lag %h)",
                                beat_text(i), out_tdata, ring_exp_a[i], ring_exp_b[i], ring_lag[i]));
      end
      default: ;
    endcase
  endfunction

  function automatic void capture_lag(longint e);
    int i;
    int mode;
    i = int'(e % RING);
    mode = EXP_IDLE;
    if (pix_rst_n !== 1'b1) begin
      lag_live = 1'b0;
    end else if (side_valid) begin
      // beats outside a frame still leave, unchanged; those in the reset synchronizer's window may be dropped
      mode = side_mode;
      if (side_x >= BEATS) mode = EXP_PASS;
      if (e < release_edge + 4) begin
        mode = EXP_OPT;
      end else begin
        if (side_user) lag_live = 1'b1;
        if (!lag_live) mode = EXP_PASS;
      end
      ring_user[i] = side_user;
      ring_last[i] = side_last;
      ring_lag[i] = side_data;
      ring_src[i] = side_src;
      ring_frame[i] = side_frame;
      ring_y[i] = side_y;
      ring_x[i] = side_x;
      if (mode == EXP_CORR || mode == EXP_DUAL) ring_exp_a[i] = corrected(side_map_a, side_y, side_x, side_data);
      if (mode == EXP_DUAL) ring_exp_b[i] = corrected(side_map_b, side_y, side_x, side_data);
      if (first_lag_edge < 0 && mode != EXP_OPT) first_lag_edge = e;
    end
    ring_mode[i] = mode;
  endfunction


  always @(posedge pix_clk) begin
    longint e;
    e = pix_edges;
    if (e >= trace_from && e <= trace_to)
      $display("TRACE %0d rst %b lead %b%b%b %h lag %b%b%b %h out %b%b%b %h", e, pix_rst_n,
               lead_tvalid, lead_tuser, lead_tlast, lead_tdata, lag_tvalid, lag_tuser, lag_tlast, lag_tdata,
               out_tvalid, out_tuser, out_tlast, out_tdata);
    if (pix_rst_n === 1'b1 && !pix_rst_before) release_edge = e;
    pix_rst_before = pix_rst_n === 1'b1;
    check_output(e);
    capture_lag(e);
    if (checks_on && pix_rst_n === 1'b1 && e >= release_edge + 4 && fsync_e !== fsync_before)
      mismatch(e, $sformatf("fsync_e %b, fsync_w was %b one cycle before", fsync_e, fsync_before));
    fsync_before = fsync_w;
    if (mismatches > 0 && !diagnose && (mismatches >= 5 || e > first_mismatch + 200))
      fail($sformatf("%0d mismatches from pixel cycle %0d", mismatches, first_mismatch));
    if (e > watchdog_edge) fail("watchdog: the run took too long");
    drive_streams(e);
  end

  // apb master on the west port

  int commit_waits = -1;
  int apb_waits;
  longint apb_end_edge;

  // one process carries out every access, so that the transfer is built once
  bit request_write;
  logic [12:0] request_address;
  logic [31:0] request_data;
  bit request_now;
  logic [31:0] response_data;
  logic response_error;
  event apb_request;
  event apb_done;

  // the bench drives 1 ns after an edge and samples 1 ns before the next, so no simulator can race it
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
      apbw_pwdata = request_write ? request_data : 32'hxxxx_xxxx;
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
      response_data = data;
      response_error = error;
      apb_waits = waits;
      apb_end_edge = apb_edge_now();
      if ($isunknown(response_error)) fail($sformatf("pslverr unknown in an access to %h", request_address));
      if (!request_write && !response_error && $isunknown(response_data))
        fail($sformatf("read of %h returned unknown bits %h", request_address, response_data));
      #1;
      apbw_psel = 1'b0;
      apbw_penable = 1'b0;
      apbw_pwrite = 1'b0;
      apbw_paddr = 13'hxxxx;
      -> apb_done;
    end
  end

  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error, input bit now = 1'b0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_now = now;
    -> apb_request;
    @(apb_done);
    rdata = response_data;
    error = response_error;
  endtask

  function automatic logic [12:0] own(logic [11:0] offset);
    return {inst_id, offset};
  endfunction

  function automatic logic [12:0] other(logic [11:0] offset);
    return {~inst_id, offset};
  endfunction

  task automatic reg_write(logic [11:0] offset, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, own(offset), data, rdata, error);
    if (error) fail($sformatf("write of %h to %h ended with PSLVERR", data, offset));
  endtask

  task automatic reg_write_error(logic [11:0] offset, logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, own(offset), data, rdata, error);
    if (!error) fail($sformatf("write of %h to %h ended without PSLVERR", data, offset));
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, own(offset), '0, data, error);
    if (error) fail($sformatf("read of %h ended with PSLVERR", offset));
  endtask

  task automatic reg_expect(logic [11:0] offset, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(offset, data);
    if (data !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, offset, data, want));
  endtask

  task automatic reg_read_error(logic [11:0] offset);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, own(offset), '0, data, error);
    if (!error) fail($sformatf("read of %h ended without PSLVERR (data %h)", offset, data));
    if (data !== '0) fail($sformatf("read of %h ended with PSLVERR but returned %h, not zero", offset, data));
  endtask

  // east neighbour: answers the other instance's addresses with wait states, drives noise otherwise

  logic [31:0] east_memory [1024];
  bit east_access = 1'b0;
  bit east_write;
  logic [11:0] east_offset;
  logic [31:0] east_data;
  int east_left;
  logic [31:0] east_noise = 32'h0BAD_F00D;
  int east_seen = 0;

  initial for (int i = 0; i < 1024; i++) east_memory[i] = mix(32'(i) ^ 32'h5EED_0000);

  function automatic int east_waits(logic [11:0] offset);
    return int'(offset[3:2]);
  endfunction

  function automatic bit east_error(logic [11:0] offset);
    return offset[11:8] == 4'hF;
  endfunction

  always @(posedge apb_clk) begin
    east_noise = step_rng(east_noise);
    if (east_access && apbe_psel === 1'b1 && apbe_penable === 1'b1 && apbe_pready === 1'b1) begin
      if (east_write && !east_error(east_offset)) east_memory[east_offset[11:2]] = east_data;
      east_access = 1'b0;
    end else if (east_access && apbe_psel === 1'b1 && apbe_penable === 1'b1) begin
      east_left--;
    end else if (apbe_psel === 1'b1 && apbe_penable === 1'b0 && apbe_paddr[12] === ~inst_id) begin
      east_access = 1'b1;
      east_write = apbe_pwrite;
      east_offset = apbe_paddr[11:0];
      east_data = apbe_pwdata;
      east_left = east_waits(apbe_paddr[11:0]);
      east_seen++;
    end else begin
      east_access = 1'b0;
    end
    if (east_access && east_left > 0) begin
      apbe_pready <= 1'b0;
      apbe_pslverr <= east_noise[1];
      apbe_prdata <= mix(east_noise);
    end else if (east_access) begin
      apbe_pready <= 1'b1;
      apbe_pslverr <= east_error(east_offset);
      apbe_prdata <= (east_write || east_error(east_offset)) ? east_noise : east_memory[east_offset[11:2]];
    end else begin
      apbe_pready <= east_noise[0];
      apbe_pslverr <= east_noise[1];
      apbe_prdata <= mix(east_noise);
    end
  end

  always @(posedge apb_clk)
    if (pix_edges >= trace_from && pix_edges <= trace_to)
      $display("APB %0d rst %b sel %b en %b wr %b addr %h wdata %h | ready %b err %b rdata %h | east ready %b rdata %h",
               apb_edges, apb_rst_n, apbw_psel, apbw_penable, apbw_pwrite, apbw_paddr, apbw_pwdata,
               apbw_pready, apbw_pslverr, apbw_prdata, apbe_pready, apbe_prdata);

  // the request passes straight through in every state
  always @(negedge apb_clk) begin
    if (checks_on && (apbe_psel !== apbw_psel || apbe_penable !== apbw_penable || apbe_pwrite !== apbw_pwrite
        || (apbw_psel === 1'b1 && (apbe_paddr !== apbw_paddr || (apbw_pwrite === 1'b1 && apbe_pwdata !== apbw_pwdata)))))
      fail($sformatf("east request %b%b%b %h %h differs from the west request %b%b%b %h %h",
                     apbe_psel, apbe_penable, apbe_pwrite, apbe_paddr, apbe_pwdata,
                     apbw_psel, apbw_penable, apbw_pwrite, apbw_paddr, apbw_pwdata));
  end

  // register helpers

  function automatic logic [11:0] tap_offset(int r, int kernel, int t);
    return 12'(32'h400 + 32'h80 * r + 32'h40 * kernel + 4 * t);
  endfunction

  task automatic program_taps(int c, bit later);
    logic [31:0] word;
    for (int r = 0; r < rank; r++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int t = 0; t < 16; t++) begin
          word = later ? case_taps_later[c][(r * 2 + kernel) * 16 + t] : case_taps[c][(r * 2 + kernel) * 16 + t];
          reg_write(tap_offset(r, kernel, t), word);
        end
  endtask

  task automatic verify_taps(int c, bit later);
    logic [31:0] word;
    for (int r = 0; r < rank; r++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int t = 0; t < 16; t++) begin
          word = later ? case_taps_later[c][(r * 2 + kernel) * 16 + t] : case_taps[c][(r * 2 + kernel) * 16 + t];
          reg_expect(tap_offset(r, kernel, t), word, "pending tap");
        end
  endtask

  task automatic commit();
    logic [31:0] rdata;
    logic error;
    longint start;
    @(posedge apb_clk);
    start = apb_edge_now();
    apb_transfer(1'b1, own(REG_COMMIT), 32'd1, rdata, error, 1'b1);
    if (error) fail("COMMIT ended with PSLVERR");
    commit_waits = int'(apb_end_edge - start) - 2;
    reg_expect(REG_COMMIT, 32'd1, "COMMIT after arming");
  endtask

  task automatic fsync_pulse();
    @(posedge pix_clk);
    #1;
    fsync_w = 1'b1;
    @(posedge pix_clk);
    #1;
    fsync_w = 1'b0;
    repeat (4) @(posedge pix_clk);
  endtask

  function automatic logic [31:0] fit_status(int c, int frame);
    logic [31:0] status;
    status = '0;
    for (int k = 0; k <= frame; k++) begin
      if (fit_d_zero[c][k]) status[D_ZERO] = 1'b1;
      if (fit_sat[c][k]) status[SCALE_SAT] = 1'b1;
    end
    return status;
  endfunction

  task automatic check_fit(string what, logic [31:0] scale, logic [31:0] must, logic [31:0] may);
    logic [31:0] data;
    fsync_pulse();
    reg_read(REG_SCALE, data);
    if (data !== scale) fail($sformatf("%s: SCALE reads %h, expected %h", what, data, scale));
    reg_read(REG_STATUS, data);
    if ((data & must) !== must || (data & ~(must | may)) !== 0)
      fail($sformatf("%s: STATUS reads %h, expected %h (bits %h may be set)", what, data, must, may));
    note($sformatf("%s: SCALE %h STATUS %h", what, scale, data));
  endtask

  // both resets for six apb_clk edges, released together, then the checks on again
  task automatic both_resets();
    pix_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (6) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic bring_up(bit instance_id);
    logic [31:0] data;
    inst_id = instance_id;
    // a falling edge after time zero, so that every asynchronous reset sees it
    #1;
    both_resets();
    reg_read(REG_INFO, data);
    rank = int'(data[3:0]);
    if (rank < 2 || rank > 6) fail($sformatf("INFO reads %h: RANK %0d outside 2..6", data, rank));
    if (data[8] !== inst_id || (data & ~32'h10F) !== 0) fail($sformatf("INFO reads %h with inst_id %b", data, inst_id));
    reg_expect(REG_CTRL, 32'd3, "CTRL after reset");
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after reset");
    note($sformatf("RANK %0d, inst_id %b", rank, inst_id));
  endtask

  // frames at real timing: lead line l of a slot starts at base + 800 l, lag line y at base + 800 (y + 72)

  localparam int FAULT_NONE = 0;
  localparam int FAULT_SHORT = 1;
  localparam int FAULT_LONG = 2;
  localparam int FAULT_MOVED = 3;
  localparam int FAULT_STOP = 4;

  function automatic longint line_edge(longint base, int line);
    return base + longint'(line) * LINE_CYCLES;
  endfunction

  function automatic longint slot_edge(longint base, int slot);
    return base + longint'(slot) * FRAME_CYCLES;
  endfunction

  // a short line ends with TLAST on beat arg, a long one carries arg beats past 639, a moved TUSER opens line at
  function automatic void lead_slot(longint base, int c, int frame, int gaps, int fault = FAULT_NONE, int at = 0, int arg = 0,
                           int period = LINE_CYCLES, int last = LINES - 1);
    line_t l;
    for (int y = 0; y <= last; y++) begin
      if (fault == FAULT_STOP && y > at) break;
      l = make_line(base + longint'(y) * period, c, frame, y, EXP_IDLE, 0, 0, gaps);
      if (y == at && fault == FAULT_SHORT) begin
        l.beats = arg + 1;
        l.last_at = arg;
      end
      if (y == at && fault == FAULT_LONG) begin
        l.beats = BEATS + arg;
        l.last_at = BEATS - 1 + arg;
        l.gaps = 0;
      end
      if (y == at && fault == FAULT_MOVED) l.user_at = 0;
      push_lead(l);
    end
  endfunction

  // lag beats after a lag fault pass unchanged; lines from any_from on are only timed, for lead faults that abandon rows
  function automatic void lag_slot(longint base, int c, int frame, int mode, int map_a, int map_b, int gaps,
                          int fault = FAULT_NONE, int at = 0, int arg = 0, int any_from = LINES, int last = LINES - 1);
    line_t l;
    int m;
    for (int y = 0; y <= last; y++) begin
      if (fault == FAULT_STOP && y > at) break;
      m = (y >= any_from && mode != EXP_PASS) ? EXP_ANY : mode;
      if (fault != FAULT_NONE && fault != FAULT_STOP && y > at) m = EXP_PASS;
      if (fault == FAULT_MOVED && y == at) m = EXP_PASS;
      l = make_line(base + longint'(y + LAG_LINES) * LINE_CYCLES, c, frame, y, m, map_a, map_b, gaps);
      if (y == at && fault == FAULT_SHORT) begin
        l.beats = arg + 1;
        l.last_at = arg;
        l.mode_at = arg;
        l.mode_after = EXP_ANY;
      end
      if (y == at && fault == FAULT_LONG) begin
        l.beats = BEATS + arg;
        l.last_at = BEATS - 1 + arg;
        l.gaps = 0;
        l.mode_at = BEATS - 1;
        l.mode_after = EXP_ANY;
      end
      if (y == at && fault == FAULT_MOVED) l.user_at = 0;
      push_lag(l);
    end
  endfunction

  function automatic int zero_map();
    int m;
    for (int i = 0; i < map_count; i++) if (map_case[i] < 0) return i;
    if (map_count >= MAX_MAPS) fail("too many stray maps");
    m = map_count;
    map_count++;
    map_case[m] = -1;
    map_frame[m] = -1;
    for (int i = 0; i < MAP_WORDS; i++) tmap[m][i] = '0;
    return m;
  endfunction

  function automatic void frame_figures(bit print);
    longint frame_cycles;
    if (out_counts.size() < 1 || out_starts.size() < 2) fail("fewer than two output frames");
    if (out_beats != BEATS * LINES) fail($sformatf("last output frame has %0d beats", out_beats));
    if (out_counts[out_counts.size() - 1] != BEATS * LINES)
      fail($sformatf("output frame before the last has %0d beats", out_counts[out_counts.size() - 1]));
    frame_cycles = out_starts[out_starts.size() - 1] - out_starts[out_starts.size() - 2];
    if (print) begin
      $display("FIGURE frame_cycles %0d", frame_cycles);
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (frame_cycles != FRAME_CYCLES) fail($sformatf("output frames start %0d cycles apart", frame_cycles));
  endfunction

  function automatic bit taps_zero(int c, bit later);
    for (int i = 0; i < TAP_WORDS; i++) begin
      if (later && case_taps_later[c][i] != 0) return 1'b0;
      if (!later && case_taps[c][i] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_taps(int c, bit later, int d, bit d_later);
    for (int i = 0; i < TAP_WORDS; i++)
      if ((later ? case_taps_later[c][i] : case_taps[c][i]) != (d_later ? case_taps_later[d][i] : case_taps[d][i]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic read_row_cycles(output logic [31:0] data);
    reg_read(REG_ROW_CYCLES, data);
    note($sformatf("ROW_CYCLES %0d, %0d beats checked, %0d of them corrected", data, checked_beats, corrected_beats));
  endtask

  // whole frames of one case; taps out of reset need no commit, later taps are committed in the frame before

  task automatic run_frames(int c, int frames, int gaps, bit figures);
    longint base;
    logic [31:0] data;
    int later;
    bit first_commit;
    if (frames > case_frames[c]) fail($sformatf("case %s has %0d frames, the run needs %0d", case_name[c], case_frames[c], frames));
    later = case_from[c];
    first_commit = !taps_zero(c, later == 0);
    if (first_commit) begin
      program_taps(c, later == 0);
      verify_taps(c, later == 0);
      commit();
    end
    base = edge_now() + 2000;
    for (int f = 0; f < frames; f++) begin
      lead_slot(slot_edge(base, f), c, f, gaps);
      lag_slot(slot_edge(base, f), c, f, EXP_CORR, get_map(c, f), 0, gaps);
    end
    watchdog_edge = slot_edge(base, frames) + 40 * LINE_CYCLES;
    for (int f = 0; f < frames; f++) begin
      if (f == 0 && first_commit) begin
        wait_edge(line_edge(slot_edge(base, 0), 70));
        reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 0");
      end
      if (later > 0 && f == later - 1) begin
        // a commit still armed for frame 0 would refuse the writes, so wait for its load
        wait_edge(line_edge(slot_edge(base, f), (f == 0 && first_commit) ? 72 : 30));
        program_taps(c, 1'b1);
        commit();
        note($sformatf("later taps committed during frame %0d", f));
        wait_edge(line_edge(slot_edge(base, f), 100));
        reg_expect(REG_COMMIT, 32'd1, "COMMIT armed during the frame before");
      end
      if (later > 0 && f == later) begin
        wait_edge(line_edge(slot_edge(base, f), 70));
        reg_expect(REG_COMMIT, 32'd0, $sformatf("COMMIT after row 0 of frame %0d", f));
      end
      wait_edge(line_edge(slot_edge(base, f + 1), 32));
      check_fit($sformatf("fit of %s frame %0d", case_name[c], f), fit_fitted[c][f], fit_status(c, f), 32'd0);
    end
    wait_edge(line_edge(slot_edge(base, frames), 34));
    if (!streams_idle()) fail("streams still running at the end");
    read_row_cycles(data);
    if (figures) $display("FIGURE row_cycles %0d", data);
    if (data > ROW_BUDGET || data <= 2560) fail($sformatf("ROW_CYCLES %0d outside 2561..%0d", data, ROW_BUDGET));
    frame_figures(figures);
  endtask

  // runs

  task automatic test_workload();
    int c;
    string name;
    int frames;
    if (!$value$plusargs("case=%s", name)) name = "workload";
    if (!$value$plusargs("frames=%d", frames)) frames = 2;
    bring_up(1'b0);
    c = load_case(name);
    run_frames(c, frames, 0, 1'b1);
  endtask

  // zero taps out of reset, then saturating fits of both signs, then a centre-only kernel that keeps the scale
  task automatic test_fit();
    int from_reset;
    int positive;
    int negative;
    int centre;
    longint base;
    logic [31:0] data;
    logic [31:0] must;
    from_reset = load_case("reset");
    positive = load_case("overflow_pos");
    negative = load_case("overflow_neg");
    centre = load_case("centre");
    if (!taps_zero(from_reset, 1'b0)) fail("case reset must start from zero taps");
    if (!same_taps(positive, 1'b0, negative, 1'b0)) fail("cases overflow_pos and overflow_neg must share their taps");
    if (!fit_d_zero[from_reset][0] || !fit_d_zero[centre][0]) fail("cases reset and centre must give D = 0 on frame 0");
    bring_up(1'b0);
    base = edge_now() + 2000;
    watchdog_edge = slot_edge(base, 5) + 40 * LINE_CYCLES;

    // the frame after the zero-taps frame runs with the scale kept at zero, so it leaves unchanged
    lead_slot(slot_edge(base, 0), from_reset, 0, 40);
    lag_slot(slot_edge(base, 0), from_reset, 0, EXP_CORR, get_map(from_reset, 0), 0, 40);
    lead_slot(slot_edge(base, 1), positive, 0, 0);
    lag_slot(slot_edge(base, 1), positive, 0, EXP_CORR, get_map(positive, 0), 0, 0);
    lead_slot(slot_edge(base, 2), centre, 0, 0);
    lag_slot(slot_edge(base, 2), centre, 0, EXP_PASS, 0, 0, 0);
    lead_slot(slot_edge(base, 3), negative, 0, 0);
    lag_slot(slot_edge(base, 3), negative, 0, EXP_PASS, 0, 0, 0);
    lead_slot(slot_edge(base, 4), negative, 1, 40);
    lag_slot(slot_edge(base, 4), negative, 1, EXP_CORR, get_map(negative, 1), 0, 40);

    wait_edge(line_edge(slot_edge(base, 0), 30));
    program_taps(positive, 1'b0);
    commit();
    wait_edge(line_edge(slot_edge(base, 0), 100));
    reg_expect(REG_COMMIT, 32'd1, "COMMIT armed at line 30 of frame 0");
    wait_edge(line_edge(slot_edge(base, 1), 32));
    must = fit_status(from_reset, 0);
    check_fit("zero taps out of reset", fit_fitted[from_reset][0], must, 32'd0);
    reg_expect(REG_COMMIT, 32'd1, "COMMIT before row 0 of frame 1");
    wait_edge(line_edge(slot_edge(base, 1), 70));
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after row 0 of frame 1");
    program_taps(centre, 1'b0);
    commit();

    wait_edge(line_edge(slot_edge(base, 2), 32));
    must |= fit_status(positive, 0);
    check_fit("positive overflow", fit_fitted[positive][0], must, 32'd0);
    wait_edge(line_edge(slot_edge(base, 2), 40));
    reg_write(REG_CTRL, 32'd2);
    wait_edge(line_edge(slot_edge(base, 2), 70));
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after the centre taps loaded");
    program_taps(negative, 1'b0);
    commit();

    wait_edge(line_edge(slot_edge(base, 3), 32));
    must |= fit_status(centre, 0);
    check_fit("centre-only kernel keeps the scale", fit_fitted[positive][0], must, 32'd0);

    wait_edge(line_edge(slot_edge(base, 4), 32));
    must |= fit_status(negative, 0);
    check_fit("negative overflow", fit_fitted[negative][0], must, 32'd0);
    wait_edge(line_edge(slot_edge(base, 4), 40));
    reg_write(REG_CTRL, 32'd3);

    wait_edge(line_edge(slot_edge(base, 5), 32));
    must |= fit_status(negative, 1);
    check_fit("saturated scale applied", fit_fitted[negative][1], must, 32'd0);
    wait_edge(line_edge(slot_edge(base, 5), 34));
    if (!streams_idle()) fail("streams still running at the end");
    read_row_cycles(data);
    if (data > ROW_BUDGET || data < 2560) fail($sformatf("ROW_CYCLES %0d outside 2560..%0d", data, ROW_BUDGET));
  endtask

  // framing faults, each followed by paired frames, and a lag frame that stops while its lead frame is whole;
  // a slot with a lead fault ends early with the next frame's TUSER, since nothing after its faults is checked.
  // The whole lead frame then has a long blanking, and a stray beat in it faults the frame while its fit divides
  task automatic test_faults();
    int c;
    int late;
    string name;
    longint at [8];
    int length [7] = '{FRAME_LINES, 150, 180, 110, 240, LATE_FRAME_LINES, FRAME_LINES};
    int f1;
    line_t stray_beat;
    logic [31:0] data;
    logic [31:0] faults;
    logic [31:0] rows;
    if (!$value$plusargs("case=%s", name)) name = "stray";
    c = load_case(name);
    late = load_case("late_fault");
    if (case_fault_frame[late] != 1 || case_fault_place[late] != "divider")
      fail("case late_fault must fault frame 1 while its fit divides");
    bring_up(1'b0);
    program_taps(c, 1'b0);
    commit();
    at[0] = edge_now() + 2000;
    for (int k = 0; k < 7; k++) at[k + 1] = line_edge(at[k], length[k]);
    watchdog_edge = at[7] + 40 * LINE_CYCLES;
    f1 = get_map(c, 1);

    lead_slot(at[0], c, 0, 60);
    lag_slot(at[0], c, 0, EXP_CORR, get_map(c, 0), 0, 60);
    lead_slot(at[1], c, 1, 0, FAULT_SHORT, 140, 300, LINE_CYCLES, length[1] - 1);
    lag_slot(at[1], c, 1, EXP_CORR, f1, 0, 0, FAULT_MOVED, 60, 0, LINES, length[1] - LAG_LINES - 1);
    lead_slot(at[2], c, 1, 0, FAULT_LONG, 170, 40, LINE_CYCLES, length[2] - 1);
    lag_slot(at[2], c, 1, EXP_CORR, f1, 0, 0, FAULT_SHORT, 100, 250, LINES, length[2] - LAG_LINES - 1);
    lag_slot(at[3], c, 1, EXP_PASS, 0, 0, 0, FAULT_NONE, 0, 0, LINES, length[3] - LAG_LINES - 1);
    lead_slot(at[4], c, 1, 0, FAULT_MOVED, 230, 0, LINE_CYCLES, length[4] - 1);
    lag_slot(at[4], c, 1, EXP_CORR, f1, 0, 0, FAULT_LONG, 150, 30, LINES, length[4] - LAG_LINES - 1);
    lead_slot(at[5], late, 1, 60);
    lead_q[lead_q.size() - 1].gaps = 0;
    stray_beat = make_line(line_edge(at[5], LINES - 1) + BEATS - 1 + LATE_FAULT_DELAY, late, 1, LINES, EXP_IDLE, 0, 0, 0);
    stray_beat.beats = 1;
    stray_beat.last_at = 0;
    push_lead(stray_beat);
    lag_slot(at[5], late, 1, EXP_CORR, get_map(late, 1), 0, 60, FAULT_STOP, 99);
    lead_slot(at[6], late, 2, 0);
    lag_slot(at[6], late, 2, EXP_CORR, get_map(late, 2), 0, 0);

    faults = 32'h0;
    faults[LEAD_FAULT] = 1'b1;
    faults[LAG_FAULT] = 1'b1;
    faults[LAG_UNPAIRED] = 1'b1;
    rows = 32'h0;
    rows[ROW_ABANDONED] = 1'b1;
    rows[ROW_MISSING] = 1'b1;
    wait_edge(line_edge(at[1], 32));
    check_fit("good frame", fit_fitted[c][0], fit_status(c, 0), 32'd0);
    wait_edge(line_edge(at[2], 32));
    check_fit("after a short lead line and a misplaced lag TUSER", fit_fitted[c][0], fit_status(c, 0) | faults, rows);
    wait_edge(line_edge(at[5], 32));
    check_fit("after the other faults and a lost lead frame", fit_fitted[c][0], fit_status(c, 0) | faults, rows);
    wait_edge(line_edge(at[6], 32));
    check_fit("whole lead frame whose lag frame stopped, faulted while its fit divided", fit_fitted[late][1],
              fit_status(late, 1) | faults, rows);
    wait_edge(line_edge(at[7], 32));
    check_fit("frame after it", fit_fitted[late][2], fit_status(late, 2) | faults, rows);
    wait_edge(line_edge(at[7], 34));
    if (!streams_idle()) fail("streams still running at the end");
    read_row_cycles(data);
  endtask

  // lead lines of 640 cycles bring bin rows faster than the row engine, so rows queue and the monitor rises
  task automatic test_late();
    int c;
    string name;
    longint base;
    longint offset;
    logic [31:0] data;
    logic [31:0] first;
    if (!$value$plusargs("case=%s", name)) name = "stray";
    c = load_case(name);
    bring_up(1'b0);
    program_taps(c, 1'b0);
    commit();
    base = edge_now() + 2000;
    lead_slot(base, c, 0, 0, FAULT_NONE, 0, 0, BEATS, 239);
    watchdog_edge = base + 240 * BEATS + 40000;
    wait_edge(base + 240 * BEATS + 30000);
    read_row_cycles(data);
    if (data <= ROW_BUDGET) fail($sformatf("ROW_CYCLES %0d with queued rows, expected above %0d", data, ROW_BUDGET));
    first = data;
    fsync_pulse();
    reg_read(REG_STATUS, data);
    note($sformatf("STATUS %h", data));

    // the monitor counts from each row's due time, so the same traffic after a pixel reset, started four
    // cycles later against the reset, must give the same largest row time
    offset = base - release_edge;
    @(posedge pix_clk);
    #1;
    pix_reset_pulse();
    commit();
    base = release_edge + offset + 4;
    if (base <= edge_now() + 2) fail("bench: second late frame scheduled too late");
    lead_slot(base, c, 0, 0, FAULT_NONE, 0, 0, BEATS, 239);
    watchdog_edge = base + 240 * BEATS + 40000;
    wait_edge(base + 240 * BEATS + 30000);
    read_row_cycles(data);
    if (data !== first) fail($sformatf("ROW_CYCLES %0d for the same traffic four cycles later, %0d before", data, first));
  endtask

  // probe frames: lead lines 0..75 of frame 1 and lag lines 0..3, which show stray rows 0 and 1 under the
  // active taps; a probe is cut short by the next one's TUSER, so it never fits and the scale stays put

  localparam int PROBE_LINES = 76;

  // the frame after the pixel reset is checked on lag lines 0..99, which need stray rows up to 25 (due at
  // lead line 163)
  localparam int CLIP_LAG_LINES = 100;
  localparam int CLIP_LEAD_LINES = CLIP_LAG_LINES + LAG_LINES;
  localparam int PROBE_CYCLES = PROBE_LINES * LINE_CYCLES;
  localparam int EITHER = 2;

  int probe_case;
  int probe_map_a;
  int probe_map_b;

  task automatic program_set(int set, int ranks = -1);
    if (ranks < 0) ranks = rank;
    for (int r = 0; r < ranks; r++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int t = 0; t < 16; t++)
          reg_write(tap_offset(r, kernel, t), set == SET_A ? case_taps[probe_case][(r * 2 + kernel) * 16 + t] : 32'd0);
  endtask

  function automatic void push_probe(longint at, int lag_mode = EXP_DUAL);
    for (int y = 0; y < PROBE_LINES; y++)
      push_lead(make_line(at + longint'(y) * LINE_CYCLES, probe_case, 1, y, EXP_IDLE, 0, 0, 0));
    for (int y = 0; y < 4; y++)
      push_lag(make_line(at + longint'(y + LAG_LINES) * LINE_CYCLES, probe_case, 1, y, lag_mode, probe_map_a, probe_map_b, 0));
  endfunction

  function automatic string set_name(int set);
    return set == SET_A ? "A" : set == SET_B ? "B" : "A or B";
  endfunction

  task automatic probe_check(longint at, int want, string what, output int seen);
    wait_edge(line_edge(at, LAG_LINES) - 20);
    dual_a = 1'b1;
    dual_b = 1'b1;
    dual_beats = 0;
    wait_edge(line_edge(at, LAG_LINES + 3) + BEATS + 12);
    if (dual_beats != 4 * BEATS) fail($sformatf("%s: %0d probe beats checked", what, dual_beats));
    if (dual_a && dual_b) fail($sformatf("%s: taps A and B give the same rows", what));
    if (!dual_a && !dual_b) fail($sformatf("%s: rows match neither tap set", what));
    seen = dual_a ? SET_A : SET_B;
    if (want != EITHER && seen != want)
      fail($sformatf("%s: the probe frame shows taps %s, expected %s", what, set_name(seen), set_name(want)));
    note($sformatf("%s: taps %s", what, set_name(seen)));
  endtask

  task automatic commit_ending(longint m);
    logic [31:0] rdata;
    logic error;
    longint start;
    start = m - 2 - commit_waits;
    if (apb_edge_now() >= start) fail("bench: commit scheduled too late");
    while (apb_edge_now() < start) @(posedge apb_clk);
    apb_transfer(1'b1, own(REG_COMMIT), 32'd1, rdata, error, 1'b1);
    if (error) fail("COMMIT ended with PSLVERR");
    if (apb_end_edge != m) fail($sformatf("COMMIT ended at apb cycle %0d, not %0d", apb_end_edge, m));
  endtask

  function automatic longint apb_edge_after(realtime t);
    return longint'($ceil((t - APB_PHASE) / APB_PERIOD - 1.0e-6)) + 1;
  endfunction

  task automatic apb_reset_pulse(int cycles = 4);
    apb_rst_n = 1'b0;
    repeat (cycles) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
  endtask

  task automatic pix_reset_pulse(int cycles = 4);
    pix_rst_n = 1'b0;
    repeat (cycles) @(posedge pix_clk);
    #1;
    pix_rst_n = 1'b1;
  endtask

  task automatic test_commit();
    int c;
    string name;
    longint base;
    longint at;
    longint previous;
    longint m;
    realtime target;
    real delta;
    int active;
    int fresh;
    int seen;
    logic [31:0] data;
    bit loaded;
    bit withdrawn_seen;
    int sweep [4] = '{2, 3, 4, 5};
    int clip;
    longint frame;
    if (!$value$plusargs("case=%s", name)) name = "stray";
    c = load_case(name);
    probe_case = c;
    bring_up(1'b0);
    probe_map_a = get_map(c, 1);
    probe_map_b = zero_map();
    program_set(SET_A);
    commit();
    base = edge_now() + 2000;
    watchdog_edge = slot_edge(base, 1) + 40 * (PROBE_CYCLES + 2000);
    lead_slot(base, c, 0, 0);
    lag_slot(base, c, 0, EXP_CORR, get_map(c, 0), 0, 0);

    // enables: the first probe keeps the zero scale, the second has correction off, the third shows taps A
    wait_edge(line_edge(base, 100));
    reg_write(REG_CTRL, 32'd1);
    at = slot_edge(base, 1);
    push_probe(at);
    wait_edge(line_edge(at, 32));
    check_fit("fit before the probes", fit_fitted[c][0], fit_status(c, 0), 32'd0);
    wait_edge(line_edge(at, 70));
    reg_write(REG_CTRL, 32'd2);
    probe_check(at, SET_B, "FIT_EN low at row 0", seen);
    previous = at;
    at = previous + PROBE_CYCLES;
    push_probe(at);
    probe_check(at, SET_B, "CORR_EN low", seen);
    reg_write(REG_CTRL, 32'd3);
    previous = at;
    at = previous + PROBE_CYCLES;
    push_probe(at);
    program_set(SET_B);
    probe_check(at, SET_A, "both enables set", seen);
    previous = at;
    active = SET_A;

    // commits from 5 pixel cycles before the TUSER to 5 after; only the two cycles either side are left open
    for (int k = -5; k <= 5; k++) begin
      fresh = 1 - active;
      target = edge_time(previous + PROBE_CYCLES) + k * pix_period;
      m = apb_edge_after(target);
      at = longint'($floor((apb_edge_time(m) - k * pix_period) / pix_period + 0.5 + 0.5));
      delta = (apb_edge_time(m) - edge_time(at)) / pix_period;
      push_probe(at);
      commit_ending(m);
      wait_edge(line_edge(at, 66));
      reg_read(REG_COMMIT, data);
      loaded = data == 0;
      note($sformatf("commit %0.2f pixel cycles from the TUSER: %s", delta, loaded ? "this frame" : "next frame"));
      if (delta < -2.4 && !loaded) fail($sformatf("commit %0.2f cycles before the TUSER did not apply to its frame", -delta));
      if (delta > 2.4 && loaded) fail($sformatf("commit %0.2f cycles after the TUSER applied to the frame streaming", delta));
      if (loaded) program_set(active);
      probe_check(at, loaded ? fresh : active, $sformatf("commit at TUSER %0d", k), seen);
      previous = at;
      if (!loaded) begin
        at = previous + PROBE_CYCLES;
        push_probe(at);
        wait_edge(line_edge(at, 66));
        reg_expect(REG_COMMIT, 32'd0, "COMMIT after the next row 0");
        program_set(active);
        probe_check(at, fresh, $sformatf("frame after the commit at TUSER %0d", k), seen);
        previous = at;
      end
      active = fresh;
    end

    // apb reset at the minimum length around row 0 of a frame with an armed commit: all or nothing
    withdrawn_seen = 1'b0;
    foreach (sweep[j]) begin
      fresh = 1 - active;
      at = previous + PROBE_CYCLES + 2000;
      push_probe(at);
      program_set(fresh);
      commit_ending(apb_edge_after(edge_time(at) - 40 * pix_period));
      wait_edge(line_edge(at, 63) + BEATS - 1 + sweep[j]);
      #1;
      apb_reset_pulse();
      wait_edge(line_edge(at, 66));
      reg_expect(REG_COMMIT, 32'd0, "COMMIT after an apb reset");
      reg_expect(REG_CTRL, 32'd3, "CTRL after an apb reset");
      probe_check(at, EITHER, $sformatf("apb reset %0d cycles after TLAST of line 63", sweep[j]), seen);
      previous = at;
      if (seen == active && !withdrawn_seen) begin
        withdrawn_seen = 1'b1;
        at = previous + PROBE_CYCLES;
        push_probe(at);
        probe_check(at, active, "frame after a withdrawn commit", seen);
        previous = at;
      end
      active = seen;
    end

    // apb reset between the TUSER and row 0, then half the pending taps rewritten: nothing may load
    fresh = 1 - active;
    at = previous + PROBE_CYCLES + 2000;
    push_probe(at);
    program_set(fresh);
    commit_ending(apb_edge_after(edge_time(at) - 40 * pix_period));
    wait_edge(line_edge(at, 30));
    #1;
    apb_reset_pulse();
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after an apb reset");
    program_set(active, rank / 2);
    probe_check(at, active, "apb reset before row 0, taps rewritten", seen);
    previous = at;
    at = previous + PROBE_CYCLES;
    push_probe(at);
    probe_check(at, active, "frame after it", seen);
    previous = at;

    // pixel resets with a commit armed, released at lead lines 0, 20 and 60; it loads at the first row 0
    // after them, with the scale now zero, and the probes in between are unpaired
    fresh = 1 - active;
    program_set(fresh);
    at = previous + PROBE_CYCLES + 2000;
    push_probe(at, EXP_PASS);
    commit_ending(apb_edge_after(edge_time(at) - 40 * pix_period));
    wait_edge(at - 2);
    #1;
    pix_reset_pulse();
    wait_edge(line_edge(at, 66));
    reg_expect(REG_COMMIT, 32'd1, "COMMIT after a pixel reset across the TUSER");
    for (int release_line = 20; release_line <= 60; release_line += 40) begin
      at = at + PROBE_CYCLES;
      push_probe(at, EXP_PASS);
      wait_edge(line_edge(at, release_line));
      #1;
      pix_reset_pulse();
      wait_edge(line_edge(at, 66));
      reg_expect(REG_COMMIT, 32'd1, $sformatf("COMMIT after a pixel reset released at line %0d", release_line));
    end
    at = at + PROBE_CYCLES;
    push_probe(at, EXP_PASS);
    wait_edge(line_edge(at, 66));
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after the first row 0 following the pixel resets");
    wait_edge(line_edge(at, PROBE_LINES));
    fsync_pulse();
    reg_expect(REG_SCALE, 32'd0, "SCALE after a pixel reset");

    // a pixel reset while the acknowledge of a loaded commit is high; the apb clock stands still from
    // before row 0 and starts again as the reset asserts, so the request is still armed when the
    // acknowledge drops, and it loads again at the next row 0; a whole frame of clip and the top of the
    // next then show the inverted taps bit for bit
    clip = load_case("clip");
    program_taps(clip, 1'b0);
    at = line_edge(at, PROBE_LINES) + 4000;
    for (int y = 0; y < PROBE_LINES; y++)
      push_lead(make_line(line_edge(at, y), clip, 0, y, EXP_IDLE, 0, 0, 0));
    frame = at + PROBE_CYCLES;
    lead_slot(frame, clip, 0, 0);
    lag_slot(frame, clip, 0, EXP_CORR, get_map(clip, 0), 0, 0);
    lead_slot(slot_edge(frame, 1), clip, 1, 0, FAULT_NONE, 0, 0, LINE_CYCLES, CLIP_LEAD_LINES - 1);
    lag_slot(slot_edge(frame, 1), clip, 1, EXP_CORR, get_map(clip, 1), 0, 0, FAULT_NONE, 0, 0, LINES, CLIP_LAG_LINES - 1);
    watchdog_edge = line_edge(slot_edge(frame, 1), CLIP_LEAD_LINES) + 40 * LINE_CYCLES;
    commit_ending(apb_edge_after(edge_time(at) - 40 * pix_period));
    wait_edge(line_edge(at, 56));
    apb_stopped = 1'b1;
    wait_edge(line_edge(at, 66));
    #1;
    fork
      pix_reset_pulse();
      begin
        #1;
        apb_stopped = 1'b0;
      end
    join
    repeat (3) @(posedge apb_clk);
    reg_expect(REG_COMMIT, 32'd1, "COMMIT after a pixel reset with its acknowledge high");
    wait_edge(line_edge(frame, 40));
    reg_expect(REG_COMMIT, 32'd1, "COMMIT before the first row 0 after the pixel reset");
    wait_edge(line_edge(frame, 70));
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after the first row 0 after the pixel reset");
    wait_edge(line_edge(slot_edge(frame, 1), 32));
    check_fit("clip frame 0 after a pixel reset", fit_fitted[clip][0], fit_status(clip, 0), 32'd0);
    wait_edge(line_edge(slot_edge(frame, 1), CLIP_LEAD_LINES) + 20);
    if (!streams_idle()) fail("streams still running at the end");
  endtask

  // single-beat frames: a lag TUSER with no lead frame (unpaired, short line), then a short lead line
  task automatic provoke_status();
    line_t l;
    longint at;
    at = edge_now() + 20;
    l = make_line(at, 0, 0, 0, EXP_PASS, 0, 0, 0);
    l.beats = 1;
    l.last_at = 0;
    push_lag(l);
    l.start = at + 10;
    push_lead(l);
    wait_edge(at + 30);
  endtask

  function automatic logic [31:0] framing_status();
    logic [31:0] status;
    status = '0;
    status[LEAD_FAULT] = 1'b1;
    status[LAG_FAULT] = 1'b1;
    status[LAG_UNPAIRED] = 1'b1;
    return status;
  endfunction

  task automatic expect_no_waits(string what);
    if (apb_waits != 0) defect($sformatf("%s took %0d wait states, expected none", what, apb_waits));
  endtask

  task automatic test_registers();
    int c;
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] pattern [TAP_WORDS];
    logic [31:0] rdata;
    logic error;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h020, 12'h0FC, 12'h3FC, 12'h700, 12'h7FC, 12'hFFC};
    logic [11:0] east_offsets [7] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h400, 12'h7F8, 12'h014};
    int seen;
    bring_up(1'b0);
    c = load_case("stray");

    // control and read-only registers
    for (int v = 0; v < 4; v++) begin
      reg_write(REG_CTRL, 32'(v));
      expect_no_waits("CTRL write");
      reg_expect(REG_CTRL, 32'(v), "CTRL");
      expect_no_waits("CTRL read");
    end
    reg_write_error(REG_INFO, 32'hFFFF_FFFF);
    reg_write_error(REG_SCALE, 32'h1234_5678);
    reg_write_error(REG_STATUS, 32'h7F);
    reg_write_error(REG_ROW_CYCLES, 32'h1);
    reg_expect(REG_INFO, {23'd0, inst_id, 4'd0, 4'(rank)}, "INFO after a write");
    expect_no_waits("INFO read");

    // unmapped offsets and taps of ranks at or above RANK
    foreach (unmapped[i]) begin
      reg_read_error(unmapped[i]);
      reg_write_error(unmapped[i], 32'hA5A5_A5A5);
    end
    for (int r = rank; r < 6; r++) begin
      reg_read_error(tap_offset(r, 0, 0));
      reg_read_error(tap_offset(r, 1, 15));
      reg_write_error(tap_offset(r, 0, 7), 32'h0001_0001);
    end

    // every pending tap reads back as written
    for (int i = 0; i < TAP_WORDS; i++) begin
      word = mix(32'(i) ^ 32'hC0DE_0000);
      pattern[i] = word & 32'h03FF_03FF;
    end
    for (int r = 0; r < rank; r++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int t = 0; t < 16; t++) begin
          reg_write(tap_offset(r, kernel, t), pattern[(r * 2 + kernel) * 16 + t]);
          expect_no_waits("TAP write");
        end
    for (int r = 0; r < rank; r++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int t = 0; t < 16; t++)
          reg_expect(tap_offset(r, kernel, t), pattern[(r * 2 + kernel) * 16 + t], "pending tap");

    // an armed commit refuses tap and commit writes, and an apb reset withdraws it
    reg_expect(REG_COMMIT, 32'd0, "COMMIT before arming");
    commit();
    reg_write_error(tap_offset(0, 0, 0), ~pattern[0] & 32'h03FF_03FF);
    reg_write_error(tap_offset(rank - 1, 1, 15), 32'h0);
    reg_write_error(REG_COMMIT, 32'd1);
    reg_write_error(REG_COMMIT, 32'd0);
    reg_expect(REG_COMMIT, 32'd1, "COMMIT after refused writes");
    reg_expect(tap_offset(0, 0, 0), pattern[0], "tap after a refused write");
    reg_write(REG_CTRL, 32'd0);
    @(posedge apb_clk);
    #1;
    apb_reset_pulse();
    repeat (2) @(posedge apb_clk);
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after an apb reset");
    reg_expect(REG_CTRL, 32'd3, "CTRL after an apb reset");
    for (int r = 0; r < rank; r++)
      for (int kernel = 0; kernel < 2; kernel++)
        for (int t = 0; t < 16; t++)
          reg_expect(tap_offset(r, kernel, t), pattern[(r * 2 + kernel) * 16 + t], "pending tap after an apb reset");

    // pixel-domain registers wait for the transfer, and show the snapshot of the last frame sync
    fsync_pulse();
    reg_expect(REG_SCALE, 32'd0, "SCALE out of reset");
    if (apb_waits < 1) fail("SCALE read without a wait state");
    reg_expect(REG_STATUS, 32'd0, "STATUS out of reset");
    reg_expect(REG_ROW_CYCLES, 32'd0, "ROW_CYCLES out of reset");
    provoke_status();
    repeat (8) @(posedge pix_clk);
    reg_expect(REG_STATUS, 32'd0, "STATUS before the frame sync");

    // a frame sync while a readback waits leaves the values copied at the request
    fork
      reg_expect(REG_STATUS, 32'd0, "STATUS read across a frame sync");
      begin
        @(posedge apb_clk);
        #45;
        fsync_pulse();
      end
    join
    reg_expect(REG_STATUS, framing_status(), "STATUS after framing faults");

    // the other instance through the feedthrough, with its wait states and errors
    seen = east_seen;
    foreach (east_offsets[i]) begin
      word = mix(32'(i) ^ 32'hEA57_0000);
      apb_transfer(1'b1, other(east_offsets[i]), word, rdata, error);
      if (error || apb_waits != east_waits(east_offsets[i]))
        fail($sformatf("write to the other instance at %h: error %b, %0d wait states", east_offsets[i], error, apb_waits));
      apb_transfer(1'b0, other(east_offsets[i]), '0, rdata, error);
      if (error || rdata !== word) fail($sformatf("read of the other instance at %h: %h error %b, expected %h", east_offsets[i], rdata, error, word));
    end
    apb_transfer(1'b0, other(12'hF04), '0, rdata, error);
    if (!error) fail("error of the other instance not passed west");
    apb_transfer(1'b1, other(12'hF08), 32'h1, rdata, error);
    if (!error) fail("write error of the other instance not passed west");
    if (east_seen != seen + 2 * 7 + 2) fail($sformatf("the other instance saw %0d accesses", east_seen - seen));
    reg_expect(REG_CTRL, 32'd3, "own CTRL after writes to the other instance");
    reg_expect(REG_COMMIT, 32'd0, "own COMMIT after writes to the other instance");

    // frame sync chain
    for (int i = 0; i < 64; i++) begin
      @(posedge pix_clk);
      #1;
      word = mix(32'(i));
      fsync_w = word[3];
    end
    @(posedge pix_clk);
    #1;
    fsync_w = 1'b0;

    // scan feedthroughs; every flop shifts while scan is on, so the functional checks rest until both
    // resets have followed it
    checks_on = 1'b0;
    for (int i = 0; i < 8; i++) begin
      word = mix(32'(i) ^ 32'h5CA7_0000);
      scan_en_w = i[0];
      scan_mode_w = i[1] ^ i[2];
      scan_in_w = word[7:0];
      repeat (2) @(posedge apb_clk);
      #1;
      if (scan_en_e !== scan_en_w || scan_mode_e !== scan_mode_w)
        fail($sformatf("scan outputs %b %b, inputs %b %b", scan_en_e, scan_mode_e, scan_en_w, scan_mode_w));
    end
    scan_chain_check();
    scan_en_w = 1'b0;
    scan_mode_w = 1'b0;
    scan_in_w = '0;

    // both resets restore the reset values
    @(posedge apb_clk);
    #1;
    both_resets();
    reg_expect(REG_CTRL, 32'd3, "CTRL after scan and both resets");
    reg_expect(REG_COMMIT, 32'd0, "COMMIT after scan and both resets");
    reg_expect(REG_INFO, {23'd0, inst_id, 4'd0, 4'(rank)}, "INFO after scan and both resets");
    fsync_pulse();
    reg_expect(REG_SCALE, 32'd0, "SCALE after scan and both resets");
    reg_expect(REG_STATUS, 32'd0, "STATUS after scan and both resets");
    reg_expect(REG_ROW_CYCLES, 32'd0, "ROW_CYCLES after scan and both resets");
  endtask

  // shift mode with both clocks at 40 ns. the netlist has up to 1,705 flops before each lockup latch and
  // the RTL none, so a chain's length is measured in the high phase and must hold in the low phase. the
  // latch moves scan_out_e at a falling edge, or at once in the low phase when the chain holds no flops.
  localparam int SCAN_FLUSH = 2048;
  localparam logic [7:0] PIX_CHAINS = 8'h3F;

  bit scan_watch = 1'b0;
  logic [7:0] scan_seen;
  int scan_changes [8];
  longint scan_change_edge [8];
  realtime scan_change_time [8];
  bit scan_change_fall [8];
  longint scan_launch_edge [8];
  realtime scan_launch_time [8];
  longint scan_length [8];

  function automatic logic chain_clock(int i);
    return PIX_CHAINS[i] ? pix_clk : apb_clk;
  endfunction

  function automatic longint chain_edges(int i);
    return PIX_CHAINS[i] ? pix_edges : apb_edges;
  endfunction

  function automatic realtime chain_fall(int i);
    return PIX_CHAINS[i] ? pix_fall : apb_fall;
  endfunction

  always @(scan_out_e) begin
    if (scan_watch)
      for (int i = 0; i < 8; i++)
        if (scan_out_e[i] !== scan_seen[i]) begin
          if (chain_clock(i) !== 1'b0) fail($sformatf("scan_out_e[%0d] moved to %b while its clock was high", i, scan_out_e[i]));
          scan_changes[i]++;
          scan_change_edge[i] = chain_edges(i);
          scan_change_time[i] = $realtime;
          scan_change_fall[i] = $realtime == chain_fall(i);
        end
    scan_seen = scan_out_e;
  end

  task automatic shift_cycles(int count);
    fork
      repeat (count) @(posedge pix_clk);
      repeat (count) @(posedge apb_clk);
    join
  endtask

  // in the high phase the input moves twice more before it settles, which a closed latch must not pass
  task automatic launch_chain(int i, logic value, bit high);
    if (PIX_CHAINS[i] && high) @(posedge pix_clk);
    if (PIX_CHAINS[i] && !high) @(negedge pix_clk);
    if (!PIX_CHAINS[i] && high) @(posedge apb_clk);
    if (!PIX_CHAINS[i] && !high) @(negedge apb_clk);
    #2;
    scan_launch_edge[i] = chain_edges(i);
    scan_launch_time[i] = $realtime;
    scan_in_w[i] = value;
    if (high) begin
      #3;
      scan_in_w[i] = !value;
      #3;
      scan_in_w[i] = value;
    end
  endtask

  // one chain a cycle, in opposite orders in the high and the low phase, so that swapped chains show
  // lengths that disagree
  task automatic scan_transition(logic [7:0] value, bit high);
    longint delay;
    bit at_fall;
    foreach (scan_changes[i]) scan_changes[i] = 0;
    scan_seen = scan_out_e;
    scan_watch = 1'b1;
    for (int k = 0; k < 8; k++) launch_chain(high ? k : 7 - k, value[high ? k : 7 - k], high);
    shift_cycles(SCAN_FLUSH);
    scan_watch = 1'b0;
    if (scan_out_e !== value) fail($sformatf("scan_out_e %h after a flush with scan_in_w %h", scan_out_e, value));
    for (int i = 0; i < 8; i++) begin
      if (scan_changes[i] != 1) fail($sformatf("scan_out_e[%0d] moved %0d times after scan_in_w[%0d] went to %b", i, scan_changes[i], i, value[i]));
      delay = scan_change_edge[i] - scan_launch_edge[i];
      if (high) scan_length[i] = delay;
      if (delay != scan_length[i])
        fail($sformatf("scan_out_e[%0d] followed after %0d cycles, %0d in the high phase", i, delay, scan_length[i]));
      at_fall = scan_length[i] == 0 && !high ? scan_change_time[i] == scan_launch_time[i] : scan_change_fall[i];
      if (!at_fall)
        fail($sformatf("scan_out_e[%0d] moved at %0t, not at the falling edge of its clock after %0d cycles", i, scan_change_time[i], delay));
    end
  endtask

  task automatic scan_chain_check();
    scan_mode_w = 1'b1;
    scan_en_w = 1'b1;
    @(posedge pix_clk);
    pix_period = 40.0;
    apb_period = 40.0;
    repeat (2) @(posedge apb_clk);
    scan_in_w = 8'hA5;
    shift_cycles(SCAN_FLUSH);
    if (scan_out_e !== 8'hA5) fail($sformatf("scan_out_e %h after a flush with scan_in_w a5", scan_out_e));
    scan_transition(8'h5A, 1'b1);
    scan_transition(8'hA5, 1'b0);
    note($sformatf("scan chain lengths %0d %0d %0d %0d %0d %0d %0d %0d", scan_length[0], scan_length[1], scan_length[2],
                   scan_length[3], scan_length[4], scan_length[5], scan_length[6], scan_length[7]));
    @(posedge pix_clk);
    pix_period = 8.0;
    void'($value$plusargs("period_ns=%f", pix_period));
    apb_period = APB_PERIOD;
    repeat (2) @(posedge apb_clk);
  endtask

  // the resets: alone in mid-traffic, the first access after each, and at the minimum length in each cycle
  // of a readback and of a commit request crossing

  function automatic void push_traffic(int c, longint at, int lines);
    for (int y = 0; y < lines; y++) begin
      push_lead(make_line(at + longint'(y) * LINE_CYCLES, c, 0, y, EXP_IDLE, 0, 0, 20));
      push_lag(make_line(at + longint'(y) * LINE_CYCLES + 3, c, 0, y, EXP_PASS, 0, 0, 20));
    end
  endfunction

  task automatic expect_armed(bit armed, string what);
    reg_expect(REG_COMMIT, {31'd0, armed}, what);
  endtask

  task automatic first_access_after_apb_reset(bit own_instance);
    logic [31:0] rdata;
    logic error;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    if (own_instance) begin
      apb_transfer(1'b0, own(REG_CTRL), '0, rdata, error, 1'b1);
      if (error || rdata !== 32'd3) fail($sformatf("first own access after an apb reset: %h error %b", rdata, error));
    end else begin
      apb_transfer(1'b0, other(12'h400), '0, rdata, error, 1'b1);
      if (error || rdata !== east_memory[12'h400 >> 2])
        fail($sformatf("first access to the other instance after an apb reset: %h error %b", rdata, error));
    end
  endtask

  task automatic first_access_after_pix_reset(logic [11:0] offset, bit other_instance);
    logic [31:0] rdata;
    logic error;
    @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b0;
    repeat (4) @(posedge pix_clk);
    @(posedge apb_clk);
    #1;
    pix_rst_n = 1'b1;
    apb_transfer(1'b0, other_instance ? other(offset) : own(offset), '0, rdata, error, 1'b1);
    if (other_instance && (error || rdata !== east_memory[offset[11:2]]))
      fail($sformatf("first access to the other instance after a pixel reset: %h error %b", rdata, error));
    if (!other_instance && offset == REG_CTRL && (error || rdata !== 32'd3))
      fail($sformatf("first CTRL access after a pixel reset: %h error %b", rdata, error));
  endtask

  // kind 0 pixel reset, 1 apb reset, 2 both; offset in pixel cycles for 0 and 2, in apb cycles for 1
  task automatic reset_during(int kind, longint from_edge, int offset, output realtime asserted);
    realtime at;
    at = apb_edge_time(from_edge) + (kind == 1 ? offset * APB_PERIOD : offset * pix_period) + 1.0;
    if (at > $realtime) #(at - $realtime);
    asserted = $realtime;
    fork
      if (kind != 1) pix_reset_pulse();
      if (kind != 0) apb_reset_pulse();
    join
  endtask

  task automatic ensure_status_snapshot();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data !== framing_status()) begin
      @(posedge pix_clk);
      #1;
      pix_reset_pulse();
      wait_cycles(8);
      provoke_status();
      fsync_pulse();
      reg_expect(REG_STATUS, framing_status(), "STATUS after framing faults");
    end
  endtask

  task automatic test_resets();
    int c;
    longint at;
    longint start;
    logic [31:0] rdata;
    logic error;
    logic [31:0] word;
    realtime asserted;
    realtime ended;
    int readback_waits;
    string kinds [3] = '{"pixel", "apb", "both"};
    bring_up(1'b1);
    c = load_case("stray");
    program_taps(c, 1'b0);
    watchdog_edge = edge_now() + 400000;
    fsync_pulse();

    // apb reset alone in mid-traffic: an armed commit is withdrawn, CTRL resets, taps and the stream stay
    at = edge_now() + 200;
    push_traffic(c, at, 40);
    wait_edge(line_edge(at, 2));
    reg_write(REG_CTRL, 32'd1);
    commit();
    @(posedge apb_clk);
    #1;
    apb_reset_pulse();
    expect_armed(1'b0, "COMMIT after an apb reset in mid-traffic");
    reg_expect(REG_CTRL, 32'd3, "CTRL after an apb reset in mid-traffic");
    verify_taps(c, 1'b0);

    // an own tap write caught by the apb reset in its access phase waits and then completes
    word = case_taps[c][5] ^ 32'h0001_0001;
    start = apb_edge_now() + 1;
    fork
      begin
        apb_transfer(1'b1, own(tap_offset(0, 0, 5)), word, rdata, error);
        ended = $realtime;
      end
      begin
        while (apb_edge_now() < start + 1) @(posedge apb_clk);
        #1;
        apb_reset_pulse();
      end
    join
    if (error) fail("tap write across an apb reset ended with PSLVERR");
    if (ended < apb_edge_time(start + 5)) fail("tap write completed while the apb logic was in reset");
    reg_expect(tap_offset(0, 0, 5), word, "tap written across an apb reset");
    reg_write(tap_offset(0, 0, 5), case_taps[c][5]);

    // during the own apb reset the other instance still answers
    fork
      begin
        #1;
        apb_reset_pulse(12);
      end
      begin
        apb_transfer(1'b0, other(12'h404), '0, rdata, error);
        if (error || rdata !== east_memory[12'h404 >> 2] || apb_rst_n !== 1'b0)
          fail($sformatf("access to the other instance during an apb reset: %h error %b", rdata, error));
      end
    join

    first_access_after_apb_reset(1'b1);
    first_access_after_apb_reset(1'b0);

    // pixel reset alone in mid-traffic, with a pixel-domain read waiting: PSLVERR, output idle
    wait_edge(line_edge(at, 8) + 300);
    start = apb_edge_now() + 1;
    fork
      begin
        apb_transfer(1'b0, own(REG_STATUS), '0, rdata, error);
        if (!error) fail($sformatf("STATUS read waiting across a pixel reset returned %h without PSLVERR", rdata));
      end
      begin
        while (apb_edge_now() < start + 1) @(posedge apb_clk);
        #1;
        pix_reset_pulse();
      end
    join

    // a long pixel reset: pixel-domain reads end with PSLVERR, the others complete
    wait_edge(line_edge(at, 12) + 100);
    #1;
    fork
      pix_reset_pulse(60);
      begin
        @(posedge apb_clk);
        reg_read_error(REG_SCALE);
        reg_read_error(REG_ROW_CYCLES);
        reg_expect(REG_CTRL, 32'd3, "CTRL during a pixel reset");
        if (pix_rst_n !== 1'b0) fail("bench: pixel reset too short for its reads");
      end
    join
    first_access_after_pix_reset(REG_STATUS, 1'b0);
    first_access_after_pix_reset(REG_CTRL, 1'b0);
    first_access_after_pix_reset(12'h408, 1'b1);
    repeat (4) @(posedge apb_clk);
    reg_read(REG_STATUS, rdata);

    // both resets together in mid-traffic, then a new frame is taken in
    wait_edge(line_edge(at, 20) + 77);
    #1;
    fork
      pix_reset_pulse();
      apb_reset_pulse();
    join
    expect_armed(1'b0, "COMMIT after both resets");
    wait_edge(line_edge(at, 40));
    at = line_edge(at, 40) + 500;
    push_traffic(c, at, 6);
    wait_edge(line_edge(at, 6));

    // minimum-length resets in each cycle of a readback: data of the snapshot, or PSLVERR once the
    // pixel side is hit
    ensure_status_snapshot();
    reg_read(REG_STATUS, rdata);
    readback_waits = apb_waits;
    note($sformatf("a readback takes %0d wait states", readback_waits));
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= (kind == 1 ? readback_waits + 3 : (readback_waits + 3) * 5 / 2); offset++) begin
        ensure_status_snapshot();
        repeat ($urandom_range(3)) @(posedge apb_clk);
        start = apb_edge_now() + 1;
        fork
          apb_transfer(1'b0, own(REG_STATUS), '0, rdata, error);
          reset_during(kind, start, offset, asserted);
        join
        ended = apb_edge_time(apb_end_edge);
        if (ended < asserted) begin
          if (error || rdata !== framing_status())
            fail($sformatf("readback done before a %s reset: %h error %b", kinds[kind], rdata, error));
        end else if (kind == 1) begin
          if (error || rdata !== framing_status())
            fail($sformatf("readback across an apb reset at cycle %0d: %h error %b", offset, rdata, error));
        end else if (kind == 0 && ended - asserted > APB_PERIOD) begin
          if (!error) fail($sformatf("readback across a pixel reset at cycle %0d: %h without PSLVERR", offset, rdata));
        end else if (!error && rdata !== framing_status() && rdata !== 32'd0) begin
          // a pixel reset clears the snapshot, so a transfer taken after it reads zero
          fail($sformatf("readback across %s resets at cycle %0d: %h", kinds[kind], offset, rdata));
        end
        repeat (3) @(posedge apb_clk);
      end
      note($sformatf("readback swept with %s resets", kinds[kind]));
    end

    // minimum-length resets in each cycle of a commit write and its request crossing: armed or withdrawn
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= (kind == 1 ? 6 : 15); offset++) begin
        repeat ($urandom_range(3)) @(posedge apb_clk);
        start = apb_edge_now() + 1;
        fork
          apb_transfer(1'b1, own(REG_COMMIT), 32'd1, rdata, error);
          reset_during(kind, start, offset, asserted);
        join
        if (error) fail($sformatf("COMMIT write across a %s reset ended with PSLVERR", kinds[kind]));
        ended = apb_edge_time(apb_end_edge);
        repeat (2) @(posedge apb_clk);
        expect_armed(kind == 0 || ended > asserted,
                     $sformatf("COMMIT after a %s reset %0d cycles into its write", kinds[kind], offset));
        @(posedge apb_clk);
        #1;
        apb_reset_pulse();
        expect_armed(1'b0, "COMMIT after a withdrawing apb reset");
      end
      note($sformatf("commit swept with %s resets", kinds[kind]));
    end
    verify_taps(c, 1'b0);
  endtask

  // each run is a process of its own, so that the simulator builds its code separately
  bit started = 1'b0;
  string known [7] = '{"workload", "registers", "resets", "fit", "faults", "commit", "late"};

  task automatic finish_run();
    repeat (12) @(posedge pix_clk);
    if (mismatches > 0) fail($sformatf("%0d mismatches from pixel cycle %0d", mismatches, first_mismatch));
    if (defects.size() > 0) fail($sformatf("%0d broken rules, the first: %s", defects.size(), defects[0]));
    // a failure ends the run only at the end of this time step
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin
    bit found;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    diagnose = $test$plusargs("diagnose");
    clear_ring();
    found = 1'b0;
    foreach (known[i]) if (known[i] == test_name) found = 1'b1;
    if (!found) fail($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fit") begin
      test_fit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "faults") begin
      test_faults();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commit") begin
      test_commit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "late") begin
      test_late();
      finish_run();
    end
  end

endmodule
