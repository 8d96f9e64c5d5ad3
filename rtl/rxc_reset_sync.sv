// ==============================================================================
// rxc_reset_sync.sv : asynchronous-assert, synchronous-release reset
// ==============================================================================

module rxc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass keeps these asynchronous flops off the chains. It is built
  // from kit cells because a synthesized mux gains the consensus term
  // (rst_n_in AND stage2), which scan_mode = 0 does not cut.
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
