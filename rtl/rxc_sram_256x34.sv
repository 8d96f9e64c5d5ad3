// ==============================================================================
// rxc_sram_256x34.sv : action table macro wrapper
// ==============================================================================

module rxc_sram_256x34 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // Scan never reaches the array
  logic ce_gated;
  logic we_gated;

  assign ce_gated = chip_enable & ~scan_mode;
  assign we_gated = write_enable & ~scan_mode;

  fakeram7_256x34 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (we_gated),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ce_gated)
  );

endmodule
