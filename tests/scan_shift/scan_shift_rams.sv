// ==============================================================================
// scan_shift_rams.sv : macro models that flag enables in and after shift
// ==============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = 'x;

  // Enables during shift
  always @(ce_in or we_in or posedge clk)
    if (scan_shift_tb.shifting && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      scan_shift_tb.failures++;
      $error("MACRO CHECK: %m has ce_in %b we_in %b during shift", ce_in, we_in);
    end

  // Writes after scan exit
  bit write_seen = 1'b0;

  always @(we_in or posedge clk)
    if (scan_shift_tb.exited && we_in !== 1'b0 && !write_seen) begin
      write_seen = 1'b1;
      scan_shift_tb.failures++;
      $error("EXIT CHECK: %m write enable we_in %b (ce_in %b) at %0.1f ns, after scan_mode fell", we_in, ce_in,
             $realtime);
    end

endmodule

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = 'x;

  // Enables during shift
  always @(ce_in or we_in or posedge clk)
    if (scan_shift_tb.shifting && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      scan_shift_tb.failures++;
      $error("MACRO CHECK: %m has ce_in %b we_in %b during shift", ce_in, we_in);
    end

  // Writes after scan exit
  bit write_seen = 1'b0;

  always @(we_in or posedge clk)
    if (scan_shift_tb.exited && we_in !== 1'b0 && !write_seen) begin
      write_seen = 1'b1;
      scan_shift_tb.failures++;
      $error("EXIT CHECK: %m write enable we_in %b (ce_in %b) at %0.1f ns, after scan_mode fell", we_in, ce_in,
             $realtime);
    end

endmodule
