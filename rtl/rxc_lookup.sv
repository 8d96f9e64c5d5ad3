// ==============================================================================
// rxc_lookup.sv : action lookup and result output buffer
// ==============================================================================

module rxc_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        head_valid,
  output logic        head_retire,
  input  logic [11:0] head_tag,
  input  logic [3:0]  head_group,
  input  logic [5:0]  head_count,
  input  logic [8:0]  head_first,
  input  logic [2:0]  head_status,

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
  logic        out0_valid;
  logic        out1_valid;
  logic        issue;
  logic [8:0]  read_address;
  logic [7:0]  action_address;
  logic        action_enable [2];
  logic        action_write  [2];
  logic [33:0] action_read   [2];

  assign issue        = head_valid & ~out1_valid & ~(out0_valid & in_flight);
  assign head_retire  = issue;
  assign read_address = (head_count != 6'd0) ? head_first : {5'b11111, head_group};

  // Table accesses take the cycles that the result path leaves free
  assign table_grant    = table_request & ~issue;
  assign action_address = issue ? read_address[7:0] : table_address[7:0];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight        <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      in_flight        <= issue;
      table_read_valid <= table_grant & ~table_write;
    end
  end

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
  logic [63:0] push_word;
  logic [63:0] out0_word;
  logic [63:0] out1_word;
  logic        pop;

  assign push_word = {read_meta, read_bank ? action_read[1] : action_read[0]};
  assign pop       = out0_valid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
    end else if (pop) begin
      out0_valid <= out1_valid | in_flight;
      out1_valid <= out1_valid & in_flight;
    end else if (in_flight) begin
      out0_valid <= 1'b1;
      out1_valid <= out0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (out1_valid) begin
        out0_word <= out1_word;
      end else if (in_flight) begin
        out0_word <= push_word;
      end
      if (out1_valid && in_flight) begin
        out1_word <= push_word;
      end
    end else if (in_flight) begin
      if (out0_valid) begin
        out1_word <= push_word;
      end else begin
        out0_word <= push_word;
      end
    end
  end

  assign m_axis_tvalid = out0_valid & rst_n;
  assign m_axis_tdata  = out0_word;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_result <= 1'b0;
      event_cut    <= 1'b0;
    end else begin
      event_result <= pop;
      event_cut    <= pop & out0_word[34];
    end
  end

endmodule
