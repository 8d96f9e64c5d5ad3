// ==============================================================================
// rxc_ingress.sv : header input skid buffer and beat tracking
// ==============================================================================

module rxc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         any_enable,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [23:0]  s_axis_tuser,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  output logic [22:0]  beat_user,
  output logic         beat_first,
  output logic         beat_dropped,

  output logic         event_header,
  output logic         event_first,
  output logic         event_dropped,
  output logic         event_offset_error
);

  localparam int BEAT_BITS = 256 + 32 + 1 + 23 + 1 + 1;

  // ---------------------------------------------------------------------------
  // Header tracking at the port
  // ---------------------------------------------------------------------------
  // A beat outside a header without the first-beat flag passes on as dropped
  logic       accept;
  logic       in_header;
  logic       header_beat;
  logic [2:0] beat_count;
  logic       header_offset_error;
  logic       first_now;
  logic       dropped_now;
  logic       offset_error_now;
  logic       ready_q;

  // Port handshake and beat kind
  assign s_axis_tready    = ready_q & port_rst_n;
  assign accept           = s_axis_tvalid & ready_q;
  assign header_beat      = in_header | s_axis_tuser[23];
  assign first_now        = ~in_header & s_axis_tuser[23];
  assign dropped_now      = beat_count[2] | ~header_beat;
  assign offset_error_now = first_now ? (s_axis_tuser[22:16] > 7'd80) : header_offset_error;

  // Beat count and offset error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_header           <= 1'b0;
      beat_count          <= 3'd0;
      header_offset_error <= 1'b0;
    end else if (accept) begin
      in_header           <= header_beat & ~s_axis_tlast;
      header_offset_error <= offset_error_now;
      if (s_axis_tlast) begin
        beat_count <= 3'd0;
      end else if (header_beat && !beat_count[2]) begin
        beat_count <= beat_count + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_header       <= 1'b0;
      event_first        <= 1'b0;
      event_dropped      <= 1'b0;
      event_offset_error <= 1'b0;
    end else begin
      event_header       <= accept & s_axis_tlast & header_beat;
      event_first        <= accept & first_now;
      event_dropped      <= accept & dropped_now;
      event_offset_error <= accept & s_axis_tlast & header_beat & offset_error_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] in_word;
  logic [BEAT_BITS-1:0] main_word;
  logic [BEAT_BITS-1:0] skid_word;
  logic                 main_valid;
  logic                 skid_valid;
  logic                 pop;
  logic                 main_load_input;
  logic                 main_load_skid;
  logic                 skid_load;
  logic                 main_valid_next;
  logic                 skid_valid_next;

  assign in_word = {s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser[22:0], first_now, dropped_now};
  assign pop     = main_valid & beat_ready;

  // Skid control
  always_comb begin
    main_load_input = 1'b0;
    main_load_skid  = 1'b0;
    skid_load       = 1'b0;
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (pop) begin
        main_load_skid  = 1'b1;
        skid_valid_next = 1'b0;
      end
    end else if (accept) begin
      if (!main_valid || pop) begin
        main_load_input = 1'b1;
        main_valid_next = 1'b1;
      end else begin
        skid_load       = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (pop) begin
      main_valid_next = 1'b0;
    end
  end

  // Valid flags and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next & any_enable;
    end
  end

  // Beat words
  always_ff @(posedge clk) begin
    if (main_load_input) begin
      main_word <= in_word;
    end else if (main_load_skid) begin
      main_word <= skid_word;
    end
    if (skid_load) begin
      skid_word <= in_word;
    end
  end

  assign beat_valid = main_valid;
  assign {beat_data, beat_keep, beat_last, beat_user, beat_first, beat_dropped} = main_word;

endmodule
