--- a/rtl/atb_stream_ctrl.sv
+++ b/rtl/atb_stream_ctrl.sv
@@ -35,15 +35,21 @@
   logic       pass_block_last;
 
   // REFUSAL
-  // Only the offered beat's first, last and bank flags reach the ready output through logic.
-  logic offered_bank_held;
+  // Only the offered beat's first, last and bank flags reach the ready output through logic. An open pass, and a
+  // bank whose block-last pass is on its way to the drain, block a first beat as a held bank does. Both join ahead
+  // of the bank select, so the path from the stream inputs stays as short.
+  logic [1:0] bank_closing;
+  logic [1:0] first_blocked;
+  logic offered_first_blocked;
   logic refuse_last;
   logic refuse_first;
   logic refuse_overrun;
 
-  assign offered_bank_held = te_req_bank ? bank_held[1] : bank_held[0];
+  assign bank_closing = {2{drain_busy & drain_block_last}} & {drain_bank, ~drain_bank};
+  assign first_blocked = bank_held | bank_closing | {2{pass_open}};
+  assign offered_first_blocked = te_req_bank ? first_blocked[1] : first_blocked[0];
   assign refuse_last = te_req_last & drain_busy;
-  assign refuse_first = te_req_first & offered_bank_held;
+  assign refuse_first = te_req_first & offered_first_blocked;
   assign refuse_overrun = ~te_req_first & pass_full & drain_busy;
   assign te_req_ready = stream_enable & ~refuse_last & ~refuse_first & ~refuse_overrun;
 
@@ -51,20 +57,25 @@
   logic start;
   logic continued;
   logic overrun;
+  logic cut;
   logic close;
 
   assign beat_accept = te_req_valid & te_req_ready;
   assign start = beat_accept & te_req_first;
   assign continued = beat_accept & ~te_req_first & pass_open & ~pass_full;
   assign overrun = beat_accept & ~te_req_first & pass_full;
-  assign close = ((start | continued) & te_req_last) | overrun;
+
+  // A first beat offered while a pass is open closes that pass once the drain is free, as an overrun does, and is
+  // taken in a later cycle. The close goes down the pipeline without a beat.
+  assign cut = stream_enable & te_req_valid & te_req_first & pass_open & ~drain_busy;
+  assign close = ((start | continued) & te_req_last) | overrun | cut;
 
   assign beat_accumulate = start | continued;
   assign beat_first = start;
   assign beat_last = close;
   assign bank_start = {start & te_req_bank, start & ~te_req_bank};
   assign pass_overrun = overrun;
-  assign pass_unclosed = start & pass_open;
+  assign pass_unclosed = cut;
 
   // PASS STATE
   always_ff @(posedge clk) begin
@@ -74,6 +85,9 @@
     end else if (beat_accept) begin
       pass_open <= (start | continued) & ~te_req_last;
       pass_full <= continued & ~te_req_last & (beat_count == 8'd254);
+    end else if (cut) begin
+      pass_open <= 1'b0;
+      pass_full <= 1'b0;
     end
   end
 
