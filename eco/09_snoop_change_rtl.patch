--- a/rtl/hron_mmu.sv
+++ b/rtl/hron_mmu.sv
@@ -712,6 +712,7 @@
     .rst_n             (rst_sync_n),
     .table_base        (table_base),
     .table_size        (table_size),
+    .table_changed     (table_changed),
     .snp_valid         (snp_valid),
     .snp_addr          (snp_addr),
     .snp_own           (snp_own),
--- a/rtl/lookup_pipe.sv
+++ b/rtl/lookup_pipe.sv
@@ -859,5 +859,10 @@
     stores_in_pipe == 3'(p1.lookup | p1.replay) + 3'(p2.lookup | p2.replay) + 3'(p3.lookup | p3.replay)
                       + 3'(p4.lookup | p4.replay) + 3'(p5.lookup | p5.replay));
   store_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rc_enqueue |-> rc_free != 4'd0);
+  // The snoop filter holds its probes from table_changed to the end of the sweep, which must
+  // cover every store of the old table.
+  old_stores_in_change: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    rc_enqueue && {store_table_base, store_table_size} != {table_base, table_size}
+    |-> table_changed || $past(table_changed) || sweep_busy);
 
 endmodule
--- a/rtl/snoop_filter.sv
+++ b/rtl/snoop_filter.sv
@@ -8,6 +8,7 @@
   // CONFIGURATION
   input  logic [55:18]  table_base,
   input  logic [4:0]    table_size,
+  input  logic          table_changed,      // with the first cycle of a new base or size
 
   // SNOOP PORT
   input  logic          snp_valid,
@@ -97,14 +98,34 @@
 
   logic [PTEG_INDEX_BITS-1:0] arrival_index;
 
+  // TABLE CHANGE
+  // Lookups of the old table still queue R/C stores for some cycles after a table change,
+  // and the filter sweep loses their vectors. From the change until its sweep ends, no snoop
+  // is probed and every snoop that is not own takes an entry, so its store mask is taken
+  // after all of those stores are queued.
+  logic table_clearing;
+  logic changing;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      table_clearing <= 1'b0;
+    end
+    else begin
+      table_clearing <= table_changed | (table_clearing & (sweep_request | sweep_busy));
+    end
+  end
+
+  assign changing = table_changed | table_clearing;
+
   assign in_table = ((port_line[55:18] ^ table_base) & ~size_low_mask) == 38'd0;
   assign arrival_index = port_line[34:7] & size_index_mask;
   assign needs_work = port_valid & ~port_own & in_table & ~bist_mode;
   // A snoop outside the table removes nothing, but it must not be credited before the R/C
   // stores to its line that were queued or sent before it, whichever table they were made
-  // from. While any store is open it takes an entry and is probed like a snoop inside the
-  // table, with no walk, so its credit waits for the stores that the probe finds.
-  assign outside_work = port_valid & ~port_own & ~in_table & ~bist_mode & (rc_open != '0);
+  // from. While any store is open, or a table change is under way, it takes an entry and is
+  // probed like a snoop inside the table, with no walk, so its credit waits for the stores
+  // that the probe finds.
+  assign outside_work = port_valid & ~port_own & ~in_table & ~bist_mode & ((rc_open != '0) | changing);
   assign takes_entry = needs_work | outside_work;
   assign credit_at_once = port_valid & ~takes_entry;
 
@@ -354,7 +375,7 @@
                            | (fill_data_stage & fill_vector_data == probe_vector)
                            | (fill_write_stage & fill_vector_write == probe_vector)
                            | (clear_open & clear_vector == probe_vector);
-  assign probe_go = candidate_valid & ~candidate_stuck & op_free & ~probe_word_open;
+  assign probe_go = candidate_valid & ~candidate_stuck & op_free & ~probe_word_open & ~changing;
   assign clear_read_go = clear_pending & ~sweeping & ~sweep_go & ~fill_write_stage & ~fill_start & ~fill_active;
 
   // OPERATION REGISTER LOAD
