module slc_apb (
  input  logic        clk,
  input  logic        inst_id,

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

  output logic        reg_sel,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ready,
  input  logic        reg_error
);

  logic        access_phase;
  logic        own_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  // request feedthrough
  assign apbe_psel    = apbw_psel;
  assign apbe_penable = apbw_penable;
  assign apbe_pwrite  = apbw_pwrite;
  assign apbe_paddr   = apbw_paddr;
  assign apbe_pwdata  = apbw_pwdata;

  // instance decision and request capture
  // no reset here, so an access whose setup phase falls inside an apb reset is still answered by
  // this instance when the reset ends. the flops also load while the bus is idle, which keeps the
  // return select known from the first clock with a driven address.
  assign access_phase = apbw_psel & apbw_penable;

  always_ff @(posedge clk) begin
    if (!access_phase) begin
      own_q   <= (apbw_paddr[12] == inst_id);
      write_q <= apbw_pwrite;
      addr_q  <= apbw_paddr[11:0];
      wdata_q <= apbw_pwdata;
    end
  end

  // register bus
  assign reg_sel   = own_q & access_phase;
  assign reg_write = write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = wdata_q;

  // return multiplexer
  assign apbw_prdata  = own_q ? reg_rdata : apbe_prdata;
  assign apbw_pready  = own_q ? reg_ready : apbe_pready;
  assign apbw_pslverr = own_q ? reg_error : apbe_pslverr;

endmodule
