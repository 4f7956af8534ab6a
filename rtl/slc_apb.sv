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

  logic setup_phase;
  logic own_now;
  logic own_q;

  // request feedthrough
  assign apbe_psel    = apbw_psel;
  assign apbe_penable = apbw_penable;
  assign apbe_pwrite  = apbw_pwrite;
  assign apbe_paddr   = apbw_paddr;
  assign apbe_pwdata  = apbw_pwdata;

  // instance decision
  // no reset here, so an access whose setup phase falls inside an apb reset is still answered by
  // this instance when the reset ends; the flop also loads on every edge while PSEL is low, so that it
  // is known one apb_clk edge after the bus is idle with a known address, reset or not, and the
  // response outputs are never unknown then
  assign setup_phase = apbw_psel & !apbw_penable;
  assign own_now     = (apbw_paddr[12] == inst_id);

  always_ff @(posedge clk) begin
    if (setup_phase | !apbw_psel) begin
      own_q <= own_now;
    end
  end

  // register bus
  // the bank sees an own setup phase, so that it can answer in the first access cycle, and then
  // the access phase until it answers
  assign reg_sel   = apbw_psel & (apbw_penable ? own_q : own_now);
  assign reg_write = apbw_pwrite;
  assign reg_addr  = apbw_paddr[11:0];
  assign reg_wdata = apbw_pwdata;

  // return multiplexer
  assign apbw_prdata  = own_q ? reg_rdata : apbe_prdata;
  assign apbw_pready  = own_q ? reg_ready : apbe_pready;
  assign apbw_pslverr = own_q ? reg_error : apbe_pslverr;

endmodule
