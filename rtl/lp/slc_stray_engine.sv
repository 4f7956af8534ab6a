module slc_stray_engine #(
  parameter int RANK = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                lbw_valid,
  input  logic [2:0]          lbw_macro,
  input  logic [8:0]          lbw_addr,
  input  logic [63:0]         lbw_data,

  input  logic                fit_rd_valid,
  input  logic [2:0]          fit_rd_macro,
  input  logic [8:0]          fit_rd_addr,
  output logic                fit_rd_grant,
  output logic [63:0]         fit_rd_data,

  input  logic                bin_row_done,
  input  logic [6:0]          bin_row_index,
  input  logic [4:0]          bin_row_slot,
  input  logic                lead_frame_start,
  input  logic                lead_fault,
  output logic [1:0]          lead_frame_id,
  output logic                lead_frame_ok,

  input  logic                commit_req,
  output logic                commit_ack,
  input  logic [RANK*640-1:0] pending_taps,
  input  logic                fit_en,
  input  logic [31:0]         fitted_scale,
  output logic [31:0]         active_scale,

  output logic                row_start,
  output logic [6:0]          row_start_row,
  output logic [1:0]          row_start_slot,
  output logic [1:0]          row_frame_id,
  output logic [4:0]          row_base_slot,
  output logic                fit_start,
  output logic                fit_abort,

  output logic                stray_valid,
  output logic [6:0]          stray_row,
  output logic [7:0]          stray_col,
  output logic [1:0]          stray_frame,
  output logic [31:0]         stray_data,

  input  logic                row_written,
  output logic                row_abandoned,
  output logic [15:0]         row_cycles_max
);

  logic                lane_rd_valid;
  logic [8:0]          lane_rd_addr;
  logic                lane_rd_grant;
  logic [319:0]        lane_rd_data;
  logic                lane_clk_en;
  logic                lane_clk;

  logic                lane_load_first;
  logic                lane_load_pair;
  logic                lane_zero_word;
  logic                lane_zero_first;
  logic                lane_zero_last;
  logic                lane_load_tap;
  logic [RANK*20-1:0]  lane_col_taps;
  logic                lane_mul_odd;
  logic                lane_mul_high;
  logic                lane_acc_high;
  logic                lane_acc_en;
  logic                lane_acc_init;
  logic                lane_sel_odd;
  logic                lane_round;
  logic [RANK*360-1:0] lane_results;

  logic                group_valid;
  logic                group_taken;
  logic                engine_done;
  logic [RANK*320-1:0] row_taps;

  slc_sequencer #(
    .RANK (RANK)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .bin_row_done     (bin_row_done),
    .bin_row_index    (bin_row_index),
    .bin_row_slot     (bin_row_slot),
    .lead_frame_start (lead_frame_start),
    .lead_fault       (lead_fault),
    .lead_frame_id    (lead_frame_id),
    .lead_frame_ok    (lead_frame_ok),
    .lane_rd_valid    (lane_rd_valid),
    .lane_rd_addr     (lane_rd_addr),
    .lane_rd_grant    (lane_rd_grant),
    .lane_clk_en      (lane_clk_en),
    .lane_load_first  (lane_load_first),
    .lane_load_pair   (lane_load_pair),
    .lane_zero_word   (lane_zero_word),
    .lane_zero_first  (lane_zero_first),
    .lane_zero_last   (lane_zero_last),
    .lane_load_tap    (lane_load_tap),
    .lane_col_taps    (lane_col_taps),
    .lane_mul_odd     (lane_mul_odd),
    .lane_mul_high    (lane_mul_high),
    .lane_acc_en      (lane_acc_en),
    .lane_acc_init    (lane_acc_init),
    .lane_sel_odd     (lane_sel_odd),
    .lane_acc_high    (lane_acc_high),
    .lane_round       (lane_round),
    .group_valid      (group_valid),
    .group_taken      (group_taken),
    .engine_done      (engine_done),
    .row_taps         (row_taps),
    .commit_req       (commit_req),
    .commit_ack       (commit_ack),
    .pending_taps     (pending_taps),
    .fit_en           (fit_en),
    .fitted_scale     (fitted_scale),
    .active_scale     (active_scale),
    .row_start        (row_start),
    .row_start_row    (row_start_row),
    .row_start_slot   (row_start_slot),
    .row_frame_id     (row_frame_id),
    .row_base_slot    (row_base_slot),
    .fit_start        (fit_start),
    .fit_abort        (fit_abort),
    .row_written      (row_written),
    .row_abandoned    (row_abandoned),
    .row_cycles_max   (row_cycles_max)
  );

  slc_line_buffer u_line_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .lbw_valid     (lbw_valid),
    .lbw_macro     (lbw_macro),
    .lbw_addr      (lbw_addr),
    .lbw_data      (lbw_data),
    .fit_rd_valid  (fit_rd_valid),
    .fit_rd_macro  (fit_rd_macro),
    .fit_rd_addr   (fit_rd_addr),
    .fit_rd_grant  (fit_rd_grant),
    .fit_rd_data   (fit_rd_data),
    .lane_rd_valid (lane_rd_valid),
    .lane_rd_addr  (lane_rd_addr),
    .lane_rd_grant (lane_rd_grant),
    .lane_rd_data  (lane_rd_data)
  );

  slc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clk_en),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // lane 0 holds column 0 and lane 4 column 159
  for (genvar m = 0; m < 5; m++) begin : g_lane
    slc_column_lane #(
      .RANK (RANK)
    ) u_lane (
      .clk        (lane_clk),
      .word       (lane_rd_data[64*m +: 64]),
      .load_first (lane_load_first),
      .load_pair  (lane_load_pair),
      .zero_word  (lane_zero_word),
      .zero_even  ((m == 0) ? lane_zero_first : 1'b0),
      .zero_odd   ((m == 4) ? lane_zero_last : 1'b0),
      .load_tap   (lane_load_tap),
      .col_taps   (lane_col_taps),
      .mul_odd    (lane_mul_odd),
      .mul_high   (lane_mul_high),
      .acc_en     (lane_acc_en),
      .acc_init   (lane_acc_init),
      .sel_odd    (lane_sel_odd),
      .acc_high   (lane_acc_high),
      .round      (lane_round),
      .results    (lane_results[RANK*72*m +: RANK*72])
    );
  end

  slc_row_engine #(
    .RANK (RANK)
  ) u_row_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .start         (row_start),
    .start_row     (row_start_row),
    .start_frame   (row_frame_id),
    .row_taps      (row_taps),
    .group_valid   (group_valid),
    .group_results (lane_results),
    .group_taken   (group_taken),
    .done          (engine_done),
    .stray_valid   (stray_valid),
    .stray_row     (stray_row),
    .stray_col     (stray_col),
    .stray_frame   (stray_frame),
    .stray_data    (stray_data)
  );

endmodule
