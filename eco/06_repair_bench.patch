--- a/tb/hron_mmu_bist_cases.svh
+++ b/tb/hron_mmu_bist_cases.svh
@@ -223,10 +223,114 @@
     end
   endtask
 
+  // Busy must be seen within the limit, with done, fail and both fail registers clear.
+  task automatic await_start_taken(longint since, int limit, string what, output bit seen);
+    logic [31:0] status;
+    seen = 0;
+    while (cycle - since <= limit) begin
+      ahb_read(REG_BIST_STATUS, status);
+      if (status[0]) begin
+        seen = 1;
+        break;
+      end
+    end
+    if (!seen) begin
+      fail($sformatf("%s: BIST_STATUS.busy not seen within %0d cycles, expected the start to be taken and the march to run",
+                     what, limit));
+      return;
+    end
+    if (status[2:1] != 2'b00)
+      fail($sformatf("%s: BIST_STATUS %b when busy is first seen, done and fail not cleared", what, status[2:0]));
+    ahb_expect(REG_BIST_FAIL_LARGE, 32'h0, {what, ": BIST_FAIL_LARGE once busy is seen"});
+    ahb_expect(REG_BIST_FAIL_SMALL, 32'h0, {what, ": BIST_FAIL_SMALL once busy is seen"});
+  endtask
+
+  task automatic expect_whole_march(longint start_cycle, string what);
+    int clk_cycles;
+    await_bist_done(0, start_cycle, what, clk_cycles);
+    expect_bist_flags(0, what);
+    wait_req_ready(cycle, SWEEP_LIMIT_CYCLES, what, clk_cycles);
+    wait_ready(SWEEP_LIMIT_CYCLES);
+  endtask
+
+  // A start written right after hresetn alone is held with wait states and then taken. Its
+  // address phase falls in hclk cycle 1 to 12 after hresetn rises.
+  task automatic bist_start_after_hclk_reset();
+    string name = "bist_start_after_hclk_reset";
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 12 * 8000;
+    for (int delay = 0; delay <= 11; delay++) begin
+      string what = $sformatf("%s, address phase in hclk cycle %0d after hresetn", name, delay + 1);
+      logic [31:0] data;
+      longint start_cycle;
+      bit error;
+      bit seen;
+      pulse_hclk_reset(6);
+      if (delay > 0) begin
+        repeat (delay) @(posedge hclk);
+        #(hclk_ns * 0.25);
+      end
+      first_access(1, REG_BIST_CONTROL, 32'h1, data, error);
+      start_cycle = cycle;
+      if (error) fail($sformatf("%s: write got ERROR", what));
+      await_start_taken(start_cycle, 400, what, seen);
+      if (seen) expect_whole_march(start_cycle, what);
+    end
+    configure(table_cfg.base, table_cfg.size, table_cfg.partition);
+  endtask
+
+  // A start written while rst_n alone is low is kept and taken after the start-up that follows
+  // rst_n. A start that reached the clk side before rst_n fell stays abandoned.
+  task automatic bist_start_under_clk_reset();
+    string name = "bist_start_under_clk_reset";
+    int rise_delays[5] = '{4, 8, 12, 30, 200};
+    longint start_cycle;
+    longint reset_end;
+    int clk_cycles;
+    bit seen;
+    logic [31:0] status;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 7 * 8000;
+    foreach (rise_delays[index]) begin
+      string what = $sformatf("%s, rst_n rising %0d cycles after the write", name, rise_delays[index]);
+      #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+      rst_n = 0;
+      cycles(8);
+      ahb_write(REG_BIST_CONTROL, 32'h1);
+      cycles(rise_delays[index]);
+      #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+      rst_n = 1;
+      start_cycle = cycle;
+      await_start_taken(start_cycle, 1000, what, seen);
+      if (seen) expect_whole_march(start_cycle, what);
+      else wait_ready(SWEEP_LIMIT_CYCLES);
+    end
+
+    // Taken before rst_n, so the start-up after it runs no march
+    ahb_write(REG_BIST_CONTROL, 32'h1);
+    start_cycle = cycle;
+    await_start_taken(start_cycle, 400, {name, ", start taken before rst_n"}, seen);
+    cycles(300);
+    pulse_clk_reset(6);
+    reset_end = cycle;
+    wait_req_ready(reset_end, SWEEP_LIMIT_CYCLES, {name, ", start taken before rst_n"}, clk_cycles);
+    while (cycle - reset_end < SWEEP_LIMIT_CYCLES + 300) begin
+      ahb_read(REG_BIST_STATUS, status);
+      if (status[0]) begin
+        fail($sformatf("%s: BIST_STATUS.busy reads 1 %0d cycles after rst_n, a march taken before rst_n must stay abandoned",
+                       name, cycle - reset_end));
+        break;
+      end
+    end
+    wait_ready(SWEEP_LIMIT_CYCLES);
+  endtask
+
   task automatic bist_restarts_and_resets();
     watchdog_cycles = cycle + 80000;
     bist_start_after_done();
     bist_second_start_ignored();
     bist_under_hclk_reset();
     bist_under_clk_reset();
+    bist_start_after_hclk_reset();
+    bist_start_under_clk_reset();
   endtask
--- a/tb/hron_mmu_directed.svh
+++ b/tb/hron_mmu_directed.svh
@@ -148,6 +148,10 @@
     watchdog_cycles = 60000;
     standard_setup(1, thread_count(4), 2, 3);
     warm_all();
+    if (selected_case() != "") begin
+      run_selected_case();
+      return;
+    end
 
     // Plain run, with requests, management and snoops offered during it
     fork
@@ -2070,6 +2074,10 @@
     watchdog_cycles = 40000;
     standard_setup(1, thread_count(2), 1, 2);
     warm_all();
+    if (selected_case() != "") begin
+      run_selected_case();
+      return;
+    end
     mc1_store_queued_under_snoop();
     for (int offset = 0; offset <= 8; offset++) mc2_snoop_around_cycle_six(offset);
     mc3_credit_waits_for_ack();
@@ -2134,4 +2142,8 @@
     // Tags reused at once, and every tag value used
     for (int round = 0; round < 300; round++) issue(page, LOAD);
     wait_quiet();
+
+    rc_store_across_table_change();
+    fill_under_invalidation();
+    snoop_after_primary_miss();
   endtask
--- a/tb/hron_mmu_tests.svh
+++ b/tb/hron_mmu_tests.svh
@@ -392,6 +392,7 @@
     $finish;
   endtask
 
+  `include "tb/hron_mmu_window_cases.svh"
   `include "tb/hron_mmu_directed.svh"
   `include "tb/hron_mmu_fill_cases.svh"
   `include "tb/hron_mmu_bist_cases.svh"
--- /dev/null
+++ b/tb/hron_mmu_window_cases.svh
@@ -0,0 +1,436 @@
+  // TABLE CHANGES, INVALIDATION AND SNOOPS AT EXACT OFFSETS
+  localparam logic [55:0] TABLE_A_BASE = 56'h0100_0000;
+  localparam logic [55:0] TABLE_B_BASE = 56'h0200_0000;
+
+  logic [55:0] table_write_base;
+  bit table_write_done = 0;
+
+  // One case alone, named by +case=NAME, in place of the rest of its run
+  function automatic string selected_case();
+    string name = "";
+    void'($value$plusargs("case=%s", name));
+    return name;
+  endfunction
+
+  task automatic run_selected_case();
+    case (selected_case())
+      "rc_store_across_table_change": rc_store_across_table_change();
+      "fill_under_invalidation":      fill_under_invalidation();
+      "snoop_after_primary_miss":     snoop_after_primary_miss();
+      "bist_start_after_hclk_reset":  bist_start_after_hclk_reset();
+      "bist_start_under_clk_reset":   bist_start_under_clk_reset();
+      default: fail($sformatf("unknown case %s", selected_case()));
+    endcase
+  endtask
+
+  function automatic table_config_t table_at(logic [55:0] base);
+    table_config_t cfg = table_cfg;
+    cfg.base = base;
+    cfg.size = 5'd0;
+    return cfg;
+  endfunction
+
+  function automatic table_config_t other_table();
+    return table_at(table_cfg.base == TABLE_A_BASE ? TABLE_B_BASE : TABLE_A_BASE);
+  endfunction
+
+  task automatic use_table_b();
+    if ((table_cfg.base != TABLE_A_BASE && table_cfg.base != TABLE_B_BASE) || table_cfg.size != 0)
+      configure(TABLE_B_BASE, 0, table_cfg.partition);
+    wait_clearing();
+  endtask
+
+  // The write runs on its own, so that the caller keeps its clk edge count.
+  task automatic start_table_write(logic [55:0] base);
+    table_write_base = base;
+    table_write_done = 0;
+    fork
+      begin
+        ahb_write(REG_TABLE_BASE_LO, {table_write_base[31:18], 18'b0});
+        table_write_done = 1;
+      end
+    join_none
+  endtask
+
+  // mgmt_ready stays low while the TLB and the snoop filter are cleared, so an operation
+  // without effect returns once the clearing is over. Entry 31 of thread 7 is never used.
+  task automatic wait_clearing();
+    mgmt(OP_SLB_INVALIDATE, 3'd7, 128'd31);
+  endtask
+
+  task automatic finish_table_write(table_config_t new_table);
+    while (!table_write_done) @(posedge clk);
+    wait_settled();
+    table_cfg = new_table;
+  endtask
+
+  // New page of the segment whose groups no page uses and L2 never returned, under both tables.
+  function automatic int fresh_page(int segment, table_config_t first, table_config_t second);
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      logic [63:0] ea = page_ea(segment, 28'(random32()));
+      logic [61:0] vpn = make_vpn(segments[segment].entry, ea);
+      bit used = vpn_in_use(vpn);
+      page_t page;
+      for (int secondary = 0; secondary < 2; secondary++) begin
+        logic [48:0] one = group_address(first, group_hash(vpn, secondary));
+        logic [48:0] other = group_address(second, group_hash(vpn, secondary));
+        if (slots_used.exists(one) || slots_used.exists(other) || memory.was_read(one) || memory.was_read(other))
+          used = 1;
+      end
+      if (used) continue;
+      page.segment = segment;
+      page.ea = ea;
+      page.vpn = vpn;
+      page.group = group_address(first, group_hash(vpn, 0));
+      page.slot = 0;
+      page.secondary = 0;
+      page.pte = '0;
+      pages.push_back(page);
+      return pages.size() - 1;
+    end
+    return -1;
+  endfunction
+
+  // PTE of the page in slot 0 of its primary group under the table, with C set.
+  function automatic logic [127:0] place_pte(int page, table_config_t cfg, bit valid, bit referenced);
+    logic [48:0] group = group_address(cfg, group_hash(pages[page].vpn, 0));
+    logic [127:0] pte = make_pte(pages[page].vpn, 0, 2'b10, 0, referenced, 1);
+    pte[0] = valid;
+    if (!slots_used.exists(group)) slots_used[group] = 0;
+    slots_used[group][0] = 1;
+    memory.write_pte(group, 0, pte);
+    return pte;
+  endfunction
+
+  function automatic bit same_page(int index, int page, realtime since);
+    return u_scoreboard.responses[index].request.ea[63:12] == pages[page].ea[63:12]
+        && u_scoreboard.responses[index].request.accepted > since;
+  endfunction
+
+  function automatic int cycles_between(realtime earlier, realtime later);
+    return int'((later - earlier) / period_ns + (later >= earlier ? 0.5 : -0.5));
+  endfunction
+
+  // Starts an edge count on an edge of hclk. Rising edges fall at two phases of clk in turn and
+  // falling edges at two more, so phases 0 to 3 start a register write at four phases of the
+  // crossing, a quarter of a clk cycle apart. The two clocks drift slowly against each other,
+  // so one phase alone could miss a window of one cycle.
+  task automatic align_to_hclk(int phase);
+    repeat (phase % 2 + 1) begin
+      if (phase < 2) @(posedge hclk);
+      else @(negedge hclk);
+    end
+  endtask
+
+  // R/C STORE AT A TABLE CHANGE
+  // One switch to the other table, with the page's reload or hit at an offset from the start of
+  // the TABLE_BASE_LO write. Both tables map the page with R clear and RPNs of their own, so the
+  // RA of a response names the PTE that must get its R store.
+  task automatic rc_store_at_switch(string name, int segment, bit hit, int offset, int phase);
+    table_config_t old_table = table_cfg;
+    table_config_t new_table = other_table();
+    int page = fresh_page(segment, old_table, new_table);
+    int write_edge = 24;
+    logic [127:0] old_pte;
+    logic [127:0] new_pte;
+    logic [48:0] old_group;
+    logic [52:0] old_address;
+    logic [52:0] new_address;
+    int old_stores = 0;
+    int new_stores = 0;
+    bit old_used = 0;
+    bit new_used = 0;
+    realtime start;
+    string what = $sformatf("%s, reload released %0d cycles from the TABLE_BASE_LO write, hclk phase %0d", name,
+                            offset, phase);
+    if (hit) what = $sformatf("%s, hit accepted %0d cycles from the TABLE_BASE_LO write, hclk phase %0d", name, offset,
+                              phase);
+    if (page < 0) begin
+      fail($sformatf("%s: bench found no free group", name));
+      return;
+    end
+    old_pte = place_pte(page, old_table, 1, 0);
+    new_pte = place_pte(page, new_table, 1, 0);
+    old_group = pages[page].group;
+    old_address = rc_address(old_group, 0);
+    new_address = rc_address(group_address(new_table, group_hash(pages[page].vpn, 0)), 0);
+    l2_in_order(1);
+    start = $realtime;
+
+    // A hit needs the entry without R, so it is filled by a request with no_rc
+    if (hit) begin
+      issue(page, LOAD | NO_RC);
+      wait_quiet();
+    end
+    else begin
+      u_l2.held_groups[old_group] = 1;
+      issue(page, LOAD);
+      wait_reads(old_group, start, 1);
+    end
+
+    align_to_hclk(phase);
+    for (int edge_number = 0; edge_number <= write_edge + 30; edge_number++) begin
+      at_negedge();
+      if (edge_number == write_edge) start_table_write(new_table.base);
+      if (edge_number == write_edge + offset) begin
+        if (hit) issue(page, LOAD);
+        else u_l2.held_groups.delete(old_group);
+      end
+    end
+    finish_table_write(new_table);
+    wait_quiet();
+    wait_clearing();
+    l2_in_order(0);
+
+    // Stores against the translations returned
+    foreach (u_scoreboard.responses[index]) begin
+      outcome_t outcome = u_scoreboard.responses[index].outcome;
+      if (!same_page(index, page, start) || u_scoreboard.responses[index].request.req_type[TYPE_NO_RC]) continue;
+      if (outcome.fault != FAULT_NONE) continue;
+      if (outcome.ra[55:12] == old_pte[107:64]) old_used = 1;
+      if (outcome.ra[55:12] == new_pte[107:64]) new_used = 1;
+    end
+    foreach (rc_stores[index]) begin
+      if (rc_stores[index].taken < start) continue;
+      if (rc_stores[index].address == old_address) old_stores++;
+      if (rc_stores[index].address == new_address) new_stores++;
+    end
+    if (!old_used && !new_used) fail($sformatf("%s: no translation returned for the page", what));
+    if (old_used && old_stores == 0)
+      fail($sformatf("%s: translation from the old table's PTE, but no R store to its rc_addr %h", what, old_address));
+    if (new_used && new_stores == 0)
+      fail($sformatf("%s: translation from the new table's PTE, but no R store to its rc_addr %h", what, new_address));
+    if (!old_used && old_stores != 0)
+      fail($sformatf("%s: R store to %h in the old table, which gave no translation; expected rc_addr %h", what,
+                     old_address, new_address));
+    if (!new_used && new_stores != 0)
+      fail($sformatf("%s: R store to %h in the new table, which gave no translation; expected rc_addr %h", what,
+                     new_address, old_address));
+  endtask
+
+  task automatic rc_store_across_table_change();
+    string name = "rc_store_across_table_change";
+    int segment;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 80000;
+    segment = add_segment(0, 17, 0, 0, 0, 0);
+    load_segment(segment);
+    use_table_b();
+    for (int offset = -18; offset <= -8; offset++) begin
+      for (int phase = 0; phase < 2; phase++) rc_store_at_switch(name, segment, 0, offset, phase);
+    end
+    for (int offset = -2; offset <= 5; offset++) begin
+      for (int phase = 0; phase < 4; phase++) rc_store_at_switch(name, segment, 1, offset, phase);
+    end
+  endtask
+
+  // FILL AHEAD OF AN INVALIDATION
+  // The reload's beats are let go at edge 2, and a TLB invalidate all is offered offer cycles
+  // later, with the PTE rewritten just before it and loads of the page at full rate behind it.
+  // The offset of the operation from the fill's pipeline slot, the first edge after the last
+  // beat with req_ready low, is recorded.
+  task automatic invalidate_under_fill(string name, int segment, int offer, ref bit offsets[int]);
+    int page = fresh_page(segment, table_cfg, table_cfg);
+    int release_edge = 2;
+    logic [48:0] group;
+    logic [127:0] new_pte;
+    realtime start;
+    realtime operation;
+    realtime fill_slot = NEVER;
+    int offset;
+    if (page < 0) begin
+      fail($sformatf("%s: bench found no free group", name));
+      return;
+    end
+    pages[page].pte = place_pte(page, table_cfg, 1, 1);
+    group = pages[page].group;
+    l2_in_order(1);
+    u_l2.held_groups[group] = 1;
+    start = $realtime;
+    issue(page, LOAD);
+    wait_reads(group, start, 1);
+
+    // req_ready and mgmt_ready seen at a falling edge are sampled at the next rising edge
+    for (int edge_number = 0; edge_number <= release_edge + offer + 24; edge_number++) begin
+      at_negedge();
+      if (edge_number == release_edge) u_l2.held_groups.delete(group);
+      if (edge_number > release_edge + 4 && fill_slot == NEVER && !req_ready && !(mgmt_valid && mgmt_ready))
+        fill_slot = $realtime + period_ns / 2.0;
+      if (edge_number == release_edge + offer) begin
+        new_pte = make_pte(pages[page].vpn, 0, 2'b10, 0, 1, 1);
+        pages[page].pte = new_pte;
+        memory.write_pte(group, 0, new_pte);
+        fork
+          mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
+        join_none
+      end
+      if (edge_number > release_edge + offer && edge_number <= release_edge + offer + 20) issue(page, LOAD);
+    end
+    while (u_mgmt.accepted < u_mgmt.offered) @(posedge clk);
+    operation = memory.last_clear;
+    wait_quiet();
+    wait_clearing();
+    l2_in_order(0);
+
+    // Every load taken after the operation must miss and return the rewritten PTE
+    offset = cycles_between(fill_slot, operation);
+    if (fill_slot != NEVER) offsets[offset] = 1;
+    foreach (u_scoreboard.responses[index]) begin
+      outcome_t outcome = u_scoreboard.responses[index].outcome;
+      if (!same_page(index, page, operation)) continue;
+      if (outcome.fault != FAULT_NONE || outcome.ra[55:12] != new_pte[107:64])
+        fail($sformatf("%s: load accepted %0d cycles after a TLB invalidate all taken %0d cycles after the fill's slot returned %s; expected RA %h read after the operation",
+                       name, cycles_between(operation, u_scoreboard.responses[index].request.accepted), offset,
+                       u_scoreboard.outcome_text(outcome), {new_pte[107:64], 12'h000}));
+    end
+  endtask
+
+  // The same fill with the TLB cleared by a copy that moves the table base. The write starts at
+  // edge 24 and the reload's beats are let go offset cycles from it. Loads accepted after
+  // pending has read 0 must get the new table's PTE, or a page fault where the new table has
+  // none.
+  task automatic copy_under_fill(string name, int segment, int offset, int phase);
+    table_config_t old_table = table_cfg;
+    table_config_t new_table = other_table();
+    int page = fresh_page(segment, old_table, new_table);
+    bit mapped = offset % 2 == 0;
+    int write_edge = 24;
+    logic [127:0] new_pte = '0;
+    logic [48:0] group;
+    realtime start;
+    realtime settled;
+    string expected = "the page fault";
+    if (page < 0) begin
+      fail($sformatf("%s: bench found no free group", name));
+      return;
+    end
+    pages[page].pte = place_pte(page, old_table, 1, 1);
+    if (mapped) begin
+      new_pte = place_pte(page, new_table, 1, 1);
+      expected = $sformatf("RA %h", {new_pte[107:64], 12'h000});
+    end
+    group = pages[page].group;
+    l2_in_order(1);
+    u_l2.held_groups[group] = 1;
+    start = $realtime;
+    issue(page, LOAD);
+    wait_reads(group, start, 1);
+
+    align_to_hclk(phase);
+    for (int edge_number = 0; edge_number <= write_edge + 30; edge_number++) begin
+      at_negedge();
+      if (edge_number == write_edge) start_table_write(new_table.base);
+      if (edge_number == write_edge + offset) u_l2.held_groups.delete(group);
+    end
+    finish_table_write(new_table);
+    settled = $realtime;
+    repeat (4) issue(page, LOAD);
+    wait_quiet();
+    repeat (2) issue(page, LOAD);
+    wait_quiet();
+    wait_clearing();
+    l2_in_order(0);
+
+    foreach (u_scoreboard.responses[index]) begin
+      outcome_t outcome = u_scoreboard.responses[index].outcome;
+      bit right = mapped ? outcome.fault == FAULT_NONE && outcome.ra[55:12] == new_pte[107:64]
+                         : outcome.fault == FAULT_PAGE;
+      if (!same_page(index, page, settled) || right) continue;
+      fail($sformatf("%s: load accepted %0d cycles after pending read 0 (reload released %0d cycles from the TABLE_BASE_LO write, hclk phase %0d) returned %s; expected %s of the new table",
+                     name, cycles_between(settled, u_scoreboard.responses[index].request.accepted), offset, phase,
+                     u_scoreboard.outcome_text(outcome), expected));
+    end
+  endtask
+
+  task automatic fill_under_invalidation();
+    string name = "fill_under_invalidation";
+    int segment;
+    bit offsets[int];
+    string reached = "";
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 80000;
+    segment = add_segment(0, 18, 0, 0, 0, 0);
+    load_segment(segment);
+    use_table_b();
+    for (int offer = 0; offer <= 19; offer++) invalidate_under_fill(name, segment, offer, offsets);
+    foreach (offsets[offset]) reached = {reached, $sformatf(" %0d", offset)};
+    note($sformatf("%s: TLB invalidate all taken at offsets%s from the fill's slot", name, reached));
+    if (!offsets.exists(3)) fail($sformatf("%s: no TLB invalidate all taken 3 cycles after the fill's slot", name));
+    for (int offset = -10; offset <= 0; offset++) begin
+      for (int phase = 0; phase < 4; phase++) copy_under_fill(name, segment, offset, phase);
+    end
+  endtask
+
+  // SNOOP AFTER THE PRIMARY GROUP MISSED
+  // The page's primary group holds it in slot 0 with V clear, and its secondary group holds
+  // nothing. The snoop that makes the PTE valid is sampled offset cycles after the last beat of
+  // the primary read, and three loads follow its credit at once. With a queued read, L2 keeps
+  // l2_req_ready low from the primary read until 12 cycles after the snoop, and a read for
+  // another page is offered ahead of the secondary read.
+  task automatic snoop_after_miss_at(string name, int segment, int offset, bit queued);
+    int page = fresh_page(segment, table_cfg, table_cfg);
+    int other;
+    int release_edge = queued ? 6 : 0;
+    int snoop_edge = release_edge + 3 + offset;
+    logic [48:0] group;
+    realtime start;
+    realtime credit = NEVER;
+    bit sent = 0;
+    string what = $sformatf("%s, snoop %0d cycles after the last beat", name, offset);
+    if (queued) what = {what, " behind a queued read"};
+    if (page < 0) begin
+      fail($sformatf("%s: bench found no free group", name));
+      return;
+    end
+    pages[page].pte = place_pte(page, table_cfg, 0, 1);
+    group = pages[page].group;
+    l2_in_order(1);
+    u_l2.held_groups[group] = 1;
+    start = $realtime;
+    issue(page, LOAD);
+    wait_reads(group, start, 1);
+    if (queued) begin
+      other = fresh_page(segment, table_cfg, table_cfg);
+      pages[other].pte = place_pte(other, table_cfg, 1, 1);
+      u_l2.hold_requests = 1;
+      issue(other, LOAD);
+    end
+
+    for (int edge_number = 0; edge_number <= snoop_edge + 12 || (credit == NEVER && edge_number < 800); edge_number++) begin
+      at_negedge();
+      if (edge_number == release_edge) u_l2.held_groups.delete(group);
+      if (edge_number == snoop_edge) begin
+        rewrite_page(page);
+        sent = 1;
+      end
+      if (edge_number == snoop_edge + 12) u_l2.hold_requests = 0;
+      if (sent && credit == NEVER && edge_number > snoop_edge && u_snoops.idle()) begin
+        credit = u_snoops.last_credit;
+        repeat (3) issue(page, LOAD);
+      end
+    end
+    u_l2.hold_requests = 0;
+    if (credit == NEVER) fail($sformatf("%s: credit not returned", what));
+    wait_quiet();
+    l2_in_order(0);
+
+    foreach (u_scoreboard.responses[index]) begin
+      outcome_t outcome = u_scoreboard.responses[index].outcome;
+      if (!same_page(index, page, credit)) continue;
+      if (outcome.fault != FAULT_NONE || outcome.ra[55:12] != pages[page].pte[107:64])
+        fail($sformatf("%s: load accepted %0d cycles after the credit returned %s; expected RA %h of the PTE made valid before the snoop",
+                       what, cycles_between(credit, u_scoreboard.responses[index].request.accepted),
+                       u_scoreboard.outcome_text(outcome), {pages[page].pte[107:64], 12'h000}));
+    end
+  endtask
+
+  task automatic snoop_after_primary_miss();
+    string name = "snoop_after_primary_miss";
+    int segment;
+    note($sformatf("test %s", name));
+    watchdog_cycles = cycle + 40000;
+    segment = add_segment(0, 19, 0, 0, 0, 0);
+    load_segment(segment);
+    for (int offset = -2; offset <= 8; offset++) snoop_after_miss_at(name, segment, offset, 0);
+    for (int offset = 0; offset <= 16; offset++) snoop_after_miss_at(name, segment, offset, 1);
+  endtask
