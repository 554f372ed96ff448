--- a/rtl/atb_fabric.sv
+++ b/rtl/atb_fabric.sv
@@ -250,6 +250,8 @@
         endcase
       end
 
+      // Memory writes wait for the top's reset to end, so a beat taken at the edge that samples reset writes
+      // nothing.
       S_DATA: begin
         if (beat_valid) begin
           if (beat_first) begin
@@ -265,7 +267,7 @@
             end
             if (opcode == TABLE_WRITE) begin
               if (!table_busy) begin
-                table_write = 1'b1;
+                table_write = rst_n;
                 table_step = 1'b1;
                 if (table_entry == 3'd7) begin
                   beat_consume = 1'b1;
@@ -281,8 +283,8 @@
             end else begin
               beat_consume = 1'b1;
               count_step = 1'b1;
-              query_write = {4{opcode == ROW_QUERY_WRITE}} & (4'b0001 << count[1:0]);
-              stat_write = opcode == ROW_STAT_WRITE;
+              query_write = {4{opcode == ROW_QUERY_WRITE && rst_n}} & (4'b0001 << count[1:0]);
+              stat_write = opcode == ROW_STAT_WRITE && rst_n;
               if (beat_last || data_final) begin
                 complete_row = 1'b1;
                 state_next = S_RESPOND;
--- a/rtl/atb_reset_ctrl.sv
+++ b/rtl/atb_reset_ctrl.sv
@@ -9,15 +9,17 @@
 
   logic tile_stage_rst_n;
 
+  // The top's reset lasts at least three cycles, however short the pin's, so that the tiles' reset overlaps it
+  // and nothing that the tiles still send reaches a top already out of reset.
   always_ff @(posedge clk) begin
-    core_rst_n <= rst_n;
+    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));
     tile_stage_rst_n <= core_rst_n;
     tile_rst_n <= tile_stage_rst_n;
   end
 
   // Low from the edge that samples rst_n low, high once the tiles have left reset.
   always_ff @(posedge clk) begin
-    ports_enable <= rst_n & tile_rst_n;
+    ports_enable <= rst_n & core_rst_n & tile_stage_rst_n & tile_rst_n;
   end
 
 endmodule
