module slc #(
  parameter int RANK = 2
) (
  input  logic        pix_clk,
  input  logic        apb_clk,
  input  logic        pix_rst_n,
  input  logic        apb_rst_n,
  input  logic        inst_id,

  input  logic        lead_tvalid,
  input  logic [31:0] lead_tdata,
  input  logic        lead_tuser,
  input  logic        lead_tlast,

  input  logic        lag_tvalid,
  input  logic [31:0] lag_tdata,
  input  logic        lag_tuser,
  input  logic        lag_tlast,

  output logic        out_tvalid,
  output logic [31:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,

  input  logic        apbw_psel,
  input  logic        apbw_penable,
  input  logic        apbw_pwrite,
  input  logic [12:0] apbw_paddr,
  input  logic [31:0] apbw_pwdata,
  output logic [31:0] apbw_prdata,
  output logic        apbw_pready,
  output logic        apbw_pslverr,

  output logic        apbe_psel,
  output logic        apbe_penable,
  output logic        apbe_pwrite,
  output logic [12:0] apbe_paddr,
  output logic [31:0] apbe_pwdata,
  input  logic [31:0] apbe_prdata,
  input  logic        apbe_pready,
  input  logic        apbe_pslverr,

  input  logic        fsync_w,
  output logic        fsync_e,

  input  logic        scan_en_w,
  input  logic        scan_mode_w,
  input  logic [7:0]  scan_in_w,
  output logic        scan_en_e,
  output logic        scan_mode_e,
  output logic [7:0]  scan_out_e
);

  localparam int TAP_BITS = RANK * 640;

  // resets
  logic pix_rst_sync_n;
  logic apb_rst_sync_n;
  logic pix_running;
  logic pix_in_reset;

  // crossings
  logic                corr_en_apb;
  logic                fit_en_apb;
  logic                corr_en;
  logic                fit_en;
  logic                commit_req_apb;
  logic                commit_req;
  logic                commit_ack;
  logic                commit_ack_apb;
  logic [TAP_BITS-1:0] pending_taps;
  logic                readback_req_apb;
  logic                readback_req;
  logic                readback_ack;
  logic                readback_ack_apb;
  logic [79:0]         readback_data;

  // lead intake
  logic        lead_beat_valid;
  logic [31:0] lead_beat_data;
  logic        lead_beat_user;
  logic        lead_beat_last;
  logic        lead_beat_good;
  logic [9:0]  lead_beat_x;
  logic [8:0]  lead_beat_y;
  logic        lead_frame_start;
  logic        lead_intake_ok;
  logic        lead_frame_whole;
  logic        lead_fault;

  // lag intake
  logic        lag_beat_valid;
  logic [31:0] lag_beat_data;
  logic        lag_beat_user;
  logic        lag_beat_last;
  logic        lag_beat_good;
  logic [9:0]  lag_beat_x;
  logic [8:0]  lag_beat_y;
  logic        lag_frame_start;
  logic        lag_frame_ok;
  logic        lag_frame_whole;
  logic        lag_fault;

  // binning
  logic        lbw_valid;
  logic [2:0]  lbw_macro;
  logic [8:0]  lbw_addr;
  logic [63:0] lbw_data;
  logic        bin_row_done;
  logic [6:0]  bin_row_index;
  logic [4:0]  bin_row_slot;

  // stray-row engine
  logic [1:0]  lead_frame_id;
  logic        lead_frame_ok;
  logic [31:0] active_scale;
  logic        row_start;
  logic [1:0]  row_start_slot;
  logic [4:0]  row_base_slot;
  logic        fit_start;
  logic        fit_abort;
  logic        stray_valid;
  logic [6:0]  stray_row;
  logic [7:0]  stray_col;
  logic [1:0]  stray_frame;
  logic [31:0] stray_data;
  logic        row_written;
  logic        row_abandoned;
  logic [15:0] row_cycles_max;

  // fit
  logic        fit_rd_valid;
  logic [2:0]  fit_rd_macro;
  logic [8:0]  fit_rd_addr;
  logic        fit_rd_grant;
  logic [63:0] fit_rd_data;
  logic [31:0] fitted_scale;
  logic        d_zero;
  logic        scale_sat;

  // correction buffer writes
  logic        cbw_valid;
  logic [1:0]  cbw_slot;
  logic [7:0]  cbw_addr;
  logic [31:0] cbw_data;
  logic        cbw_last;
  logic [6:0]  cbw_row;
  logic [1:0]  cbw_frame;
  logic        row_missing;
  logic        lag_unpaired;

  // unit outputs that nothing at this level reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  row_start_row;
  logic [1:0]  row_frame_id;
  logic        fit_done;
  /* verilator lint_on UNUSEDSIGNAL */

  // register bus
  logic        reg_sel;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ready;
  logic        reg_error;

  // reset synchronizers
  slc_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode_w),
    .rst_n_out (pix_rst_sync_n)
  );

  slc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode_w),
    .rst_n_out (apb_rst_sync_n)
  );

  // pixel reset state in the apb domain, set at once and cleared two apb cycles after release
  slc_reset_sync u_pix_state_sync (
    .clk       (apb_clk),
    .rst_n_in  (pix_rst_n),
    .scan_mode (scan_mode_w),
    .rst_n_out (pix_running)
  );

  assign pix_in_reset = !pix_running;

  // apb to pixel synchronizers
  slc_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_sync_n),
    .async_in ({fit_en_apb, corr_en_apb}),
    .sync_out ({fit_en, corr_en})
  );

  slc_sync u_commit_req_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_sync_n),
    .async_in (commit_req_apb),
    .sync_out (commit_req)
  );

  slc_sync u_readback_req_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_sync_n),
    .async_in (readback_req_apb),
    .sync_out (readback_req)
  );

  // pixel to apb synchronizers
  slc_sync u_commit_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_sync_n),
    .async_in (commit_ack),
    .sync_out (commit_ack_apb)
  );

  slc_sync u_readback_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_sync_n),
    .async_in (readback_ack),
    .sync_out (readback_ack_apb)
  );

  // stream intakes
  slc_intake u_lead_intake (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .s_tvalid    (lead_tvalid),
    .s_tdata     (lead_tdata),
    .s_tuser     (lead_tuser),
    .s_tlast     (lead_tlast),
    .beat_valid  (lead_beat_valid),
    .beat_data   (lead_beat_data),
    .beat_user   (lead_beat_user),
    .beat_last   (lead_beat_last),
    .beat_good   (lead_beat_good),
    .beat_x      (lead_beat_x),
    .beat_y      (lead_beat_y),
    .frame_start (lead_frame_start),
    .frame_ok    (lead_intake_ok),
    .frame_whole (lead_frame_whole),
    .fault       (lead_fault)
  );

  slc_intake u_lag_intake (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .s_tvalid    (lag_tvalid),
    .s_tdata     (lag_tdata),
    .s_tuser     (lag_tuser),
    .s_tlast     (lag_tlast),
    .beat_valid  (lag_beat_valid),
    .beat_data   (lag_beat_data),
    .beat_user   (lag_beat_user),
    .beat_last   (lag_beat_last),
    .beat_good   (lag_beat_good),
    .beat_x      (lag_beat_x),
    .beat_y      (lag_beat_y),
    .frame_start (lag_frame_start),
    .frame_ok    (lag_frame_ok),
    .frame_whole (lag_frame_whole),
    .fault       (lag_fault)
  );

  // binning
  slc_binning u_binning (
    .clk         (pix_clk),
    .rst_n       (pix_rst_sync_n),
    .beat_valid  (lead_beat_valid),
    .beat_user   (lead_beat_user),
    .beat_last   (lead_beat_last),
    .frame_start (lead_frame_start),
    .frame_ok    (lead_intake_ok),
    .frame_whole (lead_frame_whole),
    .beat_data   (lead_beat_data),
    .beat_good   (lead_beat_good),
    .beat_x      (lead_beat_x),
    .beat_y      (lead_beat_y),
    .lbw_valid   (lbw_valid),
    .lbw_macro   (lbw_macro),
    .lbw_addr    (lbw_addr),
    .lbw_data    (lbw_data),
    .row_done    (bin_row_done),
    .row_index   (bin_row_index),
    .row_slot    (bin_row_slot)
  );

  // stray-row engine with the line buffer
  slc_stray_engine #(
    .RANK (RANK)
  ) u_engine (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .scan_en          (scan_en_w),
    .lbw_valid        (lbw_valid),
    .lbw_macro        (lbw_macro),
    .lbw_addr         (lbw_addr),
    .lbw_data         (lbw_data),
    .fit_rd_valid     (fit_rd_valid),
    .fit_rd_macro     (fit_rd_macro),
    .fit_rd_addr      (fit_rd_addr),
    .fit_rd_grant     (fit_rd_grant),
    .fit_rd_data      (fit_rd_data),
    .bin_row_done     (bin_row_done),
    .bin_row_index    (bin_row_index),
    .bin_row_slot     (bin_row_slot),
    .lead_frame_start (lead_frame_start),
    .lead_fault       (lead_fault),
    .lead_frame_id    (lead_frame_id),
    .lead_frame_ok    (lead_frame_ok),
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
    .stray_valid      (stray_valid),
    .stray_row        (stray_row),
    .stray_col        (stray_col),
    .stray_frame      (stray_frame),
    .stray_data       (stray_data),
    .row_written      (row_written),
    .row_abandoned    (row_abandoned),
    .row_cycles_max   (row_cycles_max)
  );

  // scale
  slc_scale u_scale (
    .clk          (pix_clk),
    .rst_n        (pix_rst_sync_n),
    .stray_valid  (stray_valid),
    .stray_row    (stray_row),
    .stray_col    (stray_col),
    .stray_frame  (stray_frame),
    .stray_data   (stray_data),
    .active_scale (active_scale),
    .cbw_valid    (cbw_valid),
    .cbw_slot     (cbw_slot),
    .cbw_addr     (cbw_addr),
    .cbw_data     (cbw_data),
    .cbw_last     (cbw_last),
    .cbw_row      (cbw_row),
    .cbw_frame    (cbw_frame),
    .row_written  (row_written)
  );

  // fit
  slc_fit u_fit (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .stray_valid   (stray_valid),
    .stray_row     (stray_row),
    .stray_col     (stray_col),
    .stray_frame   (stray_frame),
    .stray_data    (stray_data),
    .row_base_slot (row_base_slot),
    .fit_start     (fit_start),
    .fit_abort     (fit_abort),
    .fit_rd_valid  (fit_rd_valid),
    .fit_rd_macro  (fit_rd_macro),
    .fit_rd_addr   (fit_rd_addr),
    .fit_rd_grant  (fit_rd_grant),
    .fit_rd_data   (fit_rd_data),
    .fitted_scale  (fitted_scale),
    .fit_done      (fit_done),
    .d_zero        (d_zero),
    .scale_sat     (scale_sat)
  );

  // correction
  slc_correction u_correction (
    .clk              (pix_clk),
    .rst_n            (pix_rst_sync_n),
    .beat_valid       (lag_beat_valid),
    .beat_data        (lag_beat_data),
    .beat_user        (lag_beat_user),
    .beat_last        (lag_beat_last),
    .beat_good        (lag_beat_good),
    .beat_x           (lag_beat_x),
    .beat_y           (lag_beat_y),
    .frame_start      (lag_frame_start),
    .frame_ok         (lag_frame_ok),
    .frame_whole      (lag_frame_whole),
    .lag_fault        (lag_fault),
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

  // readback, pixel side
  slc_readback u_readback (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .fsync_w        (fsync_w),
    .fsync_e        (fsync_e),
    .fitted_scale   (fitted_scale),
    .d_zero         (d_zero),
    .scale_sat      (scale_sat),
    .row_abandoned  (row_abandoned),
    .row_missing    (row_missing),
    .lead_fault     (lead_fault),
    .lag_fault      (lag_fault),
    .lag_unpaired   (lag_unpaired),
    .row_cycles_max (row_cycles_max),
    .readback_req   (readback_req),
    .readback_ack   (readback_ack),
    .readback_data  (readback_data)
  );

  // apb slave and register bank
  slc_apb u_apb (
    .clk          (apb_clk),
    .inst_id      (inst_id),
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
    .reg_sel      (reg_sel),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ready    (reg_ready),
    .reg_error    (reg_error)
  );

  slc_regs #(
    .RANK (RANK)
  ) u_regs (
    .clk           (apb_clk),
    .rst_n         (apb_rst_sync_n),
    .test_enable   (scan_en_w),
    .inst_id       (inst_id),
    .reg_sel       (reg_sel),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ready     (reg_ready),
    .reg_error     (reg_error),
    .corr_en       (corr_en_apb),
    .fit_en        (fit_en_apb),
    .commit_req    (commit_req_apb),
    .commit_ack    (commit_ack_apb),
    .pending_taps  (pending_taps),
    .readback_req  (readback_req_apb),
    .readback_ack  (readback_ack_apb),
    .readback_data (readback_data),
    .pix_in_reset  (pix_in_reset)
  );

  // scan feedthrough and chain ends
  assign scan_en_e   = scan_en_w;
  assign scan_mode_e = scan_mode_w;

  slc_lockup_latch u_lockup0 (
    .clk (pix_clk),
    .d   (scan_in_w[0]),
    .q   (scan_out_e[0])
  );

  slc_lockup_latch u_lockup1 (
    .clk (pix_clk),
    .d   (scan_in_w[1]),
    .q   (scan_out_e[1])
  );

  slc_lockup_latch u_lockup2 (
    .clk (pix_clk),
    .d   (scan_in_w[2]),
    .q   (scan_out_e[2])
  );

  slc_lockup_latch u_lockup3 (
    .clk (pix_clk),
    .d   (scan_in_w[3]),
    .q   (scan_out_e[3])
  );

  slc_lockup_latch u_lockup4 (
    .clk (pix_clk),
    .d   (scan_in_w[4]),
    .q   (scan_out_e[4])
  );

  slc_lockup_latch u_lockup5 (
    .clk (pix_clk),
    .d   (scan_in_w[5]),
    .q   (scan_out_e[5])
  );

  slc_lockup_latch u_lockup6 (
    .clk (apb_clk),
    .d   (scan_in_w[6]),
    .q   (scan_out_e[6])
  );

  slc_lockup_latch u_lockup7 (
    .clk (apb_clk),
    .d   (scan_in_w[7]),
    .q   (scan_out_e[7])
  );

endmodule
