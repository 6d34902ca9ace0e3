--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -137,6 +137,7 @@
   logic bist_request_h;
   logic bist_releasing_h;
   logic bist_ack_h;
+  logic bist_waiting_h;                   // start written before settled
   logic bist_start_go_h;
   logic held_bist_check;                  // no reset, like the configuration
   logic bist_ack;                         // clk side
@@ -147,8 +148,13 @@
     .data_out (bist_ack_h)
   );
 
-  // A start while the previous one is still crossing is dropped.
-  assign bist_start_go_h = settled & bist_start_h & ~bist_request_h & ~bist_releasing_h & ~bist_ack_h;
+  // A start while the previous one is still crossing is dropped. One that meets the settling
+  // after hresetn waits for it, as a configuration write does.
+  assign bist_start_go_h = settled
+                           & ~bist_request_h
+                           & ~bist_releasing_h
+                           & ~bist_ack_h
+                           & (bist_start_h | bist_waiting_h);
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -168,6 +174,18 @@
   end
 
   always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      bist_waiting_h <= 1'b0;
+    end
+    else if (bist_start_go_h) begin
+      bist_waiting_h <= 1'b0;
+    end
+    else if (bist_start_h && !settled) begin
+      bist_waiting_h <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge hclk) begin
     if (bist_start_go_h) begin
       held_bist_check <= bist_check_h;
     end
@@ -220,9 +238,9 @@
   end
 
   // CLK SIDE, CONFIGURATION
-  // The acknowledges follow the synchronized requests and have no reset, so rst_n never
-  // breaks a handshake. A copy that arrives during rst_n is not taken; the copy asked for
-  // after rst_n brings the same values.
+  // The acknowledges have no reset, so rst_n never breaks a handshake. This one follows its
+  // request, so a copy that arrives during rst_n is not taken; the copy asked for after rst_n
+  // brings the same values.
   logic config_request;
   logic config_take;
 
@@ -274,8 +292,10 @@
     .data_out (bist_request_sync)
   );
 
+  // The acknowledge rises only out of rst_n, so a start that arrives during rst_n waits and is
+  // taken once it ends. A start taken before rst_n stays acknowledged and is not taken again.
   always_ff @(posedge clk) begin
-    bist_ack <= bist_request_sync;
+    bist_ack <= bist_request_sync & (bist_ack | rst_n);
   end
 
   assign bist_take = bist_request_sync & ~bist_ack & rst_n;
--- a/rtl/hron_mmu.sv
+++ b/rtl/hron_mmu.sv
@@ -490,6 +490,7 @@
     .rc_update_referenced   (rc_update_referenced),
     .rc_update_changed      (rc_update_changed),
     .clear_all              (clear_all),
+    .table_changed          (table_changed),
     .walk_clear             (walk_clear),
     .walk_clear_set         (walk_clear_set),
     .walk_clear_ways        (walk_clear_ways),
--- a/rtl/lookup_pipe.sv
+++ b/rtl/lookup_pipe.sv
@@ -86,6 +86,7 @@
   output logic          rc_update_referenced,
   output logic          rc_update_changed,
   input  logic          clear_all,
+  input  logic          table_changed,
   input  logic          walk_clear,
   input  logic [7:0]    walk_clear_set,
   input  logic [3:0]    walk_clear_ways,
@@ -583,8 +584,10 @@
   logic [1:0]  p4_engine_result;
   logic        p4_install;
 
+  // The engines' stale mark of an invalidate all or a table change comes one cycle after
+  // clear_all, so a fill deciding in the cycle of clear_all is not installed either.
   assign p4_engine_result = engine_result[p4.engine];
-  assign p4_install = p4.fill & ~engine_stale[p4.engine];
+  assign p4_install = p4.fill & ~engine_stale[p4.engine] & ~clear_all;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -735,10 +738,39 @@
   assign replay_done = p5.replay;
   assign replay_done_entry = p5.entry;
 
+  // TABLE OF THE R/C STORES
+  // Translations made with the old table still reach this cycle in the cycle of table_changed
+  // and the eight after it: a hit in the cycle of the change, and replays granted before the
+  // engines' stale mark. Their stores are addressed with a copy that keeps the old base and
+  // size until then and one cycle more. A translation of the new table needs a new read and a
+  // fill, so it comes much later.
+  logic [55:18] store_table_base;
+  logic [4:0]   store_table_size;
+  logic [3:0]   old_table_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      old_table_cycles <= 4'd0;
+    end
+    else if (table_changed) begin
+      old_table_cycles <= 4'd8;
+    end
+    else if (old_table_cycles != 4'd0) begin
+      old_table_cycles <= old_table_cycles - 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!table_changed && old_table_cycles == 4'd0) begin
+      store_table_base <= table_base;
+      store_table_size <= table_size;
+    end
+  end
+
   assign hash = primary_hash(p5.vpn);
-  assign rc_index = (p5_data[DATA_H] ? ~hash[PTEG_INDEX_BITS-1:0] : hash[PTEG_INDEX_BITS-1:0]) & index_mask(table_size);
+  assign rc_index = (p5_data[DATA_H] ? ~hash[PTEG_INDEX_BITS-1:0] : hash[PTEG_INDEX_BITS-1:0]) & index_mask(store_table_size);
   assign rc_enqueue = need_referenced | need_changed;
-  assign rc_enqueue_pteg = pteg_address(table_base, table_size, rc_index);
+  assign rc_enqueue_pteg = pteg_address(store_table_base, store_table_size, rc_index);
   assign rc_enqueue_slot = p5_data[DATA_SLOT +: 3];
   assign rc_enqueue_referenced = need_referenced;
   assign rc_enqueue_changed = need_changed;
--- a/rtl/reload_engine.sv
+++ b/rtl/reload_engine.sv
@@ -210,13 +210,15 @@
       endcase
 
       // A mark on the same edge as the offer wins, because the snoop may have been ordered after the read.
+      // Only the offer of a primary read clears it. A mark in the secondary step may be for the
+      // primary PTEG, which was read before the snoop, so DECIDE sends the reload back to it.
       if (start) begin
         stale <= 1'b0;
       end
       else if (snoop_hit || stale_all) begin
         stale <= 1'b1;
       end
-      else if (state == REQUEST && offered) begin
+      else if (state == REQUEST && offered && !secondary) begin
         stale <= 1'b0;
       end
     end
