// ==============================================================================
// rxc_rob.sv : result collection and reorder buffer
// ==============================================================================

module rxc_rob #(
  parameter int ENGINES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    alloc_valid,
  input  logic [4:0]              alloc_slot,
  input  logic [3:0]              alloc_group,
  input  logic [11:0]             alloc_tag,
  input  logic                    alloc_offset_error,
  input  logic                    alloc_nomatch,

  input  logic [ENGINES-1:0]      result_valid,
  output logic [ENGINES-1:0]      result_grant,
  input  logic [ENGINES-1:0][4:0] result_slot,
  input  logic [ENGINES-1:0][5:0] result_count,
  input  logic [ENGINES-1:0][8:0] result_first,
  input  logic [ENGINES-1:0]      result_short,
  input  logic [ENGINES-1:0]      result_cut,
  input  logic [ENGINES-1:0]      result_nomatch,

  output logic                    head_valid,
  input  logic                    head_retire,
  output logic [11:0]             head_tag,
  output logic [3:0]              head_group,
  output logic [5:0]              head_count,
  output logic [8:0]              head_first,
  output logic [2:0]              head_status,
  output logic                    head_nomatch
);

  // ---------------------------------------------------------------------------
  // Result arbitration
  // ---------------------------------------------------------------------------
  // Fixed priority is enough here because an engine can raise a new result
  // only 48 cycles after its last one was granted.
  logic       taken;
  logic       bus_valid;
  logic [4:0] bus_slot;
  logic [5:0] bus_count;
  logic [8:0] bus_first;
  logic       bus_short;
  logic       bus_cut;
  logic       bus_nomatch;
  logic [4:0] pick_slot;
  logic [5:0] pick_count;
  logic [8:0] pick_first;
  logic       pick_short;
  logic       pick_cut;
  logic       pick_nomatch;

  // First valid engine
  always_comb begin
    taken        = 1'b0;
    result_grant = '0;
    pick_slot    = 5'd0;
    pick_count   = 6'd0;
    pick_first   = 9'd0;
    pick_short   = 1'b0;
    pick_cut     = 1'b0;
    pick_nomatch = 1'b0;
    for (int k = 0; k < ENGINES; k++) begin
      if (result_valid[k] && !taken) begin
        taken           = 1'b1;
        result_grant[k] = 1'b1;
        pick_slot       = result_slot[k];
        pick_count      = result_count[k];
        pick_first      = result_first[k];
        pick_short      = result_short[k];
        pick_cut        = result_cut[k];
        pick_nomatch    = result_nomatch[k];
      end
    end
  end

  // Bus valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= taken;
    end
  end

  // Bus fields
  always_ff @(posedge clk) begin
    if (taken) begin
      bus_slot    <= pick_slot;
      bus_count   <= pick_count;
      bus_first   <= pick_first;
      bus_short   <= pick_short;
      bus_cut     <= pick_cut;
      bus_nomatch <= pick_nomatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  // One-hot head pointer
  logic [31:0] slot_done;
  logic [11:0] slot_tag     [32];
  logic [3:0]  slot_group   [32];
  logic [5:0]  slot_count   [32];
  logic [8:0]  slot_first   [32];
  logic [2:0]  slot_status  [32];
  logic        slot_nomatch [32];
  logic [31:0] head_onehot;

  // Done flags and head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done   <= '0;
      head_onehot <= 32'd1;
    end else begin
      if (head_retire) begin
        head_onehot <= {head_onehot[30:0], head_onehot[31]};
      end
      for (int s = 0; s < 32; s++) begin
        if (bus_valid && bus_slot == 5'(s)) begin
          slot_done[s] <= 1'b1;
        end else if (alloc_valid && alloc_slot == 5'(s)) begin
          slot_done[s] <= alloc_offset_error;
        end else if (head_retire && head_onehot[s]) begin
          slot_done[s] <= 1'b0;
        end
      end
    end
  end

  // Slot contents
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_tag[alloc_slot]     <= alloc_tag;
      slot_group[alloc_slot]   <= alloc_group;
      slot_count[alloc_slot]   <= 6'd0;
      slot_first[alloc_slot]   <= 9'd0;
      slot_status[alloc_slot]  <= {alloc_offset_error, 2'b00};
      slot_nomatch[alloc_slot] <= alloc_nomatch;
    end
    if (bus_valid) begin
      slot_count[bus_slot]   <= bus_count;
      slot_first[bus_slot]   <= bus_first;
      slot_status[bus_slot]  <= {1'b0, bus_short, bus_cut};
      slot_nomatch[bus_slot] <= bus_nomatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  always_comb begin
    head_valid   = 1'b0;
    head_tag     = 12'd0;
    head_group   = 4'd0;
    head_count   = 6'd0;
    head_first   = 9'd0;
    head_status  = 3'd0;
    head_nomatch = 1'b0;
    for (int s = 0; s < 32; s++) begin
      head_valid   = head_valid | (slot_done[s] & head_onehot[s]);
      head_tag     = head_tag | (slot_tag[s] & {12{head_onehot[s]}});
      head_group   = head_group | (slot_group[s] & {4{head_onehot[s]}});
      head_count   = head_count | (slot_count[s] & {6{head_onehot[s]}});
      head_first   = head_first | (slot_first[s] & {9{head_onehot[s]}});
      head_status  = head_status | (slot_status[s] & {3{head_onehot[s]}});
      head_nomatch = head_nomatch | (slot_nomatch[s] & head_onehot[s]);
    end
  end

endmodule
