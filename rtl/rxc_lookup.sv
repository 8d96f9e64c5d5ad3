// ==============================================================================
// rxc_lookup.sv : action lookup and result output buffer
// ==============================================================================

module rxc_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_mode,

  input  logic        head_valid,
  output logic        head_retire,
  input  logic [11:0] head_tag,
  input  logic [3:0]  head_group,
  input  logic [5:0]  head_count,
  input  logic [8:0]  head_first,
  input  logic [2:0]  head_status,
  input  logic        head_nomatch,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        table_request,
  output logic        table_grant,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [33:0] table_write_data,
  output logic        table_read_valid,
  output logic [33:0] table_read_data,

  output logic        event_result,
  output logic        event_cut
);

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  logic        in_flight;
  logic        buffer_valid;
  logic        buffer_full;
  logic        issue;
  logic [8:0]  read_address;
  logic [7:0]  action_address;
  logic        action_enable [2];
  logic        action_write  [2];
  logic [33:0] action_read   [2];

  // Head issue
  assign issue        = head_valid & ~buffer_full & ~(buffer_valid & in_flight);
  assign head_retire  = issue;

  // No-match actions: 496 + group in set 0, 480 + group in set 1
  assign read_address = (head_count != 6'd0) ? head_first : {4'b1111, ~head_nomatch, head_group};

  // Results before table accesses
  assign table_grant    = table_request & ~issue;
  assign action_address = issue ? read_address[7:0] : table_address[7:0];

  // Bank enables
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      action_enable[b] = (issue & (read_address[8] == b[0]))
                       | (table_grant & (table_address[8] == b[0]));
      action_write[b]  = table_grant & table_write & (table_address[8] == b[0]);
    end
  end

  rxc_sram_256x34 u_action0 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (action_enable[0]),
    .write_enable (action_write[0]),
    .address      (action_address),
    .write_data   (table_write_data),
    .read_data    (action_read[0])
  );

  rxc_sram_256x34 u_action1 (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .chip_enable  (action_enable[1]),
    .write_enable (action_write[1]),
    .address      (action_address),
    .write_data   (table_write_data),
    .read_data    (action_read[1])
  );

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  logic        read_bank;
  logic [29:0] read_meta;
  logic        table_bank;

  // Return valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight        <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      in_flight        <= issue;
      table_read_valid <= table_grant & ~table_write;
    end
  end

  // Return sideband
  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= read_address[8];
      read_meta <= {head_tag, head_count, head_first, head_status};
    end
    if (table_grant) begin
      table_bank <= table_address[8];
    end
  end

  assign table_read_data = table_bank ? action_read[1] : action_read[0];

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  // A result is written only into a free entry, so m_axis_tready moves the
  // read pointer and the fill flags alone and never reaches the entry words.
  // The read pointer is one-hot and selects its entry onto m_axis_tdata.
  logic [63:0] push_word;
  logic [63:0] entry0_word;
  logic [63:0] entry1_word;
  logic        write_entry;
  logic [1:0]  read_select;
  logic        pop;

  assign push_word = {read_meta, read_bank ? action_read[1] : action_read[0]};
  assign pop       = buffer_valid & m_axis_tready;

  // Pointers and fill flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_full  <= 1'b0;
      write_entry  <= 1'b0;
      read_select  <= 2'b01;
    end else begin
      if (in_flight) begin
        write_entry <= ~write_entry;
      end
      if (pop) begin
        read_select <= {read_select[0], read_select[1]};
      end
      if (in_flight && !pop) begin
        buffer_valid <= 1'b1;
        buffer_full  <= buffer_valid;
      end else if (pop && !in_flight) begin
        buffer_valid <= buffer_full;
        buffer_full  <= 1'b0;
      end
    end
  end

  // Entry words
  always_ff @(posedge clk) begin
    if (in_flight && !write_entry) begin
      entry0_word <= push_word;
    end
    if (in_flight && write_entry) begin
      entry1_word <= push_word;
    end
  end

  // Port outputs
  assign m_axis_tvalid = buffer_valid & port_rst_n;
  assign m_axis_tdata  = (entry0_word & {64{read_select[0]}})
                       | (entry1_word & {64{read_select[1]}});

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_result <= 1'b0;
      event_cut    <= 1'b0;
    end else begin
      event_result <= pop;
      event_cut    <= pop & m_axis_tdata[34];
    end
  end

endmodule
