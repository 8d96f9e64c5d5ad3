// ==============================================================================
// rxc_engine.sv : DFA engine with two-bank state loop
// ==============================================================================

module rxc_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         bc_select,
  input  logic [1:0]   bc_chunk,
  input  logic [127:0] bc_data,
  input  logic         bc_short,
  input  logic [4:0]   bc_slot,
  input  logic [3:0]   bc_group,

  output logic         credit_return,

  output logic         result_valid,
  input  logic         result_grant,
  output logic [4:0]   result_slot,
  output logic [5:0]   result_count,
  output logic [8:0]   result_first,
  output logic         result_short,
  output logic         result_cut,
  output logic         result_nomatch,

  input  logic         table_select,
  input  logic         table_write,
  input  logic [8:0]   table_address,
  input  logic         table_half,
  input  logic [63:0]  table_write_data,
  output logic [31:0]  table_read_data
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic       gated_clk;
  logic       gate_enable;
  logic [2:0] window_valid [2];
  logic       active;
  logic       accept_pending;
  logic       final_pending;

  // Engine busy terms
  assign gate_enable = bc_select
                     | (window_valid[0] != 3'd0)
                     | (window_valid[1] != 3'd0)
                     | active
                     | accept_pending
                     | final_pending
                     | result_valid
                     | credit_return
                     | table_select
                     | ~rst_n;

  rxc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Window buffers
  // ---------------------------------------------------------------------------
  logic [383:0] window_data  [2];
  logic [4:0]   window_slot  [2];
  logic [3:0]   window_group [2];
  logic         window_short [2];
  logic         write_buffer;
  logic         scan_buffer;
  logic         release_window;
  logic [2:0]   chunk_write  [2];

  // Chunk index 3 never comes with a select and writes nothing
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 3; c++) begin
        chunk_write[b][c] = bc_select & (write_buffer == b[0]) & (bc_chunk == 2'(c));
      end
    end
  end

  // Buffer valid flags
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_valid[0] <= 3'd0;
      window_valid[1] <= 3'd0;
      write_buffer    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 3; c++) begin
          if (chunk_write[b][c]) begin
            window_valid[b][c] <= 1'b1;
          end else if (release_window && scan_buffer != b[0]) begin
            window_valid[b][c] <= 1'b0;
          end
        end
      end
      if (bc_select && bc_chunk == 2'd2) begin
        write_buffer <= ~write_buffer;
      end
    end
  end

  // Chunk data and sideband
  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 3; c++) begin
        if (chunk_write[b][c]) begin
          window_data[b][128*c +: 128] <= bc_data;
        end
      end
    end
    if (bc_select) begin
      if (bc_chunk == 2'd0) begin
        window_slot[write_buffer]  <= bc_slot;
        window_group[write_buffer] <= bc_group;
      end
      if (bc_chunk == 2'd2) begin
        window_short[write_buffer] <= bc_short;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte prefetch
  // ---------------------------------------------------------------------------
  // Two registered bytes lead the scan, so the state loop only chooses
  // between them. The fill runs one byte a cycle across both buffers.
  logic       fill_buffer;
  logic [5:0] fill_index;
  logic       fill_valid;
  logic [7:0] fill_byte;
  logic       fill_last;
  logic       push;
  logic       head_valid;
  logic [7:0] head_byte;
  logic       head_last;
  logic       next_valid;
  logic [7:0] next_byte;
  logic       next_last;
  logic       next_available;
  logic       pop;

  // Index 3 of the chunk field never occurs and reads as chunk 2
  logic [383:0] fill_window;
  logic [2:0]   fill_chunks;
  logic [127:0] fill_chunk;

  assign fill_window = window_data[fill_buffer];
  assign fill_chunks = window_valid[fill_buffer];

  always_comb begin
    case (fill_index[5:4])
      2'd0: begin
        fill_chunk = fill_window[127:0];
        fill_valid = fill_chunks[0];
      end
      2'd1: begin
        fill_chunk = fill_window[255:128];
        fill_valid = fill_chunks[1];
      end
      default: begin
        fill_chunk = fill_window[383:256];
        fill_valid = fill_chunks[2];
      end
    endcase
  end

  // Byte select
  always_comb begin
    fill_byte = 8'd0;
    for (int i = 0; i < 16; i++) begin
      if (fill_index[3:0] == 4'(i)) begin
        fill_byte = fill_chunk[8*i +: 8];
      end
    end
  end

  assign fill_last      = fill_index == 6'd47;
  assign push           = fill_valid & ~next_valid;
  assign next_available = next_valid | fill_valid;

  // Fill position
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      fill_index  <= 6'd0;
    end else if (push) begin
      fill_buffer <= fill_buffer ^ fill_last;
      fill_index  <= fill_last ? 6'd0 : fill_index + 6'd1;
    end
  end

  // Prefetch valid flags
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= next_valid | push;
      next_valid <= 1'b0;
    end else if (!head_valid) begin
      head_valid <= push;
    end else if (!next_valid) begin
      next_valid <= push;
    end
  end

  // Prefetch bytes
  always_ff @(posedge gated_clk) begin
    if (pop) begin
      head_byte <= next_valid ? next_byte : fill_byte;
      head_last <= next_valid ? next_last : fill_last;
    end else if (!head_valid) begin
      head_byte <= fill_byte;
      head_last <= fill_last;
    end else if (!next_valid) begin
      next_byte <= fill_byte;
      next_last <= fill_last;
    end
  end

  // ---------------------------------------------------------------------------
  // State loop
  // ---------------------------------------------------------------------------
  logic [63:0] bank_read   [2];
  logic [8:0]  current_state;
  logic [1:0]  hops;
  logic [45:0] entry;
  logic        label0_match;
  logic        label1_match;
  logic        terminal;
  logic [8:0]  next_state;
  logic        consumed;
  logic        step;
  logic        stall;
  logic        start;
  logic        window_end;
  logic        handover;
  logic        cut_event;
  logic [3:0]  start_group;
  logic [3:0]  handover_group;
  logic        root_read;
  logic        scan_nomatch;

  // Entry decode
  assign entry        = current_state[8] ? bank_read[1][45:0] : bank_read[0][45:0];
  assign label0_match = (entry[35:34] != 2'd0) & (head_byte == entry[7:0]);
  assign label1_match = entry[35] & (head_byte == entry[24:17]);
  assign terminal     = entry[45];

  // Next-state select
  always_comb begin
    if (label0_match) begin
      next_state = entry[16:8];
    end else if (label1_match) begin
      next_state = entry[33:25];
    end else begin
      next_state = entry[44:36];
    end
  end

  // Step control
  assign consumed       = label0_match | label1_match | terminal | hops[1];
  assign step           = active & (head_last | next_available);
  assign stall          = active & ~step;
  assign start          = ~active & (head_valid | fill_valid);
  assign pop            = step & consumed;
  assign window_end     = pop & head_last;
  assign handover       = window_end & next_available;
  assign cut_event      = step & ~label0_match & ~label1_match & ~terminal & hops[1];
  assign start_group    = window_group[scan_buffer];
  assign handover_group = window_group[~scan_buffer];
  assign release_window = final_pending;

  // State register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      hops        <= 2'd0;
      scan_buffer <= 1'b0;
      root_read   <= 1'b0;
    end else begin
      root_read <= start | handover;
      if (start) begin
        active        <= 1'b1;
        current_state <= {5'd0, start_group};
        hops          <= 2'd0;
      end else if (step) begin
        if (window_end) begin
          active        <= next_available;
          current_state <= {~next_state[8], 4'd0, handover_group};
          hops          <= 2'd0;
          scan_buffer   <= ~scan_buffer;
        end else begin
          current_state <= next_state;
          hops          <= consumed ? 2'd0 : hops + 2'd1;
        end
      end
    end
  end

  // The root entry is at the bank output in the first cycle of each scan
  always_ff @(posedge gated_clk) begin
    if (root_read) begin
      scan_nomatch <= current_state[8] ? bank_read[1][56] : bank_read[0][56];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------
  // Step addresses come last in the mux chain, since next_state closes the loop.
  logic        early_select;
  logic [7:0]  early_address;
  logic [7:0]  root_address;
  logic        table_root;
  logic        bank_enable  [2];
  logic        bank_write   [2];
  logic [7:0]  bank_address [2];

  assign early_select = table_select | ~step;
  assign root_address = {4'd0, handover_group};
  assign table_root   = table_address[8:4] == 5'd0;

  // Early address
  always_comb begin
    if (table_select) begin
      early_address = table_address[7:0];
    end else if (start) begin
      early_address = {4'd0, start_group};
    end else begin
      early_address = current_state[7:0];
    end
  end

  // Address and enable per bank
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (early_select) begin
        bank_address[b] = early_address;
      end else if (next_state[8] == b[0]) begin
        bank_address[b] = next_state[7:0];
      end else begin
        bank_address[b] = root_address;
      end
      if (table_select) begin
        bank_enable[b] = (table_address[8] == b[0]) | (table_write & table_root);
      end else begin
        bank_enable[b] = (start & (b == 0))
                       | (stall & (current_state[8] == b[0]))
                       | (step & ((next_state[8] == b[0]) | handover));
      end
      bank_write[b] = table_select & table_write;
    end
  end

  rxc_sram_256x64 u_bank0 (
    .clk          (gated_clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (table_write_data),
    .read_data    (bank_read[0])
  );

  rxc_sram_256x64 u_bank1 (
    .clk          (gated_clk),
    .scan_mode    (scan_mode),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (table_write_data),
    .read_data    (bank_read[1])
  );

  // ---------------------------------------------------------------------------
  // Accept counting
  // ---------------------------------------------------------------------------
  logic       accept_bank;
  logic       accept_bit;
  logic [8:0] accept_id;
  logic       accept_hit;
  logic [5:0] match_count;
  logic [8:0] first_id;
  logic       cut_seen;
  logic [5:0] count_now;
  logic [1:0] bank_take;
  logic       take;
  logic [8:0] lowest_now;

  // Match count and lowest ID. The lowest match ID entered decides the first
  // field (revision 4). Each bank's read data is compared with the lowest ID
  // so far in parallel, and accept_bank selects the result, so the select is
  // not ahead of the compare. first_id holds the lowest ID inverted, so that
  // it clears to zero, which reads as 9'h1FF while no accept has been seen:
  // an accept with ID 9'h1FF is then not taken, and the field reads 9'h1FF
  // all the same.
  assign accept_bit   = accept_bank ? bank_read[1][46] : bank_read[0][46];
  assign accept_id    = accept_bank ? bank_read[1][55:47] : bank_read[0][55:47];
  assign accept_hit   = accept_pending & accept_bit;
  assign count_now    = match_count + {5'd0, accept_hit};
  assign bank_take[0] = bank_read[0][46] && bank_read[0][55:47] < ~first_id;
  assign bank_take[1] = bank_read[1][46] && bank_read[1][55:47] < ~first_id;
  assign take         = accept_pending & (accept_bank ? bank_take[1] : bank_take[0]);
  assign lowest_now   = take ? accept_id : ~first_id;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      accept_pending <= 1'b0;
      final_pending  <= 1'b0;
      match_count    <= 6'd0;
      first_id       <= 9'd0;
      cut_seen       <= 1'b0;
    end else begin
      accept_pending <= pop;
      final_pending  <= window_end;
      if (final_pending) begin
        match_count <= 6'd0;
        first_id    <= 9'd0;
        cut_seen    <= cut_event;
      end else begin
        match_count <= count_now;
        first_id    <= ~lowest_now;
        cut_seen    <= cut_seen | cut_event;
      end
    end
  end

  // Bank of the accept read
  always_ff @(posedge gated_clk) begin
    if (pop) begin
      accept_bank <= next_state[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Result and credit
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_valid  <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      credit_return <= final_pending;
      if (final_pending) begin
        result_valid <= 1'b1;
      end else if (result_grant) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Result fields
  always_ff @(posedge gated_clk) begin
    if (final_pending) begin
      result_slot    <= window_slot[~scan_buffer];
      result_short   <= window_short[~scan_buffer];
      result_count   <= count_now;
      result_first   <= (count_now == 6'd0) ? 9'd0 : lowest_now;
      result_cut     <= cut_seen;
      result_nomatch <= scan_nomatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Table read data
  // ---------------------------------------------------------------------------
  logic        table_bank;
  logic        table_upper;
  logic [63:0] table_word;

  // Read select
  always_ff @(posedge gated_clk) begin
    if (table_select && !table_write) begin
      table_bank  <= table_address[8];
      table_upper <= table_half;
    end
  end

  assign table_word      = table_bank ? bank_read[1] : bank_read[0];
  assign table_read_data = table_upper ? table_word[63:32] : table_word[31:0];

endmodule
