// ==============================================================================
// rxc_dispatch.sv : credit dispatcher and chunk broadcast
// ==============================================================================

module rxc_dispatch #(
  parameter int ENGINES = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [ENGINES-1:0] engine_enable,
  input  logic [ENGINES-1:0] table_busy,
  input  logic [ENGINES-1:0] credit_return,
  input  logic [ENGINES-1:0] result_pending,
  input  logic               retire,

  input  logic               chunk_valid,
  output logic               chunk_ready,
  input  logic [1:0]         chunk_index,
  input  logic [127:0]       chunk_data,
  input  logic               chunk_short,
  input  logic [3:0]         chunk_group,
  input  logic [11:0]        chunk_tag,
  input  logic               chunk_offset_error,

  output logic [ENGINES-1:0] bc_select,
  output logic [1:0]         bc_chunk,
  output logic [127:0]       bc_data,
  output logic               bc_short,
  output logic [4:0]         bc_slot,
  output logic [3:0]         bc_group,

  output logic               alloc_valid,
  output logic [11:0]        alloc_tag,
  output logic               alloc_offset_error,

  output logic [ENGINES-1:0] drained
);

  // ---------------------------------------------------------------------------
  // Credits and slots
  // ---------------------------------------------------------------------------
  logic [1:0]         credit [ENGINES];
  logic [ENGINES-1:0] available;
  logic [ENGINES-1:0] idle;
  logic [5:0]         slots_used;
  logic [4:0]         tail;
  logic               slot_free;
  logic               retired;

  // Free and idle engines
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      available[k] = engine_enable[k] & (credit[k] != 2'd0) & ~table_busy[k];
      idle[k]      = engine_enable[k] & (credit[k] == 2'd2) & ~table_busy[k];
    end
  end

  assign slot_free = ~slots_used[5];

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  // Idle engines come first, then engines holding one window, each set
  // searched from above the last pick and then from engine 0. The four
  // searches run side by side to keep the pick shallow.
  logic [ENGINES-1:0] last_pick;
  logic [ENGINES-1:0] above_last;
  logic [ENGINES-1:0] search       [4];
  logic [ENGINES-1:0] search_pick  [4];
  logic [3:0]         search_found;
  logic [ENGINES-1:0] pick;

  always_comb begin
    // Engines above the last pick
    for (int k = 0; k < ENGINES; k++) begin
      above_last[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        above_last[k] = above_last[k] | last_pick[j];
      end
    end

    // Four candidate sets
    search[0] = idle & above_last;
    search[1] = idle;
    search[2] = available & above_last;
    search[3] = available;

    // First engine in each set
    for (int i = 0; i < 4; i++) begin
      search_pick[i]  = '0;
      search_found[i] = 1'b0;
      for (int k = 0; k < ENGINES; k++) begin
        if (search[i][k] && !search_found[i]) begin
          search_pick[i][k] = 1'b1;
          search_found[i]   = 1'b1;
        end
      end
    end

    // Earliest set wins
    if (search_found[0]) begin
      pick = search_pick[0];
    end else if (search_found[1]) begin
      pick = search_pick[1];
    end else if (search_found[2]) begin
      pick = search_pick[2];
    end else begin
      pick = search_pick[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  logic               first_chunk;
  logic               fire;
  logic               allocate;
  logic [ENGINES-1:0] target;

  assign first_chunk = chunk_offset_error | (chunk_index == 2'd0);

  // Ready by chunk kind
  always_comb begin
    if (chunk_offset_error) begin
      chunk_ready = slot_free;
    end else if (chunk_index == 2'd0) begin
      chunk_ready = slot_free & (available != '0);
    end else begin
      chunk_ready = 1'b1;
    end
  end

  assign fire     = chunk_valid & chunk_ready;
  assign allocate = fire & first_chunk;

  // Target engine
  always_comb begin
    if (!fire || chunk_offset_error) begin
      target = '0;
    end else if (chunk_index == 2'd0) begin
      target = pick;
    end else begin
      target = last_pick;
    end
  end

  // Credits, slots and tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick   <= '0;
      slots_used  <= 6'd0;
      retired     <= 1'b0;
      tail        <= 5'd0;
      bc_select   <= '0;
      alloc_valid <= 1'b0;
      for (int k = 0; k < ENGINES; k++) begin
        credit[k] <= 2'd2;
      end
    end else begin
      bc_select   <= target;
      alloc_valid <= allocate;
      if (allocate) begin
        tail <= tail + 5'd1;
      end

      // A slot returns a cycle after its retire, which keeps the reorder
      // buffer's head lookup out of this count.
      retired    <= retire;
      slots_used <= slots_used + {5'd0, allocate} - {5'd0, retired};
      if (fire && !chunk_offset_error && chunk_index == 2'd0) begin
        last_pick <= pick;
      end
      for (int k = 0; k < ENGINES; k++) begin
        credit[k] <= credit[k] - {1'b0, target[k] & (chunk_index == 2'd0)} + {1'b0, credit_return[k]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (fire) begin
      bc_chunk <= chunk_index;
      bc_data  <= chunk_data;
      bc_short <= chunk_short;
    end
    if (allocate) begin
      bc_slot            <= tail;
      bc_group           <= chunk_group;
      alloc_tag          <= chunk_tag;
      alloc_offset_error <= chunk_offset_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Drained flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
    end else begin
      for (int k = 0; k < ENGINES; k++) begin
        drained[k] <= ~engine_enable[k] & (credit[k] == 2'd2) & ~result_pending[k];
      end
    end
  end

endmodule
