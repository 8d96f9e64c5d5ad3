// ==============================================================================
// reset_x_tb.sv : four-state reset check of the control outputs
// ==============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real       CORE_PERIOD   = 1.25;
  localparam real       HCLK_PERIOD   = 2.5;
  localparam int        CORE_RELEASE  = 2;
  localparam int        HCLK_RELEASE  = 1;
`ifdef RESET_X_ID_VALUE
  localparam bit [31:0] ID_VALUE      = `RESET_X_ID_VALUE;
`else
  localparam bit [31:0] ID_VALUE      = 32'h5258_0408;
`endif

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  // Data inputs stay unknown throughout, so that only the resets and the
  // handshakes can give the control outputs a value.
  logic         core_clk      = 1'b0;
  logic         hclk          = 1'b0;
  logic         core_rst_n    = 1'bx;
  logic         hrst_n        = 1'bx;
  logic [255:0] s_axis_tdata  = 'x;
  logic [31:0]  s_axis_tkeep  = 'x;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast  = 1'bx;
  logic [23:0]  s_axis_tuser  = 'x;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [15:0]  ahb_haddr     = 'x;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'bx;
  logic [2:0]   ahb_hsize     = 'x;
  logic [31:0]  ahb_hwdata    = 'x;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [15:0]  scan_in       = 'x;
  wire  [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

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
  // Clocks
  // ---------------------------------------------------------------------------
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------
  // Each domain is checked from the first cycle after its reset ends: the
  // core domain from its second rising edge after core_rst_n rises, and the
  // hclk domain from its first edge after hrst_n rises.
  int  failures     = 0;
  int  core_checked = 0;
  int  hclk_checked = 0;
  int  core_edge    = 0;
  int  hclk_edge    = 0;
  bit  core_watch   = 1'b0;
  bit  hclk_watch   = 1'b0;

  // Error report
  function automatic void report_x(string name, logic [63:0] value);
    failures++;
    if (failures <= 20)
      $error("X CHECK: %s is %0h at %0.3f ns", name, value, $realtime);
  endfunction

  // Core domain outputs
  always @(posedge core_clk or negedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_edge = 0;
    end else if (core_clk) begin
      core_edge++;
      if (core_edge >= CORE_RELEASE)
        core_watch = 1'b1;
    end
    if (core_watch) begin
      core_checked++;
      if ($isunknown(s_axis_tready))
        report_x("s_axis_tready", 64'(s_axis_tready));
      if ($isunknown(m_axis_tvalid))
        report_x("m_axis_tvalid", 64'(m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        report_x("m_axis_tdata with m_axis_tvalid high", m_axis_tdata);
    end
  end

  // Register port outputs
  always @(posedge hclk or negedge hclk) begin
    if (hrst_n !== 1'b1) begin
      hclk_edge = 0;
    end else if (hclk) begin
      hclk_edge++;
      if (hclk_edge >= HCLK_RELEASE)
        hclk_watch = 1'b1;
    end
    if (hclk_watch) begin
      hclk_checked++;
      if ($isunknown(ahb_hreadyout))
        report_x("ahb_hreadyout", 64'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        report_x("ahb_hresp", 64'(ahb_hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite read
  // ---------------------------------------------------------------------------
  task automatic read_id(string when);
    int waited;

    // Address phase of ID read
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 16'h0000;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);

    // Idle bus, then response
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 20);

    // Response check
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE) begin
      failures++;
      $error("ID read %s: hreadyout %b hresp %b hrdata %h, expected OKAY %h", when, ahb_hreadyout, ahb_hresp,
             ahb_hrdata, ID_VALUE);
    end else begin
      $display("ID read %s: %h", when, ahb_hrdata);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    // Both resets, unknown start
    #3.0;
    core_rst_n = 1'b0;
    hrst_n     = 1'b0;
    #(8 * HCLK_PERIOD);
    core_rst_n = 1'b1;

    // hrst_n is released just after an hclk edge, as AHB-Lite requires.
    @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    repeat (20)
      @(posedge core_clk);
    read_id("after both resets");
    repeat (8)
      @(posedge hclk);

    // Core reset alone
    #0.3;
    core_rst_n = 1'b0;
    core_watch = 1'b0;
    #(6 * HCLK_PERIOD);
    core_rst_n = 1'b1;
    repeat (20)
      @(posedge core_clk);
    read_id("after a core reset");

    // Register port reset alone
    #0.3;
    hrst_n     = 1'b0;
    hclk_watch = 1'b0;
    #(6 * HCLK_PERIOD);
    @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
    repeat (8)
      @(posedge hclk);
    read_id("after a register port reset");
    repeat (20)
      @(posedge core_clk);

    // Samples and verdict
    if (core_checked == 0 || hclk_checked == 0) begin
      failures++;
      $error("no cycle was checked");
    end
    if (failures == 0)
      $display("RESET-X PASS: %0d core_clk and %0d hclk samples, no unknown control output", core_checked,
               hclk_checked);
    else
      $error("RESET-X FAIL: %0d findings", failures);
    $finish;
  end

  // Run time limit
  initial begin
    #5000;
    $error("RESET-X FAIL: watchdog");
    $finish;
  end

endmodule
