module slc_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  // open while the clock is low, so the next instance captures half a cycle later
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
