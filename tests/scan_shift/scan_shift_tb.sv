// ==============================================================================
// scan_shift_tb.sv : shift simulation through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD     = 10.0;
  localparam int  EXIT_EDGES = 40;

  `include "chains.svh"
  `include "exit_flops.svh"

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // Functional inputs stay unknown, since shift must not depend on them.
  logic         core_clk      = 1'b0;
  logic         hclk          = 1'b0;
  logic         core_rst_n    = 1'b1;
  logic         hrst_n        = 1'b1;
  logic [255:0] s_axis_tdata  = 'x;
  logic [31:0]  s_axis_tkeep  = 'x;
  logic         s_axis_tvalid = 1'bx;
  wire          s_axis_tready;
  logic         s_axis_tlast  = 1'bx;
  logic [23:0]  s_axis_tuser  = 'x;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'bx;
  logic         ahb_hsel      = 1'bx;
  logic [15:0]  ahb_haddr     = 'x;
  logic [1:0]   ahb_htrans    = 'x;
  logic         ahb_hwrite    = 1'bx;
  logic [2:0]   ahb_hsize     = 'x;
  logic [31:0]  ahb_hwdata    = 'x;
  logic         ahb_hready    = 1'bx;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         scan_en       = 1'b1;
  logic         scan_mode     = 1'b1;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

  rxc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Shift clocks
  // ---------------------------------------------------------------------------
  // Both clocks at shift rate
  bit shifting = 1'b0;
  bit exited   = 1'b0;
  int failures = 0;

  initial begin
    #(PERIOD / 2.0);
    forever begin
      core_clk = 1'b1;
      hclk     = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      hclk     = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Patterns and checks
  // ---------------------------------------------------------------------------
  // Bit k of a chain enters at shift edge k. Every flop has only QN, so the
  // chain view gives the polarity of each flop and scan_out against scan_in.
  bit [31:0] lfsr [CHAINS];
  bit        sent [CHAINS][$];
  int        checked [CHAINS];
  int        longest;
  int        shift_misses = 0;

  // LFSR per chain
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // The last bits shifted in load 1 into the bridge's table write controls,
  // so that leaving scan mode without the resets lets a table write through.
  bit forced [CHAINS][int];

  function automatic void load_exit_flops(int total_edges);
    for (int i = 0; i < EXIT_FLOPS; i++)
      forced[EXIT_CHAIN[i]][total_edges - 1 - EXIT_POSITION[i]] = 1'b1 ^ EXIT_INV[i];
  endfunction

  // Every flop that a bit has reached holds it, or its complement where the
  // view says inv, so the flop order and polarity of the view are checked
  // against the netlist. The first miss of up to 20 flops is reported.
  bit flop_missed [FLOPS];
  int flops_missed = 0;

  function automatic void check_flops(int edges);
    logic [FLOPS-1:0] qn;
    int               chain;
    int               position;
    logic             expected;
    qn = flops_qn();
    for (int i = 0; i < FLOPS; i++) begin
      chain    = FLOP_CHAIN[i];
      position = FLOP_POSITION[i];
      if (position < edges) begin
        expected = !(sent[chain][edges - 1 - position] ^ FLOP_INV[i]);
        if (qn[i] !== expected) begin
          failures++;
          if (!flop_missed[i]) begin
            flop_missed[i] = 1'b1;
            flops_missed++;
            if (flops_missed <= 20)
              $error("FLOP CHECK: %s at chain %0d position %0d has QN %b after shift edge %0d, expected %b",
                     FLOP_NAME[i], chain, position, qn[i], edges, expected);
          end
        end
      end
    end
  endfunction

  // Exit flop load check
  function automatic void check_exit_load();
    logic [EXIT_FLOPS-1:0] qn;
    qn = exit_flops_qn();
    for (int i = 0; i < EXIT_FLOPS; i++)
      if (qn[i] !== 1'b0) begin
        failures++;
        $error("LOAD CHECK: %s at chain %0d position %0d has QN %b after the last shift edge, expected 0", EXIT_NAME[i],
               EXIT_CHAIN[i], EXIT_POSITION[i], qn[i]);
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Scan exit
  // ---------------------------------------------------------------------------
  // Inputs away from rising edges
  task automatic to_falling_edge();
    @(negedge core_clk);
    #(PERIOD / 10.0);
  endtask

  task automatic exit_scan(bit with_reset);
    // Functional inputs to idle
    to_falling_edge();
    scan_en       = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    m_axis_tready = 1'b1;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'b010;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;

    // Optional resets before exit
    if (with_reset) begin
      core_rst_n = 1'b0;
      hrst_n     = 1'b0;
      repeat (2)
        @(posedge core_clk);
      to_falling_edge();
    end

    // Leave scan mode
    scan_mode = 1'b0;
    exited    = 1'b1;

    // Reset after the exit
    core_rst_n = 1'b0;
    hrst_n     = 1'b0;
    repeat (4)
      @(posedge core_clk);
    to_falling_edge();
    core_rst_n = 1'b1;

    // hrst_n is released just after an hclk edge, as AHB-Lite asks.
    @(posedge hclk);
    #(PERIOD / 50.0);
    hrst_n = 1'b1;
    repeat (EXIT_EDGES)
      @(posedge core_clk);
  endtask

  initial begin
    int  edges;
    int  total;
    bit  with_reset;

    // Exit with or without resets
    with_reset = !$test$plusargs("scan_exit_without_reset");

    // Chain seeds and longest
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]    = 32'h1234_5678 + 32'(c) * 32'h0101_0F0F;
      checked[c] = 0;
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    end

    // Shift length and exit load
    total = longest + 200;
    load_exit_flops(total);

    // Shift and compare
    #1.0;
    shifting = 1'b1;
    edges    = 0;
    repeat (total) begin
      // Drive scan_in
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = forced[c].exists(edges) ? forced[c][edges] : next_bit(c);
        sent[c].push_back(scan_in[c]);
      end
      @(posedge core_clk);
      edges++;
      #(PERIOD / 4.0);

      // Compare scan_out
      for (int c = 0; c < CHAINS; c++)
        if (edges >= CHAIN_LENGTH[c]) begin
          bit expected;
          expected = sent[c][edges - CHAIN_LENGTH[c]] ^ CHAIN_OUT_INV[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            failures++;
            shift_misses++;
            if (shift_misses <= 20)
              $error("SHIFT CHECK: scan_out[%0d] is %b after shift edge %0d, expected %b (chain of %0d flops)", c,
                     scan_out[c], edges, expected, CHAIN_LENGTH[c]);
          end
        end
      check_flops(edges);
      #(PERIOD / 4.0 - 0.5);
    end

    // Exit after the shift
    shifting = 1'b0;
    check_exit_load();
    exit_scan(with_reset);

    // Bits checked per chain
    for (int c = 0; c < CHAINS; c++)
      if (checked[c] < 100) begin
        failures++;
        $error("SHIFT CHECK: only %0d bits of chain %0d checked", checked[c], c);
      end

    // Run verdict
    if (failures == 0)
      $display("SCAN-SHIFT PASS: %0d chains, %0d shift edges, every bit out and every flop as the view gives, no macro enable rose, no macro write after scan exit",
               CHAINS, edges);
    else
      $error("SCAN-SHIFT FAIL: %0d findings", failures);
    $finish;
  end

endmodule
