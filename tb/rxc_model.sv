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

        // Accept on the new state, lowest match ID
        state = next;
        if (entry_accept(state_table[state])) begin
          if (hits == 0 || int'(entry_match_id(state_table[state])) < first)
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
    // leave. A header dropped by a core reset counts as gone at the reset, so
    // headers 0 to left - 1 are gone.
    realtime   first_at [int];
    realtime   gone_at [int];
    int        set_taken [int];
    int        headers        = 0;
    int        left           = 0;

    // Last change of CONTROL bit 16, at the edge that completed its write
    realtime   change_at      = -1.0e15;
    int        change_headers = 0;
    bit        change_known   = 1'b1;
    bit        change_value   = 1'b0;

    // Headers after a change still taken as of the set before it. Only a
    // bad-input run sets this, to see the RETIRED check fail.
    int        extra_headers  = 0;

    // STATUS reads that showed RETIRED, kept while a header from before
    // them is still to leave
    typedef struct {
      realtime sampled_at;
      realtime change_at;
      bit      value;
    } retired_read_t;

    retired_read_t retired_reads [$];
    int            reads_total   = 0;
    int            reads_set     = 0;
    int            reads_waiting = 0;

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
    // Headers and results
    // -------------------------------------------------------------------------
    function int first_beat(realtime at);
      first_at[headers] = at;
      return headers++;
    endfunction

    // Result gone by a time
    function bit gone_by(int number, realtime at);
      return gone_at.exists(number) && gone_at[number] <= at;
    endfunction

    // Core reset drops pending results
    function void core_reset(realtime at);
      holding_empty();
      for (int n = headers - 1; n >= 0 && !gone_at.exists(n); n--) begin
        gone_at[n]   = at;
        set_taken[n] = -1;
      end
      left = headers;
      retired_reads.delete();
    endfunction

    // CONTROL bit 16 change. A header counts as of the set before it when its
    // first beat was accepted before the edge that completed the write, since
    // the core domain cannot take the new value earlier.
    function void offset_set_changed(realtime at, bit known, bit value);
      change_at      = at;
      change_known   = known;
      change_value   = value;
      change_headers = headers;
      while (change_headers > 0 && first_at[change_headers - 1] >= at)
        change_headers--;
    endfunction

    // -------------------------------------------------------------------------
    // RETIRED
    // -------------------------------------------------------------------------
    // Last header of the set before the change among those whose first beat
    // came before a read, or -1
    function int previous_last(realtime sampled_at);
      int last;
      last = change_headers - 1 + extra_headers;
      if (last > headers - 1)
        last = headers - 1;
      while (last >= 0 && first_at[last] >= sampled_at)
        last--;
      return last;
    endfunction

    // An offset-error result that took the no-match set in force before a
    // change was allocated before the core domain took the change, and its
    // first beat came earlier still, so it belongs to the set before the
    // change even if its first beat followed the write.
    function bit took_previous(int number, realtime at, bit value);
      return set_taken.exists(number) && set_taken[number] == int'(!value) && first_at[number] >= at;
    endfunction

    function string early_text(realtime sampled_at, int number, realtime at, bit by_set);
      return $sformatf("RETIRED early: STATUS sampled at %0.3f ns shows RETIRED while header %0d (first beat at %0.3f ns) of the no-match set before the change of CONTROL bit 16 at %0.3f ns had not left%s",
                       sampled_at, number, first_at[number], at,
                       by_set ? ", as its offset-error result with that set shows" : "");
    endfunction

    // Every STATUS read with CORE_READY set. Counts reads made while results
    // of the set before the change were still to leave.
    function void status_read(realtime sampled_at);
      int last;
      reads_total++;
      last = previous_last(sampled_at);
      if (change_known && last >= 0 && !gone_by(last, sampled_at + 0.01))
        reads_waiting++;
    endfunction

    // A STATUS read that showed RETIRED with CORE_READY. RETIRED is clear in
    // the cycle after a write that changes bit 16, and while a result of the
    // set before the change is still to leave. Returns the fault, or "".
    function string retired_read(realtime sampled_at, real hclk_ns);
      int last;
      reads_set++;
      if (!change_known)
        return "";

      // Cycle after the change
      if (sampled_at >= change_at - 0.01 && sampled_at < change_at + hclk_ns - 0.01)
        return $sformatf("RETIRED early: STATUS sampled at %0.3f ns shows RETIRED in the cycle after the change of CONTROL bit 16 at %0.3f ns",
                         sampled_at, change_at);

      // Results of the set before the change
      last = previous_last(sampled_at);
      if (last >= 0 && !gone_by(last, sampled_at + 0.01))
        return early_text(sampled_at, last, change_at, 1'b0);

      // Offset-error results that left after the read was sampled
      for (int n = left - 1; n >= 0 && gone_at[n] > sampled_at + 0.01; n--)
        if (first_at[n] < sampled_at && took_previous(n, change_at, change_value))
          return early_text(sampled_at, n, change_at, 1'b1);

      retired_reads.push_back('{sampled_at, change_at, change_value});
      return "";
    endfunction

    // A result leaves. taken is the no-match set that an offset-error result
    // shows, or -1. Returns a RETIRED fault that only this result reveals,
    // or "".
    function string result_left(int number, realtime at, int taken);
      gone_at[number]   = at;
      set_taken[number] = taken;
      left              = number + 1;

      // Reads from before its first beat
      while (retired_reads.size() > 0 && retired_reads[0].sampled_at <= first_at[number])
        void'(retired_reads.pop_front());

      foreach (retired_reads[i])
        if (took_previous(number, retired_reads[i].change_at, retired_reads[i].value))
          return early_text(retired_reads[i].sampled_at, number, retired_reads[i].change_at, 1'b1);
      return "";
    endfunction

    // Whether a STATUS read sampled at sampled_at must show RETIRED: set once
    // eight hclk cycles have passed since the last result that may be of the
    // set before the change left, and since the change and the last reset.
    // Headers whose first beat came up to take_ns after the change may be of
    // either set.
    function int retired_expected(realtime sampled_at, bit core_ready, real hclk_ns, real take_ns,
                                  realtime settled_at);
      int      last;
      realtime latest;

      // No RETIRED without CORE_READY
      if (!core_ready)
        return RETIRED_CLEAR;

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
