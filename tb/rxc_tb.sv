// ==============================================================================
// rxc_tb.sv : top-level self-checking testbench
// ==============================================================================

`timescale 1ns/1ps

module rxc_tb;

  import rxc_model_pkg::*;
  import rxc_rules_pkg::*;

  localparam int        ENGINES     = 8;
  localparam bit [31:0] ALL_ENGINES = (32'd1 << ENGINES) - 32'd1;
  localparam bit [31:0] ID_VALUE    = 32'h5258_0400 | ENGINES;
  localparam bit [31:0] OFFSET_SET  = 32'h0001_0000;
  localparam bit [31:0] RETIRED     = 32'h4000_0000;
  localparam bit [31:0] CORE_READY  = 32'h8000_0000;

  localparam bit [15:0] ADDR_ID            = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL       = 16'h0004;
  localparam bit [15:0] ADDR_STATUS        = 16'h0008;
  localparam bit [15:0] ADDR_HEADERS       = 16'h0010;
  localparam bit [15:0] ADDR_RESULTS       = 16'h0014;
  localparam bit [15:0] ADDR_DROPPED       = 16'h0018;
  localparam bit [15:0] ADDR_OFFSET_ERRORS = 16'h001C;
  localparam bit [15:0] ADDR_CUT_CHAINS    = 16'h0020;
  localparam bit [15:0] ACTION_BASE        = 16'h1000;
  localparam bit [15:0] ENGINE_BASE        = 16'h4000;

  localparam int OKAY      = 0;
  localparam int ERROR     = 1;
  localparam int DISCARDED = 2;
  localparam int NO_DATA   = 3;

  // Responses across a reset
  localparam int OKAY_OR_DISCARDED = -2;
  localparam int ERROR_OR_OKAY     = -3;

  // Transfers presented in reset
  localparam int RELEASE_NONE  = 0;
  localparam int RELEASE_HCLK  = 1;
  localparam int RELEASE_EARLY = 2;

  // Input change after the edge
  localparam real DRIVE_SKEW = 0.1;

  // Counter lag in core_clk cycles
  localparam int COUNTER_LAG = 16;

  // Cycles until s_axis_tready closes
  localparam int TREADY_BOUND = 8;

  // Reset synchronizer edges
  localparam int SYNC_EDGES = 2;

  // Shortest reset pulse in cycles
  localparam int RESET_CYCLES = 4;

  // Output change window
  localparam real EDGE_WINDOW = 0.05;

  // Time of an absent event
  localparam realtime NEVER = 1.0e15;

  // Latency bound and CONTROL settling
  localparam int LATENCY_BOUND  = 64;
  localparam int CONTROL_SETTLE = 20;

  // A result whose window is scanned leaves within this many cycles of the
  // result before it. The retire path takes three.
  localparam int FOLLOW_CYCLES  = 8;

  // The bound on headers in flight is 32 reorder slots, two results in the
  // output buffer and five headers ahead of dispatch, held in a 6-bit count.
  localparam int IN_FLIGHT_BOUND = 39;
  localparam int COUNT_BITS      = 6;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         hclk          = 1'b0;
  logic         hrst_n        = 1'b0;
  logic [255:0] s_axis_tdata  = '0;
  logic [31:0]  s_axis_tkeep  = '0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic [23:0]  s_axis_tuser  = '0;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [15:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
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
  // Run state
  // ---------------------------------------------------------------------------
  string     test_name      = "workload";
  int        seed           = 1;
  real       core_period_ns = 1.25;
  real       hclk_period_ns = 2.501;
  int        errors         = 0;
  int        max_errors     = 8;
  bit        run_over       = 1'b0;
  longint    cycle          = 0;

  // Largest count of headers in flight. Bad-input runs lower the bound or
  // the count width.
  int        in_flight_most  = 0;
  longint    in_flight_cycle = 0;
  int        in_flight_bound = IN_FLIGHT_BOUND;
  int        count_bits      = COUNT_BITS;

  // Random streams by purpose
  rxc_random rng_test       = new(1);
  rxc_random rng_traffic    = new(1001);
  rxc_random rng_drive      = new(2001);
  rxc_random rng_ready      = new(3001);
  rxc_random rng_bus        = new(4001);

  // Running and incoming rule sets
  rxc_ruleset rules;
  rxc_model   model_now;
  rxc_model   model_next;
  bit         roll_started  = 1'b0;
  bit         roll_done     = 1'b0;
  int         roll_old_seen = 0;
  int         roll_new_seen = 0;
  int         roll_new_numbers [$];

  // CONTROL copy and port model
  bit [31:0]     control_shadow     = '0;
  realtime       control_zero_at    = 0;
  realtime       control_written_at = 0;
  bit            offset_set_shadow  = 1'b0;
  bit            offset_set_known   = 1'b1;
  realtime       offset_set_at      = -NEVER;
  rxc_port_model port               = new();

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  bit         run_finish = 1'b0;

  // Mismatch report
  function automatic void fail(string message);
    if (run_over)
      return;
    errors++;
    $display("ERROR at %0.3f ns, test %s, seed %0d: %s", $realtime, test_name, seed, message);
  endfunction

  // Single exit with the verdict
  always @(errors or run_finish)
    if (!run_over && (run_finish || errors >= max_errors)) begin
      run_over = 1'b1;
      $display("in-flight headers: largest %0d at cycle %0d, bound %0d", in_flight_most, in_flight_cycle,
               in_flight_bound);
      $display("RETIRED: %0d STATUS reads with CORE_READY, %0d showing RETIRED, %0d while results of the set before the last change of CONTROL bit 16 were still to leave",
               port.reads_total, port.reads_set, port.reads_waiting);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d mismatches in test %s seed %0d", errors, test_name, seed);
        $error("testbench mismatches: %0d", errors);
      end
      $finish;
    end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // hclk starts at an odd offset and runs 1 ps slow, so its phase against
  // core_clk sweeps every value over a run.
  initial begin
    real high_ns;
    void'($value$plusargs("hclk_ns=%f", hclk_period_ns));
    high_ns = 1.250;
    #0.37;
    forever begin
      hclk = 1'b1;
      #(high_ns);
      hclk = 1'b0;
      #(hclk_period_ns - high_ns);
    end
  end

  // Cycle count
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Reset timing
  // ---------------------------------------------------------------------------
  // Each reset input reaches its domain through two flip-flops. Values sampled
  // at the first two edges after a fall are still normal, and values sampled
  // from the third edge on come from the reset. After core_rst_n rises, the
  // values sampled at the first two edges still come from the reset. While
  // scan_mode is 1 a domain is in reset exactly while its input is low.

  // Reset edge times
  realtime core_edge_at   = 0;
  realtime hclk_edge_at   = 0;
  realtime core_fall_at   = -NEVER;
  realtime core_rise_at   = NEVER;
  realtime core_drive_at  = -NEVER;
  realtime hrst_fall_at   = -NEVER;

  // Release times, NEVER in reset
  realtime core_out_at    = NEVER;
  realtime hclk_out_at    = NEVER;
  realtime core_out_prior = NEVER;
  realtime hclk_out_prior = NEVER;
  bit      core_flushed   = 1'b1;
  int      core_edges     = 0;
  int      hclk_edges     = 0;

  // Clock edge times
  always @(posedge core_clk)
    core_edge_at = $realtime;

  always @(posedge hclk)
    hclk_edge_at = $realtime;

  // Core reset edges
  always @(negedge core_rst_n) begin
    core_fall_at   = $realtime;
    core_out_prior = core_out_at;
    core_out_at    = NEVER;
    core_flushed   = 1'b0;
  end

  always @(posedge core_rst_n) begin
    core_rise_at = $realtime;
    if (scan_mode === 1'b1)
      core_out_at = $realtime;
  end

  // Core domain release
  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && core_out_at == NEVER && $realtime > core_rise_at + core_period_ns + 0.001)
      core_out_at = $realtime;

  // The register port leaves reset as hrst_n rises.
  always @(negedge hrst_n) begin
    hrst_fall_at   = $realtime;
    hclk_out_prior = hclk_out_at;
    hclk_out_at    = NEVER;
  end

  always @(posedge hrst_n)
    hclk_out_at = $realtime;

  // Reset state of each domain
  function automatic bit core_held();
    if (scan_mode === 1'b1)
      return core_rst_n !== 1'b1;
    if (core_rst_n !== 1'b1)
      return $realtime > core_fall_at + SYNC_EDGES * core_period_ns + 0.001;
    return $realtime <= core_rise_at + SYNC_EDGES * core_period_ns + 0.001;
  endfunction

  function automatic bit hclk_held();
    if (scan_mode === 1'b1)
      return hrst_n !== 1'b1;
    return hrst_n !== 1'b1 && $realtime > hrst_fall_at + SYNC_EDGES * hclk_period_ns + 0.001;
  endfunction

  // Register port entry edges
  function automatic int hclk_entry_edges();
    return (scan_mode === 1'b1) ? 0 : SYNC_EDGES;
  endfunction

  // Idle AHB-Lite outputs due
  function automatic bit hclk_idle_due();
    return hrst_n !== 1'b1 && $realtime > hrst_fall_at + (hclk_entry_edges() + 1) * hclk_period_ns + 0.001;
  endfunction

  // Edges since a given time
  function automatic int edges_since(realtime at, real period);
    return int'($floor(($realtime - at) / period)) + 1;
  endfunction

  // core_rst_n changes at least 0.1 ns away from a rising core_clk edge, so
  // that the synchronizer's edge count is defined.
  task automatic drive_core_reset(bit value);
    while ($realtime - core_edge_at < 0.1 || core_edge_at + core_period_ns - $realtime < 0.1)
      #0.05;
    core_drive_at = $realtime;
    core_rst_n    = value;
  endtask

  // Stimulus check of reset width
  function automatic void check_pulse(string name, realtime fall_at);
    real shortest;
    shortest = RESET_CYCLES * ((core_period_ns > hclk_period_ns) ? core_period_ns : hclk_period_ns);
    if ($realtime - fall_at < shortest - 0.001)
      fail($sformatf("%s was low for %0.3f ns, under %0d cycles of both clocks (%0.3f ns)", name, $realtime - fall_at,
                     RESET_CYCLES, shortest));
  endfunction

  always @(posedge core_rst_n)
    check_pulse("core_rst_n", core_fall_at);

  always @(posedge hrst_n)
    check_pulse("hrst_n", hrst_fall_at);

  // Outputs of each domain change only right after a rising edge of its own
  // clock. In scan mode core_rst_n acts on s_axis_tready and m_axis_tvalid
  // directly, so they may also change with it.
  always @(s_axis_tready or m_axis_tvalid)
    if (core_edges > 4 && $realtime - core_edge_at > EDGE_WINDOW &&
        !(scan_mode === 1'b1 && $realtime - core_drive_at <= EDGE_WINDOW))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b changed %0.3f ns after a rising core_clk edge", s_axis_tready,
                     m_axis_tvalid, $realtime - core_edge_at));

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (hclk_edges > 4 && $realtime - hclk_edge_at > EDGE_WINDOW)
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b ahb_hrdata %08h changed %0.3f ns after a rising hclk edge",
                     ahb_hreadyout, ahb_hresp, ahb_hrdata, $realtime - hclk_edge_at));

  // ---------------------------------------------------------------------------
  // Counter bookkeeping
  // ---------------------------------------------------------------------------
  typedef struct packed {
    int unsigned headers;
    int unsigned results;
    int unsigned dropped;
    int unsigned offset_last;
    int unsigned offset_results;
    int unsigned cut_results;
  } counts_t;

  // Counts at the port
  counts_t counts = '0;
  counts_t history [256];

  // Last 256 cycles of counts
  initial
    foreach (history[i])
      history[i] = '0;

  always @(posedge core_clk)
    history[cycle % 256] = counts;

  // ---------------------------------------------------------------------------
  // Header driver
  // ---------------------------------------------------------------------------
  // The parser knows nothing of a core reset, so a header cut by one is sent
  // to its end. driver_hold stops a header before its beat hold_beat.
  rxc_packet send_q [$];
  bit        driver_busy = 1'b0;
  bit        driver_hold = 1'b0;
  int        driver_beat = 0;

  // Idle stream with noise
  function automatic bit [255:0] noise256();
    return {rng_drive.next(), rng_drive.next(), rng_drive.next(), rng_drive.next()};
  endfunction

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = noise256();
    s_axis_tkeep  = rng_drive.word();
    s_axis_tlast  = rng_drive.chance(50);
    s_axis_tuser  = 24'(rng_drive.word());
  endtask

  // One beat of a header
  task automatic drive_beat(rxc_packet packet, int beat);
    bit last;
    last = (beat == packet.beats - 1);
    s_axis_tvalid = 1'b1;
    s_axis_tdata  = packet.beat_data(beat);
    s_axis_tlast  = last;
    s_axis_tkeep  = last ? packet.last_keep : rng_drive.word();
    s_axis_tuser  = (beat == 0) ? packet.sideband : {1'b0, 23'(rng_drive.word())};
  endtask

  initial begin : header_driver
    rxc_packet packet;
    int        beat;
    int        idle_left;
    bit        accepted;
    bit        holding;

    packet    = null;
    beat      = 0;
    idle_left = 0;
    forever begin
      // Handshake at the edge
      @(posedge core_clk);
      accepted = s_axis_tvalid && s_axis_tready === 1'b1 && !core_held();
      holding  = s_axis_tvalid && !accepted;
      #(DRIVE_SKEW);
      if (accepted) begin
        beat++;
        if (beat == packet.beats)
          packet = null;
        else
          idle_left = rng_drive.chance(packet.gap_percent) ? rng_drive.range(1, packet.gap_longest) : 0;
      end

      // Next beat, gap or idle
      if (!holding) begin
        if (packet == null && send_q.size() > 0) begin
          packet    = send_q.pop_front();
          beat      = 0;
          idle_left = packet.idle_before;
        end
        if (packet == null) begin
          drive_idle();
        end else if (idle_left > 0) begin
          idle_left--;
          drive_idle();
        end else if (driver_hold && beat == packet.hold_beat) begin
          drive_idle();
        end else begin
          drive_beat(packet, beat);
        end
      end

      // Driver state for tests
      driver_busy = (packet != null);
      driver_beat = beat;
    end
  end

  // ---------------------------------------------------------------------------
  // Header monitor and expected results
  // ---------------------------------------------------------------------------
  // An offset-error result takes its no-match set from CONTROL bit 16, so both
  // are worked out and the check picks one when the result leaves.
  typedef struct {
    bit [63:0] old_result;
    bit [63:0] new_result;
    bit [63:0] other_set_result;
    bit        offset_set;
    bit        offset_error;
    bit        new_only;
    bit        ready;
    realtime   first_at;
    longint    accepted;
    int        number;
    int        hops;
  } expected_t;

  // Expected results and open header
  expected_t expected_q [$];
  int        in_beats          = 0;
  header_t   in_header;
  bit [23:0] in_sideband;
  bit        in_new_only;
  int        header_number     = 0;

  // Last transfer or core reset
  longint    prior_gone        = 0;

  // A result may leave before the last beat of its header once the window
  // is complete, so each header is entered at its first beat and its result
  // is worked out as soon as the window is known. A beat that arrives while
  // no header is open and without the first-beat flag is dropped.
  function automatic void take_beat();
    expected_t fresh;
    int        received;
    int        offset;
    int        tail;

    // First beat opens a header
    if (in_beats == 0) begin
      if (!s_axis_tuser[23]) begin
        counts.dropped++;
        return;
      end
      in_sideband = s_axis_tuser;
      in_new_only = roll_done;
      foreach (in_header[i])
        in_header[i] = 8'h00;
      fresh.ready    = 1'b0;
      fresh.new_only = in_new_only;
      fresh.number   = header_number++;
      fresh.hops     = 0;
      void'(port.first_beat($realtime));
      fresh.first_at = $realtime;
      fresh.accepted = cycle;
      expected_q.push_back(fresh);
    end

    // Bytes of four beats
    if (in_beats < 4) begin
      for (int j = 0; j < 32; j++)
        in_header[32 * in_beats + j] = s_axis_tdata[8 * j +: 8];
    end else begin
      counts.dropped++;
    end
    in_beats++;

    // Result once the window completes
    tail     = expected_q.size() - 1;
    offset   = in_sideband[22:16];
    received = s_axis_tlast ? header_length(in_beats, s_axis_tkeep) : ((in_beats >= 4) ? HEADER_BYTES : 32 * in_beats);
    if (!expected_q[tail].ready && (s_axis_tlast || offset > MAX_OFFSET || offset + WINDOW <= received)) begin
      expected_q[tail].offset_set       = offset_set_shadow;
      expected_q[tail].offset_error     = offset > MAX_OFFSET;
      expected_q[tail].old_result       = model_now.classify(in_header, received, in_sideband, offset_set_shadow);
      expected_q[tail].other_set_result = model_now.classify(in_header, received, in_sideband, !offset_set_shadow);
      expected_q[tail].new_result       = (model_next != null) ?
                                          model_next.classify(in_header, received, in_sideband, offset_set_shadow) :
                                          expected_q[tail].old_result;
      expected_q[tail].hops             = (offset > MAX_OFFSET) ? 0 :
                                          model_now.hop_count(in_header, received, in_sideband);
      expected_q[tail].ready            = 1'b1;
    end

    // Last beat of the header
    if (s_axis_tlast) begin
      expected_q[tail].accepted = cycle;
      counts.headers++;
      if (offset > MAX_OFFSET)
        counts.offset_last++;
      in_beats = 0;
    end
  endfunction

  // Core domain enters reset
  function automatic void core_enter_reset();
    if (core_flushed)
      return;
    core_flushed = 1'b1;
    in_beats     = 0;
    expected_q.delete();
    port.core_reset($realtime);
    counts     = '0;
    prior_gone = cycle;
    foreach (history[i])
      history[i] = '0;
  endfunction

  // Input port checks
  always @(posedge core_clk) begin
    core_edges++;
    if (core_held()) begin
      core_enter_reset();
      if (core_edges > 4 && s_axis_tready !== 1'b0) begin
        if (core_rst_n !== 1'b1)
          fail($sformatf("s_axis_tready is high at rising core_clk edge %0d after core_rst_n fell",
                         edges_since(core_fall_at, core_period_ns)));
        else
          fail($sformatf("s_axis_tready is high at rising core_clk edge %0d after core_rst_n rose",
                         edges_since(core_rise_at, core_period_ns)));
      end
    end else begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (control_shadow == 0 && $realtime - control_zero_at > TREADY_BOUND * core_period_ns && s_axis_tready === 1'b1)
        fail($sformatf("s_axis_tready is high %0.3f ns after CONTROL left no engine enabled", $realtime - control_zero_at));
      if (s_axis_tvalid && s_axis_tready === 1'b1)
        take_beat();
    end
  end

  // ---------------------------------------------------------------------------
  // Result sink and checker
  // ---------------------------------------------------------------------------
  int        ready_percent   = 100;
  int        stall_per_mille = 0;
  int        stall_longest   = 1;
  int        ready_hold      = 0;
  bit        out_waiting     = 1'b0;
  bit [63:0] out_held;
  bit        out_valid_seen  = 1'b0;
  longint    result_cycles [$];
  int        out_silent      = 0;
  longint    ready_low_cycle = 0;

  // Latency of a followed header
  int        latency_header  = -1;
  longint    latency_seen    = -1;
  longint    latency_behind  = -1;
  bit        latency_bounded = 1'b0;

  // Latency bound check
  bit        latency_checked = 1'b0;
  longint    worst_latency   = 0;
  int        bounded_results = 0;

  // Results watched by tests
  bit        watch_list [int];
  bit [63:0] watched [int];

  // m_axis_tready pattern
  always @(posedge core_clk) begin
    if (ready_hold > 0) begin
      ready_hold--;
    end else if (rng_ready.below(1000) < stall_per_mille) begin
      m_axis_tready <= 1'b0;
      ready_hold = rng_ready.range(1, stall_longest);
    end else begin
      m_axis_tready <= rng_ready.chance(ready_percent);
    end
  end

  // A CONTROL write that changes bit 16 applies to offset-error headers whose
  // first beat comes more than eight cycles after it completes.
  function automatic bit offset_result_good(expected_t expected, bit [63:0] seen);
    bit either;
    either = !offset_set_known || offset_set_at >= expected.first_at - 8.0 * core_period_ns - 0.001;
    if (either)
      return seen == expected.old_result || seen == expected.other_set_result;
    if (offset_set_shadow == expected.offset_set)
      return seen == expected.old_result;
    return seen == expected.other_set_result;
  endfunction

  // The bound covers a header with no default hop whose earlier results have
  // all been transferred by its last beat, with m_axis_tready high since then
  // and CONTROL unchanged for CONTROL_SETTLE cycles before its first beat, so
  // that an enabled engine is idle. Latency is counted to the edge before the
  // transfer, after which m_axis_tvalid rose.
  function automatic void check_latency(expected_t expected);
    longint latency;
    bit     bounded;

    latency = cycle - 1 - expected.accepted;
    bounded = !expected.offset_error && expected.hops == 0 && prior_gone <= expected.accepted &&
              ready_low_cycle <= expected.accepted && control_shadow != 0 &&
              control_written_at < expected.first_at - CONTROL_SETTLE * core_period_ns;

    // Followed header
    if (expected.number == latency_header) begin
      latency_seen    = latency;
      latency_behind  = cycle - 1 - prior_gone;
      latency_bounded = bounded;
    end

    // Bound check
    if (!latency_checked || !bounded)
      return;
    bounded_results++;
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > LATENCY_BOUND)
      fail($sformatf("latency: result of header %0d rose %0d cycles after its last beat, above %0d", expected.number,
                     latency, LATENCY_BOUND));
  endfunction

  function automatic void check_result();
    expected_t expected;
    bit [63:0] seen;
    bit        good;
    int        taken;
    string     early;

    // Next expected result
    seen = m_axis_tdata;
    if ($isunknown(m_axis_tdata))
      fail("m_axis_tdata is unknown while m_axis_tvalid is high");
    if (expected_q.size() == 0) begin
      fail($sformatf("unexpected result: %s", result_text(seen)));
      return;
    end
    expected = expected_q.pop_front();
    if (!expected.ready) begin
      fail($sformatf("result of header %0d left before its window was received: %s", expected.number,
                     result_text(seen)));
      return;
    end

    // Old or new rule set
    if (expected.offset_error) begin
      good = offset_result_good(expected, seen);
    end else if (!roll_started) begin
      good = (seen == expected.old_result);
    end else if (expected.new_only) begin
      good = (seen == expected.new_result);
    end else begin
      good = (seen == expected.old_result) || (seen == expected.new_result);
      if (expected.old_result != expected.new_result) begin
        if (seen == expected.old_result)
          roll_old_seen++;
        else if (seen == expected.new_result) begin
          roll_new_seen++;
          roll_new_numbers.push_back(expected.number);
        end
      end
    end

    // Mismatch message
    if (!good) begin
      if (expected.offset_error)
        fail($sformatf("offset-error result of header %0d (CONTROL bit 16 %0d at its first beat, %0d now): expected %s or, with the other no-match set, %s, seen %s",
                       expected.number, expected.offset_set, offset_set_shadow, result_text(expected.old_result),
                       result_text(expected.other_set_result), result_text(seen)));
      else if (expected.old_result == expected.new_result || !roll_started)
        fail($sformatf("result of header %0d (last beat at cycle %0d): expected %s, seen %s", expected.number,
                       expected.accepted, result_text(expected.old_result), result_text(seen)));
      else
        fail($sformatf("result of header %0d (last beat at cycle %0d): expected old %s or new %s%s, seen %s",
                       expected.number, expected.accepted, result_text(expected.old_result),
                       result_text(expected.new_result), expected.new_only ? " (new only)" : "",
                       result_text(seen)));
    end

    // No-match set of an offset-error result
    taken = -1;
    if (expected.offset_error && offset_set_known && expected.old_result != expected.other_set_result) begin
      if (seen == expected.old_result)
        taken = int'(expected.offset_set);
      else if (seen == expected.other_set_result)
        taken = int'(!expected.offset_set);
    end
    early = port.result_left(expected.number, $realtime, taken);
    if (early != "")
      fail(early);

    // Latency, watch list and counts
    check_latency(expected);
    if (watch_list.exists(expected.number))
      watched[expected.number] = seen;
    prior_gone = cycle;
    counts.results++;
    if (seen[36])
      counts.offset_results++;
    if (seen[34])
      counts.cut_results++;
    result_cycles.push_back(cycle);
  endfunction

  // Output port checks
  always @(posedge core_clk) begin
    if (core_held()) begin
      core_enter_reset();
      if (core_edges > 4 && m_axis_tvalid !== 1'b0) begin
        if (core_rst_n !== 1'b1)
          fail($sformatf("m_axis_tvalid is high at rising core_clk edge %0d after core_rst_n fell",
                         edges_since(core_fall_at, core_period_ns)));
        else
          fail($sformatf("m_axis_tvalid is high at rising core_clk edge %0d after core_rst_n rose",
                         edges_since(core_rise_at, core_period_ns)));
      end
      out_waiting    = 1'b0;
      out_valid_seen = 1'b0;
      out_silent     = 0;
    end else begin
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");

      // Result held while stalled
      if (out_waiting) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its result was transferred");
        else if (m_axis_tdata !== out_held)
          fail($sformatf("m_axis_tdata changed from %016h to %016h while m_axis_tready was low", out_held,
                         m_axis_tdata));
      end

      // Result transfer
      if (!m_axis_tready)
        ready_low_cycle = cycle;
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        check_result();

      // Stall watchdog
      if (m_axis_tvalid === 1'b1 && m_axis_tready)
        out_silent = 0;
      else if (expected_q.size() > 0 && control_shadow != 0 && m_axis_tready)
        out_silent++;
      else
        out_silent = 0;
      if (out_silent == 6000)
        fail($sformatf("no result in 6000 cycles of m_axis_tready high with %0d results outstanding", expected_q.size()));

      // State for the next edge
      out_waiting    = m_axis_tvalid === 1'b1 && !m_axis_tready;
      out_held       = m_axis_tdata;
      out_valid_seen = m_axis_tvalid === 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Headers in flight
  // ---------------------------------------------------------------------------
  // A header is in flight from its accepted first beat to the transfer of its
  // result, so the count is the length of the expected-result queue.
  bit bound_failed = 1'b0;
  bit width_failed = 1'b0;

  // Sampled between edges, after both port monitors have run
  always @(negedge core_clk) begin
    int count;
    count = expected_q.size();
    if (count > in_flight_most) begin
      in_flight_most  = count;
      in_flight_cycle = cycle;
    end
    if (count > in_flight_bound && !bound_failed) begin
      bound_failed = 1'b1;
      fail($sformatf("in-flight bound: %0d headers in flight at cycle %0d, above the bound of %0d", count, cycle,
                     in_flight_bound));
    end
    if (count > (1 << count_bits) - 1 && !width_failed) begin
      width_failed = 1'b1;
      fail($sformatf("in-flight count width: %0d headers in flight at cycle %0d, more than a %0d-bit count holds",
                     count, cycle, count_bits));
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  // Transfer queue with expected responses
  localparam int ANY = -1;

  typedef struct {
    int        id;
    bit        selected;
    bit [1:0]  trans;
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        stall;
    int        release_reset;
    int        expect_status;
    bit        ignored;
    bit        compare;
    bit [31:0] value;
    string     what;
    realtime   sampled_at;
  } ahb_op_t;

  // Queue and bus state
  ahb_op_t   ahb_queue [$];
  int        ahb_next_id      = 0;
  int        ahb_done_id      = -1;
  int        ahb_status_of [int];
  bit [31:0] ahb_rdata_of [int];
  ahb_op_t   bfm_address;
  ahb_op_t   bfm_data;
  bit        bfm_address_busy = 1'b0;
  bit        bfm_data_busy    = 1'b0;
  int        bfm_data_id      = -1;
  int        bfm_stall_left   = 0;
  bit        hready_low       = 1'b0;

  // Other slave holding HREADY low
  assign ahb_hready = hready_low ? 1'b0 : ahb_hreadyout;

  // Address decode
  function automatic bit is_table(bit [15:0] addr);
    return (addr >= ACTION_BASE && addr < ACTION_BASE + 16'h1000) ||
           (addr >= ENGINE_BASE && addr < ENGINE_BASE + 16'h1000 * ENGINES);
  endfunction

  function automatic bit [15:0] engine_addr(int engine, int entry, bit high);
    return ENGINE_BASE + 16'(16'h1000 * engine) + 16'(8 * entry) + (high ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [15:0] action_addr(int entry, bit high);
    return ACTION_BASE + 16'(8 * entry) + (high ? 16'd4 : 16'd0);
  endfunction

  // Response names and matching
  function automatic string status_text(int status);
    case (status)
      OKAY:              return "OKAY";
      ERROR:             return "ERROR";
      DISCARDED:         return "discarded by hrst_n";
      NO_DATA:           return "no data phase";
      OKAY_OR_DISCARDED: return "OKAY or discarded by hrst_n";
      default:           return "ERROR or OKAY";
    endcase
  endfunction

  function automatic bit status_allowed(int expected, int status);
    case (expected)
      ANY:               return 1'b1;
      OKAY_OR_DISCARDED: return status == OKAY || status == DISCARDED;
      ERROR_OR_OKAY:     return status == ERROR || status == OKAY;
      default:           return status == expected;
    endcase
  endfunction

  // CORE_READY is set two to four hclk cycles after both domains have left
  // reset, and cleared within three hclk cycles after core_rst_n falls or as
  // the register port enters reset. A read takes the value from before its
  // sampling edge. Until the flag must have cleared, the release before the
  // reset still counts.
  function automatic void check_core_ready(ahb_op_t op, bit ready);
    realtime core_out;
    realtime hclk_out;
    realtime both_out;

    if (ready) begin
      core_out = (op.sampled_at <= core_fall_at + 3.0 * hclk_period_ns + 0.01) ? core_out_prior : core_out_at;
      hclk_out = (op.sampled_at <= hrst_fall_at + SYNC_EDGES * hclk_period_ns + 0.01) ? hclk_out_prior : hclk_out_at;
    end else begin
      core_out = (op.sampled_at < core_fall_at) ? core_out_prior : core_out_at;
      hclk_out = (op.sampled_at < hrst_fall_at) ? hclk_out_prior : hclk_out_at;
    end
    both_out = (core_out > hclk_out) ? core_out : hclk_out;
    if (ready && op.sampled_at <= both_out + 2.0 * hclk_period_ns + 0.01)
      fail($sformatf("%s: STATUS sampled at %0.3f ns shows CORE_READY less than two hclk cycles after both domains left reset (%0.3f ns), or more than three after a reset began",
                     op.what, op.sampled_at, both_out));
    if (!ready && op.sampled_at >= both_out + 5.0 * hclk_period_ns - 0.01)
      fail($sformatf("%s: STATUS sampled at %0.3f ns shows CORE_READY clear more than four hclk cycles after both domains left reset at %0.3f ns",
                     op.what, op.sampled_at, both_out));
  endfunction

  // RETIRED against the port model. It must read clear with CORE_READY
  // clear, in the cycle after a change of CONTROL bit 16, and while a result
  // of the set before the change is still to leave. It must read set eight
  // hclk cycles after the last such result has left.
  function automatic void check_retired(ahb_op_t op, bit [31:0] rdata);
    realtime core_out;
    realtime hclk_out;
    int      expected;
    string   change;
    string   early;

    // Reads that can test the flag
    if (rdata[31] && offset_set_known)
      port.status_read(op.sampled_at);

    // Never set too early
    if (rdata[30] && !rdata[31])
      fail($sformatf("%s: STATUS sampled at %0.3f ns shows RETIRED with CORE_READY clear", op.what, op.sampled_at));
    else if (rdata[30] && offset_set_known) begin
      early = port.retired_read(op.sampled_at, hclk_period_ns);
      if (early != "")
        fail($sformatf("%s: %s", op.what, early));
    end

    // Set in time
    core_out = (op.sampled_at < core_fall_at) ? core_out_prior : core_out_at;
    hclk_out = (op.sampled_at < hrst_fall_at) ? hclk_out_prior : hclk_out_at;
    expected = port.retired_expected(op.sampled_at, rdata[31], hclk_period_ns, 8.0 * core_period_ns,
                                     (core_out > hclk_out) ? core_out : hclk_out);
    change   = (port.change_at < 0) ? "none since power-up" : $sformatf("at %0.3f ns", port.change_at);
    if (expected == RETIRED_SET && !rdata[30])
      fail($sformatf("%s: STATUS sampled at %0.3f ns shows RETIRED clear more than eight hclk cycles after every result from before the last change of CONTROL bit 16 left (change %s)",
                     op.what, op.sampled_at, change));
  endfunction

  // A table write carried out before a core reset that began during it is
  // emptied by the reset.
  function automatic void track_holding(ahb_op_t op, int status);
    if (status == DISCARDED) begin
      port.holding_unknown();
      return;
    end
    if (op.addr[2]) begin
      if (!port.high_word_allowed() && op.sampled_at > core_fall_at)
        fail($sformatf("%s: high word %04h ended with OKAY while the holding register was empty", op.what, op.addr));
      void'(port.commit(op.wdata));
    end else begin
      port.low_word(op.wdata);
    end
    if (op.sampled_at < core_fall_at)
      port.holding_empty();
  endfunction

  // Response check and tracking
  function automatic void ahb_finish(ahb_op_t op, int status, bit [31:0] rdata);
    bit [31:0] mask;
    bit        status_read;

    ahb_status_of[op.id] = status;
    ahb_rdata_of[op.id]  = rdata;
    ahb_done_id          = op.id;

    // RETIRED and bit 16 masked
    status_read = !op.ignored && status == OKAY && !op.write && op.addr == ADDR_STATUS && op.size == 3'b010;
    mask        = status_read ? ~RETIRED : 32'hFFFF_FFFF;
    if (op.addr == ADDR_CONTROL && !offset_set_known)
      mask = ~OFFSET_SET;

    // Response and read data
    if (!status_allowed(op.expect_status, status))
      fail($sformatf("%s: %s %04h ended with %s, expected %s", op.what, op.write ? "write" : "read", op.addr,
                     status_text(status), status_text(op.expect_status)));
    else if (op.compare && status == OKAY && (rdata & mask) != (op.value & mask))
      fail($sformatf("%s: read %04h gave %08h, expected %08h", op.what, op.addr, rdata & mask, op.value & mask));

    // STATUS flags
    if (status_read) begin
      check_core_ready(op, rdata[31]);
      check_retired(op, rdata);
    end

    // Holding register and CONTROL
    if (op.ignored || !op.write || op.size != 3'b010 || op.addr[1:0] != 2'b00)
      return;
    if (is_table(op.addr) && (status == OKAY || status == DISCARDED))
      track_holding(op, status);
    if (status != OKAY)
      return;
    if (op.addr == ADDR_CONTROL) begin
      if ((op.wdata & ALL_ENGINES) == 0 && control_shadow != 0)
        control_zero_at = $realtime - DRIVE_SKEW;
      control_shadow     = op.wdata & ALL_ENGINES;
      control_written_at = $realtime;
      if (op.wdata[16] != offset_set_shadow || !offset_set_known) begin
        port.offset_set_changed($realtime - DRIVE_SKEW, offset_set_known, op.wdata[16]);
        offset_set_shadow = op.wdata[16];
        offset_set_known  = 1'b1;
        offset_set_at     = $realtime - DRIVE_SKEW;
      end
    end
  endfunction

  // Idle AHB-Lite bus with noise
  task automatic bus_idle();
    ahb_hsel   = rng_bus.chance(20);
    ahb_htrans = rng_bus.chance(50) ? 2'b00 : 2'b01;
    ahb_haddr  = 16'(rng_bus.word());
    ahb_hwrite = rng_bus.chance(50);
    ahb_hsize  = 3'(rng_bus.word());
  endtask

  initial begin : ahb_master
    ahb_op_t   finished [$];
    int        finished_status [$];
    bit [31:0] finished_rdata [$];
    ahb_op_t   next;
    bit        present;
    bit        in_reset;
    bit        sampled_ready;
    bit        sampled_resp;
    bit [31:0] sampled_rdata;

    bus_idle();
    forever begin
      // Sample at the rising edge
      @(posedge hclk);
      in_reset      = hclk_held();
      sampled_ready = ahb_hready === 1'b1;
      sampled_resp  = ahb_hresp;
      sampled_rdata = ahb_hrdata;
      #(DRIVE_SKEW);
      present = 1'b0;
      if (in_reset) begin
        // Both phases discarded
        if (bfm_data_busy) begin
          finished.push_back(bfm_data);
          finished_status.push_back(DISCARDED);
          finished_rdata.push_back('0);
        end
        if (bfm_address_busy) begin
          finished.push_back(bfm_address);
          finished_status.push_back(DISCARDED);
          finished_rdata.push_back('0);
        end
        bfm_data_busy    = 1'b0;
        bfm_address_busy = 1'b0;
        bfm_data_id      = -1;
        bfm_stall_left   = 0;
        hready_low       = 1'b0;
        ahb_hwdata       = rng_bus.word();
        present = ahb_queue.size() > 0 && ahb_queue[0].release_reset != RELEASE_NONE;
      end else if (bfm_stall_left > 0) begin
        bfm_stall_left--;
        if (bfm_stall_left == 0)
          hready_low = 1'b0;
      end else if (sampled_ready) begin
        // Data phase completes
        if (bfm_data_busy) begin
          finished.push_back(bfm_data);
          finished_status.push_back(sampled_resp ? ERROR : OKAY);
          finished_rdata.push_back(sampled_rdata);
          bfm_data_busy = 1'b0;
          bfm_data_id   = -1;
        end

        // Address phase to data phase
        ahb_hwdata = rng_bus.word();
        if (bfm_address_busy) begin
          if (bfm_address.selected && bfm_address.trans[1]) begin
            bfm_data            = bfm_address;
            bfm_data.sampled_at = $realtime - DRIVE_SKEW;
            bfm_data_busy       = 1'b1;
            bfm_data_id         = bfm_address.id;
            if (bfm_address.write)
              ahb_hwdata = bfm_address.wdata;
          end else begin
            finished.push_back(bfm_address);
            finished_status.push_back(NO_DATA);
            finished_rdata.push_back('0);
          end
          bfm_address_busy = 1'b0;
        end
        // A forced HREADY is only legal while this slave has no data phase.
        if (ahb_queue.size() > 0)
          case (ahb_queue[0].release_reset)
            RELEASE_NONE: present = !(ahb_queue[0].stall > 0 && bfm_data_busy);
            default:      present = 1'b0;
          endcase
      end

      // Next address phase
      if (present) begin
        next             = ahb_queue.pop_front();
        bfm_address      = next;
        bfm_address_busy = 1'b1;
        ahb_hsel   = next.selected;
        ahb_htrans = next.trans;
        ahb_haddr  = next.addr;
        ahb_hwrite = next.write;
        ahb_hsize  = next.size;
        if (next.stall > 0) begin
          hready_low     = 1'b1;
          bfm_stall_left = next.stall;
        end
        // hrst_n rises within the cycle, so that this transfer is sampled at
        // the first rising edge after the release.
        if (next.release_reset == RELEASE_HCLK)
          fork
            begin
              #0.2;
              hrst_n = 1'b1;
            end
          join_none
      end else if (in_reset || (bfm_stall_left == 0 && sampled_ready)) begin
        bus_idle();
      end

      // Report finished transfers
      while (finished.size() > 0)
        ahb_finish(finished.pop_front(), finished_status.pop_front(), finished_rdata.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite response monitor
  // ---------------------------------------------------------------------------
  bit        watch_data        = 1'b0;
  bit        watch_write       = 1'b0;
  bit [15:0] watch_addr;
  bit [2:0]  watch_size;
  bit        watch_error       = 1'b0;
  int        watch_cycles      = 0;

  // Optional bus trace
  bit trace_ahb = 1'b0;

  always @(posedge hclk) begin
    hclk_edges++;
    if (trace_ahb)
      $display("%0.3f ns AHB hrst_n %b sel %b trans %b write %b addr %04h size %0d wdata %08h ready %b | readyout %b resp %b rdata %08h",
               $realtime, hrst_n, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize, ahb_hwdata, ahb_hready,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);

    // Idle outputs in reset
    if (hclk_held()) begin
      if (hclk_edges > 4 && hclk_idle_due() &&
          (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0))
        fail($sformatf("AHB outputs at rising hclk edge %0d after hrst_n fell: hreadyout %b hresp %b hrdata %08h",
                       edges_since(hrst_fall_at, hclk_period_ns), ahb_hreadyout, ahb_hresp, ahb_hrdata));
      watch_data  = 1'b0;
      watch_error = 1'b0;
    end else begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
        fail("AHB outputs are unknown");

      // Outputs with no data phase
      if (!watch_data) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
          fail($sformatf("AHB outputs with no data phase: hreadyout %b hresp %b hrdata %08h", ahb_hreadyout,
                         ahb_hresp, ahb_hrdata));
      end else begin
        watch_cycles++;

        // Two-cycle ERROR response
        if (watch_error) begin
          if (!(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
            fail($sformatf("second cycle of an ERROR response to %04h has hresp %b hreadyout %b", watch_addr,
                           ahb_hresp, ahb_hreadyout));
        end else if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          fail($sformatf("ERROR response to %04h without its first cycle", watch_addr));
        end

        // Read data only with OKAY
        if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && !watch_write) && ahb_hrdata !== 32'd0)
          fail($sformatf("ahb_hrdata is %08h outside the last cycle of a read with OKAY (address %04h)",
                         ahb_hrdata, watch_addr));

        // No wait state on registers
        if (watch_cycles == 1 && watch_addr < 16'h000C && watch_size == 3'b010 && watch_addr[1:0] == 2'b00 &&
            ahb_hreadyout !== 1'b1)
          fail($sformatf("register access to %04h has a wait state", watch_addr));

        // Hung access
        if (watch_cycles == 1000)
          fail($sformatf("access to %04h still waiting after 1000 hclk cycles", watch_addr));
      end

      // Track the ERROR response
      if (watch_data && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)
        watch_error = 1'b1;
      else if (ahb_hready === 1'b1)
        watch_error = 1'b0;

      // Next data phase
      if (ahb_hready === 1'b1) begin
        watch_data   = ahb_hsel && ahb_htrans[1];
        watch_write  = ahb_hwrite;
        watch_addr   = ahb_haddr;
        watch_size   = ahb_hsize;
        watch_cycles = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite steps
  // ---------------------------------------------------------------------------
  function automatic ahb_op_t op_make(bit write, bit [15:0] addr, bit [31:0] wdata = '0, bit [2:0] size = 3'b010);
    ahb_op_t op;
    op.id            = -1;
    op.selected      = 1'b1;
    op.trans         = 2'b10;
    op.write         = write;
    op.addr          = addr;
    op.size          = size;
    op.wdata         = wdata;
    op.stall         = 0;
    op.release_reset = RELEASE_NONE;
    op.expect_status = ANY;
    op.ignored       = 1'b0;
    op.compare       = 1'b0;
    op.value         = '0;
    op.what          = "";
    op.sampled_at    = 0;
    return op;
  endfunction

  // Queue one transfer
  function automatic int ahb_push(ahb_op_t op, int status = ANY, string what = "");
    op.id            = ahb_next_id++;
    op.expect_status = status;
    op.what          = what;
    ahb_queue.push_back(op);
    return op.id;
  endfunction

  // Single transfers
  function automatic int write_step(bit [15:0] addr, bit [31:0] data, int status, string what);
    return ahb_push(op_make(1'b1, addr, data), status, what);
  endfunction

  function automatic int read_step(bit [15:0] addr, bit [31:0] value, string what);
    ahb_op_t op;
    op         = op_make(1'b0, addr);
    op.compare = 1'b1;
    op.value   = value;
    return ahb_push(op, OKAY, what);
  endfunction

  function automatic int read_error_step(bit [15:0] addr, string what);
    return ahb_push(op_make(1'b0, addr), ERROR, what);
  endfunction

  // Table entry pairs
  function automatic void engine_write_steps(int engine, int entry, bit [63:0] value, int status, string what);
    void'(write_step(engine_addr(engine, entry, 1'b0), value[31:0], status, what));
    void'(write_step(engine_addr(engine, entry, 1'b1), value[63:32], status, what));
  endfunction

  function automatic void engine_read_steps(int engine, int entry, bit [63:0] value, string what);
    void'(read_step(engine_addr(engine, entry, 1'b0), value[31:0], what));
    void'(read_step(engine_addr(engine, entry, 1'b1), value[63:32], what));
  endfunction

  // Bits 31:2 of an action high word are ignored, so they carry noise.
  function automatic void action_write_steps(int entry, bit [33:0] value, int status, string what);
    void'(write_step(action_addr(entry, 1'b0), value[31:0], status, what));
    void'(write_step(action_addr(entry, 1'b1), {rng_bus.word() & 32'hFFFF_FFFC, value[33:32]}, status, what));
  endfunction

  function automatic void action_read_steps(int entry, bit [33:0] value, string what);
    void'(read_step(action_addr(entry, 1'b0), value[31:0], what));
    void'(read_step(action_addr(entry, 1'b1), {30'd0, value[33:32]}, what));
  endfunction

  // Whole table loads
  function automatic void load_engine_steps(int engine, rxc_ruleset set);
    foreach (set.entries[i])
      engine_write_steps(engine, set.entries[i], set.model.state_table[set.entries[i]], OKAY, "table load");
  endfunction

  function automatic void load_action_steps(rxc_ruleset set, bit with_no_match);
    foreach (set.action_entries[i])
      if (set.action_entries[i] < MATCH_IDS || with_no_match)
        action_write_steps(set.action_entries[i], set.model.action_table[set.action_entries[i]], OKAY,
                           "action load");
  endfunction

  // Blocking accesses
  task automatic ahb_sync();
    wait (ahb_done_id == ahb_next_id - 1);
  endtask

  task automatic ahb_read(bit [15:0] addr, output bit [31:0] data, output int status, input string what = "");
    int id;
    id = ahb_push(op_make(1'b0, addr), ANY, what);
    wait (ahb_done_id >= id);
    data   = ahb_rdata_of[id];
    status = ahb_status_of[id];
  endtask

  task automatic control_write(bit [31:0] value);
    void'(write_step(ADDR_CONTROL, value, OKAY, "CONTROL write"));
    ahb_sync();
  endtask

  task automatic load_all(rxc_ruleset set);
    load_action_steps(set, 1'b1);
    for (int k = 0; k < ENGINES; k++)
      load_engine_steps(k, set);
    ahb_sync();
  endtask

  // Poll STATUS for mask
  task automatic wait_status(bit [31:0] mask, int limit, string what);
    bit [31:0] value;
    int status;
    for (int i = 0; i < limit; i++) begin
      ahb_read(ADDR_STATUS, value, status, what);
      if (status == OKAY && (value & mask) == mask)
        return;
    end
    fail($sformatf("%s: STATUS never showed %08h within %0d reads", what, mask, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Counter checks
  // ---------------------------------------------------------------------------
  // While traffic runs a counter may lag the port by a few cycles, so a read
  // is checked against the counts at the port around the time of the access.
  int counter_requests [$];
  int counter_asked    = 0;
  int counter_served   = 0;

  initial begin : counter_checker
    counts_t     at_issue;
    counts_t     at_response;
    longint      issued;
    bit [31:0]   value;
    int          status;
    int          request;
    bit          exact;
    int unsigned low;
    int unsigned high;
    string       name;

    forever begin
      wait (counter_asked != counter_served);
      request = counter_requests.pop_front();
      exact   = request >= 8;

      // Counts around the access
      issued  = cycle;
      at_issue = history[(issued - COUNTER_LAG) % 256];
      ahb_read(ADDR_HEADERS + 16'(4 * (request % 8)), value, status);
      at_response = counts;
      if (exact)
        at_issue = counts;

      // Counter and its bounds
      case (request % 8)
        0:       begin name = "HEADERS";       low = at_issue.headers;        high = at_response.headers;      end
        1:       begin name = "RESULTS";       low = at_issue.results;        high = at_response.results;      end
        2:       begin name = "DROPPED_BEATS"; low = at_issue.dropped;        high = at_response.dropped;      end
        3:       begin name = "OFFSET_ERRORS"; low = at_issue.offset_last;    high = at_response.offset_last;  end
        default: begin name = "CUT_CHAINS";    low = at_issue.cut_results;    high = at_response.cut_results;  end
      endcase

      // Compare with the bench
      if (status != OKAY)
        fail($sformatf("%s read ended with %s", name, status_text(status)));
      else if (exact && value != high)
        fail($sformatf("%s reads %0d, expected %0d", name, value, high));
      else if (exact && low != high)
        fail($sformatf("%s: the bench counts %0d and %0d at a quiet point", name, low, high));
      else if (value < low || value > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
      counter_served++;
    end
  end

  // Counter read requests
  task automatic check_counter(int index, bit exact);
    counter_requests.push_back(index + (exact ? 8 : 0));
    counter_asked++;
    wait (counter_served == counter_asked);
  endtask

  task automatic check_counters(bit exact);
    for (int i = 0; i < 5; i++)
      counter_requests.push_back(i + (exact ? 8 : 0));
    counter_asked += 5;
    wait (counter_served == counter_asked);
  endtask

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------
  int    knob_length_low    = 1;
  int    knob_length_high   = 128;
  int    knob_offset_error  = 0;
  int    knob_overlong      = 0;
  int    knob_gap_percent   = 0;
  int    knob_gap_longest   = 1;
  int    knob_idle_percent  = 0;
  int    knob_idle_longest  = 1;
  int    knob_letter_groups = 0;
  int    knob_orphan        = 0;
  int    traffic_left       = 0;

  // Bytes of the letter groups
  string first_letters      = "abcdx";
  string second_letters     = "pqrstz";

  function automatic rxc_packet next_packet();
    rxc_packet packet;
    int length;
    int offset;
    int group;
    int extra;
    bit offset_error;

    // Group and length
    group  = rng_traffic.below(GROUPS);
    length = rng_traffic.range(knob_length_low, knob_length_high);
    extra  = 0;
    if (rng_traffic.chance(knob_overlong)) begin
      length = HEADER_BYTES;
      extra  = rng_traffic.range(1, 4);
    end

    // Offset, error or window end
    offset_error = rng_traffic.chance(knob_offset_error);
    if (offset_error)
      offset = rng_traffic.range(MAX_OFFSET + 1, 127);
    else if (rng_traffic.chance(50))
      offset = rng_traffic.range(0, MAX_OFFSET);
    else
      offset = length - WINDOW + rng_traffic.range(-2, 2);
    if (offset < 0)
      offset = rng_traffic.range(0, 3);
    if (offset > MAX_OFFSET && !offset_error && !rng_traffic.chance(knob_offset_error))
      offset = MAX_OFFSET;

    // Packet with the knob settings
    packet = make_packet(rng_traffic, rules, length, offset, group, header_number + send_q.size(), extra);
    if (knob_letter_groups && (group == 1 || group == 2))
      for (int i = 0; i < packet.data.size(); i++)
        packet.data[i] = (group == 1) ? first_letters[rng_traffic.below(5)] : second_letters[rng_traffic.below(6)];
    packet.gap_percent = knob_gap_percent;
    packet.gap_longest = knob_gap_longest;
    packet.idle_before = rng_traffic.chance(knob_idle_percent) ? rng_traffic.range(1, knob_idle_longest) : 0;

    // Orphan beats now and then
    if (knob_orphan > 0 && rng_traffic.chance(knob_orphan))
      packet.sideband[23] = 1'b0;
    return packet;
  endfunction

  // Keep the send queue fed
  always @(posedge core_clk)
    if (traffic_left > 0 && send_q.size() < 4) begin
      send_q.push_back(next_packet());
      traffic_left--;
    end

  // Waiting helpers
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (traffic_left > 0 || send_q.size() > 0 || driver_busy)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(string what);
    longint start;
    wait_sent();
    start = cycle;
    while (expected_q.size() > 0 && cycle - start <= 20000)
      @(posedge core_clk);
    if (expected_q.size() > 0)
      fail($sformatf("%s: %0d results still missing", what, expected_q.size()));
    wait_cycles(40);
  endtask

  // Rule set in use
  function automatic void use_rules(rxc_ruleset set);
    rules     = set;
    model_now = set.model;
  endfunction

  // Load and enable a set
  task automatic start_rules(rxc_ruleset set);
    use_rules(set);
    load_all(set);
    control_write(ALL_ENGINES);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  bit powered_up = 1'b0;

  // first_op is presented while the register port is in reset, and hrst_n
  // rises 0.2 ns later, within the AHB-Lite input delay, so that the first
  // hclk edge after the release samples it. With early_write set, a CONTROL
  // write is presented a cycle before, sampled in reset and ignored.
  task automatic release_hclk(ahb_op_t first_op, int status, string what, bit early_write = 1'b1);
    ahb_op_t early;

    if (early_write) begin
      early               = op_make(1'b1, ADDR_CONTROL, ALL_ENGINES | OFFSET_SET);
      early.release_reset = RELEASE_EARLY;
      early.ignored       = 1'b1;
      void'(ahb_push(early, DISCARDED, "CONTROL write while the register port is in reset"));
    end
    first_op.release_reset = RELEASE_HCLK;
    void'(ahb_push(first_op, status, what));
    if (!(first_op.write && first_op.addr == ADDR_CONTROL))
      void'(read_step(ADDR_CONTROL, control_expected(), "CONTROL after a write ignored in reset"));
    ahb_sync();
  endtask

  // Assert hrst_n, CONTROL clears
  task automatic assert_hclk_reset();
    while ($realtime - hclk_edge_at < 0.1 || hclk_edge_at + hclk_period_ns - $realtime < 0.1)
      #0.05;
    hrst_n = 1'b0;
    if (control_shadow != 0)
      control_zero_at = $realtime + hclk_entry_edges() * hclk_period_ns;
    control_shadow     = 0;
    control_written_at = $realtime + hclk_entry_edges() * hclk_period_ns;
  endtask

  // CONTROL bit 16 is kept through an hclk reset alone. It is cleared when
  // both resets are low together for four hclk cycles, and either kept or
  // cleared by a shorter overlap.
  realtime both_low_at      = NEVER;
  bit      both_low_cleared = 1'b0;

  function automatic void clear_offset_set();
    both_low_cleared = 1'b1;
    if (offset_set_shadow || !offset_set_known) begin
      port.offset_set_changed($realtime, offset_set_known, 1'b0);
      offset_set_shadow = 1'b0;
      offset_set_known  = 1'b1;
      offset_set_at     = $realtime;
    end
  endfunction

  // Overlap of both resets
  always @(core_rst_n or hrst_n or posedge hclk) begin
    if (core_rst_n !== 1'b1 && hrst_n !== 1'b1) begin
      if (both_low_at == NEVER) begin
        both_low_at      = $realtime;
        both_low_cleared = 1'b0;
      end
      if (!both_low_cleared && $realtime >= both_low_at + RESET_CYCLES * hclk_period_ns - 0.01)
        clear_offset_set();
    end else if (both_low_at != NEVER) begin
      if (!both_low_cleared && $realtime >= both_low_at + RESET_CYCLES * hclk_period_ns - 0.01)
        clear_offset_set();
      else if (!both_low_cleared && (offset_set_shadow || !offset_set_known))
        offset_set_known = 1'b0;
      both_low_at = NEVER;
    end
  end

  // CONTROL as read back
  function automatic bit [31:0] control_expected();
    return control_shadow | (offset_set_shadow ? OFFSET_SET : 32'd0);
  endfunction

  // Core release and first access
  task automatic release_core(ahb_op_t first_op, int status, string what);
    drive_core_reset(1'b1);
    repeat (SYNC_EDGES)
      @(posedge core_clk);
    void'(ahb_push(first_op, status, what));
    ahb_sync();
  endtask

  // Power-up, core reset first
  initial begin : power_up
    ahb_op_t first_op;
    void'($value$plusargs("test=%s", test_name));
    #20.3;
    drive_core_reset(1'b1);
    repeat (3)
      @(posedge hclk);

    // Register port release per test
    case (test_name)
      "tables":     release_hclk(op_make(1'b0, ADDR_HEADERS), ERROR, "counter read in the first hclk cycle after power-up");
      "core_reset", "hclk_reset": begin
        first_op         = op_make(1'b0, ADDR_ID);
        first_op.compare = 1'b1;
        first_op.value   = ID_VALUE;
        release_hclk(first_op, OKAY, "ID read in the first hclk cycle after power-up");
      end
      default: begin
        #0.3;
        hrst_n = 1'b1;
        repeat (6)
          @(posedge hclk);
      end
    endcase
    wait_status(CORE_READY, 8, "CORE_READY after power-up");
    powered_up = 1'b1;
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 150.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.1f us", limit_us));
    run_finish = 1'b1;
  end

  initial begin : settings
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("in_flight_bound=%d", in_flight_bound));
    void'($value$plusargs("count_bits=%d", count_bits));
    void'($value$plusargs("retired_extra_headers=%d", port.extra_headers));
    trace_ahb = $test$plusargs("trace_ahb");
    rng_test.seed_with(seed);
    rng_traffic.seed_with(seed + 1000);
    rng_drive.seed_with(seed + 2000);
    rng_ready.seed_with(seed + 3000);
    rng_bus.seed_with(seed + 4000);
  end

  // Run banner and test name
  initial begin
    #1;
    $display("test %s seed %0d core_clk %0.3f ns hclk %0.3f ns", test_name, seed, core_period_ns, hclk_period_ns);
    if (!(test_name inside {"workload", "latency", "tables", "hops", "lengths", "stalls", "core_reset", "hclk_reset",
                            "drain", "update", "random", "in_flight", "lowest_id"})) begin
      fail($sformatf("no test named %s", test_name));
      run_finish = 1'b1;
    end
  end

  // Group 1 holds the rules "abc" and "bcd", so a header of "x" bytes matches
  // nothing. Spaced out, these give the first window of each engine after a
  // reset a count of 0.
  task automatic send_unmatched(int count);
    rxc_packet packet;
    header_t   header;

    for (int i = 0; i < count; i++) begin
      packet = make_packet(rng_traffic, rules, HEADER_BYTES, rng_traffic.range(0, MAX_OFFSET), 1,
                           header_number + send_q.size(), 0);
      foreach (packet.data[j])
        packet.data[j] = "x";
      foreach (header[j])
        header[j] = packet.data[j];
      if (model_now.classify(header, HEADER_BYTES, packet.sideband, 1'b0)[51:46] != 0)
        fail("a header of x bytes matches in group 1");
      packet.idle_before = 60;
      send_q.push_back(packet);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: sustained workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    rxc_ruleset set;
    int         count;
    int         first;
    real        mean;

    // Rule set on every engine
    count = 1600;
    void'($value$plusargs("headers=%d", count));
    set = new();
    set.build(rng_test, 16, 100, 20, 0, 479);
    start_rules(set);

    // Traffic window for power analysis
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    knob_length_low  = 97;
    knob_length_high = 128;
    traffic_left     = count;
    wait_sent();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    wait_quiet("workload");

    // Mean interval between results
    first = 2 * ENGINES;
    if (result_cycles.size() < first + 2) begin
      fail("workload: too few results to measure");
    end else begin
      mean = real'(result_cycles[result_cycles.size() - 1] - result_cycles[first]) /
             real'(result_cycles.size() - 1 - first);
      $display("FIGURE cycles_per_packet %0.3f", mean);
      if (mean > 48.0 / ENGINES + 1.0e-6)
        fail($sformatf("workload: %0.3f cycles per packet, above %0.3f", mean, 48.0 / ENGINES));
    end
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: isolated-packet latency
  // ---------------------------------------------------------------------------
  task automatic measure_one(int idle);
    wait_cycles(idle);
    traffic_left = 1;
    wait_quiet("latency");
  endtask

  // Chain header on group 3
  function automatic rxc_packet chain_packet(int tag, output int hops);
    rxc_packet packet;
    header_t   header;
    packet = make_packet(rng_traffic, rules, HEADER_BYTES, 0, 3, tag, 0);
    foreach (packet.data[i])
      packet.data[i] = (i < 31) ? "h" : "x";
    foreach (header[i])
      header[i] = packet.data[i];
    hops = model_now.hop_count(header, HEADER_BYTES, packet.sideband);
    if (hops < 55 || hops > 70)
      fail($sformatf("latency: the chain header takes %0d default hops, not about 60", hops));
    return packet;
  endfunction

  // Plain header outside group 3
  function automatic rxc_packet plain_packet(int tag);
    rxc_packet packet;
    header_t   header;
    int        group;
    do begin
      group = rng_test.below(GROUPS - 1);
      if (group >= 3)
        group++;
      packet = make_packet(rng_traffic, rules, HEADER_BYTES, MAX_OFFSET, group, tag, 0);
      foreach (header[i])
        header[i] = packet.data[i];
    end while (model_now.hop_count(header, HEADER_BYTES, packet.sideband) != 0);
    return packet;
  endfunction

  // A header outside the bound that went to an idle engine leaves within
  // FOLLOW_CYCLES of the result before it, while one queued behind a chain of
  // default hops would leave far later.
  task automatic follow_header(int number, string what, output longint latency, output bit bounded);
    latency_header = number;
    latency_seen   = -1;
    wait_quiet(what);
    latency        = latency_seen;
    bounded        = latency_bounded;
    latency_header = -1;
    if (latency < 0)
      fail($sformatf("%s: no latency measured for header %0d", what, number));
    else if (latency > LATENCY_BOUND && latency_behind > FOLLOW_CYCLES)
      fail($sformatf("%s: header %0d rose %0d cycles after its last beat and %0d after the result before it left, so it did not go to an idle engine",
                     what, number, latency, latency_behind));
  endtask

  // Latency around a hop chain
  task automatic latency_behind_chain(rxc_ruleset set);
    rxc_packet packet;
    int        chain_hops;
    int        first;
    int        chain [$];
    longint    latency;
    bit        bounded;

    // Chain loaded on every engine
    control_write(32'd0);
    wait_status(ALL_ENGINES, 40, "engines drained before the chain load");
    set.add_hop_chain(rng_test, 3);
    chain = '{3, set.entries[set.entries.size() - 2], set.entries[set.entries.size() - 1]};
    for (int k = 0; k < ENGINES; k++)
      foreach (chain[i])
        engine_write_steps(k, chain[i], set.model.state_table[chain[i]], OKAY, "chain load");
    ahb_sync();
    control_write(ALL_ENGINES);
    wait_cycles(200);

    // Right behind the chain header
    send_q.push_back(chain_packet(header_number, chain_hops));
    packet = plain_packet(header_number + 1);
    send_q.push_back(packet);
    follow_header(header_number + 1, "header behind a chain", latency, bounded);
    $display("latency of a header right behind a chain of %0d default hops: %0d cycles, outside the bound", chain_hops,
             latency);
    if (bounded)
      fail("latency: a header behind an earlier result still to leave was taken as inside the bound");
    if (latency <= LATENCY_BOUND)
      fail($sformatf("latency: a header behind a chain of %0d default hops left after %0d cycles, so the case did not arise",
                     chain_hops, latency));
    wait_cycles(100);

    // Ahead of the chain header
    packet = plain_packet(header_number);
    send_q.push_back(packet);
    send_q.push_back(chain_packet(header_number + 1, chain_hops));
    follow_header(header_number, "header ahead of a chain", latency, bounded);
    $display("latency of a header while another engine runs a chain of %0d default hops: %0d cycles", chain_hops,
             latency);
    if (!bounded)
      fail("latency: a header with every earlier result gone was left outside the bound");
    wait_cycles(100);

    // Gaps of 7, 7, 7 and 6 idle cycles give 10.75 cycles a header, the port's
    // line rate.
    first = header_number;
    for (int n = 0; n <= ENGINES; n++) begin
      if (n == 0) begin
        packet = chain_packet(first, chain_hops);
        packet.idle_before = 0;
      end else begin
        packet = plain_packet(first + n);
        packet.idle_before = (n % 4 == 0) ? 6 : 7;
      end
      send_q.push_back(packet);
    end
    follow_header(first + ENGINES, "header at line rate behind a chain", latency, bounded);
    $display("latency of header %0d at line rate behind a chain of %0d default hops: %0d cycles", ENGINES, chain_hops,
             latency);
  endtask

  // Isolated headers find every engine idle, so in round-robin order each
  // engine takes one of every ENGINES headers. Engine 3 alone gets a group 5
  // root that consumes every byte without a match and names the other no-match
  // set, which marks the results that it scans.
  task automatic round_robin_order(rxc_ruleset set);
    rxc_model  marked;
    bit [63:0] root;
    int        first;

    // Marked root for engine 3
    root = make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'd5, 1'b1, 1'b0, 9'd0);
    root = with_nomatch_set(root, !entry_nomatch_set(set.model.state_table[5]));
    marked = new();
    marked.state_table  = set.model.state_table;
    marked.action_table = set.model.action_table;
    marked.write_state(5, root);

    // Load with engines drained
    control_write(32'd0);
    wait_status(ALL_ENGINES, 40, "engines drained before engine 3 is marked");
    engine_write_steps(3, 5, root, OKAY, "marked root on engine 3");
    ahb_sync();
    control_write(ALL_ENGINES);
    model_next   = marked;
    roll_started = 1'b1;
    roll_new_numbers.delete();

    // Isolated headers on group 5
    first = header_number;
    for (int n = 0; n < 2 * ENGINES; n++) begin
      send_q.push_back(make_packet(rng_traffic, rules, HEADER_BYTES, rng_test.range(0, MAX_OFFSET), 5, first + n, 0));
      wait_quiet("round-robin order");
    end
    if (roll_new_numbers.size() != 2 || roll_new_numbers[1] - roll_new_numbers[0] != ENGINES)
      fail($sformatf("round-robin order: engine 3 scanned headers %p of %0d to %0d, expected two headers %0d apart",
                     roll_new_numbers, first, first + 2 * ENGINES - 1, ENGINES));

    // Restore engine 3
    control_write(32'd0);
    wait_status(ALL_ENGINES, 40, "engines drained before engine 3 is restored");
    engine_write_steps(3, 5, set.model.state_table[5], OKAY, "root restored on engine 3");
    ahb_sync();
    control_write(ALL_ENGINES);
    model_next   = null;
    roll_started = 1'b0;
  endtask

  task automatic test_latency();
    rxc_ruleset set;
    int         engine;

    // Rule set, latency checked
    set = new();
    set.build(rng_test, 24, 100, 20, 0, 479);
    start_rules(set);
    latency_checked = 1'b1;

    // Headers are spaced out first, so that every engine clock gate has closed.
    for (int i = 0; i < 16; i++) begin
      knob_length_low  = (i % 3 == 0) ? 1 : 97;
      knob_length_high = (i % 3 == 0) ? 40 : 128;
      measure_one(rng_test.range(20, 300));
    end

    // One engine enabled alone
    knob_length_low  = 97;
    knob_length_high = 128;
    for (int i = 0; i < 3; i++) begin
      engine = rng_test.below(ENGINES);
      control_write(32'd1 << engine);
      repeat (20)
        @(posedge hclk);
      measure_one(rng_test.range(50, 200));
      traffic_left = 6;
      wait_quiet("back-to-back windows on one engine");
    end

    // Second window on one engine
    for (int k = 0; k < ENGINES; k++) begin
      control_write(32'd1 << k);
      traffic_left = 4;
      wait_quiet("second window on the only enabled engine");
    end
    control_write(ALL_ENGINES);

    // Chains, order and mixed traffic
    latency_behind_chain(set);
    round_robin_order(set);
    knob_length_low = 1;
    traffic_left    = 40;
    wait_quiet("latency traffic");
    check_counters(1'b1);

    // Worst bounded latency
    $display("latency bound applied to %0d of %0d results", bounded_results, header_number);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (bounded_results < 2 * ENGINES)
      fail($sformatf("latency: only %0d results were inside the bound", bounded_results));
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers, tables and the AHB-Lite protocol
  // ---------------------------------------------------------------------------
  task automatic test_tables();
    rxc_ruleset set;
    bit [63:0]  value;
    bit [63:0]  other;
    bit [33:0]  action;
    bit [63:0]  stored [int];
    int         entries [$];
    bit [15:0]  addresses [$];
    bit [2:0]   sizes [$];
    int         engine;
    ahb_op_t    op;

    // Registers
    wait_status(ALL_ENGINES, 8, "drained flags after power-up");
    void'(read_step(ADDR_ID, ID_VALUE, "ID"));
    void'(write_step(ADDR_ID, rng_test.word(), OKAY, "ID write"));
    void'(read_step(ADDR_ID, ID_VALUE, "ID after a write"));
    void'(read_step(ADDR_CONTROL, 32'd0, "CONTROL after reset"));
    void'(read_step(ADDR_STATUS, CORE_READY | ALL_ENGINES, "STATUS with every engine disabled"));
    void'(write_step(ADDR_STATUS, rng_test.word(), OKAY, "STATUS write"));
    void'(read_step(ADDR_STATUS, CORE_READY | ALL_ENGINES, "STATUS after a write"));
    void'(write_step(ADDR_CONTROL, 32'hFFFF_FFFF, OKAY, "CONTROL write"));
    void'(read_step(ADDR_CONTROL, ALL_ENGINES | OFFSET_SET, "CONTROL bits above ENGINES"));
    void'(write_step(ADDR_CONTROL, ~(ALL_ENGINES | OFFSET_SET), OKAY, "CONTROL write of the unused bits"));
    void'(read_step(ADDR_CONTROL, 32'd0, "CONTROL unused bits"));
    void'(write_step(ADDR_CONTROL, OFFSET_SET, OKAY, "CONTROL write"));
    void'(read_step(ADDR_CONTROL, OFFSET_SET, "CONTROL bit 16 alone"));
    void'(write_step(ADDR_CONTROL, 32'h0, OKAY, "CONTROL write"));
    void'(read_step(ADDR_CONTROL, 32'd0, "CONTROL cleared"));
    ahb_sync();
    wait_status(ALL_ENGINES, 40, "engines disabled again");

    // Counters ignore writes
    for (int i = 0; i < 5; i++) begin
      void'(write_step(ADDR_HEADERS + 16'(4 * i), rng_test.word() | 32'h1, OKAY, "counter write"));
      void'(read_step(ADDR_HEADERS + 16'(4 * i), 32'd0, "counter after a write"));
    end

    // Unmapped addresses
    addresses = '{16'h000C, 16'h0024, 16'h0028, 16'h0800, 16'h0FFC, 16'h2000, 16'h2FF8, 16'h3FFC, 16'hC000, 16'hC008,
                  16'hE404, 16'hFFFC};
    foreach (addresses[i]) begin
      void'(write_step(addresses[i], rng_test.word() | 32'h1, OKAY, "unmapped write"));
      void'(read_step(addresses[i], 32'd0, "unmapped read"));
    end

    // Wrong sizes and unaligned addresses
    sizes = '{3'b000, 3'b001, 3'b011, 3'b100, 3'b111};
    foreach (sizes[i]) begin
      void'(ahb_push(op_make(1'b1, ADDR_CONTROL, 32'h0000_00FF, sizes[i]), ERROR, "CONTROL write of a wrong size"));
      void'(ahb_push(op_make(1'b0, ADDR_ID, '0, sizes[i]), ERROR, "ID read of a wrong size"));
      void'(ahb_push(op_make(1'b0, ADDR_HEADERS, '0, sizes[i]), ERROR, "counter read of a wrong size"));
    end
    addresses = '{16'h0005, 16'h0006, 16'h0007, 16'h0001, 16'h0012, 16'h1002, 16'h4003, 16'h0801};
    foreach (addresses[i]) begin
      void'(write_step(addresses[i], 32'h0000_00FF, ERROR, "unaligned write"));
      void'(read_error_step(addresses[i], "unaligned read"));
    end
    void'(read_step(ADDR_CONTROL, 32'd0, "CONTROL after refused writes"));

    // Refused writes keep holding register
    action = 34'(rng_test.next());
    void'(write_step(action_addr(5, 1'b0), action[31:0], OKAY, "action low word"));
    void'(ahb_push(op_make(1'b1, action_addr(5, 1'b0), rng_test.word(), 3'b001), ERROR, "halfword action write"));
    void'(write_step(action_addr(5, 1'b0) + 16'd2, rng_test.word(), ERROR, "unaligned action write"));
    void'(write_step(action_addr(5, 1'b1), {30'h2AAA_AAAA, action[33:32]}, OKAY, "action high word"));
    action_read_steps(5, action, "action entry after refused writes");

    // Roots, banks and bank ends
    entries = '{0, 1, 7, 15, 16, 17, 100, 255, 272, 273, 300, 400, 510, 511};
    // Reserved bits 63:56 carry noise and must read back as written.
    for (int k = 0; k < ENGINES; k++)
      foreach (entries[i]) begin
        value = rng_test.next();
        stored[512 * k + entries[i]] = value;
        engine_write_steps(k, entries[i], value, OKAY, "engine table write");
      end

    // Read back with mirrors
    for (int k = 0; k < ENGINES; k++) begin
      foreach (entries[i])
        engine_read_steps(k, entries[i], stored[512 * k + entries[i]], "engine table read back");
      for (int i = 0; i < 4; i++)
        engine_read_steps(k, MIRROR + entries[i], stored[512 * k + entries[i]], "mirror read");
    end

    // Mirror entries refuse writes
    engine = rng_test.below(ENGINES);
    value  = {8'h00, 56'(rng_test.next())};
    other  = {8'h00, 56'(rng_test.next())};
    void'(write_step(engine_addr(engine, 300, 1'b0), value[31:0], OKAY, "engine low word"));
    void'(write_step(engine_addr(engine, MIRROR + 7, 1'b0), other[31:0], ERROR, "mirror low word"));
    void'(write_step(engine_addr(engine, MIRROR + 7, 1'b1), other[63:32], ERROR, "mirror high word"));
    void'(write_step(engine_addr(engine, MIRROR + 15, 1'b1), other[63:32], ERROR, "mirror high word"));
    void'(write_step(engine_addr(engine, 300, 1'b1), value[63:32], OKAY, "engine high word"));
    stored[512 * engine + 300] = value;
    engine_read_steps(engine, 300, value, "entry after mirror writes");
    engine_read_steps(engine, MIRROR + 7, stored[512 * engine + 7], "mirror after its writes");
    engine_read_steps(engine, MIRROR + 15, stored[512 * engine + 15], "mirror after its writes");
    engine_read_steps(engine, 7, stored[512 * engine + 7], "root after mirror writes");

    // Holding register shared by tables
    value = {8'h00, 56'(rng_test.next())};
    void'(write_step(engine_addr(2, 20, 1'b0), value[31:0], OKAY, "engine low word"));
    void'(write_step(action_addr(7, 1'b1), value[63:32], OKAY, "action high word"));
    action_read_steps(7, value[33:0], "action committed from an engine low word");
    value = {8'h00, 56'(rng_test.next())};
    void'(write_step(action_addr(8, 1'b0), value[31:0], OKAY, "action low word"));
    void'(write_step(engine_addr(5, 301, 1'b1), value[63:32], OKAY, "engine high word"));
    engine_read_steps(5, 301, value, "engine entry committed from an action low word");

    // Action table entries
    entries = '{0, 1, 239, 240, 478, 479, 480, 488, 495, 496, 500, 510, 511};
    foreach (entries[i]) begin
      action = 34'(rng_test.next());
      action_write_steps(entries[i], action, OKAY, "action write");
      action_read_steps(entries[i], action, "action read back");
    end

    // Tables of enabled engines refuse every access, from the transfer right
    // behind the CONTROL write that enables them.
    void'(write_step(ADDR_CONTROL, 32'h0000_000A, OKAY, "CONTROL enabling engines 1 and 3"));
    void'(read_error_step(engine_addr(1, 100, 1'b0), "read of an enabled engine's table"));
    void'(write_step(engine_addr(3, 100, 1'b0), 32'h1234_5678, ERROR, "low word to an enabled engine"));
    void'(write_step(engine_addr(3, 100, 1'b1), 32'h0000_0042, ERROR, "high word to an enabled engine"));
    void'(read_error_step(engine_addr(3, 100, 1'b1), "read of an enabled engine's table"));
    void'(read_step(engine_addr(0, 100, 1'b0), stored[100][31:0], "read of a disabled engine's table"));

    // Refused low word between halves
    action = 34'(rng_test.next());
    void'(write_step(action_addr(9, 1'b0), action[31:0], OKAY, "action low word"));
    void'(write_step(engine_addr(1, 17, 1'b0), rng_test.word(), ERROR, "low word to an enabled engine"));
    void'(write_step(action_addr(9, 1'b1), {30'd0, action[33:32]}, OKAY, "action high word"));
    action_read_steps(9, action, "holding register after a refused low word");
    void'(read_step(ADDR_STATUS, CORE_READY | (ALL_ENGINES & ~32'h0A), "STATUS with engines 1 and 3 enabled"));
    void'(write_step(ADDR_CONTROL, 32'h0, OKAY, "CONTROL write"));
    ahb_sync();
    wait_status(ALL_ENGINES, 40, "engines 1 and 3 disabled");
    engine_read_steps(3, 100, stored[512 * 3 + 100], "table after refused writes");
    engine_read_steps(1, 17, stored[512 * 1 + 17], "table after refused writes");

    // IDLE, BUSY, other slaves, stalls
    op = op_make(1'b1, ADDR_CONTROL, 32'h0000_00C3);
    op.trans = 2'b00;
    void'(ahb_push(op, NO_DATA, "IDLE transfer"));
    op.trans = 2'b01;
    void'(ahb_push(op, NO_DATA, "BUSY transfer"));
    op.trans    = 2'b10;
    op.selected = 1'b0;
    void'(ahb_push(op, NO_DATA, "NONSEQ transfer to another slave"));
    op.trans = 2'b11;
    void'(ahb_push(op, NO_DATA, "SEQ transfer to another slave"));
    void'(read_step(ADDR_CONTROL, 32'h0, "CONTROL after IDLE, BUSY and unselected transfers"));
    op       = op_make(1'b1, ADDR_CONTROL, 32'h0000_0055);
    op.stall = 3;
    void'(ahb_push(op, OKAY, "CONTROL write with HREADY held low"));
    void'(read_step(ADDR_CONTROL, 32'h55, "CONTROL after a write with HREADY held low"));
    op         = op_make(1'b0, ADDR_HEADERS);
    op.stall   = 2;
    op.compare = 1'b1;
    void'(ahb_push(op, OKAY, "HEADERS read with HREADY held low"));
    void'(write_step(ADDR_CONTROL, 32'h0, OKAY, "CONTROL write"));
    ahb_sync();
    wait_status(ALL_ENGINES, 40, "engines disabled after protocol checks");

    // Back to back with errors
    void'(read_step(ADDR_ID, ID_VALUE, "back-to-back ID read"));
    void'(write_step(action_addr(11, 1'b0), 32'hCAFE_0011, OKAY, "back-to-back action low word"));
    void'(ahb_push(op_make(1'b0, ADDR_ID, '0, 3'b001), ERROR, "back-to-back halfword read"));
    void'(write_step(action_addr(11, 1'b1), 32'h0000_0003, OKAY, "back-to-back action high word"));
    void'(read_step(action_addr(11, 1'b0), 32'hCAFE_0011, "back-to-back action read"));
    void'(read_step(action_addr(11, 1'b1), 32'h0000_0003, "back-to-back action read"));
    void'(read_step(ADDR_RESULTS, 32'h0, "back-to-back RESULTS read"));
    void'(read_step(ADDR_STATUS, CORE_READY | ALL_ENGINES, "back-to-back STATUS read"));
    void'(write_step(16'h0003, 32'h0, ERROR, "back-to-back unaligned write"));
    void'(read_step(ADDR_CONTROL, 32'h0, "back-to-back CONTROL read"));
    ahb_sync();

    // Noise in bits 63:56 of every entry also gives the roots random no-match
    // sets.
    set = new();
    set.build(rng_test, 32, 60, 25, 0, 479, 2);
    foreach (set.entries[i])
      set.model.write_state(set.entries[i], {8'(rng_test.word()), set.model.state_table[set.entries[i]][55:0]});
    use_rules(set);
    load_all(set);
    for (int k = 0; k < ENGINES; k++)
      foreach (set.entries[i])
        if (set.entries[i] % 7 == k)
          engine_read_steps(k, set.entries[i], set.model.state_table[set.entries[i]], "loaded entry");
    ahb_sync();

    // Traffic, CONTROL bit 16 set
    control_write(ALL_ENGINES | OFFSET_SET);
    knob_gap_percent  = 10;
    knob_gap_longest  = 4;
    knob_offset_error = 5;
    traffic_left      = 400;
    wait_cycles(200);

    // Table access under traffic
    void'(write_step(engine_addr(4, set.entries[0], 1'b0), rng_test.word(), ERROR, "write to an enabled engine"));
    void'(read_error_step(engine_addr(6, 0, 1'b1), "read of an enabled engine under traffic"));
    void'(write_step(ADDR_CONTROL, ALL_ENGINES & ~32'h10, OKAY, "CONTROL disabling engine 4"));
    ahb_sync();
    wait_status(32'h10, 200, "engine 4 drained under traffic");

    // Drained engine read back
    foreach (set.entries[i])
      engine_read_steps(4, set.entries[i], set.model.state_table[set.entries[i]], "drained engine read back");
    for (int g = 0; g < GROUPS; g++)
      engine_read_steps(4, MIRROR + g, set.model.state_table[g], "drained engine mirror read");

    // Actions read under traffic
    void'(write_step(ADDR_CONTROL, ALL_ENGINES | OFFSET_SET, OKAY, "CONTROL write"));
    foreach (set.action_entries[i])
      if (i % 3 == 0)
        action_read_steps(set.action_entries[i], set.model.action_table[set.action_entries[i]],
                          "action read under traffic");
    ahb_sync();
    wait_quiet("tables traffic");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: default hops and chains
  // ---------------------------------------------------------------------------
  function automatic void model_case(rxc_model model, int group, string text, int count, int first, bit cut,
                                     string what);
    header_t   header;
    bit [63:0] result;
    foreach (header[i])
      header[i] = "x";
    for (int i = 0; i < text.len(); i++)
      header[i] = text[i];
    result = model.classify(header, HEADER_BYTES, {1'b1, 7'd0, 4'(group), 12'd0}, 1'b0);
    if (result[51:46] != count || result[45:37] != first || result[34] != cut || result[36:35] != 2'b00)
      fail($sformatf("model check %s: %s", what, result_text(result)));
  endfunction

  // Header with text at offset
  function automatic void send_text(int group, int offset, int length, string text);
    rxc_packet packet;
    packet = make_packet(rng_traffic, rules, length, offset, group, header_number + send_q.size(), 0);
    for (int i = 0; i < packet.data.size(); i++)
      packet.data[i] = (group == 1) ? "x" : "z";
    place_text(packet, offset, text);
    send_q.push_back(packet);
  endfunction

  task automatic test_hops();
    rxc_ruleset set;
    string      texts [$];

    // Hand-written rules and chains
    set = new();
    set.build(rng_test, 48, 50, 25, 0, 479, 2);
    set.add_two_rules(rng_test, 1, 101, 102);
    set.add_cut_chain(rng_test, 2, 103);
    set.refresh_actions(rng_test, 1'b1);

    // Model cases
    model_case(set.model, 1, "abx", 0, 0, 1'b0, "abx reads x at three states");
    model_case(set.model, 1, "abcd", 2, 101, 1'b0, "abcd matches both rules");
    model_case(set.model, 1, "abcx", 1, 101, 1'b0, "abcx");
    model_case(set.model, 1, "xbcd", 1, 102, 1'b0, "bcd");
    model_case(set.model, 2, "pz", 0, 0, 1'b1, "pz cuts the chain");
    model_case(set.model, 2, "pqxpr", 2, 103, 1'b0, "one-hop chain");
    model_case(set.model, 2, "ps", 1, 103, 1'b0, "two-hop chain");

    // Unmatched headers first
    start_rules(set);
    send_unmatched(2 * ENGINES);
    wait_quiet("unmatched headers after power-up");

    // Chosen texts on both groups
    texts = '{"abx", "abcd", "abcx", "bcd", "ababcbcd", "aabx", "abxbcd", "abcdabcd"};
    foreach (texts[i])
      send_text(1, rng_test.range(0, 20), 128, texts[i]);
    texts = '{"pz", "pq", "pr", "ps", "pt", "pzpzpz", "ppz", "pspz"};
    foreach (texts[i])
      send_text(2, rng_test.range(0, 20), 128, texts[i]);
    send_text(1, 80, 128, "abx");
    send_text(2, 80, 128, "pz");
    send_text(2, 0, 2, "pz");

    // Letter traffic
    knob_letter_groups = 1;
    knob_gap_percent   = 10;
    knob_gap_longest   = 3;
    ready_percent      = 90;
    traffic_left       = 1000;
    wait_quiet("hops");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: header lengths, offsets and overlong headers
  // ---------------------------------------------------------------------------
  task automatic send_shape(int length, int offset, int extra);
    rxc_packet packet;
    while (send_q.size() > 8)
      @(posedge core_clk);
    packet = make_packet(rng_traffic, rules, length, offset, rng_traffic.below(GROUPS),
                         header_number + send_q.size(), extra);
    packet.gap_percent = 5;
    packet.gap_longest = 3;
    send_q.push_back(packet);
  endtask

  task automatic test_lengths();
    rxc_ruleset set;
    int         offset;
    int         lengths [$];
    int         offsets [$];

    set = new();
    set.build(rng_test, 32, 70, 25, 0, 479, 2);
    start_rules(set);
    ready_percent = 95;

    // Every length, then every offset
    for (int length = 1; length <= HEADER_BYTES; length++) begin
      offset = rng_test.chance(50) ? rng_test.range(0, MAX_OFFSET) : length - WINDOW + rng_test.range(-1, 1);
      if (offset < 0 || offset > MAX_OFFSET)
        offset = rng_test.range(0, MAX_OFFSET);
      lengths.push_back(length);
      offsets.push_back(offset);
    end
    for (offset = 0; offset < 128; offset++) begin
      lengths.push_back(rng_test.range(1, HEADER_BYTES));
      offsets.push_back(offset);
    end

    // Corner shapes
    lengths = {lengths, 1, 1, 47, 48, 49, 32, 33, 64, 70, 96, 97, 127, 128, 128, 10, 80, 81, 128, 128, 100};
    offsets = {offsets, 0, 80, 0, 0, 0, 0, 0, 16, 40, 48, 49, 80, 80, 79, 50, 32, 33, 0, 81, 127};
    foreach (lengths[i])
      send_shape(lengths[i], offsets[i], 0);

    // Overlong headers
    for (int extra = 1; extra <= 4; extra++) begin
      send_shape(HEADER_BYTES, rng_test.range(0, MAX_OFFSET), extra);
      send_shape(HEADER_BYTES, rng_test.range(MAX_OFFSET + 1, 127), extra);
      send_shape(HEADER_BYTES, MAX_OFFSET, extra);
    end
    wait_quiet("lengths");
    check_counters(1'b1);

    // Headers without first-beat flag
    for (int beats = 1; beats <= 8; beats++) begin
      send_shape(32 * beats - rng_test.below(32), rng_test.range(0, 127), 0);
      send_q[send_q.size() - 1].sideband[23] = 1'b0;
      send_shape(rng_test.range(1, HEADER_BYTES), rng_test.range(0, 127), 0);
    end
    wait_quiet("headers without the first-beat flag");
    check_counters(1'b1);

    // Random mix
    knob_overlong     = 10;
    knob_offset_error = 15;
    knob_gap_percent  = 20;
    knob_gap_longest  = 5;
    knob_orphan       = 5;
    traffic_left      = 500;
    wait_quiet("lengths mix");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: gaps inside headers and result back-pressure
  // ---------------------------------------------------------------------------
  task automatic test_stalls();
    rxc_ruleset set;

    set = new();
    set.build(rng_test, 40, 60, 25, 0, 479, 2);
    start_rules(set);

    // Gaps, idles and stalls
    knob_gap_percent  = 40;
    knob_gap_longest  = 16;
    knob_idle_percent = 20;
    knob_idle_longest = 30;
    knob_offset_error = 5;
    knob_overlong     = 5;
    ready_percent     = 60;
    stall_per_mille   = 4;
    stall_longest     = 300;
    traffic_left      = 1200;

    // Counters read under traffic
    while (traffic_left > 0) begin
      wait_cycles(rng_test.range(100, 400));
      check_counter(rng_test.below(5), 1'b0);
    end
    wait_quiet("stalls");
    check_counters(1'b1);

    // Late second beats
    ready_percent   = 100;
    stall_per_mille = 0;
    for (int i = 0; i < 40; i++) begin
      rxc_packet packet;
      packet = make_packet(rng_traffic, rules, rng_test.range(33, 96), 16 + rng_test.below(8), rng_test.below(GROUPS),
                           header_number + send_q.size(), 0);
      packet.gap_percent = 100;
      packet.gap_longest = 60;
      send_q.push_back(packet);
    end
    wait_quiet("late second beats");

    // Gaps alone, output always ready
    ready_percent     = 100;
    stall_per_mille   = 0;
    knob_gap_percent  = 60;
    knob_gap_longest  = 40;
    knob_idle_percent = 0;
    traffic_left      = 300;
    wait_quiet("stalls, gaps only");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: core reset alone
  // ---------------------------------------------------------------------------
  // Core reset mid-handshake
  task automatic core_reset_in_traffic(real fraction);
    int waited;

    waited = 0;
    do begin
      @(posedge core_clk);
      #(core_period_ns * fraction);
      waited++;
    end while (!(s_axis_tready === 1'b1 && m_axis_tvalid === 1'b1 && in_beats > 0) && waited < 2000);
    if (waited >= 2000)
      fail("core reset: no cycle inside a header with both stream handshakes high");
    drive_core_reset(1'b0);
  endtask

  // Shortest core reset
  task automatic short_core_reset(ahb_op_t first_op, string what);
    drive_core_reset(1'b0);
    #(RESET_CYCLES * hclk_period_ns + 0.05);
    release_core(first_op, ERROR, what);
  endtask

  // A core reset between the low and the high word of a table entry empties
  // the holding register, so the high word ends with ERROR and the entry
  // keeps its value. A high word right after a commit does the same.
  task automatic reset_between_words(rxc_ruleset set);
    localparam int ENGINE = 3;
    localparam int ENTRY  = 20;
    bit [63:0] old_entry;
    bit [63:0] new_entry;
    bit [33:0] old_action;
    bit [33:0] new_action;
    int        spare;

    // Old and new values
    old_entry  = set.model.state_table[ENTRY];
    new_entry  = {8'h00, 56'(rng_test.next())};
    spare      = 410 + rng_test.below(40);
    old_action = 34'(rng_test.next());
    new_action = 34'(rng_test.next());
    new_entry[31:0] ^= (new_entry[31:0] == old_entry[31:0]) ? 32'h1 : 32'h0;
    new_entry[63:32] ^= (new_entry[63:32] == old_entry[63:32]) ? 32'h1 : 32'h0;
    new_action[33:32] = ~old_action[33:32];

    // Engine 3 out, known values
    control_write(control_expected() & ~(32'd1 << ENGINE));
    wait_status(32'd1 << ENGINE, 400, "engine 3 drained before a split table write");
    engine_write_steps(ENGINE, ENTRY, old_entry, OKAY, "engine 3 entry 20 before a split write");
    action_write_steps(spare, old_action, OKAY, "action entry before a split write");

    // Engine table entry
    void'(write_step(engine_addr(ENGINE, ENTRY, 1'b0), new_entry[31:0], OKAY, "engine 3 entry 20 low word before a core reset"));
    ahb_sync();
    short_core_reset(op_make(1'b0, engine_addr(ENGINE, ENTRY, 1'b0)),
                     "engine table read in the first hclk cycle after a core reset");
    wait_status(CORE_READY | (32'd1 << ENGINE), 16, "CORE_READY and engine 3 drained after a core reset between two words");
    void'(write_step(engine_addr(ENGINE, ENTRY, 1'b1), new_entry[63:32], ERROR,
                     "engine 3 entry 20 high word after a core reset"));
    engine_read_steps(ENGINE, ENTRY, old_entry, "engine 3 entry 20 after a high word that found the holding register empty");
    ahb_sync();

    // Action table entry
    void'(write_step(action_addr(spare, 1'b0), new_action[31:0], OKAY, "action low word before a core reset"));
    ahb_sync();
    #(hclk_period_ns * 0.4);
    short_core_reset(op_make(1'b0, action_addr(spare, 1'b0)), "action read in the first hclk cycle after a core reset");
    wait_status(CORE_READY, 8, "CORE_READY after a core reset between two action words");
    void'(write_step(action_addr(spare, 1'b1), {30'd0, new_action[33:32]}, ERROR, "action high word after a core reset"));
    action_read_steps(spare, old_action, "action entry after a high word that found the holding register empty");
    ahb_sync();

    // Whole pairs, repeated high words
    engine_write_steps(ENGINE, ENTRY, new_entry, OKAY, "engine 3 entry 20 written after a core reset");
    void'(write_step(engine_addr(ENGINE, ENTRY, 1'b1), ~new_entry[63:32], ERROR, "second engine high word after a commit"));
    engine_read_steps(ENGINE, ENTRY, new_entry, "engine 3 entry 20 after a second high word");
    action_write_steps(spare, new_action, OKAY, "action entry written after a core reset");
    void'(write_step(action_addr(spare, 1'b1), {30'd0, ~new_action[33:32]}, ERROR, "second action high word after a commit"));
    action_read_steps(spare, new_action, "action entry after a second high word");

    // Restore engine 3
    engine_write_steps(ENGINE, ENTRY, old_entry, OKAY, "engine 3 entry 20 restored");
    ahb_sync();
    control_write(control_expected() | (32'd1 << ENGINE));
  endtask

  task automatic test_core_reset();
    rxc_ruleset set;
    rxc_packet  packet;
    int         id;
    int         spare;
    bit [33:0]  action;
    ahb_op_t    op;
    real        fractions [$];

    // Rule set and steady traffic
    set = new();
    set.build(rng_test, 40, 60, 25, 0, 400, 2);
    set.add_two_rules(rng_test, 1, 101, 102);
    set.refresh_actions(rng_test, 1'b1);
    start_rules(set);
    knob_gap_percent  = 15;
    knob_gap_longest  = 4;
    knob_offset_error = 5;
    knob_overlong     = 5;
    ready_percent     = 85;
    traffic_left      = 1000000;

    // Counter read at core reset
    wait_cycles(rng_test.range(200, 400));
    id = ahb_push(op_make(1'b0, ADDR_HEADERS), ERROR, "counter read in flight at a core reset");
    wait (bfm_data_id == id);
    #0.3;
    drive_core_reset(1'b0);
    repeat (3)
      @(posedge hclk);
    #0.3;

    // Accesses during the reset
    void'(read_step(ADDR_STATUS, 32'd0, "STATUS during a core reset"));
    void'(read_step(ADDR_CONTROL, ALL_ENGINES, "CONTROL during a core reset"));
    void'(read_error_step(ADDR_RESULTS, "counter read during a core reset"));
    void'(write_step(ADDR_RESULTS, 32'h1, ERROR, "counter write during a core reset"));
    void'(read_error_step(action_addr(3, 1'b0), "action read during a core reset"));
    void'(write_step(action_addr(3, 1'b0), 32'h1, ERROR, "action write during a core reset"));
    ahb_sync();

    // Release and first access
    repeat (4)
      @(posedge hclk);
    #0.3;
    release_core(op_make(1'b0, ADDR_HEADERS), ERROR, "counter read in the first hclk cycle after a core reset");
    void'(read_step(ADDR_ID, ID_VALUE, "ID after a core reset"));
    ahb_sync();
    wait_status(CORE_READY, 8, "CORE_READY after a core reset");
    void'(read_step(ADDR_CONTROL, ALL_ENGINES, "CONTROL kept through a core reset"));
    ahb_sync();
    wait_cycles(rng_test.range(300, 600));
    check_counters(1'b0);

    // Held results and cut headers, with core_rst_n falling at several points
    // of the core_clk cycle. Traffic goes on through each reset, so a beat is
    // offered from before the release.
    fractions = '{0.3, 0.9, 0.1};
    foreach (fractions[i]) begin
      ready_percent = 0;
      wait_cycles(rng_test.range(60, 150));
      ready_percent = 30;
      core_reset_in_traffic(fractions[i]);
      ready_percent = 85;
      repeat (10)
        @(posedge hclk);
      op         = op_make(1'b0, ADDR_STATUS);
      op.compare = 1'b1;
      #0.3;
      release_core(op, OKAY, "STATUS in the first hclk cycle after a core reset");
      wait_status(CORE_READY, 8, "CORE_READY after a core reset with held results");
      wait_cycles(rng_test.range(300, 600));
      check_counters(1'b0);
    end

    // A counter read waiting for its acknowledge was carried out before the
    // core domain entered reset, so it may end with OKAY.
    id = ahb_push(op_make(1'b0, ADDR_RESULTS), ERROR_OR_OKAY, "counter read waiting for its acknowledge at a core reset");
    wait (bfm_data_id == id);
    repeat (3)
      @(posedge hclk);
    #0.3;
    if (ahb_done_id >= id)
      fail("counter read completed within three cycles, so the reset did not meet it in flight");
    drive_core_reset(1'b0);
    ahb_sync();
    repeat (6)
      @(posedge hclk);
    #0.3;
    release_core(op_make(1'b1, ADDR_DROPPED, 32'h1), ERROR, "counter write in the first hclk cycle after a core reset");
    wait_status(CORE_READY, 8, "CORE_READY after a core reset during an acknowledge");
    wait_cycles(rng_test.range(100, 300));
    check_counters(1'b0);

    // With core_rst_n falling as the first of two back-to-back counter reads
    // completes, the second still waits for the first handshake to close and
    // ends with ERROR.
    void'(ahb_push(op_make(1'b0, ADDR_HEADERS), OKAY, "counter read before a core reset"));
    id = ahb_push(op_make(1'b0, ADDR_RESULTS), ERROR, "counter read behind another at a core reset");
    wait (ahb_done_id >= id - 1);
    drive_core_reset(1'b0);
    ahb_sync();
    repeat (6)
      @(posedge hclk);
    #0.3;
    release_core(op_make(1'b0, ADDR_OFFSET_ERRORS), ERROR, "OFFSET_ERRORS read in the first hclk cycle after a core reset");
    wait_status(CORE_READY, 8, "CORE_READY after a core reset behind a counter read");
    wait_cycles(rng_test.range(100, 300));
    check_counters(1'b0);

    // Reset between table words
    reset_between_words(set);

    // A high word that finds the holding register empty is refused, and it
    // keeps its ERROR when a core reset meets its acknowledge. The fall is
    // swept across the access in eighths of an hclk cycle.
    spare  = 410 + rng_test.below(40);
    action = 34'(rng_test.next());
    action_write_steps(spare, action, OKAY, "action entry before refused high words");
    for (int step = 0; step < 48; step++) begin
      id = write_step(action_addr(spare, 1'b1), {30'd0, ~action[33:32]}, ERROR,
                      "refused action high word at a core reset");
      wait (bfm_data_id == id);
      #(step * hclk_period_ns / 8.0);
      drive_core_reset(1'b0);
      ahb_sync();
      repeat (5)
        @(posedge hclk);
      #0.3;
      release_core(op_make(1'b0, ADDR_HEADERS), ERROR, "counter read in the first hclk cycle after a core reset");
      wait_status(CORE_READY, 8, "CORE_READY after a core reset at a refused high word");
    end
    action_read_steps(spare, action, "action entry after refused high words");
    ahb_sync();

    // STATUS on every cycle
    traffic_left = 0;
    wait_sent();
    op = op_make(1'b0, ADDR_STATUS);
    id = ahb_push(op, OKAY, "STATUS sampled around a fall of core_rst_n");
    for (int i = 0; i < 7; i++)
      void'(ahb_push(op, OKAY, "STATUS sampled after a fall of core_rst_n"));
    wait (bfm_address_busy && bfm_address.id == id);
    #(hclk_period_ns - 0.6);
    drive_core_reset(1'b0);
    ahb_sync();
    repeat (6)
      @(posedge hclk);
    #0.3;
    release_core(op_make(1'b0, ADDR_CUT_CHAINS), ERROR, "CUT_CHAINS read in the first hclk cycle after a core reset");
    wait_status(CORE_READY, 8, "CORE_READY after a core reset with STATUS reads");
    send_unmatched(2 * ENGINES);
    wait_quiet("unmatched headers after a core reset");
    check_counters(1'b1);

    // A four-beat header cut after its second beat. The parser sends beats 2
    // and 3 after the release, without the first-beat flag, and both are
    // dropped. The window lies past beat 1, so the cut header has no result.
    packet = make_packet(rng_traffic, rules, HEADER_BYTES, rng_test.range(17, MAX_OFFSET), rng_test.below(GROUPS),
                         header_number, 0);
    packet.hold_beat = 2;
    driver_hold      = 1'b1;
    send_q.push_back(packet);
    while (!(driver_busy && driver_beat == 2 && send_q.size() == 0))
      @(posedge core_clk);
    wait_cycles(3);
    #(core_period_ns * 0.5);
    drive_core_reset(1'b0);
    repeat (5)
      @(posedge hclk);
    #0.3;
    release_core(op_make(1'b0, ADDR_DROPPED), ERROR, "DROPPED_BEATS read in the first hclk cycle after a core reset");
    wait_status(CORE_READY, 8, "CORE_READY after a core reset inside a header");
    driver_hold = 1'b0;
    wait_sent();
    wait_cycles(40);
    if (counts.dropped != 2 || counts.headers != 0)
      fail($sformatf("core reset inside a header: the bench counts %0d dropped beats and %0d headers, not 2 and 0",
                     counts.dropped, counts.headers));
    check_counters(1'b1);
    traffic_left = 40;
    wait_quiet("headers after a reset inside a header");
    check_counters(1'b1);

    // Header offered during reset
    wait_cycles(rng_test.range(5, 20));
    #(core_period_ns * 0.7);
    drive_core_reset(1'b0);
    wait_cycles(4);
    send_q.push_back(make_packet(rng_traffic, rules, rng_test.range(1, HEADER_BYTES), rng_test.range(0, MAX_OFFSET),
                                 rng_test.below(GROUPS), header_number, 0));
    repeat (4)
      @(posedge hclk);
    #0.3;
    op         = op_make(1'b0, ADDR_STATUS);
    op.compare = 1'b1;
    release_core(op, OKAY, "STATUS in the first hclk cycle after a core reset");
    wait_quiet("header offered across a core reset");
    if (counts.headers != 1 || counts.results != 1)
      fail($sformatf("header offered across a core reset: %0d headers and %0d results, expected 1 and 1",
                     counts.headers, counts.results));
    wait_status(CORE_READY, 8, "CORE_READY after a core reset with a header offered");
    check_counters(1'b1);

    scan_mode_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in scan mode
  // ---------------------------------------------------------------------------
  // scan_mode away from clock edges
  task automatic drive_scan_mode(bit value);
    while ($realtime - core_edge_at < 0.1 || core_edge_at + core_period_ns - $realtime < 0.1 ||
           $realtime - hclk_edge_at < 0.1 || hclk_edge_at + hclk_period_ns - $realtime < 0.1)
      #0.05;
    scan_mode = value;
  endtask

  // Only the fall of s_axis_tready is bounded, so its rise once the block can
  // take a beat is given the same eight cycles.
  task automatic wait_tready(string what);
    for (int i = 0; i < TREADY_BOUND; i++) begin
      @(posedge core_clk);
      if (s_axis_tready === 1'b1)
        return;
    end
    fail($sformatf("%s: s_axis_tready still low after %0d core_clk cycles", what, TREADY_BOUND));
  endtask

  // With scan_mode at 1 and scan_en at 0 the clocks run as usual, and each
  // reset acts on its domain at once. No header is sent, because the tables
  // are not read in scan mode.
  task automatic scan_mode_resets();
    ahb_op_t op;
    int      id;

    wait_quiet("traffic before scan mode");

    // One result held back
    ready_percent = 0;
    wait_cycles(2);
    traffic_left = 1;
    wait_sent();
    for (int i = 0; i < 200 && m_axis_tvalid !== 1'b1; i++)
      @(posedge core_clk);
    if (m_axis_tvalid !== 1'b1)
      fail("scan mode: no result waiting before scan mode");
    drive_scan_mode(1'b1);
    wait_tready("scan mode entered with every engine enabled");

    // Stream ports close at once
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    drive_core_reset(1'b0);
    #(core_period_ns * 0.4);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("scan mode: s_axis_tready %b m_axis_tvalid %b before the first core_clk edge after core_rst_n fell",
                     s_axis_tready, m_axis_tvalid));

    // Register port in core reset
    ready_percent = 85;
    repeat (3)
      @(posedge hclk);
    #0.3;
    void'(read_step(ADDR_STATUS, 32'd0, "STATUS during a core reset in scan mode"));
    void'(read_error_step(ADDR_HEADERS, "counter read during a core reset in scan mode"));
    ahb_sync();

    // Core release in scan mode
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    drive_core_reset(1'b1);
    wait_tready("core_rst_n released in scan mode");
    wait_status(CORE_READY, 8, "CORE_READY after a core reset in scan mode");
    check_counters(1'b1);

    // In scan mode a read sampled at the first hclk edge after hrst_n falls is
    // not carried out, so the outputs are idle at the next edge. The port
    // answers in the first cycle after the release.
    id = ahb_push(op_make(1'b0, ADDR_ID), DISCARDED, "ID read sampled at the first hclk edge after hrst_n fell in scan mode");
    wait (bfm_address_busy && bfm_address.id == id);
    assert_hclk_reset();
    repeat (RESET_CYCLES - 1)
      @(posedge hclk);
    #0.3;
    op         = op_make(1'b0, ADDR_ID);
    op.compare = 1'b1;
    op.value   = ID_VALUE;
    release_hclk(op, OKAY, "ID read in the first hclk cycle after hrst_n in scan mode");
    wait_status(CORE_READY, 8, "CORE_READY after hrst_n in scan mode");
    control_write(ALL_ENGINES);
    wait_tready("engines enabled after hrst_n in scan mode");

    // Leaving scan mode takes both resets. The synchronizer stages take the
    // low inputs before scan_mode falls, so both domains stay in reset across
    // the change, and the resets are held for four cycles of both clocks
    // after it.
    drive_core_reset(1'b0);
    assert_hclk_reset();
    repeat (SYNC_EDGES + 1)
      @(posedge hclk);
    drive_scan_mode(1'b0);
    #(RESET_CYCLES * hclk_period_ns);
    drive_core_reset(1'b1);
    repeat (3)
      @(posedge hclk);
    release_hclk(op_make(1'b0, ADDR_HEADERS), ERROR, "counter read in the first hclk cycle after scan mode");
    wait_status(CORE_READY, 8, "CORE_READY after scan mode");

    // Traffic after scan mode
    control_write(ALL_ENGINES);
    traffic_left = 60;
    wait_quiet("traffic after scan mode");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: register port reset alone
  // ---------------------------------------------------------------------------
  task automatic test_hclk_reset();
    rxc_ruleset set;
    int         id;
    int         spare;
    int         accepted;
    int         waiting;
    int         tries;
    int         status_id;
    int         write_id;
    int unsigned results_at;
    longint     cycle_at;
    bit [33:0]  action;
    bit [33:0]  old_action;
    bit [33:0]  later_action;
    ahb_op_t    op;

    // Rule set and steady traffic
    set = new();
    set.build(rng_test, 40, 60, 25, 0, 400, 2);
    start_rules(set);
    knob_gap_percent  = 10;
    knob_gap_longest  = 4;
    knob_offset_error = 5;
    ready_percent     = 90;
    traffic_left      = 1000000;
    wait_cycles(rng_test.range(200, 400));

    // The low word is given time to finish, so that the high word is passed to
    // the core domain at the end of its first data-phase cycle. Its response
    // may still come before the port enters reset.
    spare  = 410 + rng_test.below(40);
    action = 34'(rng_test.next());
    void'(write_step(action_addr(spare, 1'b0), action[31:0], OKAY, "action low word"));
    ahb_sync();
    repeat (20)
      @(posedge hclk);
    id = ahb_push(op_make(1'b1, action_addr(spare, 1'b1), {30'd0, action[33:32]}), OKAY_OR_DISCARDED,
                  "action write in flight at an hclk reset");
    wait (bfm_data_id == id);
    repeat (3)
      @(posedge hclk);
    #0.3;
    if (ahb_done_id >= id)
      fail("action write completed within three cycles, so the reset did not meet it in flight");
    assert_hclk_reset();
    ahb_sync();
    repeat (6)
      @(posedge hclk);

    // Release with a STATUS read
    op         = op_make(1'b0, ADDR_STATUS);
    op.compare = 1'b1;
    release_hclk(op, OKAY, "STATUS in the first hclk cycle after an hclk reset");
    void'(read_step(ADDR_CONTROL, control_expected(), "CONTROL after an hclk reset"));
    ahb_sync();
    wait_status(CORE_READY, 8, "CORE_READY after an hclk reset");

    // Engines drain, input stays closed
    wait_cycles(400);
    accepted = counts.headers;
    void'(read_step(ADDR_STATUS, CORE_READY | ALL_ENGINES, "STATUS once every engine has drained"));
    action_read_steps(spare, action, "action write in flight at an hclk reset");
    ahb_sync();
    check_counters(1'b0);
    wait_cycles(200);
    if (counts.headers != accepted)
      fail("headers accepted with every engine disabled");
    control_write(ALL_ENGINES);
    wait_cycles(rng_test.range(300, 600));

    // hrst_n falls just after the first data-phase cycle of a write, which was
    // passed to the core domain and lands in full. CONTROL is written in the
    // first hclk cycle after the reset, and traffic flows again.
    spare  = spare + 1;
    action = 34'(rng_test.next());
    void'(write_step(action_addr(spare, 1'b0), action[31:0], OKAY, "action low word"));
    ahb_sync();
    repeat (20)
      @(posedge hclk);
    id = ahb_push(op_make(1'b1, action_addr(spare, 1'b1), {30'd0, action[33:32]}), OKAY_OR_DISCARDED,
                  "action write passed to the core domain before an hclk reset");
    wait (bfm_data_id == id);
    @(posedge hclk);
    #0.3;
    assert_hclk_reset();
    ahb_sync();
    repeat (5)
      @(posedge hclk);
    release_hclk(op_make(1'b1, ADDR_CONTROL, ALL_ENGINES | OFFSET_SET), OKAY,
                 "CONTROL write in the first hclk cycle after an hclk reset");
    void'(read_step(ADDR_CONTROL, ALL_ENGINES | OFFSET_SET, "CONTROL written in the first hclk cycle after an hclk reset"));
    ahb_sync();
    accepted = counts.headers;
    wait_status(CORE_READY, 8, "CORE_READY after an hclk reset after a data phase");
    action_read_steps(spare, action, "action write passed to the core domain before an hclk reset");
    ahb_sync();
    wait_cycles(300);
    if (counts.headers == accepted)
      fail("no header accepted after CONTROL was written in the first hclk cycle after an hclk reset");

    // hrst_n falls a cycle before the address phase of a write is sampled.
    // The port enters reset at that edge, which cuts the write's first
    // data-phase cycle, so the entry keeps the value written before.
    spare  = spare + 1;
    old_action = 34'(rng_test.next());
    action_write_steps(spare, old_action, OKAY, "action entry before a cut write");
    action = 34'(rng_test.next());
    void'(write_step(action_addr(spare, 1'b0), action[31:0], OKAY, "action low word"));
    ahb_sync();
    repeat (20)
      @(posedge hclk);
    #0.4;
    assert_hclk_reset();
    id = ahb_push(op_make(1'b1, action_addr(spare, 1'b1), {30'd0, action[33:32]}), DISCARDED,
                  "action write cut short by an hclk reset");
    ahb_sync();
    repeat (5)
      @(posedge hclk);
    release_hclk(op_make(1'b0, ADDR_DROPPED), ERROR, "DROPPED_BEATS read in the first hclk cycle after an hclk reset");
    wait_status(CORE_READY, 8, "CORE_READY after an hclk reset in a data phase");
    action_read_steps(spare, old_action, "action entry after a write cut short by an hclk reset");
    ahb_sync();
    control_write(ALL_ENGINES);
    wait_cycles(rng_test.range(200, 400));

    // Counter read at hclk reset
    id = ahb_push(op_make(1'b0, ADDR_RESULTS), OKAY_OR_DISCARDED, "counter read in flight at an hclk reset");
    wait (bfm_data_id == id);
    #0.4;
    assert_hclk_reset();
    ahb_sync();
    repeat (5)
      @(posedge hclk);
    release_hclk(op_make(1'b0, action_addr(spare, 1'b0)), ERROR, "action read in the first hclk cycle after an hclk reset");
    void'(read_step(ADDR_ID, ID_VALUE, "ID after an hclk reset"));
    ahb_sync();
    wait_status(CORE_READY, 8, "CORE_READY after the fourth hclk reset");
    wait_status(ALL_ENGINES, 400, "engines after the fourth hclk reset");
    control_write(ALL_ENGINES);

    // Action write issued as m_axis_tready rises on the results of at least
    // 32 headers, so that it waits for the lookup in the core domain. hrst_n
    // pulses low for four hclk cycles, the shortest reset allowed, right after
    // the write is passed there. A write made after the reset must wait for
    // the first, and both land.
    spare        = spare + 1;
    action       = 34'(rng_test.next());
    old_action   = 34'(rng_test.next());
    later_action = 34'(rng_test.next());
    action_write_steps(spare + 1, old_action, OKAY, "action entry before the write after an hclk reset");
    void'(write_step(action_addr(spare, 1'b0), action[31:0], OKAY, "action low word"));
    ahb_sync();

    // Results queue behind m_axis_tready
    ready_percent = 0;
    waiting       = 0;
    while (expected_q.size() < 32 && waiting < 4000) begin
      @(posedge core_clk);
      waiting++;
    end
    if (expected_q.size() < 32)
      fail($sformatf("hclk reset: only %0d results waiting behind m_axis_tready", expected_q.size()));

    // Write as the results drain
    wait_cycles(150);
    waiting       = expected_q.size();
    ready_percent = 100;
    id = ahb_push(op_make(1'b1, action_addr(spare, 1'b1), {30'd0, action[33:32]}), OKAY_OR_DISCARDED,
                  "action write waiting for a lookup-free cycle at an hclk reset");
    wait (bfm_data_id == id);
    results_at = counts.results;
    cycle_at   = cycle;
    @(posedge hclk);
    assert_hclk_reset();

    // Queued after the third hclk edge since the fall, the read is presented
    // at the fourth, and hrst_n rises just after it.
    repeat (RESET_CYCLES - 1)
      @(posedge hclk);
    #0.3;
    op               = op_make(1'b0, ADDR_STATUS);
    op.compare       = 1'b1;
    op.release_reset = RELEASE_HCLK;
    void'(ahb_push(op, OKAY, "STATUS in the first hclk cycle after a short hclk reset"));
    wait (ahb_done_id >= id);

    // The next write follows a STATUS read in the next cycle and is repeated
    // until it is taken, so that it reaches the core domain as soon as
    // CORE_READY allows. It must be taken once the read shows the flag.
    tries = 0;
    do begin
      status_id = ahb_push(op_make(1'b0, ADDR_STATUS), OKAY, "STATUS after a short hclk reset");
      write_id  = ahb_push(op_make(1'b1, action_addr(spare + 1, 1'b0), later_action[31:0]), ANY,
                           "action low word after an hclk reset, behind a waiting write");
      ahb_sync();
      if (ahb_rdata_of[status_id][31] && ahb_status_of[write_id] != OKAY)
        fail("action low word after an hclk reset refused although CORE_READY was set in the cycle before");
      tries++;
    end while (ahb_status_of[write_id] != OKAY && tries < 10);
    $display("hclk reset: %0d results waited, and %0d left in the %0d cycles from the waiting write to the next one",
             waiting, counts.results - results_at, cycle - cycle_at);

    // High word and read back
    void'(write_step(action_addr(spare + 1, 1'b1), {30'd0, later_action[33:32]}, OKAY,
                     "action high word after an hclk reset, behind a waiting write"));
    action_read_steps(spare + 1, later_action, "action write after an hclk reset, behind a waiting write");
    action_read_steps(spare, action, "action write waiting for a lookup-free cycle at an hclk reset");
    ahb_sync();
    control_write(ALL_ENGINES);

    // Traffic to the end
    ready_percent = 90;
    traffic_left  = 200;
    wait_cycles(300);
    traffic_left = 0;
    wait_quiet("hclk reset");
    check_counters(1'b1);

    offset_set_across_resets();
  endtask

  // CONTROL bit 16 is kept through an hclk reset alone, so offset-error
  // headers that keep arriving take no-match set 1. Both resets together
  // for four hclk cycles clear it.
  task automatic offset_set_across_resets();
    ahb_op_t   op;
    bit [31:0] value;
    int        status;

    // Offset errors, bit 16 set
    control_write(ALL_ENGINES | OFFSET_SET);
    knob_offset_error = 100;
    knob_length_low   = 1;
    knob_length_high  = 32;
    knob_gap_percent  = 0;
    knob_overlong     = 0;
    ready_percent     = 100;
    traffic_left      = 1000000;
    wait_cycles(100);

    // hrst_n alone
    assert_hclk_reset();
    repeat (RESET_CYCLES + 1)
      @(posedge hclk);
    op         = op_make(1'b0, ADDR_CONTROL);
    op.compare = 1'b1;
    op.value   = OFFSET_SET;
    release_hclk(op, OKAY, "CONTROL in the first hclk cycle after an hclk reset with bit 16 set", 1'b0);
    wait_status(CORE_READY, 8, "CORE_READY after an hclk reset with bit 16 set");

    // Re-enable, keeping bit 16
    wait_cycles(100);
    ahb_read(ADDR_CONTROL, value, status, "CONTROL before the engines are enabled again");
    control_write(value | ALL_ENGINES);
    wait_cycles(300);
    check_counters(1'b0);

    // Both resets together
    drive_core_reset(1'b0);
    assert_hclk_reset();
    repeat (RESET_CYCLES + 2)
      @(posedge hclk);
    drive_core_reset(1'b1);
    repeat (3)
      @(posedge hclk);
    op         = op_make(1'b0, ADDR_CONTROL);
    op.compare = 1'b1;
    op.value   = 32'd0;
    release_hclk(op, OKAY, "CONTROL in the first hclk cycle after both resets", 1'b0);
    wait_status(CORE_READY, 8, "CORE_READY after both resets");
    control_write(ALL_ENGINES);
    wait_cycles(300);
    traffic_left = 0;
    wait_quiet("offset-error headers across resets");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: table write right after an engine is disabled under full traffic
  // ---------------------------------------------------------------------------
  task automatic drain_one(rxc_ruleset set, int engine);
    bit [63:0] original;
    bit [63:0] poison;
    bit [63:0] expected;
    bit [31:0] hold;
    int        group;
    int        ids [$];
    int        status;
    bit        granted;
    bit        drained;
    bit        filled;
    int        tries;

    // Poisoned root entry
    group    = rng_test.below(GROUPS);
    original = set.model.state_table[group];
    poison   = make_entry(set.alphabet[1], 9'(group), set.alphabet[2], 9'(group), 2'd2, 9'(group), 1'b1, 1'b1,
                          9'(rng_test.below(MATCH_IDS)));
    expected = original;
    hold     = port.holding;
    filled   = port.holding_valid;

    // Disable and write at once
    void'(write_step(ADDR_CONTROL, control_shadow & ~(32'd1 << engine), OKAY, "CONTROL disabling a busy engine"));
    void'(write_step(engine_addr(engine, group, 1'b0), poison[31:0], ERROR, "table write to a busy engine in the next cycle"));
    void'(write_step(engine_addr(engine, group, 1'b1), poison[63:32], ERROR, "table write to a busy engine"));
    void'(read_step(ADDR_STATUS, CORE_READY | (ALL_ENGINES & ~control_shadow), "STATUS right after disabling a busy engine"));
    ahb_sync();

    // Keep trying until STATUS shows the engine drained. A write may be taken
    // once the core domain sees it drained, a little before STATUS does. A
    // high word behind a refused low word finds the holding register empty.
    granted = 1'b0;
    drained = 1'b0;
    tries   = 0;
    while (!drained && tries < 400) begin
      tries++;
      ids.delete();
      ids.push_back(ahb_push(op_make(1'b0, ADDR_STATUS), OKAY, "STATUS while draining"));
      ids.push_back(ahb_push(op_make(1'b1, engine_addr(engine, group, 1'b0), poison[31:0])));
      ids.push_back(ahb_push(op_make(1'b1, engine_addr(engine, group, 1'b1), poison[63:32])));
      ahb_sync();
      drained = ahb_rdata_of[ids[0]][engine];
      for (int i = 1; i < 3; i++) begin
        status = ahb_status_of[ids[i]];
        if (status == OKAY)
          granted = 1'b1;
        else if ((granted || drained) && (i == 1 || filled))
          fail($sformatf("table write to drained engine %0d refused", engine));
        if (status == OKAY && i == 1) begin
          hold   = poison[31:0];
          filled = 1'b1;
        end
        if (status == OKAY && i == 2) begin
          expected = {poison[63:32], hold};
          filled   = 1'b0;
        end
      end
    end
    if (!drained)
      fail($sformatf("engine %0d never drained", engine));

    // Check and restore the root
    engine_read_steps(engine, group, expected, "entry written while draining");
    engine_read_steps(engine, MIRROR + group, expected, "mirror written while draining");
    engine_write_steps(engine, group, original, OKAY, "restore of a root entry");
    engine_read_steps(engine, group, original, "restored root");
    engine_read_steps(engine, MIRROR + group, original, "restored mirror");
    ahb_sync();
    control_write(control_shadow | (32'd1 << engine));
  endtask

  task automatic test_drain();
    rxc_ruleset set;
    int         engines [$];

    set = new();
    set.build(rng_test, 24, 100, 25, 0, 479, 2);
    start_rules(set);
    knob_length_low  = 97;
    knob_length_high = 128;
    traffic_left     = 1000000;

    // Each engine in turn
    engines = '{3, 0, 7, 5, 1, 6, 2, 4};
    foreach (engines[i]) begin
      wait_cycles(rng_test.range(100, 200));
      drain_one(set, engines[i]);
    end
    wait_cycles(200);
    traffic_left = 0;
    wait_quiet("drain");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: rule updates
  // ---------------------------------------------------------------------------
  // Action bits 33:32 give the verdict and the rest of every entry is random,
  // so a result that takes its scan from one set and its action from another
  // shows.
  localparam bit [1:0] VERDICT_PASS = 2'b01;
  localparam bit [1:0] VERDICT_DROP = 2'b10;

  function automatic bit [33:0] verdict(bit [1:0] kind);
    return {kind, rng_test.word()};
  endfunction

  // Step 2 of the update procedure. The new set keeps the running table's
  // other entries, and every write also goes to the models of the sets that
  // can still have results waiting, because the table is shared.
  function automatic void write_new_actions(rxc_ruleset new_set, bit nomatch_set, rxc_ruleset others [$]);
    bit [33:0] fresh [ACTIONS];
    int        entry;

    fresh = new_set.model.action_table;
    new_set.model.action_table = model_now.action_table;
    foreach (new_set.action_entries[i]) begin
      entry = new_set.action_entries[i];
      if (entry < MATCH_IDS || (entry >= nomatch_entry(0, nomatch_set) && entry < nomatch_entry(GROUPS, nomatch_set))) begin
        new_set.model.write_action(entry, fresh[entry]);
        action_write_steps(entry, fresh[entry], OKAY, "action of a new rule set");
        foreach (others[j])
          others[j].model.write_action(entry, fresh[entry]);
      end
    end
  endfunction

  // Step 3: engines one by one. The write that enables the last engine also
  // moves offset-error results to the new no-match set, and a STATUS read
  // right behind it must find RETIRED clear.
  task automatic roll_engines(rxc_ruleset new_set, bit nomatch_set);
    int        entry;
    int        id;
    bit [31:0] value;

    model_next = new_set.model;
    for (int k = 0; k < ENGINES; k++) begin
      control_write(control_expected() & ~(32'd1 << k));
      wait_status(32'd1 << k, 400, "engine drained before its update");
      roll_started = 1'b1;
      load_engine_steps(k, new_set);
      entry = new_set.entries[rng_test.below(new_set.entries.size())];
      engine_read_steps(k, entry, new_set.model.state_table[entry], "updated entry");
      engine_read_steps(k, MIRROR + 1, new_set.model.state_table[1], "updated root mirror");
      ahb_sync();
      if (k < ENGINES - 1) begin
        control_write(control_expected() | (32'd1 << k));
        wait_cycles(rng_test.range(50, 150));
      end
    end
    void'(write_step(ADDR_CONTROL, ALL_ENGINES | (nomatch_set ? OFFSET_SET : 32'd0), OKAY,
                     "CONTROL write enabling the last engine with the new no-match set"));
    id = ahb_push(op_make(1'b0, ADDR_STATUS), OKAY, "STATUS right behind a change of CONTROL bit 16");
    ahb_sync();
    value = ahb_rdata_of[id];
    if (value[30])
      fail("RETIRED still set in the cycle after a CONTROL write that changed bit 16");
  endtask

  // New set takes over
  function automatic void finish_roll(rxc_ruleset new_set);
    use_rules(new_set);
    model_next   = null;
    roll_started = 1'b0;
    roll_done    = 1'b0;
  endfunction

  // Poll STATUS for RETIRED
  task automatic poll_retired(int limit, string what, output realtime seen_at);
    int id;
    seen_at = NEVER;
    for (int i = 0; i < limit && seen_at == NEVER; i++) begin
      id = ahb_push(op_make(1'b0, ADDR_STATUS), OKAY, what);
      ahb_sync();
      if (ahb_rdata_of[id][30])
        seen_at = $realtime - DRIVE_SKEW - hclk_period_ns;
    end
  endtask

  // Watched headers
  function automatic int queue_header(rxc_packet packet);
    int number;
    number = header_number + send_q.size();
    send_q.push_back(packet);
    watch_list[number] = 1'b1;
    return number;
  endfunction

  // Verdict of a watched header
  function automatic void check_verdict(int number, bit [1:0] kind, string what);
    if (!watched.exists(number))
      fail($sformatf("%s: header %0d has no result", what, number));
    else if (watched[number][33:32] != kind)
      fail($sformatf("%s: header %0d left with verdict %b, expected %b: %s", what, number, watched[number][33:32], kind,
                     result_text(watched[number])));
  endfunction

  // Header H on group 1 matches "abc", ID 7, which set A drops. Its result and
  // two offset-error results wait on m_axis_tready across a whole update to
  // set B and the start of an update to set C, whose ID 7 forwards and which
  // takes back A's half and no-match set. The second update must wait for
  // RETIRED before it writes its actions, and RETIRED must stay clear until
  // H and the offset-error result of A's no-match set have left.
  task automatic update_under_backpressure(output rxc_ruleset set_c);
    rxc_ruleset set_a;
    rxc_ruleset set_b;
    rxc_packet  packet;
    int         header_h;
    int         offset_a;
    int         offset_b;
    int         header_c;
    int         offset_c;
    realtime    retired_at;
    int         id;
    bit [63:0]  expected_h;
    header_t    header;

    // Set A, dropping ID 7
    set_a = new();
    set_a.build(rng_test, 32, 70, 30, 0, HALF_IDS - 1, 0);
    set_a.add_two_rules(rng_test, 1, 7, 8);
    set_a.refresh_actions(rng_test, 1'b1);
    set_a.model.write_action(7, verdict(VERDICT_DROP));
    set_a.model.write_action(8, verdict(VERDICT_DROP));
    start_rules(set_a);
    wait_status(RETIRED | CORE_READY, 40, "RETIRED after the first load");

    // H on engine 7, the only one enabled, behind three headers without a
    // match, so that its result waits in the reorder buffer and not in the
    // output buffer. An offset-error header on group 5 follows.
    ready_percent = 0;
    control_write(32'h80);
    wait_cycles(CONTROL_SETTLE);
    send_unmatched(3);
    packet = make_packet(rng_traffic, rules, HEADER_BYTES, 10, 1, header_number + send_q.size(), 0);
    foreach (packet.data[i])
      packet.data[i] = "x";
    place_text(packet, 20, "abc");
    foreach (header[i])
      header[i] = packet.data[i];
    expected_h = model_now.classify(header, HEADER_BYTES, packet.sideband, 1'b0);
    if (expected_h[45:37] != 7 || expected_h[33:32] != VERDICT_DROP)
      fail($sformatf("update: H is not a DROP of ID 7 in set A: %s", result_text(expected_h)));
    header_h = queue_header(packet);
    offset_a = queue_header(make_packet(rng_traffic, rules, 40, 100, 5, header_number + send_q.size(), 0));
    wait_sent();
    wait_cycles(200);
    if (m_axis_tvalid !== 1'b1)
      fail("update: no result waiting on m_axis_tready");
    control_write(ALL_ENGINES);

    // First update, A to B
    wait_status(RETIRED, 40, "first update, step 1");
    set_b = new();
    set_b.build(rng_test, 32, 70, 30, HALF_IDS, MATCH_IDS - 1, 1);
    set_b.refresh_actions(rng_test, 1'b1);
    write_new_actions(set_b, 1'b1, '{set_a});
    ahb_sync();
    roll_engines(set_b, 1'b1);
    finish_roll(set_b);
    wait_cycles(2 * CONTROL_SETTLE);
    offset_b = queue_header(make_packet(rng_traffic, rules, 40, 90, 6, header_number + send_q.size(), 0));
    wait_sent();

    // RETIRED stays clear while H waits, and the second update goes on at the
    // first read that shows it set, as software would.
    poll_retired(20, "second update, step 1, with m_axis_tready low", retired_at);
    if (retired_at != NEVER) begin
      fail("update: RETIRED set while the result of H from set A still waits on m_axis_tready");
    end else begin
      if (watched.exists(header_h))
        fail("update: H left with m_axis_tready low");
      ready_percent = 100;
      poll_retired(40, "second update, step 1, with m_axis_tready high", retired_at);
      if (retired_at == NEVER)
        fail("update: RETIRED never set after H and the offset-error result of set A left");
      else if (!watched.exists(header_h) || !watched.exists(offset_a) || retired_at < port.gone_at[offset_a])
        fail("update: RETIRED set before H and the offset-error result of set A left");
      else
        $display("update: RETIRED read set %0.1f hclk cycles after the last result of set A left",
                 (retired_at - port.gone_at[offset_a]) / hclk_period_ns);
    end

    // C's actions, then its engines
    set_c = new();
    set_c.build(rng_test, 32, 70, 30, 0, HALF_IDS - 1, 0);
    set_c.add_two_rules(rng_test, 1, 101, 102);
    set_c.add_two_rules(rng_test, 3, 7, 9);
    set_c.refresh_actions(rng_test, 1'b1);
    set_c.model.write_action(7, verdict(VERDICT_PASS));
    set_c.model.write_action(101, verdict(VERDICT_DROP));
    set_c.model.write_action(102, verdict(VERDICT_DROP));
    set_c.model.write_action(nomatch_entry(1, 1'b0), verdict(VERDICT_PASS));
    write_new_actions(set_c, 1'b0, '{set_a, set_b});
    ahb_sync();
    ready_percent = 100;
    roll_engines(set_c, 1'b0);
    finish_roll(set_c);
    wait_cycles(2 * CONTROL_SETTLE);

    // Verdicts under set C
    packet = make_packet(rng_traffic, rules, HEADER_BYTES, 10, 3, header_number, 0);
    foreach (packet.data[i])
      packet.data[i] = "x";
    place_text(packet, 30, "abc");
    header_c = queue_header(packet);
    offset_c = queue_header(make_packet(rng_traffic, rules, 40, 110, 5, header_number + send_q.size(), 0));
    wait_quiet("second update");
    check_verdict(header_h, VERDICT_DROP, "H of set A, held across a whole update");
    check_verdict(header_c, VERDICT_PASS, "ID 7 of set C");
    if (watched.exists(offset_a) && watched.exists(offset_c) && watched[offset_a][33:0] == watched[offset_c][33:0])
      fail("update: offset-error results of sets A and C took the same no-match action");
    if (watched.exists(offset_b) && watched[offset_b][33:0] != set_b.model.action_table[nomatch_entry(6, 1'b1)])
      fail("update: offset-error result after the first update did not take B's no-match action");
  endtask

  // Deny list becomes allow list
  task automatic test_update();
    rxc_ruleset old_set;
    rxc_ruleset new_set;

    update_under_backpressure(old_set);

    // Traffic before the update
    knob_letter_groups = 1;
    knob_gap_percent   = 10;
    knob_gap_longest   = 4;
    knob_offset_error  = 5;
    ready_percent      = 90;
    traffic_left       = 1000000;
    wait_cycles(800);

    // Allow list on group 1
    wait_status(RETIRED, 400, "rolling update, step 1");
    new_set = new();
    new_set.build(rng_test, 32, 70, 30, HALF_IDS, MATCH_IDS - 1, 1);
    new_set.add_two_rules(rng_test, 1, 301, 302);
    new_set.refresh_actions(rng_test, 1'b1);
    new_set.model.write_action(301, verdict(VERDICT_PASS));
    new_set.model.write_action(302, verdict(VERDICT_PASS));
    new_set.model.write_action(nomatch_entry(1, 1'b1), verdict(VERDICT_DROP));
    write_new_actions(new_set, 1'b1, '{old_set});
    ahb_sync();
    roll_engines(new_set, 1'b1);
    roll_done = 1'b1;

    // Both sets seen
    wait_cycles(1500);
    traffic_left = 0;
    wait_quiet("update");
    $display("rolling update: %0d results of the old set and %0d of the new while it ran", roll_old_seen,
             roll_new_seen);
    if (roll_old_seen == 0 || roll_new_seen == 0)
      fail("rolling update: results of only one set were seen while it ran");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: everything at random
  // ---------------------------------------------------------------------------
  task automatic test_random();
    rxc_ruleset set;
    bit [31:0]  mask;
    bit [31:0]  value;
    int         status;
    int         engine;
    int         entry;

    set = new();
    set.build(rng_test, rng_test.range(16, 64), rng_test.range(30, 90), rng_test.range(10, 50), 0, 479, 2);
    start_rules(set);

    // Random traffic settings
    knob_offset_error = 8;
    knob_overlong     = 5;
    knob_orphan       = 3;
    knob_gap_percent  = rng_test.range(0, 40);
    knob_gap_longest  = rng_test.range(1, 12);
    knob_idle_percent = rng_test.range(0, 30);
    knob_idle_longest = 20;
    ready_percent     = rng_test.range(50, 100);
    stall_per_mille   = 2;
    stall_longest     = 200;
    traffic_left      = 1500;

    // Random register activity
    while (traffic_left > 0) begin
      repeat (rng_test.range(20, 200))
        @(posedge hclk);
      case (rng_test.below(5))
        0: begin
          // Random mask, sometimes all off
          if (rng_test.chance(20)) begin
            control_write(32'd0);
            wait_cycles(rng_test.range(20, 300));
          end
          mask = 32'(rng_test.below(1 << ENGINES)) & ALL_ENGINES;
          if (mask == 0)
            mask = 32'd1 << rng_test.below(ENGINES);
          control_write(mask | (rng_test.chance(40) ? OFFSET_SET : 32'd0));
        end
        1: check_counter(rng_test.below(5), 1'b0);
        2: begin
          // STATUS under traffic
          ahb_read(ADDR_STATUS, value, status, "STATUS under traffic");
          if (status != OKAY || !value[31])
            fail($sformatf("STATUS under traffic: %s %08h", status_text(status), value));
          else if ($realtime - control_written_at > 40.0 && (value & control_shadow) != 0)
            fail($sformatf("STATUS %08h shows an enabled engine drained (CONTROL %02h)", value, control_shadow));
        end
        3: begin
          // Refused accesses among reads
          entry = set.action_entries[rng_test.below(set.action_entries.size())];
          action_read_steps(entry, set.model.action_table[entry], "action read under traffic");
          void'(ahb_push(op_make(1'b1, ADDR_CONTROL, 32'h0, 3'(rng_test.range(3, 7))), ERROR, "CONTROL write of a wrong size"));
          void'(write_step(action_addr(entry, rng_test.chance(50)) | 16'(rng_test.range(1, 3)), 32'h0, ERROR,
                           "unaligned action write"));
          void'(read_error_step(ADDR_HEADERS | 16'(rng_test.range(1, 3)), "unaligned counter read"));
          void'(read_step(16'h0024 + 16'(4 * rng_test.below(16)), 32'h0, "unmapped read"));
          ahb_sync();
        end
        default: begin
          // Engine table read by state
          engine = rng_test.below(ENGINES);
          entry  = set.entries[rng_test.below(set.entries.size())];
          ahb_read(ADDR_STATUS, value, status, "STATUS before an engine table read");
          if (control_shadow[engine])
            void'(read_error_step(engine_addr(engine, entry, 1'b0), "read of an enabled engine's table"));
          else if (value[engine])
            engine_read_steps(engine, entry, set.model.state_table[entry], "read of a drained engine's table");
          ahb_sync();
        end
      endcase
    end
    control_write(ALL_ENGINES);
    wait_quiet("random");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: most headers in flight
  // ---------------------------------------------------------------------------
  // One-beat header outside group 3, scanned with no default hop or with an
  // offset error
  function automatic rxc_packet short_packet(bit offset_error);
    int group;
    group = rng_test.below(GROUPS - 1);
    if (group >= 3)
      group++;
    return make_packet(rng_traffic, rules, rng_test.range(1, 32),
                       offset_error ? rng_test.range(MAX_OFFSET + 1, 127) : rng_test.range(0, MAX_OFFSET), group,
                       header_number + send_q.size(), 0);
  endfunction

  // Four-beat header of "h" bytes on the hop chain of group 3. Every byte
  // but the first takes two default hops, so its window holds an engine for
  // about three times as long as a plain one.
  function automatic rxc_packet chain_window();
    rxc_packet packet;
    packet = make_packet(rng_traffic, rules, HEADER_BYTES, 0, 3, header_number + send_q.size(), 0);
    foreach (packet.data[i])
      packet.data[i] = "h";
    return packet;
  endfunction

  // CONTROL write that changes bit 16, with STATUS read in the cycle after
  // it and then back to back
  task automatic change_offset_set(bit [31:0] value, int reads, string what);
    void'(write_step(ADDR_CONTROL, value, OKAY, what));
    for (int i = 0; i < reads; i++)
      void'(ahb_push(op_make(1'b0, ADDR_STATUS), OKAY, $sformatf("STATUS after %s", what)));
    ahb_sync();
  endtask

  // With m_axis_tready low, 18 short headers fill the output buffer and 16
  // reorder slots, 16 hop chains take both windows of every engine and the
  // rest of the reorder buffer, and offset-error headers fill the five places
  // ahead of dispatch, since each takes no engine and leaves the aligner as a
  // single token. Input is offered on every cycle throughout. CONTROL bit 16
  // then changes three times, the second change right after the first, and
  // one engine is drained and loaded, while RETIRED is polled.
  task automatic test_in_flight();
    rxc_ruleset set;
    int         engine;
    int         waited;
    int         last_old;
    realtime    retired_at;

    // Rule set with a hop chain
    set = new();
    set.build(rng_test, 24, 100, 20, 0, HALF_IDS - 1, 0);
    set.add_hop_chain(rng_test, 3);
    start_rules(set);
    wait_status(RETIRED | CORE_READY, 40, "RETIRED after the table load");

    // Output closed
    ready_percent   = 0;
    stall_per_mille = 0;
    wait_cycles(4);

    // Headers in order of arrival. The hop chain behind the five
    // offset-error headers is offered but not taken, so it is the first
    // header after the changes of bit 16, and it is still being scanned when
    // the earlier results have left.
    for (int i = 0; i < 18; i++)
      send_q.push_back(short_packet(i % 2 == 0));
    for (int i = 0; i < 2 * ENGINES; i++)
      send_q.push_back(chain_window());
    for (int i = 0; i < 5; i++)
      send_q.push_back(short_packet(1'b1));
    send_q.push_back(chain_window());
    for (int i = 0; i < 8; i++)
      send_q.push_back(short_packet(i % 2 == 0));

    // Pipeline full
    waited = 0;
    while (expected_q.size() < IN_FLIGHT_BOUND && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    $display("in-flight test: %0d headers in flight after %0d cycles, s_axis_tvalid %b s_axis_tready %b",
             expected_q.size(), waited, s_axis_tvalid, s_axis_tready);
    if (expected_q.size() < IN_FLIGHT_BOUND)
      fail($sformatf("in-flight test: only %0d headers in flight with m_axis_tready low, not %0d", expected_q.size(),
                     IN_FLIGHT_BOUND));

    // Bit 16 set, then cleared at once, which the hold of RETIRED after a
    // change covers
    change_offset_set(ALL_ENGINES | OFFSET_SET, 10, "CONTROL write setting bit 16 with the pipeline full");
    change_offset_set(ALL_ENGINES, 16, "CONTROL write clearing bit 16 right after it was set");

    // One engine drained and loaded
    engine = rng_test.below(ENGINES);
    control_write(ALL_ENGINES & ~(32'd1 << engine));
    wait_status(32'd1 << engine, 400, "engine drained with the pipeline full");
    load_engine_steps(engine, set);
    void'(read_step(ADDR_STATUS, CORE_READY | (32'd1 << engine), "STATUS after an engine load with the pipeline full"));
    ahb_sync();

    // The write that enables it sets bit 16, as the last step of an update
    change_offset_set(ALL_ENGINES | OFFSET_SET, 10, "CONTROL write enabling the loaded engine and setting bit 16");
    $display("in-flight test: %0d headers still in flight after the engine load, s_axis_tvalid %b", expected_q.size(),
             s_axis_tvalid);
    if (expected_q.size() != IN_FLIGHT_BOUND)
      fail($sformatf("in-flight test: %0d headers in flight with m_axis_tready still low, not %0d", expected_q.size(),
                     IN_FLIGHT_BOUND));

    // RETIRED returns after the output opens
    last_old      = port.change_headers - 1;
    ready_percent = 100;
    poll_retired(200, "STATUS polled as the pipeline drains", retired_at);
    if (retired_at == NEVER)
      fail("in-flight test: RETIRED never read set after the output opened");
    else if (last_old >= 0 && port.gone_at.exists(last_old))
      $display("in-flight test: RETIRED read set %0.1f hclk cycles after header %0d, the last from before the change, left, with %0d headers in flight",
               (retired_at - port.gone_at[last_old]) / hclk_period_ns, last_old, expected_q.size());
    wait_quiet("in-flight test");
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: lowest match ID
  // ---------------------------------------------------------------------------
  // Group 6 enters accept states along chains of letters: "abcdf" IDs 479,
  // 300, 256, 255 and 17 in falling order, "low" IDs 0, 6, then 300 and on
  // along the first chain, "mnp" IDs 12, 13 and 400, and "ee" two states of
  // ID 90. Any other byte leads back to the root, by way of a default hop to
  // a second terminal entry. The chains' states lie in both banks.
  localparam int LOWEST_GROUP = 6;

  typedef struct {
    int        number;
    int        count;
    int        first;
    bit        offset_error;
    bit [33:0] action;
    string     what;
  } lowest_case_t;

  lowest_case_t lowest_cases [$];

  // Free state in one bank
  function automatic int take_bank_state(rxc_ruleset set, int bank);
    int state;
    do
      state = 256 * bank + rng_test.below(256);
    while (set.is_root_or_mirror(state) || set.in_use[state]);
    set.in_use[state] = 1;
    set.entries.push_back(state);
    return state;
  endfunction

  // Accept chains of group 6
  function automatic void add_lowest_rules(rxc_ruleset set);
    int group;
    int second;
    int a [5];
    int l [2];
    int m [3];
    int e [2];

    // States and banks
    group  = LOWEST_GROUP;
    second = take_bank_state(set, rng_test.below(2));
    foreach (a[i])
      a[i] = take_bank_state(set, (i + 1) % 2);
    l[0] = take_bank_state(set, 0);
    l[1] = take_bank_state(set, 0);
    m[0] = take_bank_state(set, 1);
    m[1] = take_bank_state(set, 1);
    m[2] = take_bank_state(set, 0);
    e[0] = take_bank_state(set, 0);
    e[1] = take_bank_state(set, 1);

    // Root with no-match set 1, then the hop
    set.model.write_state(group, with_nomatch_set(make_entry("a", 9'(a[0]), "l", 9'(l[0]), 2'd2, 9'(second), 1'b0,
                                                             1'b0, 9'd0), 1'b1));
    set.model.write_state(second, make_entry("e", 9'(e[0]), "m", 9'(m[0]), 2'd2, 9'(group), 1'b1, 1'b0, 9'd0));

    // Falling IDs
    set.model.write_state(a[0], make_entry("b", 9'(a[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd479));
    set.model.write_state(a[1], make_entry("c", 9'(a[2]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd300));
    set.model.write_state(a[2], make_entry("d", 9'(a[3]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd256));
    set.model.write_state(a[3], make_entry("f", 9'(a[4]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd255));
    set.model.write_state(a[4], make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(group), 1'b1, 1'b1, 9'd17));

    // Lowest ID first
    set.model.write_state(l[0], make_entry("o", 9'(l[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd0));
    set.model.write_state(l[1], make_entry("w", 9'(a[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd6));
    set.model.write_state(m[0], make_entry("n", 9'(m[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd12));
    set.model.write_state(m[1], make_entry("p", 9'(m[2]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd13));
    set.model.write_state(m[2], make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(group), 1'b1, 1'b1, 9'd400));

    // Equal IDs
    set.model.write_state(e[0], make_entry("e", 9'(e[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd90));
    set.model.write_state(e[1], make_entry("e", 9'(e[0]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd90));
  endfunction

  // Watched header of "z" bytes with text at window byte at, and its
  // expected count and first match ID
  function automatic void lowest_send(rxc_ruleset set, int length, int offset, int at, string text, int count,
                                      int first, string what);
    rxc_packet    packet;
    lowest_case_t item;

    packet = make_packet(rng_traffic, rules, length, offset, LOWEST_GROUP, header_number + send_q.size(), 0);
    foreach (packet.data[i])
      packet.data[i] = "z";
    place_text(packet, offset + at, text);
    item.number       = queue_header(packet);
    item.count        = count;
    item.first        = first;
    item.offset_error = offset > MAX_OFFSET;
    item.what         = what;
    if (item.offset_error)
      item.action = set.model.action_table[nomatch_entry(LOWEST_GROUP, offset_set_shadow)];
    else if (count > 0)
      item.action = set.model.action_table[first];
    else
      item.action = set.model.action_table[nomatch_entry(LOWEST_GROUP,
                                                         entry_nomatch_set(set.model.state_table[LOWEST_GROUP]))];
    lowest_cases.push_back(item);
  endfunction

  // Every case once. A window with an accept on its first byte follows one
  // with accepts up to its last byte, so that on one engine they meet.
  function automatic void lowest_round(rxc_ruleset set);
    int offset;
    offset = rng_test.range(0, MAX_OFFSET);
    lowest_send(set, HEADER_BYTES, 0, 0, "abcdf", 5, 17, "falling IDs");
    lowest_send(set, HEADER_BYTES, offset, WINDOW - 5, "abcdf", 5, 17, "falling IDs up to the last window byte");
    lowest_send(set, HEADER_BYTES, offset, 0, "mnp", 3, 12, "lowest ID first, then higher ones");
    lowest_send(set, HEADER_BYTES, offset, WINDOW - 3, "mnp", 3, 12, "lowest ID first, up to the last window byte");
    lowest_send(set, HEADER_BYTES, offset, 0, "abczzab", 5, 256, "lowest ID between higher ones");
    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 40), "azza", 2, 479, "highest ID alone");
    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 40), "ee", 2, 90, "equal IDs");
    lowest_send(set, HEADER_BYTES, offset, WINDOW - 2, "ee", 2, 90, "equal IDs on the last window bytes");
    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 30), "eeeezab", 6, 90, "equal IDs, then higher ones");
    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 30), "abcdfzee", 7, 17, "falling IDs, then equal ones");
    lowest_send(set, HEADER_BYTES, offset, 0, "", 0, 0, "no accept");
    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 40), "lowcdf", 6, 0, "ID 0 first, then higher ones");
    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 30), "mnpzab", 5, 12, "lowest ID first, then falling");
    lowest_send(set, 14, 4, 5, "abcdf", 5, 17, "falling IDs in a short header");
    lowest_send(set, HEADER_BYTES, MAX_OFFSET + 1, 0, "abcdf", 0, 0, "offset error");
    lowest_send(set, HEADER_BYTES, 127, 0, "lo", 0, 0, "offset error at offset 127");
  endfunction

  // Explicit fields of each result
  function automatic void lowest_check();
    bit [63:0] seen;
    foreach (lowest_cases[i]) begin
      if (!watched.exists(lowest_cases[i].number)) begin
        fail($sformatf("lowest ID, %s: header %0d has no result", lowest_cases[i].what, lowest_cases[i].number));
        continue;
      end
      seen = watched[lowest_cases[i].number];
      if (seen[51:46] != lowest_cases[i].count || seen[45:37] != lowest_cases[i].first ||
          seen[36] != lowest_cases[i].offset_error || seen[33:0] != lowest_cases[i].action)
        fail($sformatf("lowest ID, %s: header %0d left with %s, expected count %0d first %0d offset error %0d action %09h",
                       lowest_cases[i].what, lowest_cases[i].number, result_text(seen), lowest_cases[i].count,
                       lowest_cases[i].first, lowest_cases[i].offset_error, lowest_cases[i].action));
    end
    lowest_cases.delete();
  endfunction

  task automatic test_lowest_id();
    rxc_ruleset set;
    int         engine;

    // Rule set with the chains of group 6
    set = new();
    set.build(rng_test, 16, 100, 20, 0, 479);
    add_lowest_rules(set);
    set.refresh_actions(rng_test, 1'b1);

    // Model cases
    model_case(set.model, LOWEST_GROUP, "abcdf", 5, 17, 1'b0, "falling IDs");
    model_case(set.model, LOWEST_GROUP, "eezee", 4, 90, 1'b0, "equal IDs");
    model_case(set.model, LOWEST_GROUP, "lowcdf", 6, 0, 1'b0, "ID 0 first");
    model_case(set.model, LOWEST_GROUP, "mnp", 3, 12, 1'b0, "lowest ID first");
    model_case(set.model, LOWEST_GROUP, "x", 0, 0, 1'b0, "no accept");

    // Identification
    start_rules(set);
    void'(read_step(ADDR_ID, ID_VALUE, "ID"));
    ahb_sync();

    // Every engine, then one engine with windows back to back
    lowest_round(set);
    wait_quiet("lowest ID");
    lowest_check();
    engine = rng_test.below(ENGINES);
    control_write(32'd1 << engine);
    lowest_round(set);
    wait_quiet("lowest ID on one engine");
    lowest_check();

    // Offset errors with CONTROL bit 16 set
    control_write(ALL_ENGINES | OFFSET_SET);
    wait_cycles(CONTROL_SETTLE);
    lowest_send(set, HEADER_BYTES, MAX_OFFSET + 1 + rng_test.below(47), 0, "abcdf", 0, 0, "offset error, bit 16 set");
    lowest_send(set, HEADER_BYTES, rng_test.range(0, MAX_OFFSET), 0, "", 0, 0, "no accept, bit 16 set");
    lowest_send(set, HEADER_BYTES, rng_test.range(0, MAX_OFFSET), 10, "abcdf", 5, 17, "falling IDs, bit 16 set");
    wait_quiet("lowest ID with bit 16 set");
    lowest_check();
    check_counters(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  initial begin : run_workload
    wait (powered_up);
    if (test_name == "workload") begin
      test_workload();
      run_finish = 1'b1;
    end
  end

  initial begin : run_latency
    wait (powered_up);
    if (test_name == "latency") begin
      test_latency();
      run_finish = 1'b1;
    end
  end

  initial begin : run_tables
    wait (powered_up);
    if (test_name == "tables") begin
      test_tables();

      // The lowest ID test follows on its own rule set, since the bench
      // keeps to twelve runs. The engines are drained before the load.
      control_write(32'd0);
      wait_status(ALL_ENGINES, 40, "engines drained before the lowest ID test");
      test_lowest_id();
      run_finish = 1'b1;
    end
  end

  initial begin : run_hops
    wait (powered_up);
    if (test_name == "hops") begin
      test_hops();
      run_finish = 1'b1;
    end
  end

  initial begin : run_lengths
    wait (powered_up);
    if (test_name == "lengths") begin
      test_lengths();
      run_finish = 1'b1;
    end
  end

  initial begin : run_stalls
    wait (powered_up);
    if (test_name == "stalls") begin
      test_stalls();
      run_finish = 1'b1;
    end
  end

  initial begin : run_core_reset
    wait (powered_up);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_finish = 1'b1;
    end
  end

  initial begin : run_hclk_reset
    wait (powered_up);
    if (test_name == "hclk_reset") begin
      test_hclk_reset();
      run_finish = 1'b1;
    end
  end

  initial begin : run_drain
    wait (powered_up);
    if (test_name == "drain") begin
      test_drain();
      run_finish = 1'b1;
    end
  end

  initial begin : run_update
    wait (powered_up);
    if (test_name == "update") begin
      test_update();
      run_finish = 1'b1;
    end
  end

  initial begin : run_random
    wait (powered_up);
    if (test_name == "random") begin
      test_random();
      run_finish = 1'b1;
    end
  end

  initial begin : run_in_flight
    wait (powered_up);
    if (test_name == "in_flight") begin
      test_in_flight();
      run_finish = 1'b1;
    end
  end

  initial begin : run_lowest_id
    wait (powered_up);
    if (test_name == "lowest_id") begin
      test_lowest_id();
      run_finish = 1'b1;
    end
  end

endmodule
