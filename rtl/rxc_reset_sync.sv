// ==============================================================================
// rxc_reset_sync.sv : two-flop reset synchronizer with scan bypass
// ==============================================================================

module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Both edges of the reset pass through the two stages, so the output
  // changes only at clock edges and every flop behind it sees it together.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan bypass hands the tester the raw reset. It is built from kit cells
  // because a synthesized mux gains the consensus term (rst_n_in AND stage2),
  // which scan_mode = 0 does not cut.
  logic scan_mode_n;

  INVx1_ASAP7_75t_L u_mode_invert (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage2),
    .Y  (rst_n_out)
  );

endmodule
