// ==============================================================================
// rxc_aligner.sv : window rotator from beats to 16-byte chunks
// ==============================================================================

module rxc_aligner (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_keep,
  input  logic         beat_last,
  input  logic [22:0]  beat_user,
  input  logic         beat_first,
  input  logic         beat_dropped,

  output logic         chunk_valid,
  input  logic         chunk_ready,
  output logic [1:0]   chunk_index,
  output logic [127:0] chunk_data,
  output logic         chunk_short,
  output logic [3:0]   chunk_group,
  output logic [11:0]  chunk_tag,
  output logic         chunk_offset_error
);

  localparam int CHUNK_BITS = 2 + 128 + 1 + 4 + 12 + 1;

  // ---------------------------------------------------------------------------
  // Header state
  // ---------------------------------------------------------------------------
  // position is the window offset of the next chunk, counted from byte 0 of
  // the older buffered beat. limit is the first invalid byte on that scale.
  logic [255:0] prev_beat;
  logic [255:0] cur_beat;
  logic         ended;
  logic [1:0]   next_chunk;
  logic         token_pending;
  logic [7:0]   position;
  logic [6:0]   limit;
  logic [3:0]   group;
  logic [11:0]  tag;
  logic         out_free;

  logic         chunk_pending;
  logic         chunk_available;
  logic         emit_chunk;
  logic         emit_token;
  logic [1:0]   next_chunk_after;
  logic [7:0]   position_after;
  logic         token_after;
  logic         header_done_after;
  logic         shift;
  logic         offset_error_in;
  logic [5:0]   keep_count;

  // Chunk and token issue
  assign chunk_pending    = (next_chunk != 2'd3) & ~token_pending;
  assign chunk_available  = chunk_pending & ((position <= 8'd48) | ended);
  assign emit_chunk       = chunk_available & out_free;
  assign emit_token       = token_pending & out_free;
  assign next_chunk_after = next_chunk + {1'b0, emit_chunk};
  assign position_after   = position + (emit_chunk ? 8'd16 : 8'd0);
  assign token_after      = token_pending & ~emit_token;
  assign header_done_after = ended & (next_chunk_after == 2'd3) & ~token_after;

  // ---------------------------------------------------------------------------
  // Beat acceptance
  // ---------------------------------------------------------------------------
  // A beat may enter only when the pending chunk still lies in the newer beat.
  always_comb begin
    if (beat_first) begin
      beat_ready = header_done_after;
    end else if (beat_dropped) begin
      beat_ready = 1'b1;
    end else begin
      beat_ready = (next_chunk_after == 2'd3) | (position_after >= 8'd32);
    end
  end

  // Beat shift and offset check
  assign shift           = beat_valid & beat_ready & ~beat_dropped;
  assign offset_error_in = beat_user[22:16] > 7'd80;

  // Valid bytes of last beat
  always_comb begin
    keep_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      keep_count = keep_count + {5'd0, beat_keep[i]};
    end
  end

  // Window position and limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended         <= 1'b1;
      next_chunk    <= 2'd3;
      token_pending <= 1'b0;
      position      <= 8'd0;
      limit         <= 7'd64;
    end else if (shift && beat_first) begin
      ended         <= beat_last;
      next_chunk    <= offset_error_in ? 2'd3 : 2'd0;
      token_pending <= offset_error_in;
      position      <= {1'b0, beat_user[22:16]} + 8'd32;
      limit         <= beat_last ? (7'd32 + {1'b0, keep_count}) : 7'd64;
    end else begin
      next_chunk    <= next_chunk_after;
      token_pending <= token_after;
      if (shift) begin
        ended    <= beat_last;
        position <= position_after - 8'd32;
        limit    <= beat_last ? (7'd32 + {1'b0, keep_count}) : 7'd64;
      end else begin
        position <= position_after;
        if (beat_valid && beat_ready && beat_last) begin
          ended <= 1'b1;
        end
      end
    end
  end

  // Beat buffer and sideband
  always_ff @(posedge clk) begin
    if (shift) begin
      prev_beat <= cur_beat;
      cur_beat  <= beat_data;
    end
    if (shift && beat_first) begin
      group <= beat_user[15:12];
      tag   <= beat_user[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Rotator and zero fill
  // ---------------------------------------------------------------------------
  logic [127:0]       rotated;
  logic signed [8:0]  valid_span;
  logic [15:0]        byte_valid;
  logic [127:0]       chunk_bytes;
  logic               short_header;

  assign rotated      = 128'({cur_beat, prev_beat} >> {position[5:0], 3'b000});
  assign valid_span   = $signed({2'b00, limit}) - $signed({1'b0, position});

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      byte_valid[j] = valid_span > $signed(9'(j));
      chunk_bytes[8*j +: 8] = (byte_valid[j] | ~ended) ? rotated[8*j +: 8] : 8'h00;
    end
  end

  assign short_header = (next_chunk == 2'd2) & ended & ~byte_valid[15];

  // ---------------------------------------------------------------------------
  // Output register with skid
  // ---------------------------------------------------------------------------
  logic [CHUNK_BITS-1:0] new_word;
  logic [CHUNK_BITS-1:0] out_word;
  logic [CHUNK_BITS-1:0] skid_word;
  logic                  out_valid;
  logic                  skid_valid;
  logic                  push;
  logic                  pop;

  assign new_word = {next_chunk, chunk_bytes, short_header, group, tag, emit_token};
  assign push     = emit_chunk | emit_token;
  assign pop      = out_valid & chunk_ready;
  assign out_free = ~skid_valid;

  // Output and skid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (pop) begin
        skid_valid <= 1'b0;
      end
    end else if (push) begin
      if (out_valid && !pop) begin
        skid_valid <= 1'b1;
      end else begin
        out_valid <= 1'b1;
      end
    end else if (pop) begin
      out_valid <= 1'b0;
    end
  end

  // Output and skid words
  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (pop) begin
        out_word <= skid_word;
      end
    end else if (push) begin
      if (out_valid && !pop) begin
        skid_word <= new_word;
      end else begin
        out_word <= new_word;
      end
    end
  end

  assign chunk_valid = out_valid;
  assign {chunk_index, chunk_data, chunk_short, chunk_group, chunk_tag, chunk_offset_error} = out_word;

endmodule
