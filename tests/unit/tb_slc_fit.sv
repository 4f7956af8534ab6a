module tb_slc_fit;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        stray_valid = 1'b0;
  logic [6:0]  stray_row = '0;
  logic [7:0]  stray_col = '0;
  logic [1:0]  stray_frame = '0;
  logic [31:0] stray_data = '0;
  logic [4:0]  row_base_slot = '0;
  logic        fit_start = 1'b0;
  logic        fit_abort = 1'b0;
  logic        fit_rd_valid;
  logic [2:0]  fit_rd_macro;
  logic [8:0]  fit_rd_addr;
  logic        fit_rd_grant;
  logic [63:0] fit_rd_data;
  logic [31:0] fitted_scale;
  logic        fit_done;
  logic        d_zero;
  logic        scale_sat;

  slc_fit dut (.*);

  // line buffer: binning writes win, data two cycles after the grant
  logic [63:0] buffer [5*512];
  logic        busy = 1'b0;
  logic        read_valid = 1'b0;
  logic [11:0] read_index;
  int          done_count = 0;
  int          zero_count = 0;
  int          sat_count = 0;

  assign fit_rd_grant = fit_rd_valid & ~busy;

  always @(posedge clk) begin
    read_valid <= fit_rd_grant;
    read_index <= 12'(fit_rd_macro) * 12'd512 + 12'(fit_rd_addr);
    fit_rd_data <= read_valid ? buffer[read_index] : {$urandom, $urandom};
    done_count <= done_count + int'(fit_done);
    zero_count <= zero_count + int'(d_zero);
    sat_count <= sat_count + int'(scale_sat);
  end

  initial begin
    string       folder;
    int          stimulus;
    int          golden;
    int          valid, row, col, base, start, abort, stall, check, errors, checks;
    int          done_expected, zero_expected, sat_expected;
    logic [31:0] data;
    logic [31:0] expect_scale;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    $readmemh({folder, "/buffer.txt"}, buffer);
    golden = $fopen({folder, "/counts.txt"}, "r");
    if (golden == 0) begin
      $fatal(1, "case files missing in %s", folder);
    end
    void'($fscanf(golden, "%d %d %d\n", done_expected, zero_expected, sat_expected));
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    errors = 0;
    checks = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while ($fscanf(stimulus, "%d %h %h %h %h %d %d %d %d %h\n", valid, row, col, data, base, start, abort, stall,
                   check, expect_scale) == 10) begin
      @(negedge clk);
      stray_valid   = 1'(valid);
      stray_row     = 7'(row);
      stray_col     = 8'(col);
      stray_data    = data;
      row_base_slot = 5'(base);
      fit_start     = 1'(start);
      fit_abort     = 1'(abort);
      busy          = 1'(stall);
      if (check != 0) begin
        checks++;
        if (fitted_scale != expect_scale) begin
          errors++;
          $display("case %0d: fitted scale %08x, expected %08x", checks, fitted_scale, expect_scale);
        end
      end
    end
    repeat (5) @(negedge clk);
    if (errors != 0 || checks == 0 || done_count != done_expected || zero_count != zero_expected ||
        sat_count != sat_expected) begin
      $fatal(1, "FAIL slc_fit: %0d errors, done %0d/%0d, d_zero %0d/%0d, scale_sat %0d/%0d", errors, done_count,
             done_expected, zero_count, zero_expected, sat_count, sat_expected);
    end
    $display("PASS slc_fit: %0d fits checked", checks);
    $finish;
  end

endmodule
