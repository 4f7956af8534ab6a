module slc_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_tvalid,
  input  logic [31:0] s_tdata,
  input  logic        s_tuser,
  input  logic        s_tlast,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_user,
  output logic        beat_last,
  output logic        beat_good,
  output logic [9:0]  beat_x,
  output logic [8:0]  beat_y,
  output logic        frame_start,
  output logic        frame_ok,
  output logic        frame_whole,
  output logic        fault
);

  localparam logic [9:0] LastBeat = 10'd639;
  localparam logic [8:0] LastLine = 9'd479;
  localparam logic [8:0] PastLine = 9'd480;

  // input registers
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_user;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_user  <= 1'b0;
      in_last  <= 1'b0;
    end else begin
      in_valid <= s_tvalid;
      in_user  <= s_tuser;
      in_last  <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_tdata;
  end

  // framing state: position of the next beat and whether the frame is open without fault
  logic [9:0] next_x;
  logic [8:0] next_y;
  logic       open_ok;

  logic       tuser_beat;
  logic       tuser_misplaced;
  logic       base_ok;
  logic [9:0] pixel_x;
  logic [8:0] pixel_y;
  logic       short_line;
  logic       long_line;
  logic       extra_line;
  logic       check_fault;
  logic       beat_ok;

  assign tuser_beat      = in_valid & in_user;
  assign tuser_misplaced = tuser_beat & open_ok & ((next_x != 10'd0) | (next_y != PastLine));

  assign base_ok = tuser_beat | open_ok;
  assign pixel_x = tuser_beat ? 10'd0 : next_x;
  assign pixel_y = tuser_beat ? 9'd0 : next_y;

  assign extra_line  = pixel_y == PastLine;
  assign short_line  = in_last & (pixel_x != LastBeat);
  assign long_line   = ~in_last & (pixel_x == LastBeat);
  assign check_fault = in_valid & base_ok & (extra_line | short_line | long_line);
  assign beat_ok     = in_valid & base_ok & ~check_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x  <= '0;
      next_y  <= '0;
      open_ok <= 1'b0;
    end else if (in_valid) begin
      open_ok <= base_ok & ~check_fault;
      if (in_last) begin
        next_x <= '0;
        next_y <= pixel_y + 9'd1;
      end else begin
        next_x <= pixel_x + 10'd1;
        next_y <= pixel_y;
      end
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_user   <= 1'b0;
      beat_last   <= 1'b0;
      beat_good   <= 1'b0;
      frame_start <= 1'b0;
      frame_whole <= 1'b0;
      fault       <= 1'b0;
    end else begin
      beat_valid  <= in_valid;
      beat_user   <= in_user;
      beat_last   <= in_last;
      beat_good   <= beat_ok;
      frame_start <= tuser_beat;
      frame_whole <= beat_ok & in_last & (pixel_y == LastLine);
      fault       <= tuser_misplaced | check_fault;
    end
  end

  assign frame_ok = open_ok;

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_x    <= pixel_x;
    beat_y    <= pixel_y;
  end

endmodule
