--- a/tb/hron_mmu_window_cases.svh
+++ b/tb/hron_mmu_window_cases.svh
@@ -19,6 +19,8 @@
       "snoop_after_primary_miss":     snoop_after_primary_miss();
       "outside_snoop_store_held":     outside_snoop_store_held();
       "outside_snoop_ack_held":       outside_snoop_ack_held();
+      "snoop_as_table_changes":       snoop_as_table_changes();
+      "outside_snoop_after_clearing": outside_snoop_after_clearing();
       "bist_start_after_hclk_reset":  bist_start_after_hclk_reset();
       "bist_start_under_clk_reset":   bist_start_under_clk_reset();
       default: fail($sformatf("unknown case %s", selected_case()));
@@ -469,7 +471,7 @@
                      what, line[55:7], latency, LONE_CREDIT_CYCLES));
   endtask
 
-  task automatic outside_snoop_at_open_store(string name, int segment, bit held_by_ready);
+  task automatic outside_snoop_at_open_store(string name, int segment, bit held_by_ready, bit after_clearing = 0);
     table_config_t old_table;
     table_config_t new_table = table_at(TABLE_B_BASE);
     int page;
@@ -534,6 +536,7 @@
     // Table B in use
     start_table_write(new_table.base);
     finish_table_write(new_table);
+    if (after_clearing) wait_clearing();
 
     // Table B translation filled without R, then V cleared in table A
     filled = $realtime;
@@ -640,3 +643,185 @@
     load_segment(segment);
     outside_snoop_at_open_store(name, segment, 0);
   endtask
+
+  // The same with the snoop sent after the clearing that follows the table change, while the
+  // store of table A is still held open, once by rc_ready low and once by its acknowledgement.
+  task automatic outside_snoop_after_clearing();
+    string name = "outside_snoop_after_clearing";
+    int segment;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 40000;
+    segment = add_segment(0, 23, 0, 0, 0, 0);
+    load_segment(segment);
+    outside_snoop_at_open_store({name, ", store held by rc_ready low"}, segment, 1, 1);
+    outside_snoop_at_open_store({name, ", acknowledgement held"}, segment, 0, 1);
+  endtask
+
+  // SNOOP OF THE OLD TABLE AS THE NEW BASE LANDS
+  // A store hits under table A while TABLE_BASE_LO moves the table to B, and V of its PTE in
+  // table A is cleared a few cycles after the store is accepted. A snoop taken once the copy has
+  // landed lies outside table B, but the C store of the store in flight goes to its line, so the
+  // credit must still wait for that store's acknowledgement.
+  localparam int CHANGE_ACK_CYCLES = 6;
+  localparam int CHANGE_CREDIT_CYCLES = 300;
+  localparam int CHANGE_MIN_MET_PCT = 25;
+
+  // Rounds to the nearest edge. cycles_between adds half a cycle before rounding, so an exact
+  // distance can come out one cycle long.
+  function automatic int edges_apart(realtime earlier, realtime later);
+    return int'((later - earlier) / period_ns);
+  endfunction
+
+  // PTE of the page in slot 0 of its primary group under the table, with R set and C clear
+  function automatic logic [127:0] place_clean_pte(int page, table_config_t cfg);
+    logic [48:0] group = group_address(cfg, group_hash(pages[page].vpn, 0));
+    logic [127:0] pte = make_pte(pages[page].vpn, 0, 2'b10, 0, 1, 0);
+    if (!slots_used.exists(group)) slots_used[group] = 0;
+    slots_used[group][0] = 1;
+    memory.write_pte(group, 0, pte);
+    return pte;
+  endfunction
+
+  task automatic snoop_at_table_change(string name, int segment, int offset, int delay, int phase, ref int met,
+                                       ref int old_used, ref int new_used, ref int early);
+    table_config_t old_table;
+    table_config_t new_table = table_at(TABLE_B_BASE);
+    int page;
+    int write_edge = 24;
+    int last_edge = write_edge + (offset + delay > 0 ? offset + delay : 0);
+    int store = -1;
+    logic [127:0] old_pte;
+    logic [127:0] new_pte;
+    logic [48:0] old_group;
+    logic [52:0] old_address;
+    logic [55:0] line;
+    realtime start;
+    realtime issued;
+    realtime accepted = NEVER;
+    realtime sent;
+    realtime credit = NEVER;
+    realtime acked = NEVER;
+    outcome_t outcome;
+    string what = $sformatf("%s, store accepted %0d cycles from the TABLE_BASE_LO write, snoop %0d cycles after it, hclk phase %0d",
+                            name, offset, delay, phase);
+
+    use_table_a();
+    old_table = table_cfg;
+    page = fresh_page(segment, old_table, new_table);
+    if (page < 0) begin
+      fail($sformatf("%s: bench found no free group", what));
+      return;
+    end
+    old_pte = place_clean_pte(page, old_table);
+    new_pte = place_clean_pte(page, new_table);
+    old_group = pages[page].group;
+    old_address = rc_address(old_group, 0);
+    line = {old_group, 7'b0};
+
+    // Page resident under table A, no R/C store open
+    start = $realtime;
+    issue(page, LOAD);
+    wait_quiet();
+    if (stores_to(old_group, start) != 0)
+      fail($sformatf("%s: R/C store to group %0h for a load of a PTE with R set", what, old_group));
+
+    // Store, table write and snoop at their offsets
+    start = $realtime;
+    align_to_hclk(phase);
+    for (int edge_number = 0; edge_number <= last_edge; edge_number++) begin
+      at_negedge();
+      if (edge_number == write_edge) start_table_write(new_table.base);
+      if (edge_number == write_edge + offset) issue(page, STORE);
+      if (edge_number == write_edge + offset + delay) begin
+        issued = $realtime;
+        clear_valid(page);
+      end
+    end
+    for (int waited = 0; waited < 20 && u_snoops.last_sent < issued; waited++) at_negedge();
+    sent = u_snoops.last_sent;
+    if (sent < issued) begin
+      fail($sformatf("%s: snoop of line %0h not sent", what, line[55:7]));
+      return;
+    end
+    for (int waited = 0; waited < CHANGE_CREDIT_CYCLES && credit == NEVER; waited++) begin
+      at_negedge();
+      credit = credit_after(sent);
+    end
+    finish_table_write(new_table);
+    wait_quiet();
+
+    // The store's translation and its C store
+    foreach (u_scoreboard.responses[index]) begin
+      if (!same_page(index, page, start) || !u_scoreboard.responses[index].request.req_type[TYPE_STORE]) continue;
+      accepted = u_scoreboard.responses[index].request.accepted;
+      outcome = u_scoreboard.responses[index].outcome;
+    end
+    if (accepted == NEVER) begin
+      fail($sformatf("%s: no response to the store", what));
+      return;
+    end
+    if (edges_apart(accepted, sent) != delay)
+      fail($sformatf("%s: snoop taken %0d cycles after the store, bench offsets not met", what,
+                     edges_apart(accepted, sent)));
+    store = store_to(old_address, accepted);
+    if (store >= 0) acked = rc_stores[store].acked;
+    if (outcome.fault == FAULT_NONE && outcome.ra[55:12] == old_pte[107:64]) begin
+      old_used++;
+      if (store < 0)
+        fail($sformatf("%s: store translated by the PTE in table A, but no C store to its rc_addr %0h", what,
+                       old_address));
+    end
+    if (outcome.fault == FAULT_NONE && outcome.ra[55:12] == new_pte[107:64]) new_used++;
+    if (store >= 0 && acked > sent) met++;
+
+    // Credit after the acknowledgement
+    if (credit == NEVER)
+      fail($sformatf("%s: snoop of line %0h not credited within %0d cycles", what, line[55:7], CHANGE_CREDIT_CYCLES));
+    else if (store >= 0 && acked == NEVER)
+      fail($sformatf("%s: C store to %0h not acknowledged", what, old_address));
+    else if (store >= 0 && credit <= acked) begin
+      early++;
+      fail($sformatf("%s: snoop of line %0h credited at cycle %0d, C store to %0h (byte enables %b) taken at cycle %0d and acknowledged at cycle %0d, counted from the snoop; expected the credit only after the acknowledgement",
+                     what, line[55:7], edges_apart(sent, credit), old_address, rc_stores[store].strobes,
+                     edges_apart(sent, rc_stores[store].taken), edges_apart(sent, acked)));
+    end
+  endtask
+
+  task automatic snoop_as_table_changes();
+    string name = "snoop_as_table_changes";
+    int segment;
+    int combinations = 0;
+    int met = 0;
+    int old_used = 0;
+    int new_used = 0;
+    int early = 0;
+    int ack_delay_min = u_l2.ack_delay_min;
+    int ack_delay_max = u_l2.ack_delay_max;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 400000;
+    segment = add_segment(0, 22, 0, 0, 0, 0);
+    load_segment(segment);
+
+    // An acknowledgement a few cycles late shows a credit that does not wait for it.
+    u_l2.ack_delay_min = CHANGE_ACK_CYCLES;
+    u_l2.ack_delay_max = CHANGE_ACK_CYCLES;
+    for (int offset = -6; offset <= 4; offset++) begin
+      for (int delay = 1; delay <= 7; delay++) begin
+        for (int phase = 0; phase < 4; phase++) begin
+          snoop_at_table_change(name, segment, offset, delay, phase, met, old_used, new_used, early);
+          combinations++;
+        end
+      end
+    end
+    u_l2.ack_delay_min = ack_delay_min;
+    u_l2.ack_delay_max = ack_delay_max;
+    use_table_a();
+
+    note($sformatf("%s: %0d of %0d combinations with the C store to the snooped line open or still to come at the snoop, %0d credited before its acknowledgement; store translated by table A in %0d, by table B in %0d",
+                   name, met, combinations, early, old_used, new_used));
+    if (met * 100 < combinations * CHANGE_MIN_MET_PCT)
+      fail($sformatf("%s: only %0d of %0d combinations with the C store to the snooped line open or still to come at the snoop, expected at least %0d%%",
+                     name, met, combinations, CHANGE_MIN_MET_PCT));
+    if (new_used == 0)
+      fail($sformatf("%s: no store translated by table B, so the new base never landed inside the sweep", name));
+  endtask
--- a/tb/hron_mmu_directed.svh
+++ b/tb/hron_mmu_directed.svh
@@ -2156,4 +2156,6 @@
     snoop_after_primary_miss();
     outside_snoop_store_held();
     outside_snoop_ack_held();
+    snoop_as_table_changes();
+    outside_snoop_after_clearing();
   endtask
