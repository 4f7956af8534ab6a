module tb_slc_intake;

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

  slc_intake dut (.*);

  typedef struct {
    int valid, user, last, good, x, y, start, ok, whole, fault;
    logic [31:0] data;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      checks = 0;

  task automatic compare(input expect_t e);
    logic bad;
    bad = (beat_valid != 1'(e.valid)) || (beat_good != 1'(e.good)) || (frame_start != 1'(e.start)) ||
          (frame_ok != 1'(e.ok)) || (frame_whole != 1'(e.whole)) || (fault != 1'(e.fault));
    if (e.valid != 0) begin
      bad = bad || (beat_user != 1'(e.user)) || (beat_last != 1'(e.last)) || (beat_data != e.data);
    end
    if (e.good != 0) begin
      bad = bad || (beat_x != 10'(e.x)) || (beat_y != 9'(e.y));
    end
    checks++;
    if (bad) begin
      errors++;
      if (errors < 10) begin
        $display("mismatch at check %0d: got v%0b g%0b x%0d y%0d s%0b ok%0b w%0b f%0b, expected v%0d g%0d x%0d y%0d s%0d ok%0d w%0d f%0d",
                 checks, beat_valid, beat_good, beat_x, beat_y, frame_start, frame_ok, frame_whole, fault,
                 e.valid, e.good, e.x, e.y, e.start, e.ok, e.whole, e.fault);
      end
    end
  endtask

  initial begin
    string   folder;
    int      stimulus;
    int      golden;
    int      valid, user, last;
    logic [31:0] data;
    expect_t e;
    int      index;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    golden = $fopen({folder, "/expected.txt"}, "r");
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    if (golden == 0 || stimulus == 0) begin
      $fatal(1, "case files missing in %s", folder);
    end
    while ($fscanf(golden, "%d %d %d %d %h %h %d %d %d %d %h\n", e.valid, e.user, e.last, e.good, e.x, e.y,
                   e.start, e.ok, e.whole, e.fault, e.data) == 11) begin
      expected.push_back(e);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    index = 0;
    while ($fscanf(stimulus, "%d %d %d %h\n", valid, user, last, data) == 4) begin
      @(negedge clk);
      if (index >= 2) begin
        compare(expected.pop_front());
      end
      s_tvalid = 1'(valid);
      s_tuser  = 1'(user);
      s_tlast  = 1'(last);
      s_tdata  = data;
      index++;
    end
    repeat (2) begin
      @(negedge clk);
      compare(expected.pop_front());
      s_tvalid = 1'b0;
    end
    if (errors != 0 || expected.size() != 0 || checks < 1000) begin
      $fatal(1, "FAIL slc_intake: %0d errors in %0d checks, %0d left", errors, checks, expected.size());
    end
    $display("PASS slc_intake: %0d cycles checked", checks);
    $finish;
  end

endmodule
