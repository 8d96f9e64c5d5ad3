Testbench of revision 4: the reference model's first field is the lowest
match ID entered, every ID read expects version 4 (0x52580408), and the
directed test lowest_id (also run at the end of the tables run, since
sign-off allows twelve runs) enters accept states in falling ID order, with
equal IDs, with no accept and on offset-error headers, each checked against
the model and against the value written in the test.

--- a/tb/rxc_model.sv
+++ b/tb/rxc_model.sv
@@ -169,10 +169,10 @@
           end
         end
 
-        // Accept on the new state
+        // Accept on the new state, lowest match ID
         state = next;
         if (entry_accept(state_table[state])) begin
-          if (hits == 0)
+          if (hits == 0 || int'(entry_match_id(state_table[state])) < first)
             first = entry_match_id(state_table[state]);
           hits++;
         end
--- a/tb/rxc_tb.sv
+++ b/tb/rxc_tb.sv
@@ -11,7 +11,7 @@
 
   localparam int        ENGINES     = 8;
   localparam bit [31:0] ALL_ENGINES = (32'd1 << ENGINES) - 32'd1;
-  localparam bit [31:0] ID_VALUE    = 32'h5258_0300 | ENGINES;
+  localparam bit [31:0] ID_VALUE    = 32'h5258_0400 | ENGINES;
   localparam bit [31:0] OFFSET_SET  = 32'h0001_0000;
   localparam bit [31:0] RETIRED     = 32'h4000_0000;
   localparam bit [31:0] CORE_READY  = 32'h8000_0000;
@@ -1701,7 +1701,7 @@
     #1;
     $display("test %s seed %0d core_clk %0.3f ns hclk %0.3f ns", test_name, seed, core_period_ns, hclk_period_ns);
     if (!(test_name inside {"workload", "latency", "tables", "hops", "lengths", "stalls", "core_reset", "hclk_reset",
-                            "drain", "update", "random", "in_flight"})) begin
+                            "drain", "update", "random", "in_flight", "lowest_id"})) begin
       fail($sformatf("no test named %s", test_name));
       run_finish = 1'b1;
     end
@@ -3641,6 +3641,194 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: lowest match ID
+  // ---------------------------------------------------------------------------
+  // Group 6 enters accept states along chains of letters: "abcdf" IDs 479,
+  // 300, 256, 255 and 17 in falling order, "low" IDs 0, 6, then 300 and on
+  // along the first chain, "mnp" IDs 12, 13 and 400, and "ee" two states of
+  // ID 90. Any other byte leads back to the root, by way of a default hop to
+  // a second terminal entry. The chains' states lie in both banks.
+  localparam int LOWEST_GROUP = 6;
+
+  typedef struct {
+    int        number;
+    int        count;
+    int        first;
+    bit        offset_error;
+    bit [33:0] action;
+    string     what;
+  } lowest_case_t;
+
+  lowest_case_t lowest_cases [$];
+
+  // Free state in one bank
+  function automatic int take_bank_state(rxc_ruleset set, int bank);
+    int state;
+    do
+      state = 256 * bank + rng_test.below(256);
+    while (set.is_root_or_mirror(state) || set.in_use[state]);
+    set.in_use[state] = 1;
+    set.entries.push_back(state);
+    return state;
+  endfunction
+
+  // Accept chains of group 6
+  function automatic void add_lowest_rules(rxc_ruleset set);
+    int group;
+    int second;
+    int a [5];
+    int l [2];
+    int m [3];
+    int e [2];
+
+    // States and banks
+    group  = LOWEST_GROUP;
+    second = take_bank_state(set, rng_test.below(2));
+    foreach (a[i])
+      a[i] = take_bank_state(set, (i + 1) % 2);
+    l[0] = take_bank_state(set, 0);
+    l[1] = take_bank_state(set, 0);
+    m[0] = take_bank_state(set, 1);
+    m[1] = take_bank_state(set, 1);
+    m[2] = take_bank_state(set, 0);
+    e[0] = take_bank_state(set, 0);
+    e[1] = take_bank_state(set, 1);
+
+    // Root with no-match set 1, then the hop
+    set.model.write_state(group, with_nomatch_set(make_entry("a", 9'(a[0]), "l", 9'(l[0]), 2'd2, 9'(second), 1'b0,
+                                                             1'b0, 9'd0), 1'b1));
+    set.model.write_state(second, make_entry("e", 9'(e[0]), "m", 9'(m[0]), 2'd2, 9'(group), 1'b1, 1'b0, 9'd0));
+
+    // Falling IDs
+    set.model.write_state(a[0], make_entry("b", 9'(a[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd479));
+    set.model.write_state(a[1], make_entry("c", 9'(a[2]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd300));
+    set.model.write_state(a[2], make_entry("d", 9'(a[3]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd256));
+    set.model.write_state(a[3], make_entry("f", 9'(a[4]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd255));
+    set.model.write_state(a[4], make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(group), 1'b1, 1'b1, 9'd17));
+
+    // Lowest ID first
+    set.model.write_state(l[0], make_entry("o", 9'(l[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd0));
+    set.model.write_state(l[1], make_entry("w", 9'(a[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd6));
+    set.model.write_state(m[0], make_entry("n", 9'(m[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd12));
+    set.model.write_state(m[1], make_entry("p", 9'(m[2]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd13));
+    set.model.write_state(m[2], make_entry(8'h00, 9'd0, 8'h00, 9'd0, 2'd0, 9'(group), 1'b1, 1'b1, 9'd400));
+
+    // Equal IDs
+    set.model.write_state(e[0], make_entry("e", 9'(e[1]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd90));
+    set.model.write_state(e[1], make_entry("e", 9'(e[0]), 8'h00, 9'd0, 2'd1, 9'(group), 1'b1, 1'b1, 9'd90));
+  endfunction
+
+  // Watched header of "z" bytes with text at window byte at, and its
+  // expected count and first match ID
+  function automatic void lowest_send(rxc_ruleset set, int length, int offset, int at, string text, int count,
+                                      int first, string what);
+    rxc_packet    packet;
+    lowest_case_t item;
+
+    packet = make_packet(rng_traffic, rules, length, offset, LOWEST_GROUP, header_number + send_q.size(), 0);
+    foreach (packet.data[i])
+      packet.data[i] = "z";
+    place_text(packet, offset + at, text);
+    item.number       = queue_header(packet);
+    item.count        = count;
+    item.first        = first;
+    item.offset_error = offset > MAX_OFFSET;
+    item.what         = what;
+    if (item.offset_error)
+      item.action = set.model.action_table[nomatch_entry(LOWEST_GROUP, offset_set_shadow)];
+    else if (count > 0)
+      item.action = set.model.action_table[first];
+    else
+      item.action = set.model.action_table[nomatch_entry(LOWEST_GROUP,
+                                                         entry_nomatch_set(set.model.state_table[LOWEST_GROUP]))];
+    lowest_cases.push_back(item);
+  endfunction
+
+  // Every case once. A window with an accept on its first byte follows one
+  // with accepts up to its last byte, so that on one engine they meet.
+  function automatic void lowest_round(rxc_ruleset set);
+    int offset;
+    offset = rng_test.range(0, MAX_OFFSET);
+    lowest_send(set, HEADER_BYTES, 0, 0, "abcdf", 5, 17, "falling IDs");
+    lowest_send(set, HEADER_BYTES, offset, WINDOW - 5, "abcdf", 5, 17, "falling IDs up to the last window byte");
+    lowest_send(set, HEADER_BYTES, offset, 0, "mnp", 3, 12, "lowest ID first, then higher ones");
+    lowest_send(set, HEADER_BYTES, offset, WINDOW - 3, "mnp", 3, 12, "lowest ID first, up to the last window byte");
+    lowest_send(set, HEADER_BYTES, offset, 0, "abczzab", 5, 256, "lowest ID between higher ones");
+    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 40), "azza", 2, 479, "highest ID alone");
+    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 40), "ee", 2, 90, "equal IDs");
+    lowest_send(set, HEADER_BYTES, offset, WINDOW - 2, "ee", 2, 90, "equal IDs on the last window bytes");
+    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 30), "eeeezab", 6, 90, "equal IDs, then higher ones");
+    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 30), "abcdfzee", 7, 17, "falling IDs, then equal ones");
+    lowest_send(set, HEADER_BYTES, offset, 0, "", 0, 0, "no accept");
+    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 40), "lowcdf", 6, 0, "ID 0 first, then higher ones");
+    lowest_send(set, HEADER_BYTES, offset, rng_test.range(0, 30), "mnpzab", 5, 12, "lowest ID first, then falling");
+    lowest_send(set, 14, 4, 5, "abcdf", 5, 17, "falling IDs in a short header");
+    lowest_send(set, HEADER_BYTES, MAX_OFFSET + 1, 0, "abcdf", 0, 0, "offset error");
+    lowest_send(set, HEADER_BYTES, 127, 0, "lo", 0, 0, "offset error at offset 127");
+  endfunction
+
+  // Explicit fields of each result
+  function automatic void lowest_check();
+    bit [63:0] seen;
+    foreach (lowest_cases[i]) begin
+      if (!watched.exists(lowest_cases[i].number)) begin
+        fail($sformatf("lowest ID, %s: header %0d has no result", lowest_cases[i].what, lowest_cases[i].number));
+        continue;
+      end
+      seen = watched[lowest_cases[i].number];
+      if (seen[51:46] != lowest_cases[i].count || seen[45:37] != lowest_cases[i].first ||
+          seen[36] != lowest_cases[i].offset_error || seen[33:0] != lowest_cases[i].action)
+        fail($sformatf("lowest ID, %s: header %0d left with %s, expected count %0d first %0d offset error %0d action %09h",
+                       lowest_cases[i].what, lowest_cases[i].number, result_text(seen), lowest_cases[i].count,
+                       lowest_cases[i].first, lowest_cases[i].offset_error, lowest_cases[i].action));
+    end
+    lowest_cases.delete();
+  endfunction
+
+  task automatic test_lowest_id();
+    rxc_ruleset set;
+    int         engine;
+
+    // Rule set with the chains of group 6
+    set = new();
+    set.build(rng_test, 16, 100, 20, 0, 479);
+    add_lowest_rules(set);
+    set.refresh_actions(rng_test, 1'b1);
+
+    // Model cases
+    model_case(set.model, LOWEST_GROUP, "abcdf", 5, 17, 1'b0, "falling IDs");
+    model_case(set.model, LOWEST_GROUP, "eezee", 4, 90, 1'b0, "equal IDs");
+    model_case(set.model, LOWEST_GROUP, "lowcdf", 6, 0, 1'b0, "ID 0 first");
+    model_case(set.model, LOWEST_GROUP, "mnp", 3, 12, 1'b0, "lowest ID first");
+    model_case(set.model, LOWEST_GROUP, "x", 0, 0, 1'b0, "no accept");
+
+    // Identification
+    start_rules(set);
+    void'(read_step(ADDR_ID, ID_VALUE, "ID"));
+    ahb_sync();
+
+    // Every engine, then one engine with windows back to back
+    lowest_round(set);
+    wait_quiet("lowest ID");
+    lowest_check();
+    engine = rng_test.below(ENGINES);
+    control_write(32'd1 << engine);
+    lowest_round(set);
+    wait_quiet("lowest ID on one engine");
+    lowest_check();
+
+    // Offset errors with CONTROL bit 16 set
+    control_write(ALL_ENGINES | OFFSET_SET);
+    wait_cycles(CONTROL_SETTLE);
+    lowest_send(set, HEADER_BYTES, MAX_OFFSET + 1 + rng_test.below(47), 0, "abcdf", 0, 0, "offset error, bit 16 set");
+    lowest_send(set, HEADER_BYTES, rng_test.range(0, MAX_OFFSET), 0, "", 0, 0, "no accept, bit 16 set");
+    lowest_send(set, HEADER_BYTES, rng_test.range(0, MAX_OFFSET), 10, "abcdf", 5, 17, "falling IDs, bit 16 set");
+    wait_quiet("lowest ID with bit 16 set");
+    lowest_check();
+    check_counters(1'b1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Runs
   // ---------------------------------------------------------------------------
   initial begin : run_workload
@@ -3663,6 +3851,12 @@
     wait (powered_up);
     if (test_name == "tables") begin
       test_tables();
+
+      // The lowest ID test follows on its own rule set, since the bench
+      // keeps to twelve runs. The engines are drained before the load.
+      control_write(32'd0);
+      wait_status(ALL_ENGINES, 40, "engines drained before the lowest ID test");
+      test_lowest_id();
       run_finish = 1'b1;
     end
   end
@@ -3738,5 +3932,13 @@
       run_finish = 1'b1;
     end
   end
+
+  initial begin : run_lowest_id
+    wait (powered_up);
+    if (test_name == "lowest_id") begin
+      test_lowest_id();
+      run_finish = 1'b1;
+    end
+  end
 
 endmodule
