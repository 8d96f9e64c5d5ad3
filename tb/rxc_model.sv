// ==============================================================================
// rxc_model.sv : reference model of the classifier result word
// ==============================================================================

package rxc_model_pkg;

  localparam int STATES       = 512;
  localparam int GROUPS       = 16;
  localparam int ACTIONS      = 512;
  localparam int WINDOW       = 48;
  localparam int HEADER_BYTES = 128;
  localparam int MAX_OFFSET   = 80;
  localparam int MATCH_IDS    = 480;
  localparam int HALF_IDS     = 240;
  localparam int NO_MATCH     = 496;
  localparam int NO_MATCH_ALT = 480;
  localparam int MIRROR       = 256;

  typedef bit [7:0] header_t [HEADER_BYTES];

  // ---------------------------------------------------------------------------
  // State entry fields
  // ---------------------------------------------------------------------------
  function automatic bit [7:0] entry_label0(bit [63:0] entry);
    return entry[7:0];
  endfunction

  function automatic bit [8:0] entry_next0(bit [63:0] entry);
    return entry[16:8];
  endfunction

  function automatic bit [7:0] entry_label1(bit [63:0] entry);
    return entry[24:17];
  endfunction

  function automatic bit [8:0] entry_next1(bit [63:0] entry);
    return entry[33:25];
  endfunction

  function automatic int entry_count(bit [63:0] entry);
    return (entry[35:34] == 2'd3) ? 2 : int'(entry[35:34]);
  endfunction

  function automatic bit [8:0] entry_default(bit [63:0] entry);
    return entry[44:36];
  endfunction

  function automatic bit entry_terminal(bit [63:0] entry);
    return entry[45];
  endfunction

  function automatic bit entry_accept(bit [63:0] entry);
    return entry[46];
  endfunction

  function automatic bit [8:0] entry_match_id(bit [63:0] entry);
    return entry[55:47];
  endfunction

  function automatic bit entry_nomatch_set(bit [63:0] entry);
    return entry[56];
  endfunction

  function automatic bit [63:0] with_nomatch_set(bit [63:0] entry, bit set);
    entry[56] = set;
    return entry;
  endfunction

  // No-match action entry
  function automatic int nomatch_entry(int group, bit set);
    return (set ? NO_MATCH_ALT : NO_MATCH) + group;
  endfunction

  function automatic bit [63:0] make_entry(bit [7:0] label0, bit [8:0] next0, bit [7:0] label1, bit [8:0] next1,
                                           bit [1:0] count, bit [8:0] default_state, bit terminal, bit accept,
                                           bit [8:0] match_id);
    bit [63:0] entry;
    entry = '0;
    entry[7:0]   = label0;
    entry[16:8]  = next0;
    entry[24:17] = label1;
    entry[33:25] = next1;
    entry[35:34] = count;
    entry[44:36] = default_state;
    entry[45]    = terminal;
    entry[46]    = accept;
    entry[55:47] = match_id;
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Result word fields
  // ---------------------------------------------------------------------------
  function automatic bit [63:0] make_result(bit [11:0] tag, bit [5:0] count, bit [8:0] first, bit offset_error,
                                            bit short_header, bit cut_chain, bit [33:0] action);
    return {tag, count, first, offset_error, short_header, cut_chain, action};
  endfunction

  function automatic string result_text(bit [63:0] result);
    return $sformatf("tag %03h count %0d first %0d oe %0d short %0d cut %0d action %09h",
                     result[63:52], result[51:46], result[45:37], result[36], result[35], result[34], result[33:0]);
  endfunction

  // Header length from beats
  function automatic int header_length(int beats, bit [31:0] last_keep);
    int length;
    length = 32 * (beats - 1) + $countones(last_keep);
    return (length > HEADER_BYTES) ? HEADER_BYTES : length;
  endfunction

  // ---------------------------------------------------------------------------
  // Rule set and classifier
  // ---------------------------------------------------------------------------
  class rxc_model;
    bit [63:0] state_table [STATES];
    bit [33:0] action_table [ACTIONS];

    // Root writes also mirrored
    function void write_state(int entry, bit [63:0] value);
      state_table[entry] = value;
      if (entry < GROUPS)
        state_table[entry + MIRROR] = value;
    endfunction

    function void write_action(int entry, bit [33:0] value);
      action_table[entry] = value;
    endfunction

    // Scan one window
    function automatic void scan(bit [7:0] window [WINDOW], int group, output int hits, output int first,
                                 output bit cut_chain, output int default_hops);
      int state;
      int hops;
      bit [63:0] entry;
      bit consumed;
      int next;

      // Start at the group root
      state        = group;
      hits         = 0;
      first        = 0;
      cut_chain    = 0;
      default_hops = 0;

      for (int i = 0; i < WINDOW; i++) begin
        hops     = 0;
        consumed = 0;

        // Labels, then default hops
        while (!consumed) begin
          entry = state_table[state];
          if (entry_count(entry) >= 1 && window[i] == entry_label0(entry)) begin
            next     = entry_next0(entry);
            consumed = 1;
          end else if (entry_count(entry) == 2 && window[i] == entry_label1(entry)) begin
            next     = entry_next1(entry);
            consumed = 1;
          end else if (entry_terminal(entry)) begin
            next     = entry_default(entry);
            consumed = 1;
          end else if (hops < 2) begin
            state = entry_default(entry);
            hops++;
            default_hops++;
          end else begin
            next      = entry_default(entry);
            consumed  = 1;
            cut_chain = 1;
          end
        end

        // Accept on the new state
        state = next;
        if (entry_accept(state_table[state])) begin
          if (hits == 0)
            first = entry_match_id(state_table[state]);
          hits++;
        end
      end
    endfunction

    // Default hops of a window
    function automatic int hop_count(header_t header, int length, bit [23:0] sideband);
      bit [7:0] window [WINDOW];
      int offset;
      int hits;
      int first;
      bit cut_chain;
      int default_hops;

      offset = sideband[22:16];
      for (int i = 0; i < WINDOW; i++)
        window[i] = (offset + i < length) ? header[offset + i] : 8'h00;
      scan(window, sideband[15:12], hits, first, cut_chain, default_hops);
      return default_hops;
    endfunction

    // offset_set is CONTROL bit 16, the no-match set of offset-error results.
    // A scanned header takes its set from its group's root entry.
    function automatic bit [63:0] classify(header_t header, int length, bit [23:0] sideband, bit offset_set);
      bit [11:0] tag;
      int group;
      int offset;
      bit [7:0] window [WINDOW];
      int hits;
      int first;
      bit cut_chain;
      int default_hops;
      bit short_header;
      bit [33:0] action;

      // Sideband fields
      tag    = sideband[11:0];
      group  = sideband[15:12];
      offset = sideband[22:16];

      // Offset error result
      if (offset > MAX_OFFSET)
        return make_result(tag, 6'd0, 9'd0, 1'b1, 1'b0, 1'b0, action_table[nomatch_entry(group, offset_set)]);

      // Window with zero fill
      for (int i = 0; i < WINDOW; i++)
        window[i] = (offset + i < length) ? header[offset + i] : 8'h00;
      short_header = (offset + WINDOW > length);

      // Scan and action
      scan(window, group, hits, first, cut_chain, default_hops);
      if (hits > 0)
        action = action_table[first];
      else
        action = action_table[nomatch_entry(group, entry_nomatch_set(state_table[group]))];
      return make_result(tag, 6'(hits), 9'(first), 1'b0, short_header, cut_chain, action);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Register port: holding register and STATUS RETIRED
  // ---------------------------------------------------------------------------
  localparam int RETIRED_CLEAR  = 0;
  localparam int RETIRED_SET    = 1;
  localparam int RETIRED_EITHER = 2;

  // Times in ns
  class rxc_port_model;
    bit [31:0] holding;
    bit        holding_valid = 1'b0;
    bit        holding_known = 1'b1;

    // Headers are numbered in first-beat order, in which their results
    // leave. A header dropped by a core reset counts as gone at the reset.
    realtime   first_at [int];
    realtime   gone_at [int];
    int        headers        = 0;
    realtime   change_at      = -1.0e15;
    int        change_headers = 0;
    bit        change_known   = 1'b1;

    // -------------------------------------------------------------------------
    // Holding register
    // -------------------------------------------------------------------------
    // A high word commits only what a low word has filled. Returns 0 for a
    // high word that must end with ERROR.
    function bit high_word_allowed();
      return !holding_known || holding_valid;
    endfunction

    // Low word and commit
    function void low_word(bit [31:0] data);
      holding       = data;
      holding_valid = 1'b1;
      holding_known = 1'b1;
    endfunction

    function bit [63:0] commit(bit [31:0] data);
      holding_valid = 1'b0;
      holding_known = 1'b1;
      return {data, holding};
    endfunction

    // A write whose response was discarded may or may not have landed.
    function void holding_unknown();
      holding_known = 1'b0;
    endfunction

    function void holding_empty();
      holding_valid = 1'b0;
      holding_known = 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Results and RETIRED
    // -------------------------------------------------------------------------
    function int first_beat(realtime at);
      first_at[headers] = at;
      return headers++;
    endfunction

    function void result_left(int number, realtime at);
      gone_at[number] = at;
    endfunction

    // Core reset drops pending results
    function void core_reset(realtime at);
      holding_empty();
      for (int n = headers - 1; n >= 0 && !gone_at.exists(n); n--)
        gone_at[n] = at;
    endfunction

    // CONTROL bit 16 change
    function void offset_set_changed(realtime at, bit known);
      change_at      = at;
      change_headers = headers;
      change_known   = known;
    endfunction

    // Result gone by a time
    function bit gone_by(int number, realtime at);
      return gone_at.exists(number) && gone_at[number] <= at;
    endfunction

    // RETIRED for a STATUS read whose address phase was sampled at sampled_at.
    // Headers whose first beat came before the write are certainly of the
    // previous value, and those up to take_ns after it may be. settled_at is
    // the last release of a reset.
    function int retired_expected(realtime sampled_at, bit core_ready, real hclk_ns, real take_ns,
                                  realtime settled_at);
      int      last;
      realtime latest;

      // No RETIRED without CORE_READY
      if (!core_ready)
        return RETIRED_CLEAR;

      // Clear right after the change
      if (sampled_at >= change_at - 0.01) begin
        if (change_known && sampled_at < change_at + hclk_ns - 0.01)
          return RETIRED_CLEAR;
        if (change_known && change_headers > 0 && !gone_by(change_headers - 1, sampled_at + 0.01))
          return RETIRED_CLEAR;
      end

      // Last possibly old header
      last = change_headers - 1;
      while (last + 1 < headers && first_at[last + 1] <= change_at + take_ns + 0.01)
        last++;
      latest = (change_at > settled_at) ? change_at : settled_at;
      if (last >= 0) begin
        if (!gone_at.exists(last))
          return RETIRED_EITHER;
        if (gone_at[last] > latest)
          latest = gone_at[last];
      end

      // Set eight hclk cycles later
      return (sampled_at > latest + 8.0 * hclk_ns + 0.01) ? RETIRED_SET : RETIRED_EITHER;
    endfunction
  endclass

endpackage
