--- a/tb/hron_mmu_control_cases.svh
+++ b/tb/hron_mmu_control_cases.svh
@@ -0,0 +1,475 @@
+  // CONTROL REGISTER
+  // Compares the WIMG of every response to a request accepted at or after since and answered by
+  // latest with the page's own WIMG, I set when inhibit is expected, and zero on a fault. Returns
+  // the number of responses that carry I only because of inhibit.
+  function automatic int check_wimg(realtime since, realtime latest, bit inhibit, string what);
+    logic [3:0] own[logic [54:0]];
+    int checked = 0;
+    int forced = 0;
+    foreach (pages[page]) begin
+      if (pages[page].pte[0]) own[{3'(segments[pages[page].segment].thread), pages[page].ea[63:12]}] = pages[page].pte[8:5];
+    end
+    for (int index = 0; index < u_scoreboard.response_count(); index++) begin
+      logic [2:0] thread;
+      logic [63:0] ea;
+      logic [4:0] req_type;
+      realtime accepted;
+      realtime answered;
+      outcome_t outcome;
+      logic [3:0] plain;
+      logic [3:0] wanted;
+      u_scoreboard.response_at(index, thread, ea, req_type, accepted, answered, outcome);
+      if (accepted < since || answered > latest) continue;
+      if (outcome.fault != FAULT_NONE) plain = 4'b0000;
+      else if (req_type[TYPE_REAL]) plain = 4'b0010;
+      else if (own.exists({thread, ea[63:12]})) plain = own[{thread, ea[63:12]}];
+      else continue;
+      wanted = (inhibit && outcome.fault == FAULT_NONE) ? (plain | 4'b0100) : plain;
+      checked++;
+      if (wanted != plain) forced++;
+      if (outcome.wimg != wanted)
+        fail($sformatf("%s: thread %0d ea %h type %b fault %0d answered with WIMG %b, expected %b", what, thread, ea,
+                       req_type, outcome.fault, outcome.wimg, wanted));
+    end
+    note($sformatf("%s: %0d responses checked, %0d with I from inhibit", what, checked, forced));
+    if (checked == 0) fail($sformatf("%s: no response to check", what));
+    return forced;
+  endfunction
+
+  function automatic int faults_since(realtime since, logic [3:0] fault);
+    int count = 0;
+    for (int index = 0; index < u_scoreboard.response_count(); index++) begin
+      logic [2:0] thread;
+      logic [63:0] ea;
+      logic [4:0] req_type;
+      realtime accepted;
+      realtime answered;
+      outcome_t outcome;
+      u_scoreboard.response_at(index, thread, ea, req_type, accepted, answered, outcome);
+      if (accepted >= since && outcome.fault == fault) count++;
+    end
+    return count;
+  endfunction
+
+  // New page whose PTE has I clear, so that inhibit shows in its responses.
+  function automatic int add_plain_page(int segment, logic [1:0] pp, bit no_execute, bit secondary);
+    int page = add_page(segment, pp, no_execute, 0, 0, secondary, 4);
+    if (page < 0) begin
+      fail($sformatf("bench: no room for a new page of segment %0d", segment));
+      return page;
+    end
+    pages[page].pte[7] = 1'b0;
+    memory.write_pte(pages[page].group, pages[page].slot, pages[page].pte);
+    return page;
+  endfunction
+
+  task automatic set_inhibit(bit inhibit);
+    ahb_write(REG_CONTROL, {31'b0, inhibit});
+    wait_settled();
+  endtask
+
+  task automatic expect_forced(int forced, string what);
+    if (forced == 0) fail($sformatf("%s: inhibit set I in no response", what));
+  endtask
+
+  // Issues the first count pages with one access type, leaving out pages without a PTE in
+  // memory, and waits for the answers. R and C are left out of the comparison.
+  task automatic issue_mapped(int count, logic [4:0] req_type, output realtime start);
+    start = $realtime;
+    for (int page = 0; page < count; page++) begin
+      logic [127:0] pte = memory.read_pte(pages[page].group, pages[page].slot);
+      if (pte[107:0] == pages[page].pte[107:0]) issue(page, req_type);
+    end
+    wait_quiet();
+  endtask
+
+  // Writes CONTROL and reads CONFIG_STATUS and CONTROL in the two transfers right behind it.
+  task automatic write_control_read_back(logic [31:0] value, output logic [31:0] status, output logic [31:0] control);
+    ahb_op_t ops[$];
+    ahb_op_t op;
+    op.write = 1;
+    op.addr = REG_CONTROL;
+    op.size = 3'd2;
+    op.wdata = value;
+    op.unselected = 0;
+    ops.push_back(op);
+    op.write = 0;
+    op.addr = REG_CONFIG_STATUS;
+    ops.push_back(op);
+    op.addr = REG_CONTROL;
+    ops.push_back(op);
+    u_ahb.run(ops);
+    if (ops[0].error || ops[1].error || ops[2].error) fail($sformatf("CONTROL write of %h or its read-back got ERROR", value));
+    status = ops[1].rdata;
+    control = ops[2].rdata;
+  endtask
+
+  // Writes CONTROL with the value it holds: a copy starts, and the pages that hit before still
+  // hit with the same WIMG.
+  task automatic rewrite_control(bit inhibit, int count);
+    logic [31:0] status;
+    logic [31:0] control;
+    realtime start;
+    int forced;
+    string what = $sformatf("CONTROL written again with %0d", inhibit);
+    write_control_read_back({31'b0, inhibit}, status, control);
+    if (status[0] != 1'b1) fail($sformatf("%s: CONFIG_STATUS.pending not set right after the write", what));
+    if (control != {31'b0, inhibit}) fail($sformatf("%s: CONTROL reads %h right behind the write", what, control));
+    wait_settled();
+    issue_mapped(count, LOAD, start);
+    if (reads_since(start) != 0) fail($sformatf("%s: %0d L2 reads for pages that hit before", what, reads_since(start)));
+    forced = check_wimg(start, $realtime, inhibit, what);
+    if (inhibit) expect_forced(forced, what);
+  endtask
+
+  // Holds rst_n low across a CONTROL write and its read-back, then for hold_cycles more. With
+  // no hold the copy started by the write can still be crossing when rst_n rises.
+  task automatic clk_reset_with_control(bit inhibit, int hold_cycles);
+    logic [31:0] status;
+    logic [31:0] control;
+    #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+    rst_n = 0;
+    cycles(4);
+    write_control_read_back({31'b0, inhibit}, status, control);
+    if (status[0] != 1'b1) fail("CONFIG_STATUS.pending not set right after a CONTROL write during rst_n");
+    if (control != {31'b0, inhibit}) fail($sformatf("CONTROL reads %h during rst_n after a write of %0d", control, inhibit));
+    if (hold_cycles > 0) begin
+      cycles(hold_cycles);
+      ahb_expect(REG_CONTROL, {31'b0, inhibit}, "CONTROL late in rst_n");
+    end
+    #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
+    rst_n = 1;
+  endtask
+
+  // Fresh page with R, C and I clear whose two groups no other page hashes to, so that its L2
+  // reads and R/C stores can be told apart.
+  function automatic int add_lone_page(int segment, bit secondary);
+    for (int attempt = 0; attempt < 50; attempt++) begin
+      logic [63:0] ea = page_ea(segment, 28'(random32()));
+      logic [61:0] vpn = make_vpn(segments[segment].entry, ea);
+      int page;
+      if (vpn_in_use(vpn) || group_in_use(group_address(table_cfg, group_hash(vpn, 0)))
+          || group_in_use(group_address(table_cfg, group_hash(vpn, 1))))
+        continue;
+      page = add_page_at(segment, ea, 2'b10, 0, 0, 0, secondary, 4);
+      if (page < 0) continue;
+      pages[page].pte[7] = 1'b0;
+      memory.write_pte(pages[page].group, pages[page].slot, pages[page].pte);
+      return page;
+    end
+    fail($sformatf("bench: no room for a lone page of segment %0d", segment));
+    return -1;
+  endfunction
+
+  // L2 reads and R/C stores of one page since a time, as text. Store addresses are counted
+  // from the PTE's second doubleword, so that twin pages give the same text.
+  function automatic string page_traffic(int page, realtime since);
+    logic [52:0] address = rc_address(pages[page].group, pages[page].slot);
+    string text = $sformatf("%0d primary and %0d secondary reads",
+                            reads_of(group_address(table_cfg, group_hash(pages[page].vpn, 0)), since),
+                            reads_of(group_address(table_cfg, group_hash(pages[page].vpn, 1)), since));
+    foreach (rc_stores[index]) begin
+      if (rc_stores[index].taken < since || rc_stores[index].address[52:4] != pages[page].group) continue;
+      text = {text, $sformatf(", store at dword %0d bytes %b data %h", int'(rc_stores[index].address[3:0]) - int'(address[3:0]),
+                              rc_stores[index].strobes, rc_stores[index].data)};
+    end
+    return text;
+  endfunction
+
+  // Loads every page of the list, then stores to each twice, and returns each page's traffic.
+  task automatic touch_for_stores(int list[$], bit inhibit, output string traffic[$]);
+    realtime start;
+    int forced;
+    string what = $sformatf("R/C pages with inhibit %0d", inhibit);
+    set_inhibit(inhibit);
+    start = $realtime;
+    foreach (list[index]) issue(list[index], LOAD);
+    wait_quiet();
+    foreach (list[index]) issue(list[index], STORE);
+    wait_quiet();
+    foreach (list[index]) issue(list[index], STORE);
+    wait_quiet();
+    forced = check_wimg(start, $realtime, inhibit, what);
+    if (inhibit) expect_forced(forced, what);
+    if (stores_since(start) != 2 * list.size())
+      fail($sformatf("%s: %0d R/C stores for %0d pages, expected %0d", what, stores_since(start), list.size(), 2 * list.size()));
+    traffic.delete();
+    foreach (list[index]) traffic.push_back(page_traffic(list[index], start));
+  endtask
+
+  task automatic test_control();
+    int first_extra;
+    int reload_first;
+    int page;
+    int unmapped;
+    realtime start;
+    realtime settled;
+    logic [31:0] data;
+    logic [31:0] status;
+    bit error;
+    bit value;
+    int lone[2][$];
+    string traffic[2][$];
+    watchdog_cycles = 40000;
+    standard_setup(0, thread_count(8), 2, 8, 4);
+    first_extra = pages.size();
+
+    // I clear in every PTE but the first, so that inhibit shows
+    foreach (pages[number]) begin
+      pages[number].pte[7] = (number == 0);
+      memory.write_pte(pages[number].group, pages[number].slot, pages[number].pte);
+    end
+
+    // Reset value and read-back
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
+    ahb_write(REG_CONTROL, 32'hFFFF_FFFF);
+    ahb_expect(REG_CONTROL, 32'h1, "CONTROL written with all ones");
+    ahb_write(REG_CONTROL, 32'hFFFF_FFFE);
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL written with bit 0 clear");
+    ahb_write(REG_CONTROL, 32'hA5A5_5A5B);
+    ahb_expect(REG_CONTROL, 32'h1, "CONTROL written with a pattern");
+    set_inhibit(0);
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL cleared");
+
+    // CONFIG_STATUS.pending right after a CONTROL write, and the value read right behind it
+    write_control_read_back(32'h1, status, data);
+    if (status[0] != 1'b1) fail("CONFIG_STATUS.pending not set right after a CONTROL write");
+    if (data != 32'h1) fail($sformatf("CONTROL reads %h right behind its write of 1", data));
+    wait_settled();
+    set_inhibit(0);
+
+    // The PTE's own WIMG while inhibit is clear
+    start = $realtime;
+    warm_all();
+    void'(check_wimg(start, $realtime, 0, "warm-up with inhibit clear"));
+
+    // Sustained workload with inhibit set: one lookup and one snoop a cycle, hits in seven
+    set_inhibit(1);
+    start = $realtime;
+    measure_workload("inhibit_");
+    if (u_scoreboard.window_accepted != u_scoreboard.window_cycles)
+      fail($sformatf("%0d lookups in %0d cycles with inhibit set", u_scoreboard.window_accepted,
+                     u_scoreboard.window_cycles));
+    expect_forced(check_wimg(start, $realtime, 1, "workload with inhibit set"), "workload");
+    u_requests.pool.delete();
+    u_snoops.stream_addresses.delete();
+    u_snoops.stream_own_pct = 0;
+
+    // Translated hits with inhibit set, one of them alone for its latency
+    issue_mapped(first_extra, LOAD, start);
+    isolated_hit(1, LOAD);
+    if (reads_since(start) != 0) fail($sformatf("%0d L2 reads for hits with inhibit set", reads_since(start)));
+    expect_forced(check_wimg(start, $realtime, 1, "hits with inhibit set"), "hits");
+
+    // The value already held, written again
+    rewrite_control(1, first_extra);
+
+    // Responses after reloads, by the primary and the secondary hash
+    reload_first = pages.size();
+    for (int segment = 0; segment < segments.size(); segment += 2) void'(add_plain_page(segment, 2'b10, 0, segment % 4 == 2));
+    start = $realtime;
+    for (page = reload_first; page < pages.size(); page++) begin
+      issue(page, LOAD);
+      issue(page, STORE);
+    end
+    wait_quiet();
+    for (page = reload_first; page < pages.size(); page++) expect_refetch(page, start, "page new to the TLB");
+    expect_forced(check_wimg(start, $realtime, 1, "reloads with inhibit set"), "reloads");
+
+    // Real mode returns 0110
+    start = $realtime;
+    for (int number = 0; number < 8; number++) issue_raw(random_range(0, 7), random64(), REAL | 5'(random32()));
+    wait_quiet();
+    expect_forced(check_wimg(start, $realtime, 1, "real mode with inhibit set"), "real mode");
+
+    // Every fault keeps WIMG zero
+    start = $realtime;
+    issue_raw(0, random64(), LOAD);
+    unmapped = add_unmapped_page(0);
+    issue(unmapped, LOAD);
+    page = add_plain_page(2, 2'b11, 0, 0);
+    issue(page, LOAD);
+    issue(page, STORE);
+    page = add_plain_page(4 % segments.size(), 2'b10, 1, 0);
+    issue(page, LOAD);
+    issue(page, FETCH);
+    wait_quiet();
+    page = add_plain_page(6 % segments.size(), 2'b10, 0, 0);
+    u_l2.error_next = 1;
+    issue(page, LOAD);
+    wait_quiet();
+    issue(page, LOAD);
+    wait_quiet();
+    void'(check_wimg(start, $realtime, 1, "faults with inhibit set"));
+    if (faults_since(start, FAULT_SEGMENT) == 0) fail("bench: no segment fault with inhibit set");
+    if (faults_since(start, FAULT_PAGE) == 0) fail("bench: no page fault with inhibit set");
+    if (faults_since(start, FAULT_PROTECTION) == 0) fail("bench: no protection fault with inhibit set");
+    if (faults_since(start, FAULT_NO_EXECUTE) == 0) fail("bench: no no-execute fault with inhibit set");
+    if (faults_since(start, FAULT_MACHINE_CHECK) == 0) fail("bench: no machine check with inhibit set");
+
+    // Clearing inhibit brings back the PTE's own WIMG, with every TLB entry kept
+    set_inhibit(0);
+    issue_mapped(pages.size(), LOAD, start);
+    if (reads_since(start) != 0) fail($sformatf("%0d L2 reads after a CONTROL copy, which invalidates nothing", reads_since(start)));
+    void'(check_wimg(start, $realtime, 0, "inhibit cleared"));
+    for (int number = 0; number < 4; number++) issue_raw(random_range(0, 7), random64(), REAL);
+    wait_quiet();
+    void'(check_wimg(start, $realtime, 0, "real mode with inhibit cleared"));
+    rewrite_control(0, first_extra);
+
+    // CONTROL copies under traffic: requests in flight may use either value, those accepted
+    // once pending reads zero use the new one
+    u_requests.pool.delete();
+    for (page = 0; page < first_extra; page++) begin
+      pool_request_t request;
+      request.thread = 3'(segments[pages[page].segment].thread);
+      request.ea = fresh_ea(page);
+      request.req_type = chance(30) ? STORE : LOAD;
+      u_requests.pool.push_back(request);
+    end
+    for (int number = 0; number < 8; number++) begin
+      pool_request_t request;
+      request.thread = 3'(random_range(0, 7));
+      request.ea = random64();
+      request.req_type = REAL;
+      u_requests.pool.push_back(request);
+    end
+    start = $realtime;
+    u_requests.stream = 1;
+    cycles(50);
+    settled = $realtime;
+    value = 0;
+    for (int round = 0; round < 8; round++) begin
+      int forced;
+      cycles(random_range(20, 80));
+      forced = check_wimg(settled, $realtime, value, $sformatf("copy %0d under traffic", round));
+      if (value) expect_forced(forced, "copy under traffic");
+      value = !value;
+      ahb_write(REG_CONTROL, {31'b0, value});
+      wait_settled();
+      settled = $realtime;
+    end
+    cycles(60);
+    u_requests.stream = 0;
+    wait_quiet();
+    void'(check_wimg(settled, $realtime, value, "last copy under traffic"));
+    if (reads_since(start) != 0) fail($sformatf("%0d L2 reads under CONTROL copies", reads_since(start)));
+    u_requests.pool.delete();
+
+    // hresetn alone in mid-traffic: CONTROL reads 0 at once, the clk side keeps inhibit
+    set_inhibit(1);
+    start_background_traffic();
+    cycles(100);
+    start = $realtime;
+    pulse_hclk_reset(5);
+    first_access(0, REG_CONTROL, 0, data, error);
+    if (error || data != 32'h0) fail($sformatf("first AHB access after hresetn: CONTROL reads %h, error %b", data, error));
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after hresetn");
+    ahb_expect(REG_CONFIG_STATUS, 32'h0, "CONFIG_STATUS after hresetn");
+    ahb_expect(REG_PARTITION, 32'h0, "PARTITION after hresetn");
+    cycles(300);
+    expect_forced(check_wimg(start, $realtime, 1, "traffic after hresetn alone"), "after hresetn");
+
+    // The next register write carries CONTROL's reset value to the clk side. The base passes
+    // through its reset value, so the TLB and the filter are cleared on the way.
+    configure(table_cfg.base, table_cfg.size, table_cfg.partition);
+    settled = $realtime;
+    cycles(1000);
+    void'(check_wimg(settled, $realtime, 0, "registers written again after hresetn"));
+
+    // hresetn during the copy of a CONTROL write: the copy is completed or dropped whole, and
+    // the clk side never takes the reset values from it
+    set_inhibit(1);
+    ahb_write(REG_CONTROL, 32'h0);
+    pulse_hclk_reset(4);
+    ahb_expect(REG_CONTROL, 32'h0, "CONTROL after a copy cut by hresetn");
+    cycles(200);
+
+    // CONTROL written in the first cycle after hresetn
+    pulse_hclk_reset(4);
+    first_access(1, REG_CONTROL, 32'h1, data, error);
+    if (error) fail("CONTROL write in the first cycle after hresetn got ERROR");
+    ahb_expect(REG_CONTROL, 32'h1, "CONTROL written in the first cycle after hresetn");
+    configure(table_cfg.base, table_cfg.size, table_cfg.partition);
+    settled = $realtime;
+    cycles(1000);
+    expect_forced(check_wimg(settled, $realtime, 1, "CONTROL written right after hresetn"), "after hresetn");
+
+    // rst_n alone in mid-traffic, with requests offered in the first cycle after it
+    u_requests.stream = 0;
+    u_requests.gap_pct = 0;
+    u_snoops.stream = 0;
+    pulse_clk_reset(6);
+    start = $realtime;
+    issue_raw(0, random64(), REAL);
+    issue_raw(1, random64(), REAL | STORE);
+    issue_raw(segments[0].thread, pages[0].ea, LOAD);
+    wait_ready(1500);
+    wait_quiet();
+    expect_forced(check_wimg(start, $realtime, 1, "first requests after rst_n"), "after rst_n");
+    if (faults_since(start, FAULT_SEGMENT) == 0) fail("bench: no segment fault right after rst_n");
+    ahb_expect(REG_CONTROL, 32'h1, "CONTROL kept over rst_n");
+    u_requests.pool.delete();
+    u_snoops.gap_pct = 0;
+    u_snoops.stream_addresses.delete();
+
+    // Reloads after rst_n with inhibit set, then the PTE's own WIMG again
+    load_all_segments();
+    issue_mapped(pages.size(), LOAD, start);
+    expect_refetch(1, start, "first lookup after rst_n");
+    expect_forced(check_wimg(start, $realtime, 1, "reloads after rst_n"), "after rst_n");
+    set_inhibit(0);
+    issue_mapped(pages.size(), STORE, start);
+    void'(check_wimg(start, $realtime, 0, "inhibit cleared after rst_n"));
+
+    // CONTROL written while rst_n is low, set then cleared, with requests offered in the first
+    // cycle after rst_n. The second write ends right before rst_n rises.
+    for (int round = 0; round < 2; round++) begin
+      string what;
+      int forced;
+      value = (round == 0);
+      what = $sformatf("first requests after CONTROL was written with %0d during rst_n", value);
+      clk_reset_with_control(value, round == 0 ? 40 : 0);
+      start = $realtime;
+      issue_raw(random_range(0, 7), random64(), REAL);
+      issue_raw(segments[0].thread, pages[0].ea, LOAD);
+      for (int number = 0; number < 4; number++) issue_raw(random_range(0, 7), random64(), REAL | 5'(random32()));
+      wait_ready(1500);
+      wait_quiet();
+      forced = check_wimg(start, $realtime, value, what);
+      if (value) expect_forced(forced, what);
+      if (faults_since(start, FAULT_SEGMENT) == 0) fail("bench: no segment fault right after rst_n");
+      ahb_expect(REG_CONTROL, {31'b0, value}, "CONTROL after rst_n");
+      wait_settled();
+      load_all_segments();
+      issue_mapped(16, LOAD, start);
+      expect_refetch(1, start, "first lookup after rst_n");
+      what = $sformatf("reloads after CONTROL was written with %0d during rst_n", value);
+      forced = check_wimg(start, $realtime, value, what);
+      if (value) expect_forced(forced, what);
+    end
+
+    // Twin pages touched alike, one set with inhibit set and one with it clear, must give the
+    // same L2 reads and R/C stores
+    for (int number = 0; number < 8; number++) begin
+      int segment = (2 * number + 1) % segments.size();
+      int first = add_lone_page(segment, number % 4 == 3);
+      int second = add_lone_page(segment, number % 4 == 3);
+      if (first < 0 || second < 0) continue;
+      lone[0].push_back(first);
+      lone[1].push_back(second);
+    end
+    touch_for_stores(lone[0], 1, traffic[0]);
+    touch_for_stores(lone[1], 0, traffic[1]);
+    for (int index = 0; index < lone[0].size(); index++) begin
+      bit secondary = pages[lone[0][index]].secondary;
+      string referenced = $sformatf("store at dword 0 bytes 10000000 data %h", 64'h0100_0000_0000_0000);
+      string changed = $sformatf("store at dword 0 bytes 01000000 data %h", 64'h0001_0000_0000_0000);
+      string expected = $sformatf("1 primary and %0d secondary reads, %s, %s", secondary, referenced, changed);
+      if (traffic[0][index] != traffic[1][index])
+        fail($sformatf("page %0d with inhibit set gave %s; its twin page %0d with inhibit clear gave %s", lone[0][index],
+                       traffic[0][index], lone[1][index], traffic[1][index]));
+      if (traffic[0][index] != expected)
+        fail($sformatf("page %0d with inhibit set gave %s, expected %s", lone[0][index], traffic[0][index], expected));
+    end
+  endtask
--- a/tb/hron_mmu_directed.svh
+++ b/tb/hron_mmu_directed.svh
@@ -65,11 +65,10 @@
   endfunction
 
   // WORKLOAD
-  task automatic test_workload();
+  // Sustained hits and snoops on warm pages. The figures are printed with the prefix in front
+  // of their names.
+  task automatic measure_workload(string prefix);
     int window = 2000;
-    watchdog_cycles = 30000;
-    standard_setup(0, thread_count(8), 2, 8, 4);
-    warm_all();
 
     // Snoops that miss the filter or fall outside the table
     while (u_snoops.stream_addresses.size() < 48) begin
@@ -105,6 +104,8 @@
     u_scoreboard.window_snoops = 0;
     u_scoreboard.window_cycles = 0;
     u_scoreboard.window_ready_low = 0;
+    u_scoreboard.window_max_latency = 0;
+    u_scoreboard.window_min_latency = 1000;
     foreach (u_scoreboard.window_thread_lookups[thread]) u_scoreboard.window_thread_lookups[thread] = 0;
     u_scoreboard.check_hit_latency = 1;
     u_scoreboard.window_open = 1;
@@ -115,9 +116,9 @@
     u_snoops.stream = 0;
     wait_quiet();
 
-    print_figure("lookup_rate_pct", 100.0 * u_scoreboard.window_accepted / u_scoreboard.window_cycles);
-    print_figure("snoop_rate_pct", 100.0 * u_scoreboard.window_snoops / u_scoreboard.window_cycles);
-    print_figure("hit_latency_cycles", u_scoreboard.window_max_latency);
+    print_figure({prefix, "lookup_rate_pct"}, 100.0 * u_scoreboard.window_accepted / u_scoreboard.window_cycles);
+    print_figure({prefix, "snoop_rate_pct"}, 100.0 * u_scoreboard.window_snoops / u_scoreboard.window_cycles);
+    print_figure({prefix, "hit_latency_cycles"}, u_scoreboard.window_max_latency);
     $display("INFO window of %0d cycles: %0d lookups, %0d snoops, req_ready low in %0d cycles",
              u_scoreboard.window_cycles, u_scoreboard.window_accepted, u_scoreboard.window_snoops,
              u_scoreboard.window_ready_low);
@@ -132,6 +133,13 @@
     end
   endtask
 
+  task automatic test_workload();
+    watchdog_cycles = 30000;
+    standard_setup(0, thread_count(8), 2, 8, 4);
+    warm_all();
+    measure_workload("");
+  endtask
+
   // MEMORY BIST
   task automatic reload_and_expect_refetch(string what);
     realtime start;
--- a/tb/hron_mmu_tb.sv
+++ b/tb/hron_mmu_tb.sv
@@ -16,6 +16,7 @@
   import hron_mmu_pkg::REG_TABLE_SIZE;
   import hron_mmu_pkg::REG_PARTITION;
   import hron_mmu_pkg::REG_CONFIG_STATUS;
+  import hron_mmu_pkg::REG_CONTROL;
   import hron_mmu_pkg::REG_BIST_CONTROL;
   import hron_mmu_pkg::REG_BIST_STATUS;
   import hron_mmu_pkg::REG_BIST_FAIL_LARGE;
@@ -244,6 +245,7 @@
       "mgmt":      test_mgmt();
       "random":    test_random();
       "cases":     test_cases();
+      "control":   test_control();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
--- a/tb/hron_mmu_tb_pkg.sv
+++ b/tb/hron_mmu_tb_pkg.sv
@@ -259,6 +259,7 @@
     realtime taken;
     logic [52:0] address;
     logic [7:0] strobes;
+    logic [63:0] data;
     logic [2:0] id;
     realtime acked;
   } rc_store_t;
--- a/tb/hron_mmu_tests.svh
+++ b/tb/hron_mmu_tests.svh
@@ -395,3 +395,4 @@
   `include "tb/hron_mmu_directed.svh"
   `include "tb/hron_mmu_fill_cases.svh"
   `include "tb/hron_mmu_bist_cases.svh"
+  `include "tb/hron_mmu_control_cases.svh"
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -167,9 +167,12 @@
     candidates.delete();
     candidate.from_pte = 0;
     candidate.current = 0;
+    configs.candidates(request.accepted, answered, cfgs);
     if (request.req_type[TYPE_REAL]) begin
-      candidate.outcome = real_outcome(request.ea);
-      candidates.push_back(candidate);
+      foreach (cfgs[config_index]) begin
+        candidate.outcome = real_outcome(request.ea, cfgs[config_index].inhibit);
+        candidates.push_back(candidate);
+      end
       return;
     end
     if (request.segment < 0) begin
@@ -177,7 +180,6 @@
       candidates.push_back(candidate);
       return;
     end
-    configs.candidates(request.accepted, answered, cfgs);
     foreach (cfgs[config_index]) begin
       logic [48:0] primary_group = group_address(cfgs[config_index], group_hash(request.vpn, 0));
       logic [48:0] secondary_group = group_address(cfgs[config_index], group_hash(request.vpn, 1));
@@ -191,7 +193,7 @@
           candidate.slot = slot;
           candidate.current = primary[p].ended == NEVER;
           candidate.outcome = pte_outcome(request.entry, {primary[p].dwords[2 * slot + 1], primary[p].dwords[2 * slot]},
-                                          request.ea, request.req_type);
+                                          request.ea, request.req_type, cfgs[config_index].inhibit);
           candidates.push_back(candidate);
           continue;
         end
@@ -204,7 +206,7 @@
             candidate.current = secondary[s].ended == NEVER && primary[p].ended == NEVER;
             candidate.outcome = pte_outcome(request.entry,
                                             {secondary[s].dwords[2 * slot + 1], secondary[s].dwords[2 * slot]},
-                                            request.ea, request.req_type);
+                                            request.ea, request.req_type, cfgs[config_index].inhibit);
           end
           else begin
             candidate.from_pte = 0;
@@ -329,6 +331,7 @@
     store.taken = $realtime;
     store.address = address;
     store.strobes = strobes;
+    store.data = data;
     store.id = id;
     store.acked = NEVER;
     unacked[id] = store;
@@ -396,6 +399,21 @@
     return 0;
   endfunction
 
+  function automatic int response_count();
+    return responses.size();
+  endfunction
+
+  function automatic void response_at(int index, output logic [2:0] thread, output logic [63:0] ea,
+                                      output logic [4:0] req_type, output realtime accepted, output realtime answered,
+                                      output outcome_t outcome);
+    thread = responses[index].request.thread;
+    ea = responses[index].request.ea;
+    req_type = responses[index].request.req_type;
+    accepted = responses[index].request.accepted;
+    answered = responses[index].answered;
+    outcome = responses[index].outcome;
+  endfunction
+
   function automatic int outstanding_count();
     return outstanding.num();
   endfunction
