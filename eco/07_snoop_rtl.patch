--- a/rtl/snoop_filter.sv
+++ b/rtl/snoop_filter.sv
@@ -86,6 +86,8 @@
   logic [PTEG_INDEX_BITS-1:0] size_index_mask;
   logic                       in_table;
   logic                       needs_work;
+  logic                       outside_work;
+  logic                       takes_entry;
   logic                       credit_at_once;
 
   always_ff @(posedge clk) begin
@@ -98,7 +100,13 @@
   assign in_table = ((port_line[55:18] ^ table_base) & ~size_low_mask) == 38'd0;
   assign arrival_index = port_line[34:7] & size_index_mask;
   assign needs_work = port_valid & ~port_own & in_table & ~bist_mode;
-  assign credit_at_once = port_valid & ~needs_work;
+  // A snoop outside the table removes nothing, but it must not be credited before the R/C
+  // stores to its line that were queued or sent before it, whichever table they were made
+  // from. While any store is open it takes an entry and is probed like a snoop inside the
+  // table, with no walk, so its credit waits for the stores that the probe finds.
+  assign outside_work = port_valid & ~port_own & ~in_table & ~bist_mode & (rc_open != '0);
+  assign takes_entry = needs_work | outside_work;
+  assign credit_at_once = port_valid & ~takes_entry;
 
   // The engines compare one cycle after the range check. A snoop whose mark comes too late
   // to stop a fill's valid bit still probes after that fill's filter write.
@@ -120,6 +128,7 @@
   logic [SNOOPS-1:0][PTEG_INDEX_BITS-1:0]     snoop_pteg_index;
   logic [SNOOPS-1:0][PTEG_ADDR_BITS-1:0]      snoop_pteg;
   logic [SNOOPS-1:0]                          snoop_needs_walk;
+  logic [SNOOPS-1:0]                          snoop_outside;    // outside the table: no walk
   logic [SNOOPS-1:0][RC_QUEUE-1:0]            snoop_stores;
 
   logic [2:0] arrival_entry;
@@ -277,7 +286,7 @@
   logic [2:0] probe_entry_read;
   logic [2:0] probe_entry_data;
   logic [2:0] probe_entry_result;
-  logic       vector_empty;
+  logic       vector_empty;                    // or the snoop is outside the table: no walk
   logic       walk_go;
   // A snoop waiting for its probe is first taken into a candidate register with its vector,
   // and probed from there when the macro port is free and no update of its word is open.
@@ -293,9 +302,14 @@
   logic              op_free;
 
   // Entries that need a walk are not probed while a probe result is arriving, since that
-  // result may start the one walk. The cycle of filter_clear is excluded as well, because a
-  // walk starting then would take clear_vector from the walk whose clear is still to come.
-  assign walk_free = ~walk_busy & ~probe_data_stage & ~probe_result_stage & ~clear_open & ~filter_clear;
+  // result may start the one walk. The probe of a snoop outside the table starts none, so it
+  // does not hold them back. The cycle of filter_clear is excluded as well, because a walk
+  // starting then would take clear_vector from the walk whose clear is still to come.
+  logic probe_may_walk;
+
+  assign probe_may_walk = (probe_data_stage & ~snoop_outside[probe_entry_data])
+                          | (probe_result_stage & ~snoop_outside[probe_entry_result]);
+  assign walk_free = ~walk_busy & ~probe_may_walk & ~clear_open & ~filter_clear;
   assign op_free = ~sweeping & ~sweep_go & ~fill_write_stage & ~fill_start & ~clear_write_go & ~clear_read_go;
 
   logic candidate_stuck;                       // needs the walk, which is not free
@@ -459,7 +473,7 @@
   logic [2:0] walk_start_entry;
 
   always_ff @(posedge clk) begin
-    vector_empty <= read_data == 64'd0;
+    vector_empty <= read_data == 64'd0 || snoop_outside[probe_entry_data];
     walk_vector <= read_data;
     walk_start_entry <= probe_entry_data;
     walk_index <= snoop_pteg_index[probe_entry_data][10:0];
@@ -538,7 +552,7 @@
       else begin
         case (snoop_state[entry])
           SNOOP_FREE: begin
-            if (needs_work && arrival_entry == 3'(entry)) begin
+            if (takes_entry && arrival_entry == 3'(entry)) begin
               snoop_state[entry] <= SNOOP_PROBE;
               snoop_needs_walk[entry] <= 1'b0;
             end
@@ -585,9 +599,10 @@
 
   always_ff @(posedge clk) begin
     for (int entry = 0; entry < SNOOPS; entry++) begin
-      if (needs_work && arrival_entry == 3'(entry)) begin
+      if (takes_entry && arrival_entry == 3'(entry)) begin
         snoop_pteg_index[entry] <= arrival_index;
         snoop_pteg[entry] <= port_line;
+        snoop_outside[entry] <= ~needs_work;
       end
       if (walk_done && walk_entry == 3'(entry)) begin
         snoop_stores[entry] <= walk_stores;
@@ -644,7 +659,9 @@
   credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     credits_owed + snoops_held + 4'(port_valid) <= 4'(SNOOP_CREDITS));
   arrival_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
-    needs_work |-> snoop_state[arrival_entry] == SNOOP_FREE);
+    takes_entry |-> snoop_state[arrival_entry] == SNOOP_FREE);
+  outside_never_walks: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    walk_start |-> !snoop_outside[walk_start_entry]);
   fill_operations_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_write_stage && fill_start));
   no_fill_in_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_write_stage && sweeping));
   no_probe_of_open_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) probe_go |-> !probe_word_open);
