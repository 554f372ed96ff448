--- a/rtl/atb_fabric.sv
+++ b/rtl/atb_fabric.sv
@@ -35,7 +35,7 @@ module atb_fabric (
   output logic [1:0]      bank_busy,
   output logic [1:0]      bank_clear,
   input  logic [31:0]     status_word,
-  output logic [5:0]      status_clear,
+  output logic [6:0]      status_clear,
   output logic            frame_error
 );
 
@@ -115,7 +115,7 @@ module atb_fabric (
   logic [3:0] opcode;
   logic [7:0] tag;
   logic [7:0] index;
-  logic [5:0] mask;
+  logic [6:0] mask;
   logic       error;
   logic [3:0] count;          // data beats taken
   logic       row_active;
@@ -198,7 +198,7 @@ module atb_fabric (
     table_write = 1'b0;
     slot_load = 4'b0000;
     bank_clear = 2'b00;
-    status_clear = 6'd0;
+    status_clear = 7'd0;
     out_load = 1'b0;
     out_last_next = 1'b1;
     out_next = header_word;
@@ -387,7 +387,7 @@ module atb_fabric (
       opcode <= header_opcode;
       tag <= beat_data[15:8];
       index <= beat_data[23:16];
-      mask <= beat_data[37:32];
+      mask <= beat_data[38:32];
       error <= !header_known | header_early | header_late;
       count <= 4'd0;
     end else begin
--- a/rtl/atb_prob_pipe.sv
+++ b/rtl/atb_prob_pipe.sv
@@ -24,7 +24,8 @@ module atb_prob_pipe
   output logic [31:0] te_ds_data,
   output logic        prob_special,
   output logic        stat_busy,
-  output logic        query_busy
+  output logic        query_busy,
+  output logic        beat_dropped
 );
 
   // Stage i is loaded at edge i after the accepting edge 0. The last stage addresses the query memories.
@@ -55,6 +56,10 @@ module atb_prob_pipe
   assign stat_busy = stage_valid[0];
   assign query_busy = |stage_valid;
 
+  // A beat taken with no pass open is neither accumulated nor a close. The term comes from the first stage, not
+  // from the stream inputs, so that the ready path and its cone stay as they are.
+  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0] & ~stage_last[0];
+
   // ROW INDEX
   logic [7:0] stage_row [STAGES];
 
--- a/rtl/atb_status.sv
+++ b/rtl/atb_status.sv
@@ -8,7 +8,8 @@ module atb_status (
   input  logic        pass_overrun,
   input  logic        pass_unclosed,
   input  logic        frame_error,
-  input  logic [5:0]  clear_mask,
+  input  logic        beat_dropped,   // a beat taken one cycle ago with no pass open
+  input  logic [6:0]  clear_mask,
   input  logic [1:0]  bank_start,     // first beat accepted on the bank
   input  logic [1:0]  bank_hold,      // block's last pass drained
   input  logic [1:0]  bank_clear,     // fabric clear finished
@@ -25,12 +26,14 @@ module atb_status (
   localparam logic [1:0] CLEAR = 2'd0;
   localparam logic [1:0] FILLING = 2'd1;
   localparam logic [1:0] HELD = 2'd2;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // STICKY BITS
-  logic [5:0] sticky;
-  logic [5:0] sticky_set;
+  logic [6:0] sticky;
+  logic [6:0] sticky_set;
 
-  assign sticky_set = {frame_error, pass_unclosed, pass_overrun, post_special, drain_special, prob_special};
+  assign sticky_set = {beat_dropped, frame_error, pass_unclosed, pass_overrun, post_special, drain_special,
+                       prob_special};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -70,6 +73,7 @@ module atb_status (
     end
   end
 
-  assign status_word = {6'd0, stream_discard, drain_busy, slot_loaded, bank_state[1], bank_state[0], 10'd0, sticky};
+  assign status_word = {REVISION, 2'd0, stream_discard, drain_busy, slot_loaded, bank_state[1], bank_state[0], 9'd0,
+                        sticky};
 
 endmodule
--- a/rtl/atb_top.sv
+++ b/rtl/atb_top.sv
@@ -104,6 +104,7 @@ module atb_top
   logic [31:0] broadcast_ds;
   logic        ds_valid;
   logic        prob_special;
+  logic        beat_dropped;
   logic        stat_busy;
   logic        query_busy;
 
@@ -130,7 +131,8 @@ module atb_top
     .te_ds_data           (te_ds_data),
     .prob_special         (prob_special),
     .stat_busy            (stat_busy),
-    .query_busy           (query_busy)
+    .query_busy           (query_busy),
+    .beat_dropped         (beat_dropped)
   );
 
   assign te_ds_valid = ds_valid & ports_enable;
@@ -154,7 +156,7 @@ module atb_top
   logic [1:0]       fabric_bank_busy;
   logic [1:0]       bank_clear;
   logic [31:0]      status_word;
-  logic [5:0]       status_clear;
+  logic [6:0]       status_clear;
   logic             frame_error;
 
   atb_fabric u_fabric (
@@ -506,6 +508,7 @@ module atb_top
     .pass_overrun   (pass_overrun),
     .pass_unclosed  (pass_unclosed),
     .frame_error    (frame_error),
+    .beat_dropped   (beat_dropped),
     .clear_mask     (status_clear),
     .bank_start     (bank_start),
     .bank_hold      (bank_hold),
