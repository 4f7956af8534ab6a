module tb_slc_binning;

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
  logic        lbw_valid;
  logic [2:0]  lbw_macro;
  logic [8:0]  lbw_addr;
  logic [63:0] lbw_data;
  logic        row_done;
  logic [6:0]  row_index;
  logic [4:0]  row_slot;

  slc_intake u_intake (.*);

  slc_binning dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .beat_good   (beat_good),
    .beat_x      (beat_x),
    .beat_y      (beat_y),
    .frame_start (frame_start),
    .frame_ok    (frame_ok),
    .frame_whole (frame_whole),
    .lbw_valid   (lbw_valid),
    .lbw_macro   (lbw_macro),
    .lbw_addr    (lbw_addr),
    .lbw_data    (lbw_data),
    .row_done    (row_done),
    .row_index   (row_index),
    .row_slot    (row_slot)
  );

  logic [75:0] writes [$];
  logic [11:0] rows [$];
  int          errors = 0;
  int          write_count = 0;
  int          row_count = 0;
  int          last_write = -10;
  int          cycle = 0;

  // the bin memories see a read and a write in different cycles only
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (lbw_valid) begin
      logic [75:0] e;
      if (writes.size() == 0) begin
        errors++;
        $display("unexpected line-buffer write at cycle %0d", cycle);
      end else begin
        e = writes.pop_front();
        if ({lbw_macro, lbw_addr, lbw_data} != e) begin
          errors++;
          if (errors < 10) begin
            $display("write %0d: got %0d %03x %016x, expected %0d %03x %016x", write_count, lbw_macro, lbw_addr,
                     lbw_data, e[75:73], e[72:64], e[63:0]);
          end
        end
      end
      if (cycle - last_write < 2) begin
        errors++;
        $display("line-buffer writes in consecutive cycles at %0d", cycle);
      end
      last_write = cycle;
      write_count++;
    end
    if (row_done) begin
      logic [11:0] r;
      if (rows.size() == 0) begin
        errors++;
        $display("unexpected row_done at cycle %0d", cycle);
      end else begin
        r = rows.pop_front();
        if ({row_index, row_slot} != r) begin
          errors++;
          $display("row %0d: got %0d slot %0d, expected %0d slot %0d", row_count, row_index, row_slot, r[11:5], r[4:0]);
        end
      end
      row_count++;
    end
  end

  initial begin
    string       folder;
    int          stimulus;
    int          golden;
    int          valid, user, last, macro, addr, index, slot;
    logic [31:0] data;
    logic [63:0] word;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    golden = $fopen({folder, "/writes.txt"}, "r");
    if (golden == 0) begin
      $fatal(1, "case files missing in %s", folder);
    end
    while ($fscanf(golden, "%d %h %h\n", macro, addr, word) == 3) begin
      writes.push_back({3'(macro), 9'(addr), word});
    end
    $fclose(golden);
    golden = $fopen({folder, "/rows.txt"}, "r");
    while ($fscanf(golden, "%h %h\n", index, slot) == 2) begin
      rows.push_back({7'(index), 5'(slot)});
    end
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(stimulus, "%d %d %d %h\n", valid, user, last, data) == 4) begin
      @(negedge clk);
      s_tvalid = 1'(valid);
      s_tuser  = 1'(user);
      s_tlast  = 1'(last);
      s_tdata  = data;
    end
    repeat (20) @(negedge clk);
    if (errors != 0 || writes.size() != 0 || rows.size() != 0 || write_count < 1000) begin
      $fatal(1, "FAIL slc_binning: %0d errors, %0d writes and %0d rows left", errors, writes.size(), rows.size());
    end
    $display("PASS slc_binning: %0d words and %0d bin rows checked", write_count, row_count);
    $finish;
  end

endmodule
