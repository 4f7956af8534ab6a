module slc_pair (
  input  logic        pix_clk,
  input  logic        apb_clk,
  input  logic        pix_rst_n,
  input  logic        apb_rst_n,

  input  logic        f0_lead_tvalid,
  input  logic [31:0] f0_lead_tdata,
  input  logic        f0_lead_tuser,
  input  logic        f0_lead_tlast,

  input  logic        f0_lag_tvalid,
  input  logic [31:0] f0_lag_tdata,
  input  logic        f0_lag_tuser,
  input  logic        f0_lag_tlast,

  output logic        f0_out_tvalid,
  output logic [31:0] f0_out_tdata,
  output logic        f0_out_tuser,
  output logic        f0_out_tlast,

  input  logic        f1_lead_tvalid,
  input  logic [31:0] f1_lead_tdata,
  input  logic        f1_lead_tuser,
  input  logic        f1_lead_tlast,

  input  logic        f1_lag_tvalid,
  input  logic [31:0] f1_lag_tdata,
  input  logic        f1_lag_tuser,
  input  logic        f1_lag_tlast,

  output logic        f1_out_tvalid,
  output logic [31:0] f1_out_tdata,
  output logic        f1_out_tuser,
  output logic        f1_out_tlast,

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

  // west to east links between the abutted instances
  logic        link_psel;
  logic        link_penable;
  logic        link_pwrite;
  logic [12:0] link_paddr;
  logic [31:0] link_pwdata;
  logic [31:0] link_prdata;
  logic        link_pready;
  logic        link_pslverr;
  logic        link_fsync;
  logic        link_scan_en;
  logic        link_scan_mode;
  logic [7:0]  link_scan;

  // west instance
  slc u_f0 (
    .pix_clk      (pix_clk),
    .apb_clk      (apb_clk),
    .pix_rst_n    (pix_rst_n),
    .apb_rst_n    (apb_rst_n),
    .inst_id      (1'b0),
    .lead_tvalid  (f0_lead_tvalid),
    .lead_tdata   (f0_lead_tdata),
    .lead_tuser   (f0_lead_tuser),
    .lead_tlast   (f0_lead_tlast),
    .lag_tvalid   (f0_lag_tvalid),
    .lag_tdata    (f0_lag_tdata),
    .lag_tuser    (f0_lag_tuser),
    .lag_tlast    (f0_lag_tlast),
    .out_tvalid   (f0_out_tvalid),
    .out_tdata    (f0_out_tdata),
    .out_tuser    (f0_out_tuser),
    .out_tlast    (f0_out_tlast),
    .apbw_psel    (apbw_psel),
    .apbw_penable (apbw_penable),
    .apbw_pwrite  (apbw_pwrite),
    .apbw_paddr   (apbw_paddr),
    .apbw_pwdata  (apbw_pwdata),
    .apbw_prdata  (apbw_prdata),
    .apbw_pready  (apbw_pready),
    .apbw_pslverr (apbw_pslverr),
    .apbe_psel    (link_psel),
    .apbe_penable (link_penable),
    .apbe_pwrite  (link_pwrite),
    .apbe_paddr   (link_paddr),
    .apbe_pwdata  (link_pwdata),
    .apbe_prdata  (link_prdata),
    .apbe_pready  (link_pready),
    .apbe_pslverr (link_pslverr),
    .fsync_w      (fsync_w),
    .fsync_e      (link_fsync),
    .scan_en_w    (scan_en_w),
    .scan_mode_w  (scan_mode_w),
    .scan_in_w    (scan_in_w),
    .scan_en_e    (link_scan_en),
    .scan_mode_e  (link_scan_mode),
    .scan_out_e   (link_scan)
  );

  // east instance
  slc u_f1 (
    .pix_clk      (pix_clk),
    .apb_clk      (apb_clk),
    .pix_rst_n    (pix_rst_n),
    .apb_rst_n    (apb_rst_n),
    .inst_id      (1'b1),
    .lead_tvalid  (f1_lead_tvalid),
    .lead_tdata   (f1_lead_tdata),
    .lead_tuser   (f1_lead_tuser),
    .lead_tlast   (f1_lead_tlast),
    .lag_tvalid   (f1_lag_tvalid),
    .lag_tdata    (f1_lag_tdata),
    .lag_tuser    (f1_lag_tuser),
    .lag_tlast    (f1_lag_tlast),
    .out_tvalid   (f1_out_tvalid),
    .out_tdata    (f1_out_tdata),
    .out_tuser    (f1_out_tuser),
    .out_tlast    (f1_out_tlast),
    .apbw_psel    (link_psel),
    .apbw_penable (link_penable),
    .apbw_pwrite  (link_pwrite),
    .apbw_paddr   (link_paddr),
    .apbw_pwdata  (link_pwdata),
    .apbw_prdata  (link_prdata),
    .apbw_pready  (link_pready),
    .apbw_pslverr (link_pslverr),
    .apbe_psel    (apbe_psel),
    .apbe_penable (apbe_penable),
    .apbe_pwrite  (apbe_pwrite),
    .apbe_paddr   (apbe_paddr),
    .apbe_pwdata  (apbe_pwdata),
    .apbe_prdata  (apbe_prdata),
    .apbe_pready  (apbe_pready),
    .apbe_pslverr (apbe_pslverr),
    .fsync_w      (link_fsync),
    .fsync_e      (fsync_e),
    .scan_en_w    (link_scan_en),
    .scan_mode_w  (link_scan_mode),
    .scan_in_w    (link_scan),
    .scan_en_e    (scan_en_e),
    .scan_mode_e  (scan_mode_e),
    .scan_out_e   (scan_out_e)
  );

endmodule
