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

  input  logic [ENGINES-1:0]      result_valid,
  output logic [ENGINES-1:0]      result_grant,
  input  logic [ENGINES-1:0][4:0] result_slot,
  input  logic [ENGINES-1:0][5:0] result_count,
  input  logic [ENGINES-1:0][8:0] result_first,
  input  logic [ENGINES-1:0]      result_short,
  input  logic [ENGINES-1:0]      result_cut,

  output logic                    head_valid,
  input  logic                    head_retire,
  output logic [11:0]             head_tag,
  output logic [3:0]              head_group,
  output logic [5:0]              head_count,
  output logic [8:0]              head_first,
  output logic [2:0]              head_status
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
  logic [4:0] pick_slot;
  logic [5:0] pick_count;
  logic [8:0] pick_first;
  logic       pick_short;
  logic       pick_cut;

  always_comb begin
    taken        = 1'b0;
    result_grant = '0;
    pick_slot    = 5'd0;
    pick_count   = 6'd0;
    pick_first   = 9'd0;
    pick_short   = 1'b0;
    pick_cut     = 1'b0;
    for (int k = 0; k < ENGINES; k++) begin
      if (result_valid[k] && !taken) begin
        taken           = 1'b1;
        result_grant[k] = 1'b1;
        pick_slot       = result_slot[k];
        pick_count      = result_count[k];
        pick_first      = result_first[k];
        pick_short      = result_short[k];
        pick_cut        = result_cut[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      bus_slot  <= pick_slot;
      bus_count <= pick_count;
      bus_first <= pick_first;
      bus_short <= pick_short;
      bus_cut   <= pick_cut;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  logic [31:0] slot_done;
  logic [11:0] slot_tag    [32];
  logic [3:0]  slot_group  [32];
  logic [5:0]  slot_count  [32];
  logic [8:0]  slot_first  [32];
  logic [2:0]  slot_status [32];
  logic [4:0]  head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_done <= '0;
      head      <= 5'd0;
    end else begin
      if (head_retire) begin
        slot_done[head] <= 1'b0;
        head            <= head + 5'd1;
      end
      if (alloc_valid) begin
        slot_done[alloc_slot] <= alloc_offset_error;
      end
      if (bus_valid) begin
        slot_done[bus_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_tag[alloc_slot]    <= alloc_tag;
      slot_group[alloc_slot]  <= alloc_group;
      slot_count[alloc_slot]  <= 6'd0;
      slot_first[alloc_slot]  <= 9'd0;
      slot_status[alloc_slot] <= {alloc_offset_error, 2'b00};
    end
    if (bus_valid) begin
      slot_count[bus_slot]  <= bus_count;
      slot_first[bus_slot]  <= bus_first;
      slot_status[bus_slot] <= {1'b0, bus_short, bus_cut};
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  assign head_valid  = slot_done[head];
  assign head_tag    = slot_tag[head];
  assign head_group  = slot_group[head];
  assign head_count  = slot_count[head];
  assign head_first  = slot_first[head];
  assign head_status = slot_status[head];

endmodule
