module tb_slc_scale;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        stray_valid = 1'b0;
  logic [6:0]  stray_row = '0;
  logic [7:0]  stray_col = '0;
  logic [1:0]  stray_frame = '0;
  logic [31:0] stray_data = '0;
  logic [31:0] active_scale = '0;
  logic        cbw_valid;
  logic [1:0]  cbw_slot;
  logic [7:0]  cbw_addr;
  logic [31:0] cbw_data;
  logic        cbw_last;
  logic [6:0]  cbw_row;
  logic [1:0]  cbw_frame;
  logic        row_written;

  slc_scale dut (.*);

  logic [51:0] writes [$];
  int          errors = 0;
  int          checked = 0;
  int          rows = 0;

  always @(posedge clk) begin
    if (row_written) begin
      rows++;
    end
    if (cbw_valid) begin
      logic [51:0] e;
      e = writes.pop_front();
      if ({cbw_slot, cbw_addr, cbw_data, cbw_last, cbw_row, cbw_frame} != e) begin
        errors++;
        if (errors < 10) begin
          $display("write %0d: got %0d %02x %08x %0b %0d %0d, expected %0d %02x %08x %0b %0d %0d", checked, cbw_slot,
                   cbw_addr, cbw_data, cbw_last, cbw_row, cbw_frame, e[51:50], e[49:42], e[41:10], e[9], e[8:2],
                   e[1:0]);
        end
      end
      checked++;
    end
  end

  initial begin
    string       folder;
    int          stimulus;
    int          golden;
    int          valid, row, col, frame, slot, last, count;
    logic [31:0] data;
    logic [31:0] scale;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    golden = $fopen({folder, "/expected.txt"}, "r");
    if (golden == 0) begin
      $fatal(1, "case files missing in %s", folder);
    end
    while ($fscanf(golden, "%d %h %h %d %h %d\n", slot, col, data, last, row, frame) == 6) begin
      writes.push_back({2'(slot), 8'(col), data, 1'(last), 7'(row), 2'(frame)});
    end
    golden = $fopen({folder, "/counts.txt"}, "r");
    void'($fscanf(golden, "%d\n", count));
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(stimulus, "%d %h %h %d %h %h\n", valid, row, col, frame, data, scale) == 6) begin
      @(negedge clk);
      stray_valid  = 1'(valid);
      stray_row    = 7'(row);
      stray_col    = 8'(col);
      stray_frame  = 2'(frame);
      stray_data   = data;
      active_scale = scale;
    end
    repeat (20) @(negedge clk);
    if (errors != 0 || writes.size() != 0 || rows != count || checked < 1000) begin
      $fatal(1, "FAIL slc_scale: %0d errors, %0d writes left, %0d of %0d rows", errors, writes.size(), rows, count);
    end
    $display("PASS slc_scale: %0d writes checked", checked);
    $finish;
  end

endmodule
