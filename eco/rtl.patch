Revision 4 of the engines and the register port (levels rxc_eco1 and
rxc_1000_eco1). A rule compiler numbers a group's rules in policy order, and
a packet filter's first match is the first rule of that order that matches,
wherever in the window, so the result's first field becomes the lowest match
ID entered instead of the first in byte order. The compare does not fit
behind the bank read at 1000 MHz (run eco-01), so the accept read is
registered and the lowest ID closes a cycle after the count. The ID register
reads version 4.

--- a/rtl/rxc_ahb.sv
+++ b/rtl/rxc_ahb.sv
@@ -39,7 +39,7 @@
   input  logic               core_retired
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5258, 8'h03, 8'(ENGINES)};
+  localparam logic [31:0] ID_VALUE = {16'h5258, 8'h04, 8'(ENGINES)};
 
   // ---------------------------------------------------------------------------
   // Crossings from the core domain
--- a/rtl/rxc_engine.sv
+++ b/rtl/rxc_engine.sv
@@ -391,37 +391,68 @@
   logic [8:0] first_id;
   logic       cut_seen;
   logic [5:0] count_now;
+  logic       accept_hit_late;
+  logic [8:0] accept_id_late;
+  logic       lower_late;
   logic [8:0] first_now;
 
-  // Match count and first ID
+  // Match count
   assign accept_bit = accept_bank ? bank_read[1][46] : bank_read[0][46];
   assign accept_id  = accept_bank ? bank_read[1][55:47] : bank_read[0][55:47];
   assign accept_hit = accept_pending & accept_bit;
   assign count_now  = match_count + {5'd0, accept_hit};
-  assign first_now  = (accept_hit && match_count == 6'd0) ? accept_id : first_id;
 
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       accept_pending <= 1'b0;
       final_pending  <= 1'b0;
       match_count    <= 6'd0;
-      first_id       <= 9'd0;
       cut_seen       <= 1'b0;
     end else begin
       accept_pending <= pop;
       final_pending  <= window_end;
       if (final_pending) begin
         match_count <= 6'd0;
-        first_id    <= 9'd0;
         cut_seen    <= cut_event;
       end else begin
         match_count <= count_now;
-        first_id    <= first_now;
         cut_seen    <= cut_seen | cut_event;
       end
     end
   end
 
+  // The lowest ID is kept one cycle behind the count, from a registered copy
+  // of the accept read, because the compare does not fit behind the bank
+  // read. It closes on credit_return, the cycle after final_pending.
+  // Applying a held accept again at a later enabled edge leaves the minimum
+  // unchanged. first_id holds the lowest ID inverted, so that it clears to
+  // zero, which reads as 9'h1FF while no accept has been seen.
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      accept_hit_late <= 1'b0;
+    end else begin
+      accept_hit_late <= accept_hit;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    accept_id_late <= accept_id;
+  end
+
+  // Lowest match ID, inverted
+  assign lower_late = accept_hit_late && accept_id_late < ~first_id;
+  assign first_now  = lower_late ? ~accept_id_late : first_id;
+
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      first_id <= 9'd0;
+    end else if (credit_return) begin
+      first_id <= 9'd0;
+    end else if (lower_late) begin
+      first_id <= ~accept_id_late;
+    end
+  end
+
   // Bank of the accept read
   always_ff @(posedge gated_clk) begin
     if (pop) begin
@@ -438,7 +469,7 @@
       credit_return <= 1'b0;
     end else begin
       credit_return <= final_pending;
-      if (final_pending) begin
+      if (credit_return) begin
         result_valid <= 1'b1;
       end else if (result_grant) begin
         result_valid <= 1'b0;
@@ -452,12 +483,18 @@
       result_slot    <= window_slot[~scan_buffer];
       result_short   <= window_short[~scan_buffer];
       result_count   <= count_now;
-      result_first   <= first_now;
       result_cut     <= cut_seen;
       result_nomatch <= scan_nomatch;
     end
   end
 
+  // First field, a cycle after the others
+  always_ff @(posedge gated_clk) begin
+    if (credit_return) begin
+      result_first <= (result_count == 6'd0) ? 9'd0 : ~first_now;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Table read data
   // ---------------------------------------------------------------------------
