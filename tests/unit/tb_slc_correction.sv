module tb_slc_correction;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        s_tvalid = 1'b0;
  logic [31:0] s_tdata = '0;
  logic        s_tuser = 1'b0;
  logic        s_tlast = 1'b0;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        beat_good;
  logic [9:0]  beat_x;
  logic [8:0]  beat_y;
  logic        frame_start;
  logic        frame_ok;
  logic        frame_whole;
  logic        fault;

  logic        cbw_valid = 1'b0;
  logic [1:0]  cbw_slot = '0;
  logic [7:0]  cbw_addr = '0;
  logic [31:0] cbw_data = '0;
  logic        cbw_last = 1'b0;
  logic [6:0]  cbw_row = '0;
  logic [1:0]  cbw_frame = '0;
  logic        row_start = 1'b0;
  logic [1:0]  row_start_slot = '0;
  logic [1:0]  lead_frame_id = '0;
  logic        lead_frame_ok = 1'b0;
  logic        lead_frame_start = 1'b0;
  logic        corr_en = 1'b0;
  logic        out_tvalid;
  logic [31:0] out_tdata;
  logic        out_tuser;
  logic        out_tlast;
  logic        row_missing;
  logic        lag_unpaired;

  slc_intake u_intake (.*);

  slc_correction dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_user        (beat_user),
    .beat_last        (beat_last),
    .beat_good        (beat_good),
    .beat_x           (beat_x),
    .beat_y           (beat_y),
    .frame_start      (frame_start),
    .frame_ok         (frame_ok),
    .frame_whole      (frame_whole),
    .lag_fault        (fault),
    .lead_frame_id    (lead_frame_id),
    .lead_frame_ok    (lead_frame_ok),
    .lead_frame_start (lead_frame_start),
    .corr_en          (corr_en),
    .cbw_valid        (cbw_valid),
    .cbw_slot         (cbw_slot),
    .cbw_addr         (cbw_addr),
    .cbw_data         (cbw_data),
    .cbw_last         (cbw_last),
    .cbw_row          (cbw_row),
    .cbw_frame        (cbw_frame),
    .row_start        (row_start),
    .row_start_slot   (row_start_slot),
    .out_tvalid       (out_tvalid),
    .out_tdata        (out_tdata),
    .out_tuser        (out_tuser),
    .out_tlast        (out_tlast),
    .row_missing      (row_missing),
    .lag_unpaired     (lag_unpaired)
  );

  // expected output of the beat driven four negative edges earlier: sampled at edge n+1, launched at edge n+4
  logic [34:0] expected [$];
  int          errors = 0;
  int          beats = 0;
  int          corrected = 0;
  int          missing_count = 0;
  int          unpaired_count = 0;

  always @(posedge clk) begin
    missing_count <= missing_count + int'(row_missing);
    unpaired_count <= unpaired_count + int'(lag_unpaired);
  end

  task automatic compare(input logic [34:0] e);
    logic bad;
    bad = out_tvalid != e[34];
    if (e[34]) begin
      bad = bad || ({out_tuser, out_tlast, out_tdata} != e[33:0]);
    end
    if (bad) begin
      errors++;
      if (errors < 10) begin
        $display("beat %0d at %0t: got v%0b u%0b l%0b %08x, expected v%0b u%0b l%0b %08x", beats, $time, out_tvalid,
                 out_tuser, out_tlast, out_tdata, e[34], e[33], e[32], e[31:0]);
      end
    end
    if (e[34]) begin
      beats++;
    end
  endtask

  initial begin
    string       folder;
    int          stimulus;
    int          golden;
    int          valid, user, last, w_valid, w_slot, w_addr, w_last, w_row, w_frame, r_valid, r_slot;
    int          id, ok, lead_start, enable, missing_expected, unpaired_expected;
    logic [31:0] data;
    logic [31:0] w_data;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    golden = $fopen({folder, "/expected.txt"}, "r");
    if (golden == 0) begin
      $fatal(1, "case files missing in %s", folder);
    end
    while ($fscanf(golden, "%d %d %d %h\n", valid, user, last, data) == 4) begin
      expected.push_back({1'(valid), 1'(user), 1'(last), data});
      corrected += int'(valid != 0);
    end
    golden = $fopen({folder, "/counts.txt"}, "r");
    void'($fscanf(golden, "%d %d\n", missing_expected, unpaired_expected));
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int n = 0; $fscanf(stimulus, "%d %d %d %h %d %d %h %h %d %h %d %d %d %d %d %d %d\n", valid, user, last, data,
                            w_valid, w_slot, w_addr, w_data, w_last, w_row, w_frame, r_valid, r_slot, id, ok,
                            lead_start, enable) == 17; n++) begin
      @(negedge clk);
      if (n >= 4) begin
        compare(expected.pop_front());
      end
      s_tvalid         = 1'(valid);
      s_tuser          = 1'(user);
      s_tlast          = 1'(last);
      s_tdata          = data;
      cbw_valid        = 1'(w_valid);
      cbw_slot         = 2'(w_slot);
      cbw_addr         = 8'(w_addr);
      cbw_data         = w_data;
      cbw_last         = 1'(w_last);
      cbw_row          = 7'(w_row);
      cbw_frame        = 2'(w_frame);
      row_start        = 1'(r_valid);
      row_start_slot   = 2'(r_slot);
      lead_frame_id    = 2'(id);
      lead_frame_ok    = 1'(ok);
      lead_frame_start = 1'(lead_start);
      corr_en          = 1'(enable);
    end
    while (expected.size() != 0) begin
      @(negedge clk);
      compare(expected.pop_front());
      s_tvalid = 1'b0;
    end
    if (errors != 0 || beats < 1000 || missing_count != missing_expected || unpaired_count != unpaired_expected) begin
      $fatal(1, "FAIL slc_correction: %0d errors in %0d beats, row_missing %0d/%0d, lag_unpaired %0d/%0d", errors,
             beats, missing_count, missing_expected, unpaired_count, unpaired_expected);
    end
    $display("PASS slc_correction: %0d beats checked, %0d row_missing and %0d lag_unpaired pulses", beats,
             missing_count, unpaired_count);
    $finish;
  end

endmodule
