--- a/tb/hron_mmu_directed.svh
+++ b/tb/hron_mmu_directed.svh
@@ -2154,4 +2154,6 @@
     rc_store_across_table_change();
     fill_under_invalidation();
     snoop_after_primary_miss();
+    outside_snoop_store_held();
+    outside_snoop_ack_held();
   endtask
--- a/tb/hron_mmu_window_cases.svh
+++ b/tb/hron_mmu_window_cases.svh
@@ -17,6 +17,8 @@
       "rc_store_across_table_change": rc_store_across_table_change();
       "fill_under_invalidation":      fill_under_invalidation();
       "snoop_after_primary_miss":     snoop_after_primary_miss();
+      "outside_snoop_store_held":     outside_snoop_store_held();
+      "outside_snoop_ack_held":       outside_snoop_ack_held();
       "bist_start_after_hclk_reset":  bist_start_after_hclk_reset();
       "bist_start_under_clk_reset":   bist_start_under_clk_reset();
       default: fail($sformatf("unknown case %s", selected_case()));
@@ -434,3 +436,207 @@
     for (int offset = -2; offset <= 8; offset++) snoop_after_miss_at(name, segment, offset, 0);
     for (int offset = 0; offset <= 16; offset++) snoop_after_miss_at(name, segment, offset, 1);
   endtask
+
+  // SNOOP OUTSIDE THE TABLE WITH AN OPEN R STORE
+  // The page misses in table A and its R store to table A is held open, in the unit by rc_ready
+  // low or in L2 by a withheld acknowledgement. The table then moves to B and software clears V
+  // in table A. That snoop lies outside table B and removes nothing, but its credit must still
+  // wait for the acknowledgement of the store.
+  localparam int OPEN_STORE_CYCLES = 600;
+  localparam int TAKEN_STORE_CYCLES = 40;
+  localparam int LONE_CREDIT_CYCLES = 8;
+
+  task automatic use_table_a();
+    if (table_cfg.base != TABLE_A_BASE || table_cfg.size != 0) configure(TABLE_A_BASE, 0, table_cfg.partition);
+    wait_clearing();
+  endtask
+
+  function automatic int store_to(logic [52:0] address, realtime since);
+    foreach (rc_stores[index]) if (rc_stores[index].address == address && rc_stores[index].taken >= since) return index;
+    return -1;
+  endfunction
+
+  // Time of the latest credit when it came after the snoop sent at sent, else NEVER
+  function automatic realtime credit_after(realtime sent);
+    return u_snoops.last_credit > sent ? u_snoops.last_credit : NEVER;
+  endfunction
+
+  task automatic expect_lone_credit(logic [55:0] line, string what);
+    int latency;
+    lone_snoop(line, latency);
+    if (latency > LONE_CREDIT_CYCLES)
+      fail($sformatf("%s: snoop of line %h outside the table with no R/C store open credited after %0d cycles, expected at most %0d",
+                     what, line[55:7], latency, LONE_CREDIT_CYCLES));
+  endtask
+
+  task automatic outside_snoop_at_open_store(string name, int segment, bit held_by_ready);
+    table_config_t old_table;
+    table_config_t new_table = table_at(TABLE_B_BASE);
+    int page;
+    int store = -1;
+    logic [127:0] old_pte;
+    logic [127:0] new_pte;
+    logic [48:0] old_group;
+    logic [48:0] new_group;
+    logic [52:0] old_address;
+    logic [52:0] new_address;
+    logic [55:0] line;
+    realtime loaded;
+    realtime start;
+    realtime filled;
+    realtime sent;
+    realtime credit = NEVER;
+    realtime acked = NEVER;
+    bit early = 0;
+    outcome_t outcome;
+    string held = held_by_ready ? "held by rc_ready low" : "taken and unacknowledged";
+
+    use_table_a();
+    old_table = table_cfg;
+    page = fresh_page(segment, old_table, new_table);
+    if (page < 0) begin
+      fail($sformatf("%s: bench found no free group", name));
+      return;
+    end
+    old_pte = place_pte(page, old_table, 1, 0);
+    new_pte = place_pte(page, new_table, 1, 0);
+    old_group = pages[page].group;
+    new_group = group_address(new_table, group_hash(pages[page].vpn, 0));
+    old_address = rc_address(old_group, 0);
+    new_address = rc_address(new_group, 0);
+    line = {old_group, 7'b0};
+    expect_lone_credit({new_group, 7'b0}, $sformatf("%s, table A in use", name));
+
+    // Load in table A, its R store kept open
+    if (held_by_ready) u_l2.rc_hold = 1;
+    else u_l2.ack_hold = 1;
+    loaded = $realtime;
+    issue(page, LOAD);
+    wait_responses();
+    if (held_by_ready) begin
+      wait_store_offer(old_group);
+      if (rc_addr != old_address || rc_strb != 8'h80)
+        fail($sformatf("%s: R/C store offered to %h with byte enables %b, expected the R store to %h in table A", name,
+                       rc_addr, rc_strb, old_address));
+    end
+    else begin
+      for (int waited = 0; waited < 200 && store < 0; waited++) begin
+        at_negedge();
+        store = store_to(old_address, loaded);
+      end
+      if (store < 0) fail($sformatf("%s: no R store to %h in table A taken after the load", name, old_address));
+    end
+    if (!u_scoreboard.last_response(pages[page].ea[63:12], loaded, outcome) || outcome.fault != FAULT_NONE
+        || outcome.ra[55:12] != old_pte[107:64])
+      fail($sformatf("%s: load in table A returned %s, expected RA %h", name, u_scoreboard.outcome_text(outcome),
+                     {old_pte[107:64], 12'h000}));
+
+    // Table B in use
+    start_table_write(new_table.base);
+    finish_table_write(new_table);
+
+    // Table B translation filled without R, then V cleared in table A
+    filled = $realtime;
+    issue(page, LOAD | NO_RC);
+    clear_valid(page);
+    for (int waited = 0; waited < 100 && u_snoops.last_sent < filled; waited++) at_negedge();
+    sent = u_snoops.last_sent;
+    if (sent < filled) fail($sformatf("%s: snoop of line %h not sent", name, line[55:7]));
+
+    for (int waited = 0; waited < OPEN_STORE_CYCLES && credit == NEVER; waited++) begin
+      at_negedge();
+      credit = credit_after(sent);
+    end
+    early = credit != NEVER;
+    if (early)
+      fail($sformatf("%s: snoop of line %h outside the table credited %0d cycles after it, while the R store to %h is %s; expected the credit only after the store's acknowledgement",
+                     name, line[55:7], cycles_between(sent, credit), old_address, held));
+
+    // The store is taken and its acknowledgement withheld a while longer
+    if (held_by_ready) begin
+      u_l2.ack_hold = 1;
+      u_l2.rc_hold = 0;
+      for (int waited = 0; waited < 100 && store < 0; waited++) begin
+        at_negedge();
+        store = store_to(old_address, loaded);
+      end
+      if (store < 0) fail($sformatf("%s: R store to %h not taken after rc_ready rose", name, old_address));
+      for (int waited = 0; waited < TAKEN_STORE_CYCLES && credit == NEVER; waited++) begin
+        at_negedge();
+        credit = credit_after(sent);
+        early = credit != NEVER;
+        if (early)
+          fail($sformatf("%s: snoop of line %h outside the table credited %0d cycles after the R store to %h was taken, before its acknowledgement",
+                         name, line[55:7], cycles_between(rc_stores[store].taken, credit), old_address));
+      end
+    end
+
+    // Credit after the acknowledgement
+    u_l2.ack_hold = 0;
+    for (int waited = 0; waited < 100 && store >= 0 && acked == NEVER; waited++) begin
+      at_negedge();
+      acked = rc_stores[store].acked;
+    end
+    if (store >= 0 && acked == NEVER) fail($sformatf("%s: R store to %h not acknowledged", name, old_address));
+    for (int waited = 0; waited < 100 && credit == NEVER; waited++) begin
+      at_negedge();
+      credit = credit_after(sent);
+    end
+    if (credit == NEVER)
+      fail($sformatf("%s: snoop of line %h outside the table not credited within 100 cycles of the acknowledgement of the R store to %h",
+                     name, line[55:7], old_address));
+    else if (acked != NEVER && credit <= acked && !early)
+      fail($sformatf("%s: snoop of line %h outside the table credited %0d cycles after it, at or before the acknowledgement of the R store to %h",
+                     name, line[55:7], cycles_between(sent, credit), old_address));
+    else if (acked != NEVER && credit > acked && cycles_between(acked, credit) - 1 > LONE_CREDIT_CYCLES)
+      fail($sformatf("%s: snoop of line %h outside the table credited %0d cycles after the acknowledgement of the R store to %h, expected at most %0d",
+                     name, line[55:7], cycles_between(acked, credit) - 1, old_address, LONE_CREDIT_CYCLES));
+    else if (acked != NEVER && credit > acked)
+      note($sformatf("%s: credit sampled %0d cycles after the snoop and %0d after the acknowledgement", name,
+                     cycles_between(sent, credit), cycles_between(acked, credit)));
+
+    // Nothing removed: the table B entry still hits and gets its R store
+    wait_responses();
+    if (!u_scoreboard.last_response(pages[page].ea[63:12], filled, outcome) || outcome.fault != FAULT_NONE
+        || outcome.ra[55:12] != new_pte[107:64])
+      fail($sformatf("%s: load in table B returned %s, expected RA %h", name, u_scoreboard.outcome_text(outcome),
+                     {new_pte[107:64], 12'h000}));
+    start = $realtime;
+    issue(page, LOAD);
+    wait_quiet();
+    if (reads_of(new_group, start) != 0)
+      fail($sformatf("%s: L2 read of group %h in table B after the snoop of line %h outside the table, which removed its entry",
+                     name, new_group, line[55:7]));
+    if (!u_scoreboard.last_response(pages[page].ea[63:12], start, outcome) || outcome.fault != FAULT_NONE
+        || outcome.ra[55:12] != new_pte[107:64])
+      fail($sformatf("%s: load after the snoop returned %s, expected RA %h of table B", name,
+                     u_scoreboard.outcome_text(outcome), {new_pte[107:64], 12'h000}));
+    if (stores_to(old_group, loaded) != 1 || store < 0 || rc_stores[store].strobes != 8'h80)
+      fail($sformatf("%s: %0d R/C stores to group %h of table A, expected one R store to %h", name,
+                     stores_to(old_group, loaded), old_group, old_address));
+    if (store_to(new_address, start) < 0 || stores_to(new_group, loaded) != 1)
+      fail($sformatf("%s: %0d R/C stores to group %h of table B, expected one R store to %h after the hit", name,
+                     stores_to(new_group, loaded), new_group, new_address));
+
+    expect_lone_credit(line, $sformatf("%s, table B in use and the store acknowledged", name));
+  endtask
+
+  task automatic outside_snoop_store_held();
+    string name = "outside_snoop_store_held";
+    int segment;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 20000;
+    segment = add_segment(0, 20, 0, 0, 0, 0);
+    load_segment(segment);
+    outside_snoop_at_open_store(name, segment, 1);
+  endtask
+
+  task automatic outside_snoop_ack_held();
+    string name = "outside_snoop_ack_held";
+    int segment;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 20000;
+    segment = add_segment(0, 21, 0, 0, 0, 0);
+    load_segment(segment);
+    outside_snoop_at_open_store(name, segment, 0);
+  endtask
