module slc_correction (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic        beat_good,
  input  logic [9:0]  beat_x,
  input  logic [8:0]  beat_y,
  input  logic        frame_start,
  // frame_ok and frame_whole of the lag intake are not needed: beat_good carries the fault state
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        frame_ok,
  input  logic        frame_whole,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lag_fault,

  input  logic [1:0]  lead_frame_id,
  input  logic        lead_frame_ok,
  input  logic        lead_frame_start,
  input  logic        corr_en,

  input  logic        cbw_valid,
  input  logic [1:0]  cbw_slot,
  input  logic [7:0]  cbw_addr,
  input  logic [31:0] cbw_data,
  input  logic        cbw_last,
  input  logic [6:0]  cbw_row,
  input  logic [1:0]  cbw_frame,
  input  logic        row_start,
  input  logic [1:0]  row_start_slot,

  output logic        out_tvalid,
  output logic [31:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,
  output logic        row_missing,
  output logic        lag_unpaired
);

  localparam logic [8:0] LastLine   = 9'd479;
  localparam logic [7:0] LastColumn = 8'd159;
  localparam logic [6:0] LastRow    = 7'd119;

  // weight times value, weight 1, 3, 5 or 7
  function automatic logic signed [23:0] weigh(input logic [2:0] weight, input logic signed [19:0] value);
    logic signed [23:0] wide;
    wide = 24'(value);
    return (weight[0] ? wide : 24'sd0) + (weight[1] ? (wide <<< 1) : 24'sd0) + (weight[2] ? (wide <<< 2) : 24'sd0);
  endfunction

  // entries of the three-entry ring, pointers run 0 to 2
  function automatic logic signed [19:0] pick(input logic [1:0] index, input logic signed [19:0] entry [3]);
    case (index)
      2'd1: return entry[1];
      2'd2: return entry[2];
      default: return entry[0];
    endcase
  endfunction

  function automatic logic pick_flag(input logic [1:0] index, input logic [2:0] flags);
    case (index)
      2'd1: return flags[1];
      2'd2: return flags[2];
      default: return flags[0];
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // frame pairing
  logic       lead_paired;
  logic       lag_paired;
  logic [1:0] lag_frame;
  logic       pair_now;
  logic       paired_now;
  logic [1:0] frame_now;

  assign pair_now   = lead_frame_ok & ~lead_paired;
  assign paired_now = frame_start ? pair_now : lag_paired;
  assign frame_now  = frame_start ? lead_frame_id : lag_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_paired  <= 1'b0;
      lag_paired   <= 1'b0;
      lag_frame    <= '0;
      lag_unpaired <= 1'b0;
    end else begin
      lag_unpaired <= frame_start & ~pair_now;
      if (lead_frame_start) begin
        lead_paired <= 1'b0;
      end else if (frame_start & pair_now) begin
        lead_paired <= 1'b1;
      end
      if (frame_start) begin
        lag_paired <= pair_now;
        lag_frame  <= lead_frame_id;
      end else if (lag_fault) begin
        lag_paired <= 1'b0;
      end
    end
  end

  // slot tags
  logic [3:0] tag_valid;
  logic [1:0] tag_frame [4];
  logic [6:0] tag_row   [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        tag_frame[s] <= '0;
        tag_row[s]   <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (row_start & (row_start_slot == 2'(s))) begin
          tag_valid[s] <= 1'b0;
        end else if (cbw_valid & cbw_last & (cbw_slot == 2'(s))) begin
          tag_valid[s] <= 1'b1;
          tag_frame[s] <= cbw_frame;
          tag_row[s]   <= cbw_row;
        end else if (frame_start & (tag_frame[s] != lead_frame_id)) begin
          tag_valid[s] <= 1'b0;
        end
      end
    end
  end

  // line being fetched: the current line, or the next one once TLAST has passed
  logic       in_line;
  logic       fetch_line0;
  logic       fetch_enable;
  logic [1:0] fetch_frame;
  logic [6:0] fetch_row_a;
  logic [6:0] fetch_row_b;
  logic [1:0] fetch_d;

  logic       tlast_beat;
  logic       line_start;
  logic       good_line_end;
  logic       predict_enable;
  logic       predict_change;
  logic [9:0] next_offset;
  logic [7:0] next_row_b;
  logic [6:0] next_row_a;
  logic [6:0] next_row_b_clamped;

  assign tlast_beat     = beat_valid & beat_last;
  assign line_start     = beat_valid & ~in_line;
  assign good_line_end  = tlast_beat & beat_good & paired_now & (beat_y != LastLine);
  assign predict_enable = lead_frame_ok & ~lead_paired;
  assign predict_change = fetch_line0 & ~in_line & ~beat_valid & ((fetch_frame != lead_frame_id) | (fetch_enable != predict_enable));

  // a lag stream that stops inside a frame would leave the ring waiting for a line that never comes;
  // after more idle cycles than any line holds, the prefetch turns to line 0 of the next frame
  logic [9:0] idle_count;
  logic       idle_timeout;

  assign idle_timeout = ~beat_valid & (idle_count == 10'd1022);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (beat_valid) begin
      idle_count <= '0;
    end else if (idle_count != 10'd1023) begin
      idle_count <= idle_count + 10'd1;
    end
  end

  // next line y+1 uses rows (y-1)/4 and (y-1)/4+1, computed from y+3 to stay positive
  assign next_offset        = 10'(beat_y) + 10'd3;
  assign next_row_b         = next_offset[9:2];
  assign next_row_a         = (next_row_b == 8'd0) ? 7'd0 : 7'(next_row_b - 8'd1);
  assign next_row_b_clamped = (next_row_b > 8'(LastRow)) ? LastRow : next_row_b[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line      <= 1'b0;
      fetch_line0  <= 1'b1;
      fetch_enable <= 1'b0;
      fetch_frame  <= '0;
      fetch_row_a  <= '0;
      fetch_row_b  <= '0;
      fetch_d      <= 2'd2;
    end else begin
      if (beat_valid) begin
        in_line <= ~beat_last;
      end else if (idle_timeout) begin
        in_line <= 1'b0;
      end
      if (good_line_end) begin
        fetch_line0  <= 1'b0;
        fetch_enable <= 1'b1;
        fetch_frame  <= frame_now;
        fetch_row_a  <= next_row_a;
        fetch_row_b  <= next_row_b_clamped;
        fetch_d      <= next_offset[1:0];
      end else if (tlast_beat | (lag_fault & ~frame_start) | predict_change | idle_timeout) begin
        fetch_line0  <= 1'b1;
        fetch_enable <= predict_enable;
        fetch_frame  <= lead_frame_id;
        fetch_row_a  <= '0;
        fetch_row_b  <= '0;
        fetch_d      <= 2'd2;
      end else if (frame_start) begin
        fetch_line0  <= 1'b0;
        fetch_enable <= pair_now;
        fetch_frame  <= lead_frame_id;
        fetch_row_a  <= '0;
        fetch_row_b  <= '0;
        fetch_d      <= 2'd2;
      end
    end
  end

  // fetch request, one column of both rows
  logic       request_valid;
  logic [7:0] request_column;
  logic [1:0] request_target;
  logic       request_dual;
  logic [1:0] macro_a;
  logic [1:0] macro_b;
  logic       blocked;
  logic       issue;
  logic       request_free;

  assign macro_a      = fetch_row_a[1:0];
  assign macro_b      = fetch_row_b[1:0];
  assign blocked      = cbw_valid & ((cbw_slot == macro_a) | (cbw_slot == macro_b));
  assign issue        = request_valid & ~blocked;
  assign request_free = ~request_valid | issue;

  // line-start passes: column 0 into ring entries 0 and 1, column 1 into entry 2, repeated while
  // a row is missing so that the first line of a frame picks its rows up as soon as they are written
  typedef enum logic [2:0] {
    StartIdle,
    StartColumn0,
    StartColumn1,
    StartWait,
    StartReady
  } start_state_t;

  start_state_t start_state;
  logic         pipe_busy;
  logic         ring_any_missing;

  logic [1:0] pointer;
  logic [1:0] pointer_now;
  logic [1:0] pointer_right;

  logic       inline_fetch;
  logic       load_column0;
  logic       load_column1;
  logic       tuser_ring_ok;
  logic       mark_missing;
  logic       squash;
  logic [8:0] inline_column;

  assign pointer_now   = frame_start ? 2'd0 : pointer;
  assign pointer_right = (pointer_now == 2'd2) ? 2'd0 : pointer_now + 2'd1;

  assign inline_fetch  = beat_valid & beat_good & paired_now & fetch_enable & ~fetch_line0 & (beat_x[1:0] == 2'd1) &
                         (beat_x[9:2] != LastColumn);
  assign inline_column = 9'(beat_x[9:2]) + 9'd2;

  // with four idle cycles before it, a line finds column 0 in the ring once its pass has issued it. a frame
  // start takes the ring only from a finished pass for its own frame, because a lag tuser may follow a lead
  // tuser by a few cycles and meet the pass still in flight; otherwise it reads the ring as missing
  assign tuser_ring_ok = (start_state == StartReady) & fetch_line0 & fetch_enable & (fetch_frame == lead_frame_id);
  assign mark_missing  = frame_start ? ~tuser_ring_ok : (line_start & fetch_line0);
  assign squash        = mark_missing;

  assign load_column0 = (tlast_beat & (good_line_end | predict_enable)) |
                        ((start_state == StartColumn0) & ~in_line & fetch_enable & ~predict_change & request_free);
  assign load_column1 = (start_state == StartColumn1) & ~in_line & ~predict_change & request_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (load_column0 | load_column1 | inline_fetch) begin
      request_valid <= 1'b1;
    end else if (squash | issue) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inline_fetch) begin
      request_column <= (inline_column > 9'(LastColumn)) ? LastColumn : inline_column[7:0];
      request_target <= pointer_now;
      request_dual   <= 1'b0;
    end else if (load_column0) begin
      request_column <= 8'd0;
      request_target <= 2'd0;
      request_dual   <= 1'b1;
    end else if (load_column1) begin
      request_column <= 8'd1;
      request_target <= 2'd2;
      request_dual   <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_state <= StartColumn0;
    end else if (tlast_beat) begin
      start_state <= load_column0 ? StartColumn1 : StartColumn0;
    end else if (line_start | frame_start) begin
      start_state <= StartIdle;
    end else if (predict_change | idle_timeout | (lag_fault & ~in_line)) begin
      start_state <= StartColumn0;
    end else begin
      case (start_state)
        StartColumn0: begin
          if (load_column0) begin
            start_state <= StartColumn1;
          end
        end
        StartColumn1: begin
          if (load_column1) begin
            start_state <= StartWait;
          end
        end
        StartWait: begin
          if (~request_valid & ~pipe_busy) begin
            start_state <= ring_any_missing ? StartColumn0 : StartReady;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // correction buffer
  logic [3:0]  cb_cs;
  logic [3:0]  cb_we;
  logic [7:0]  cb_addr  [4];
  logic [31:0] cb_rdata [4];
  logic [31:0] cb_data  [4];

  for (genvar m = 0; m < 4; m++) begin : g_cb
    logic write_here;
    logic read_here;

    assign write_here = cbw_valid & (cbw_slot == 2'(m));
    assign read_here  = issue & ((macro_a == 2'(m)) | (macro_b == 2'(m)));
    assign cb_cs[m]   = write_here | read_here;
    assign cb_we[m]   = write_here;
    assign cb_addr[m] = write_here ? cbw_addr : request_column;

    slc_sram_256x32 u_cb (
      .clk   (clk),
      .cs    (cb_cs[m]),
      .we    (cb_we[m]),
      .addr  (cb_addr[m]),
      .wdata (cbw_data),
      .rdata (cb_rdata[m])
    );

    // capture flop at the macro pins
    always_ff @(posedge clk) begin
      cb_data[m] <= cb_rdata[m];
    end
  end

  // fetch pipeline: issue, macro output, capture
  logic       miss_a;
  logic       miss_b;
  logic       stage1_valid;
  logic       stage2_valid;
  logic [1:0] stage1_macro_a;
  logic [1:0] stage1_macro_b;
  logic [1:0] stage2_macro_a;
  logic [1:0] stage2_macro_b;
  logic       stage1_miss_a;
  logic       stage1_miss_b;
  logic       stage2_miss_a;
  logic       stage2_miss_b;
  logic [1:0] stage1_d;
  logic [1:0] stage2_d;
  logic [1:0] stage1_target;
  logic [1:0] stage2_target;
  logic       stage1_dual;
  logic       stage2_dual;

  assign miss_a    = ~(tag_valid[macro_a] & (tag_frame[macro_a] == fetch_frame) & (tag_row[macro_a] == fetch_row_a));
  assign miss_b    = ~(tag_valid[macro_b] & (tag_frame[macro_b] == fetch_frame) & (tag_row[macro_b] == fetch_row_b));
  assign pipe_busy = stage1_valid | stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & ~squash;
      stage2_valid <= stage1_valid & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    stage1_macro_a <= macro_a;
    stage1_macro_b <= macro_b;
    stage1_miss_a  <= miss_a;
    stage1_miss_b  <= miss_b;
    stage1_d       <= fetch_d;
    stage1_target  <= request_target;
    stage1_dual    <= request_dual;
    stage2_macro_a <= stage1_macro_a;
    stage2_macro_b <= stage1_macro_b;
    stage2_miss_a  <= stage1_miss_a;
    stage2_miss_b  <= stage1_miss_b;
    stage2_d       <= stage1_d;
    stage2_target  <= stage1_target;
    stage2_dual    <= stage1_dual;
  end

  // vertical blend of the two rows, weights 7-2d and 2d+1
  logic [31:0]        value_a;
  logic [31:0]        value_b;
  logic [2:0]         weight_a;
  logic [2:0]         weight_b;
  logic signed [19:0] blend_i;
  logic signed [19:0] blend_q;

  assign value_a  = stage2_miss_a ? 32'd0 : cb_data[stage2_macro_a];
  assign value_b  = stage2_miss_b ? 32'd0 : cb_data[stage2_macro_b];
  assign weight_a = 3'd7 - {stage2_d, 1'b0};
  assign weight_b = {stage2_d, 1'b1};
  assign blend_i  = 20'(weigh(weight_a, 20'($signed(value_a[15:0]))) + weigh(weight_b, 20'($signed(value_b[15:0]))));
  assign blend_q  = 20'(weigh(weight_a, 20'($signed(value_a[31:16]))) + weigh(weight_b, 20'($signed(value_b[31:16]))));

  // ring of three column values: pair p uses entries p and p+1 (mod 3), a fetch fills entry p+2
  logic signed [19:0] ring_i [3];
  logic signed [19:0] ring_q [3];
  logic [2:0]         ring_missing;

  assign ring_any_missing = |ring_missing;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (mark_missing) begin
        ring_i[j] <= '0;
        ring_q[j] <= '0;
      end else if (stage2_valid & ((stage2_target == 2'(j)) | (stage2_dual & (j == 1)))) begin
        ring_i[j] <= blend_i;
        ring_q[j] <= blend_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_missing <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        if (mark_missing) begin
          ring_missing[j] <= 1'b1;
        end else if (stage2_valid & ((stage2_target == 2'(j)) | (stage2_dual & (j == 1)))) begin
          ring_missing[j] <= stage2_miss_a | stage2_miss_b;
        end
      end
    end
  end

  // pair pointer, stepped after the last beat of each pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        pointer <= '0;
      end else if (beat_x[1:0] == 2'd1) begin
        pointer <= pointer_right;
      end else begin
        pointer <= pointer_now;
      end
    end
  end

  // beat stage a: horizontal blend, weights 7-2e and 2e+1 with e = (x+2) mod 4
  logic               correct_now;
  logic [1:0]         e;
  logic [2:0]         weight_left;
  logic [2:0]         weight_right;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [19:0] left_i;
  logic signed [19:0] left_q;
  logic signed [19:0] right_i;
  logic signed [19:0] right_q;

  assign correct_now  = beat_valid & beat_good & paired_now & corr_en;
  assign e            = {~beat_x[1], beat_x[0]};
  assign weight_left  = 3'd7 - {e, 1'b0};
  assign weight_right = {e, 1'b1};
  assign left_i       = pick(pointer_now, ring_i);
  assign left_q       = pick(pointer_now, ring_q);
  assign right_i      = pick(pointer_right, ring_i);
  assign right_q      = pick(pointer_right, ring_q);
  assign sum_i        = 23'(weigh(weight_left, left_i) + weigh(weight_right, right_i));
  assign sum_q        = 23'(weigh(weight_left, left_q) + weigh(weight_right, right_q));

  logic               a_valid;
  logic               a_user;
  logic               a_last;
  logic               a_correct;
  logic [31:0]        a_data;
  logic signed [22:0] a_sum_i;
  logic signed [22:0] a_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid     <= 1'b0;
      a_correct   <= 1'b0;
      row_missing <= 1'b0;
    end else begin
      a_valid     <= beat_valid;
      a_correct   <= correct_now & ~mark_missing;
      row_missing <= correct_now & (mark_missing | pick_flag(pointer_now, ring_missing) | pick_flag(pointer_right, ring_missing));
    end
  end

  always_ff @(posedge clk) begin
    a_user  <= beat_user;
    a_last  <= beat_last;
    a_data  <= beat_data;
    a_sum_i <= sum_i;
    a_sum_q <= sum_q;
  end

  // beat stage b: lag - rnd(sum, 6) in one addition, (64 lag - sum + 31 + [sum < 0]) >>> 6, then saturation
  logic signed [23:0] scaled_lag_i;
  logic signed [23:0] scaled_lag_q;
  logic signed [17:0] corrected_i;
  logic signed [17:0] corrected_q;

  assign scaled_lag_i = 24'($signed({a_data[15:0], 6'd31}));
  assign scaled_lag_q = 24'($signed({a_data[31:16], 6'd31}));
  assign corrected_i  = 18'((scaled_lag_i - 24'(a_sum_i) + 24'(a_sum_i[22])) >>> 6);
  assign corrected_q  = 18'((scaled_lag_q - 24'(a_sum_q) + 24'(a_sum_q[22])) >>> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
    end else begin
      out_tvalid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tuser <= a_user;
    out_tlast <= a_last;
    if (a_correct) begin
      out_tdata <= {saturate(corrected_q), saturate(corrected_i)};
    end else begin
      out_tdata <= a_data;
    end
  end

endmodule
