// ==============================================================================
// rxc_rules.sv : seeded rule sets and header traffic for the testbench
// ==============================================================================

package rxc_rules_pkg;

  import rxc_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A private xorshift generator keeps runs identical between simulators.
  class rxc_random;
    longint unsigned state;

    function new(longint unsigned seed);
      seed_with(seed);
    endfunction

    // Seeding, never a zero state
    function void seed_with(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    // Next xorshift value
    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Draws in a range
    function int unsigned word();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(word() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Header as driven on s_axis
  // ---------------------------------------------------------------------------
  class rxc_packet;
    bit [7:0]  data [];
    int        beats;
    bit [31:0] last_keep;
    bit [23:0] sideband;
    int        idle_before;
    int        gap_percent;
    int        gap_longest;
    int        hold_beat = -1;

    function bit [255:0] beat_data(int beat);
      bit [255:0] value;
      for (int j = 0; j < 32; j++)
        value[8 * j +: 8] = data[32 * beat + j];
      return value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Rule set
  // ---------------------------------------------------------------------------
  class rxc_ruleset;
    rxc_model  model;
    int        entries [$];
    bit        in_use [STATES];
    int        action_entries [$];
    bit [7:0]  alphabet [8];
    int        id_low;
    int        id_high;
    int        nomatch_choice;

    function new();
      model = new();
    endfunction

    // State allocation
    function bit is_root_or_mirror(int state);
      return state < GROUPS || (state >= MIRROR && state < MIRROR + GROUPS);
    endfunction

    function int take_state(rxc_random rng);
      int state;
      do
        state = rng.below(STATES);
      while (is_root_or_mirror(state) || in_use[state]);
      in_use[state] = 1;
      entries.push_back(state);
      return state;
    endfunction

    // Loaded state or root mirror
    function bit [8:0] any_target(rxc_random rng);
      int pick;
      pick = rng.below(entries.size() + 4);
      if (pick >= entries.size())
        return 9'(MIRROR + rng.below(GROUPS));
      return 9'(entries[pick]);
    endfunction

    // Traffic bytes and IDs
    function bit [7:0] traffic_byte(rxc_random rng);
      if (rng.chance(85))
        return alphabet[rng.below(8)];
      return 8'(rng.word());
    endfunction

    function bit [8:0] match_id(rxc_random rng);
      return 9'(rng.range(id_low, id_high));
    endfunction

    // Random state entry
    function bit [63:0] random_entry(rxc_random rng, int terminal_percent, int accept_percent);
      bit [1:0] count;
      bit [7:0] label0;
      bit [7:0] label1;
      bit       accept;
      int       pick;

      // Label count mix
      pick  = rng.below(100);
      count = (pick < 12) ? 2'd0 : (pick < 45) ? 2'd1 : (pick < 90) ? 2'd2 : 2'd3;
      label0 = alphabet[rng.below(8)];
      label1 = rng.chance(90) ? alphabet[rng.below(8)] : 8'(rng.word());
      accept = rng.chance(accept_percent);
      return make_entry(label0, any_target(rng), label1, any_target(rng), count, any_target(rng),
                        rng.chance(terminal_percent), accept,
                        (accept || rng.chance(50)) ? match_id(rng) : 9'(rng.below(MATCH_IDS)));
    endfunction

    // Random compressed DFA over all 16 groups. With terminal_percent at 100
    // every byte is consumed by the first read, so no window takes a default hop.
    // nomatch_sets gives the roots' no-match set: 0 or 1 for all, 2 for a
    // random set per group.
    function void build(rxc_random rng, int extra_states, int terminal_percent, int accept_percent,
                        int low, int high, int nomatch_sets = 0);
      id_low         = low;
      id_high        = high;
      nomatch_choice = nomatch_sets;

      // Distinct alphabet, zero first
      alphabet[0] = 8'h00;
      for (int i = 1; i < 8; i++) begin
        bit repeated;
        do begin
          alphabet[i] = 8'(rng.word());
          repeated = 0;
          for (int j = 0; j < i; j++)
            repeated |= (alphabet[j] == alphabet[i]);
        end while (repeated);
      end

      // Roots and extra states
      for (int g = 0; g < GROUPS; g++) begin
        in_use[g] = 1;
        entries.push_back(g);
      end
      repeat (extra_states)
        void'(take_state(rng));

      // Random entries, then root sets
      foreach (entries[i])
        model.write_state(entries[i], random_entry(rng, terminal_percent, accept_percent));
      for (int g = 0; g < GROUPS; g++)
        model.write_state(g, with_nomatch_set(model.state_table[g], root_set(rng)));

      refresh_actions(rng, 1);
    endfunction

    // No-match set of a root
    function bit root_set(rxc_random rng);
      return (nomatch_choice == 2) ? rng.chance(50) : nomatch_choice[0];
    endfunction

    // Hand-written root entry
    function void write_root(rxc_random rng, int group, bit [63:0] entry);
      model.write_state(group, with_nomatch_set(entry, root_set(rng)));
    endfunction

    // Actions of IDs in use
    function void refresh_actions(rxc_random rng, bit with_no_match);
      bit listed [ACTIONS];
      action_entries.delete();
      foreach (entries[i]) begin
        bit [63:0] entry;
        int id;
        entry = model.state_table[entries[i]];
        id = entry_match_id(entry);
        if (entry_accept(entry) && !listed[id]) begin
          listed[id] = 1;
          action_entries.push_back(id);
          model.write_action(id, 34'(rng.next()));
        end
      end

      // Both no-match sets
      if (with_no_match)
        for (int g = 0; g < GROUPS; g++)
          for (int set = 0; set < 2; set++) begin
            action_entries.push_back(nomatch_entry(g, set[0]));
            model.write_action(nomatch_entry(g, set[0]), 34'(rng.next()));
          end
    endfunction

    // Rules "abc" and "bcd" as a compact Aho-Corasick automaton on one group.
    // Input "abx" reads byte x at ab, then b, then the terminal root.
    function void add_two_rules(rxc_random rng, int group, int id_abc, int id_bcd);
      int a;
      int ab;
      int abc;
      int b;
      int bc;
      int bcd;

      // States of both rules
      a   = take_state(rng);
      ab  = take_state(rng);
      abc = take_state(rng);
      b   = take_state(rng);
      bc  = take_state(rng);
      bcd = take_state(rng);

      // Root and transitions
      write_root(rng, group, make_entry("a", 9'(a), "b", 9'(b), 2'd2, 9'(group), 1'b1, 1'b0, 9'd0));
      model.write_state(a,   make_entry("b", 9'(ab), 8'h00, 9'd0, 2'd1, 9'(group), 1'b0, 1'b0, 9'd0));
      model.write_state(ab,  make_entry("c", 9'(abc), 8'h00, 9'd0, 2'd1, 9'(b), 1'b0, 1'b0, 9'd0));
      model.write_state(abc, make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(bc), 1'b0, 1'b1, 9'(id_abc)));
      model.write_state(b,   make_entry("c", 9'(bc), 8'h00, 9'd0, 2'd1, 9'(group), 1'b0, 1'b0, 9'd0));
      model.write_state(bc,  make_entry("d", 9'(bcd), 8'h00, 9'd0, 2'd1, 9'(group), 1'b0, 1'b0, 9'd0));
      model.write_state(bcd, make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(group), 1'b0, 1'b1, 9'(id_bcd)));
    endfunction

    // A malformed chain: after "p", any byte but "q" reads three non-terminal
    // entries without a label match, which cuts the chain.
    function void add_cut_chain(rxc_random rng, int group, int id_pq);
      int first;
      int second;
      int third;
      int accept;

      // Chain states
      first  = take_state(rng);
      second = take_state(rng);
      third  = take_state(rng);
      accept = take_state(rng);

      // Root and transitions
      write_root(rng, group, make_entry("p", 9'(first), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b0, 9'd0));
      model.write_state(first,  make_entry("q", 9'(accept), 8'h00, 9'd0, 2'd1, 9'(second), 1'b0, 1'b0, 9'd0));
      model.write_state(second, make_entry("r", 9'(accept), 8'h00, 9'd0, 2'd1, 9'(third), 1'b0, 1'b0, 9'd0));
      model.write_state(third,  make_entry("s", 9'(accept), "t", 9'(accept), 2'd2, 9'(group), 1'b0, 1'b0, 9'd0));
      model.write_state(accept, make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(group), 1'b1, 1'b1, 9'(id_pq)));
    endfunction

    // A legal two-hop chain on every byte: after the first "h", each byte
    // reads the state after "h", then a second state, and is consumed at the
    // terminal root. A window of n bytes "h" takes about 2 x n default hops.
    function void add_hop_chain(rxc_random rng, int group);
      int after;
      int second;

      // Chain states
      after  = take_state(rng);
      second = take_state(rng);

      // Root and transitions
      write_root(rng, group, make_entry("h", 9'(after), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b0, 9'd0));
      model.write_state(after,  make_entry("k", 9'(group), 8'h00, 9'd0, 2'd1, 9'(second), 1'b0, 1'b0, 9'd0));
      model.write_state(second, make_entry("q", 9'(group), 8'h00, 9'd0, 2'd1, 9'(group), 1'b0, 1'b0, 9'd0));
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Header builder
  // ---------------------------------------------------------------------------
  // Bytes past the header length are driven with alphabet bytes, so that a
  // scan of stale bus bytes differs from the zero fill.
  function automatic rxc_packet make_packet(rxc_random rng, rxc_ruleset rules, int length, int offset, int group,
                                            int tag, int extra_beats);
    rxc_packet packet;
    int tail;

    // Beats of traffic bytes
    packet = new();
    packet.beats = (length + 31) / 32 + extra_beats;
    packet.data  = new[32 * packet.beats];
    foreach (packet.data[i])
      packet.data[i] = rules.traffic_byte(rng);

    // Last keep and sideband
    if (extra_beats > 0)
      tail = rng.range(1, 32);
    else
      tail = length - 32 * (packet.beats - 1);
    packet.last_keep = (tail == 32) ? 32'hFFFF_FFFF : ((32'd1 << tail) - 32'd1);
    packet.sideband  = {1'b1, 7'(offset), 4'(group), 12'(tag)};
    return packet;
  endfunction

  // Text at a byte offset
  function automatic void place_text(rxc_packet packet, int at, string text);
    for (int i = 0; i < text.len(); i++)
      if (at + i < packet.data.size())
        packet.data[at + i] = text[i];
  endfunction

endpackage
