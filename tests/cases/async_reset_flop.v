// ==============================================================================
// async_reset_flop.v : netlist with one asynchronously cleared flop
// ==============================================================================

module async_reset_flop (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q_n
);

  wire tie_high;

  TIEHIx1_ASAP7_75t_L u_tie (
    .H (tie_high)
  );

  DFFASRHQNx1_ASAP7_75t_L u_flop (
    .CLK    (clk),
    .D      (d),
    .RESETN (rst_n),
    .SETN   (tie_high),
    .QN     (q_n)
  );

endmodule
