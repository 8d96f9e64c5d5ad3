// ==============================================================================
// rxc.sv : Wroxham-RXC header classifier top level
// ==============================================================================

module rxc #(
  parameter int ENGINES = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic port_rst_sync_n;
  logic hclk_rst_sync_n;
  logic hclk_rst_n;

  rxc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Own copy for the s_axis_tready and m_axis_tvalid gates, placed by the
  // ports and kept off the core reset tree. The two copies may take an edge
  // of core_rst_n a cycle apart, which the ports cannot show, since the core
  // reset holds their registers at a release and clears what they took in
  // around an assertion.
  rxc_reset_sync u_port_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (port_rst_sync_n)
  );

  rxc_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hclk_rst_sync_n)
  );

  // hrst_n is released synchronously to hclk and timed as an AHB-Lite input,
  // so its release bypasses the two stages. Assertion still takes them.
  assign hclk_rst_n = hclk_rst_sync_n | hrst_n;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Tied off until scan stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = 16'd0;

  // ---------------------------------------------------------------------------
  // Header path
  // ---------------------------------------------------------------------------
  // Ingress
  logic               any_enable;
  logic [ENGINES-1:0] engine_enable;

  logic               beat_valid;
  logic               beat_ready;
  logic [255:0]       beat_data;
  logic [31:0]        beat_keep;
  logic               beat_last;
  logic [22:0]        beat_user;
  logic               beat_first;
  logic               beat_dropped;
  logic               event_header;
  logic               event_first;
  logic               event_dropped;
  logic               event_offset_error;

  assign any_enable = engine_enable != '0;

  rxc_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .port_rst_n         (port_rst_sync_n),
    .any_enable         (any_enable),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tkeep       (s_axis_tkeep),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_user          (beat_user),
    .beat_first         (beat_first),
    .beat_dropped       (beat_dropped),
    .event_header       (event_header),
    .event_first        (event_first),
    .event_dropped      (event_dropped),
    .event_offset_error (event_offset_error)
  );

  // Window aligner
  logic         chunk_valid;
  logic         chunk_ready;
  logic [1:0]   chunk_index;
  logic [127:0] chunk_data;
  logic         chunk_short;
  logic [3:0]   chunk_group;
  logic [11:0]  chunk_tag;
  logic         chunk_offset_error;

  rxc_aligner u_aligner (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_keep          (beat_keep),
    .beat_last          (beat_last),
    .beat_user          (beat_user),
    .beat_first         (beat_first),
    .beat_dropped       (beat_dropped),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_index        (chunk_index),
    .chunk_data         (chunk_data),
    .chunk_short        (chunk_short),
    .chunk_group        (chunk_group),
    .chunk_tag          (chunk_tag),
    .chunk_offset_error (chunk_offset_error)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  logic [ENGINES-1:0] table_busy;
  logic [ENGINES-1:0] credit_return;
  logic [ENGINES-1:0] result_valid;
  logic               retire;
  logic [ENGINES-1:0] bc_select;
  logic [1:0]         bc_chunk;
  logic [127:0]       bc_data;
  logic               bc_short;
  logic [4:0]         bc_slot;
  logic [3:0]         bc_group;
  logic               alloc_valid;
  logic [11:0]        alloc_tag;
  logic               alloc_offset_error;
  logic [ENGINES-1:0] drained;

  rxc_dispatch #(
    .ENGINES (ENGINES)
  ) u_dispatch (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .engine_enable      (engine_enable),
    .table_busy         (table_busy),
    .credit_return      (credit_return),
    .result_pending     (result_valid),
    .retire             (retire),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_index        (chunk_index),
    .chunk_data         (chunk_data),
    .chunk_short        (chunk_short),
    .chunk_group        (chunk_group),
    .chunk_tag          (chunk_tag),
    .chunk_offset_error (chunk_offset_error),
    .bc_select          (bc_select),
    .bc_chunk           (bc_chunk),
    .bc_data            (bc_data),
    .bc_short           (bc_short),
    .bc_slot            (bc_slot),
    .bc_group           (bc_group),
    .alloc_valid        (alloc_valid),
    .alloc_tag          (alloc_tag),
    .alloc_offset_error (alloc_offset_error),
    .drained            (drained)
  );

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------
  // Engine results
  logic [ENGINES-1:0]       result_grant;
  logic [ENGINES-1:0][4:0]  result_slot;
  logic [ENGINES-1:0][5:0]  result_count;
  logic [ENGINES-1:0][8:0]  result_first;
  logic [ENGINES-1:0]       result_short;
  logic [ENGINES-1:0]       result_cut;
  logic [ENGINES-1:0]       result_nomatch;

  // Table port
  logic                     table_valid;
  logic [ENGINES-1:0]       table_engine;
  logic                     table_write;
  logic [8:0]               table_address;
  logic                     table_half;
  logic [63:0]              table_write_data;
  logic [ENGINES-1:0][31:0] table_read_data;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    rxc_engine u_engine (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .bc_select        (bc_select[k]),
      .bc_chunk         (bc_chunk),
      .bc_data          (bc_data),
      .bc_short         (bc_short),
      .bc_slot          (bc_slot),
      .bc_group         (bc_group),
      .credit_return    (credit_return[k]),
      .result_valid     (result_valid[k]),
      .result_grant     (result_grant[k]),
      .result_slot      (result_slot[k]),
      .result_count     (result_count[k]),
      .result_first     (result_first[k]),
      .result_short     (result_short[k]),
      .result_cut       (result_cut[k]),
      .result_nomatch   (result_nomatch[k]),
      .table_select     (table_valid & table_engine[k]),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_half       (table_half),
      .table_write_data (table_write_data),
      .table_read_data  (table_read_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer and action lookup
  // ---------------------------------------------------------------------------
  // Reorder buffer
  logic        head_valid;
  logic [11:0] head_tag;
  logic [3:0]  head_group;
  logic [5:0]  head_count;
  logic [8:0]  head_first;
  logic [2:0]  head_status;
  logic        head_nomatch;
  logic        offset_nomatch;

  rxc_rob #(
    .ENGINES (ENGINES)
  ) u_rob (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .alloc_valid        (alloc_valid),
    .alloc_slot         (bc_slot),
    .alloc_group        (bc_group),
    .alloc_tag          (alloc_tag),
    .alloc_offset_error (alloc_offset_error),
    .alloc_nomatch      (offset_nomatch),
    .result_valid       (result_valid),
    .result_grant       (result_grant),
    .result_slot        (result_slot),
    .result_count       (result_count),
    .result_first       (result_first),
    .result_short       (result_short),
    .result_cut         (result_cut),
    .result_nomatch     (result_nomatch),
    .head_valid         (head_valid),
    .head_retire        (retire),
    .head_tag           (head_tag),
    .head_group         (head_group),
    .head_count         (head_count),
    .head_first         (head_first),
    .head_status        (head_status),
    .head_nomatch       (head_nomatch)
  );

  // Action lookup
  logic        action_request;
  logic        action_grant;
  logic        action_write;
  logic [8:0]  action_address;
  logic [33:0] action_write_data;
  logic        action_read_valid;
  logic [33:0] action_read_data;
  logic        event_result;
  logic        event_cut;

  rxc_lookup u_lookup (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .port_rst_n       (port_rst_sync_n),
    .scan_mode        (scan_mode),
    .head_valid       (head_valid),
    .head_retire      (retire),
    .head_tag         (head_tag),
    .head_group       (head_group),
    .head_count       (head_count),
    .head_first       (head_first),
    .head_status      (head_status),
    .head_nomatch     (head_nomatch),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .table_request    (action_request),
    .table_grant      (action_grant),
    .table_write      (action_write),
    .table_address    (action_address),
    .table_write_data (action_write_data),
    .table_read_valid (action_read_valid),
    .table_read_data  (action_read_data),
    .event_result     (event_result),
    .event_cut        (event_cut)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  // AHB-Lite slave
  logic [ENGINES:0]   control;
  logic               request;
  logic [15:2]        request_address;
  logic               request_write;
  logic [31:0]        request_write_data;
  logic               ack;
  logic               ack_error;
  logic [31:0]        ack_read_data;
  logic               nomatch_retired;

  rxc_ahb #(
    .ENGINES (ENGINES)
  ) u_ahb (
    .hclk               (hclk),
    .rst_n              (hclk_rst_n),
    .rst_sync_n         (hclk_rst_sync_n),
    .core_rst_n         (core_rst_n),
    .scan_mode          (scan_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .control            (control),
    .core_drained       (drained),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .core_ack           (ack),
    .core_ack_error     (ack_error),
    .core_ack_read_data (ack_read_data),
    .core_retired       (nomatch_retired)
  );

  // Clock-domain bridge
  rxc_bridge #(
    .ENGINES (ENGINES)
  ) u_bridge (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .ack                (ack),
    .ack_error          (ack_error),
    .ack_read_data      (ack_read_data),
    .control            (control),
    .engine_enable      (engine_enable),
    .offset_nomatch     (offset_nomatch),
    .drained            (drained),
    .table_busy         (table_busy),
    .table_valid        (table_valid),
    .table_engine       (table_engine),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_half         (table_half),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .action_request     (action_request),
    .action_grant       (action_grant),
    .action_write       (action_write),
    .action_address     (action_address),
    .action_write_data  (action_write_data),
    .action_read_valid  (action_read_valid),
    .action_read_data   (action_read_data),
    .event_header       (event_header),
    .event_first        (event_first),
    .event_result       (event_result),
    .event_dropped      (event_dropped),
    .event_offset_error (event_offset_error),
    .event_cut          (event_cut),
    .nomatch_retired    (nomatch_retired)
  );

endmodule
