  // BENCH STATE
  typedef struct {
    int          thread;
    int          index;
    slb_entry_t  entry;
  } segment_t;

  typedef struct {
    int           segment;
    logic [63:0]  ea;
    logic [61:0]  vpn;
    logic [48:0]  group;
    int           slot;
    bit           secondary;
    logic [127:0] pte;
  } page_t;

  localparam logic [4:0] LOAD = 5'b00000;
  localparam logic [4:0] STORE = 5'b00001;
  localparam logic [4:0] FETCH = 5'b00010;
  localparam logic [4:0] PROBLEM = 5'b00100;
  localparam logic [4:0] NO_RC = 5'b01000;
  localparam logic [4:0] REAL = 5'b10000;

  table_config_t table_cfg = '0;
  segment_t segments[$];
  page_t pages[$];
  logic [7:0] slots_used[logic [48:0]];
  int set_load[int];

  // CLOCK HELPERS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Returns just after a falling edge, so that a change made now is seen by
  // the agents at the next rising edge.
  task automatic at_negedge();
    @(negedge clk);
  endtask

  // RESETS
  task automatic power_up();
    rst_n = 0;
    hresetn = 0;
    cycles(12);
    #(period_ns * 0.37);
    hresetn = 1;
    cycles(3);
    #(period_ns * 0.61);
    rst_n = 1;
    wait_ready(1500);
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!(req_ready === 1'b1 && u_snoops.credits == 8)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("unit not ready %0d cycles after reset (req_ready %b, credits %0d)", limit, req_ready,
                       u_snoops.credits));
        return;
      end
    end
  endtask

  // AHB HELPERS
  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    bit error;
    u_ahb.write(addr, data, error);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR", data, addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    u_ahb.read(addr, data, error);
    if (error) fail($sformatf("AHB read of %h got ERROR", addr));
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected_value, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected_value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected_value));
  endtask

  task automatic wait_settled();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      ahb_read(REG_CONFIG_STATUS, status);
      if (status[0] == 1'b0) return;
    end
    fail("CONFIG_STATUS.pending never cleared");
  endtask

  task automatic configure(logic [55:0] base, int size, logic [7:0] partition);
    ahb_write(REG_TABLE_BASE_LO, {base[31:18], 18'b0});
    ahb_write(REG_TABLE_BASE_HI, {8'b0, base[55:32]});
    ahb_write(REG_TABLE_SIZE, 32'(size));
    ahb_write(REG_PARTITION, {24'b0, partition});
    wait_settled();
    table_cfg.base = base;
    table_cfg.size = 5'(size > 17 ? 17 : size);
    table_cfg.partition = partition;
  endtask

  function automatic logic [55:0] random_base(int size);
    logic [55:0] base = 56'(random64()) & 56'h00_0FFF_FFFF_C000_0;
    return base & ~((56'd1 << (18 + size)) - 1);
  endfunction

  // SEGMENTS AND PAGES
  task automatic mgmt(logic [1:0] op, logic [2:0] thread, logic [127:0] data);
    u_mgmt.operate(op, thread, data);
  endtask

  function automatic int add_segment(int thread, int index, bit terabyte, bit key_priv, bit key_problem, bit no_execute);
    segment_t segment;
    segment.thread = thread;
    segment.index = index;
    segment.entry.valid = 1;
    segment.entry.terabyte = terabyte;
    segment.entry.key_priv = key_priv;
    segment.entry.key_problem = key_problem;
    segment.entry.no_execute = no_execute;
    segment.entry.vsid = 46'(random64());
    segment.entry.esid = 36'(random64());
    segments.push_back(segment);
    return segments.size() - 1;
  endfunction

  task automatic load_segment(int number);
    mgmt(OP_SLB_WRITE, 3'(segments[number].thread), mgmt_from_slb(segments[number].entry, segments[number].index));
  endtask

  task automatic load_all_segments();
    foreach (segments[number]) load_segment(number);
  endtask

  function automatic logic [63:0] page_ea(int segment, logic [27:0] page_number);
    slb_entry_t entry = segments[segment].entry;
    logic [11:0] offset = 12'(random32());
    if (entry.terabyte) return {entry.esid[35:12], page_number, offset};
    return {entry.esid, page_number[15:0], offset};
  endfunction

  function automatic logic [127:0] make_pte(logic [61:0] vpn, bit secondary, logic [1:0] pp, bit no_execute, bit referenced,
                                            bit changed);
    pte_fields_t fields;
    fields.valid = 1;
    fields.secondary = secondary;
    fields.no_execute = no_execute;
    fields.pp = pp;
    fields.wimg = 4'(random32());
    fields.avpn = vpn[61:11];
    fields.rpn = 44'(random64());
    fields.changed = changed;
    fields.referenced = referenced;
    return pte_encode(fields);
  endfunction

  function automatic int free_slot(logic [48:0] group);
    logic [7:0] used = slots_used.exists(group) ? slots_used[group] : 8'h00;
    int start = random_range(0, 7);
    for (int step = 0; step < 8; step++) begin
      if (!used[(start + step) % 8]) return (start + step) % 8;
    end
    return -1;
  endfunction

  // Places a PTE for a new page of the segment; returns the page number, or
  // -1 when the TLB set is already full (limit) or the group has no slot.
  function automatic int add_page_at(int segment, logic [63:0] ea, logic [1:0] pp, bit no_execute, bit referenced,
                                     bit changed, bit secondary, int set_limit, bit mapped = 1);
    page_t page;
    int set;
    page.segment = segment;
    page.ea = ea;
    page.vpn = make_vpn(segments[segment].entry, ea);
    page.secondary = secondary;
    page.group = group_address(table_cfg, group_hash(page.vpn, secondary));
    set = tlb_set(page.vpn);
    if (set_limit > 0 && set_load.exists(set) && set_load[set] >= set_limit) return -1;
    page.slot = free_slot(page.group);
    if (page.slot < 0) return -1;
    page.pte = make_pte(page.vpn, secondary, pp, no_execute, referenced, changed);
    if (mapped) begin
      if (!slots_used.exists(page.group)) slots_used[page.group] = 0;
      slots_used[page.group][page.slot] = 1;
      memory.write_pte(page.group, page.slot, page.pte);
    end
    set_load[set] = set_load.exists(set) ? set_load[set] + 1 : 1;
    pages.push_back(page);
    return pages.size() - 1;
  endfunction

  function automatic bit vpn_in_use(logic [61:0] vpn);
    foreach (pages[page]) if (pages[page].vpn == vpn) return 1;
    return 0;
  endfunction

  function automatic int add_page(int segment, logic [1:0] pp, bit no_execute, bit referenced, bit changed,
                                  bit secondary = 0, int set_limit = 0);
    for (int attempt = 0; attempt < 50; attempt++) begin
      logic [63:0] ea = page_ea(segment, 28'(random32()));
      int number;
      if (vpn_in_use(make_vpn(segments[segment].entry, ea))) continue;
      number = add_page_at(segment, ea, pp, no_execute, referenced, changed, secondary, set_limit);
      if (number >= 0) return number;
    end
    return -1;
  endfunction

  function automatic int add_unmapped_page(int segment);
    logic [63:0] ea = page_ea(segment, 28'(random32()));
    while (vpn_in_use(make_vpn(segments[segment].entry, ea))) ea = page_ea(segment, 28'(random32()));
    return add_page_at(segment, ea, 2'b10, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic logic [63:0] fresh_ea(int page);
    return {pages[page].ea[63:12], 12'(random32())};
  endfunction

  function automatic logic [55:0] page_ra(int page);
    return {pages[page].pte[107:64], pages[page].ea[11:0]};
  endfunction

  // Writes a new PTE for the page (new RPN, new attributes as given) and
  // optionally sends the foreign snoop of its group.
  task automatic rewrite_page(int page, bit send_snoop = 1, logic [1:0] pp = 2'b10, bit referenced = 0,
                              bit changed = 0);
    pages[page].pte = make_pte(pages[page].vpn, pages[page].secondary, pp, 0, referenced, changed);
    memory.write_pte(pages[page].group, pages[page].slot, pages[page].pte);
    if (send_snoop) snoop({pages[page].group, 7'b0}, 0, 1);
  endtask

  function automatic void snoop(logic [55:0] addr, bit own, bit fence);
    snoop_request_t request;
    request.addr = addr;
    request.own = own;
    request.fence = fence;
    snoop_queue.push_back(request);
  endfunction

  task automatic wait_snoops(int limit = 2000);
    int waited = 0;
    while (!u_snoops.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("snoop credits not returned after %0d cycles (%0d outstanding)", limit, u_snoops.outstanding));
        return;
      end
    end
  endtask

  // REQUESTS
  function automatic void issue(int page, logic [4:0] req_type);
    u_requests.push(3'(segments[pages[page].segment].thread), fresh_ea(page), req_type);
  endfunction

  function automatic void issue_raw(int thread, logic [63:0] ea, logic [4:0] req_type);
    u_requests.push(3'(thread), ea, req_type);
  endfunction

  function automatic bit bench_idle();
    return u_requests.idle() && u_scoreboard.outstanding_count() == 0 && u_l2.reads_pending() == 0
        && u_l2.acks_pending() == 0 && u_snoops.idle() && u_scoreboard.unacked.num() == 0;
  endfunction

  // Waits until every request is answered and the east ports are quiet.
  task automatic wait_quiet(int limit = 4000);
    int waited = 0;
    int calm = 0;
    while (calm < 40) begin
      @(posedge clk);
      waited++;
      if (bench_idle() && !rc_valid && !l2_req_valid) calm++;
      else calm = 0;
      if (waited > limit) begin
        fail($sformatf("no quiet after %0d cycles: %0d requests outstanding, %0d reads, %0d acks, snoops idle %b, rc_valid %b",
                       limit, u_scoreboard.outstanding_count(), u_l2.reads_pending(), u_l2.acks_pending(),
                       u_snoops.idle(), rc_valid));
        return;
      end
    end
  endtask

  task automatic expect_refetch(int page, realtime since, string what);
    if (reads_of(pages[page].group, since) == 0)
      fail($sformatf("%s: no L2 read of group %h after %0t, the stale entry was kept", what, pages[page].group, since));
  endtask

  task automatic expect_no_read(int page, realtime since, string what);
    if (reads_of(pages[page].group, since) != 0)
      fail($sformatf("%s: L2 read of group %h after %0t, the entry was lost", what, pages[page].group, since));
  endtask

  // Looks a page up alone, twice, so that the second lookup is a hit without
  // contention, and checks its latency.
  task automatic isolated_hit(int page, logic [4:0] req_type);
    realtime start;
    issue(page, req_type);
    wait_quiet();
    start = $realtime;
    u_scoreboard.window_open = 1;
    u_scoreboard.check_hit_latency = 1;
    issue(page, req_type);
    wait_quiet();
    u_scoreboard.window_open = 0;
    u_scoreboard.check_hit_latency = 0;
    expect_no_read(page, start, "hit after a fill");
  endtask

  // SET-UP OF A TEST
  task automatic standard_setup(int size, int threads, int segments_per_thread, int pages_per_segment, int set_limit = 0);
    power_up();
    ahb_expect(REG_ID, ID_VALUE, "ID after reset");
    configure(random_base(size), size, 8'(random32()));
    for (int thread = 0; thread < threads; thread++) begin
      for (int index = 0; index < segments_per_thread; index++) begin
        int segment = add_segment(thread, (index * 7 + thread) % 32, index % 2 == 1, 0, chance(50), 0);
        for (int page = 0; page < pages_per_segment; page++) begin
          void'(add_page(segment, chance(75) ? 2'b10 : 2'(random32()), chance(10), chance(50), chance(50),
                         chance(20), set_limit));
        end
      end
    end
    load_all_segments();
  endtask

  // Touches every page with every access type, so that all R and C bits
  // that can be set are set.
  task automatic warm_all();
    foreach (pages[page]) begin
      issue(page, LOAD);
      issue(page, LOAD | PROBLEM);
    end
    wait_quiet();
    foreach (pages[page]) begin
      issue(page, STORE);
      issue(page, STORE | PROBLEM);
      issue(page, FETCH);
      issue(page, FETCH | PROBLEM);
    end
    wait_quiet();
  endtask

  // MEMORY BIST
  task automatic run_bist(bit check, output int clk_cycles, input bit expect_traffic = 0);
    logic [31:0] status;
    longint start_cycle;
    bit busy_seen = 0;
    ahb_write(REG_BIST_CONTROL, {30'b0, check, 1'b1});
    start_cycle = cycle;
    // done may still hold the previous run's value until busy is seen
    for (int poll = 0; poll < 20000; poll++) begin
      ahb_read(REG_BIST_STATUS, status);
      if (status[0] && !busy_seen) begin
        busy_seen = 1;
        if (status[2:1] != 2'b00) fail($sformatf("BIST_STATUS %b when busy is first seen, done and fail not cleared", status));
        ahb_expect(REG_BIST_FAIL_LARGE, 32'h0, "BIST_FAIL_LARGE once busy is seen");
        ahb_expect(REG_BIST_FAIL_SMALL, 32'h0, "BIST_FAIL_SMALL once busy is seen");
      end
      if (busy_seen && status[1] && !status[0]) break;
      if (cycle - start_cycle > 30000) break;
    end
    clk_cycles = int'(cycle - start_cycle);
    if (!busy_seen) fail("BIST_STATUS.busy never seen");
    if (!status[1]) fail("BIST_STATUS.done never set");
    if (status[0]) fail("BIST_STATUS.busy still set with done");
    if (status[2] != check) fail($sformatf("BIST_STATUS.fail is %b with check %b", status[2], check));
    ahb_expect(REG_BIST_FAIL_LARGE, check ? 32'h1FFFF : 32'h0, "BIST_FAIL_LARGE");
    ahb_expect(REG_BIST_FAIL_SMALL, check ? 32'((64'd1 << (2 * THREADS)) - 1) : 32'h0, "BIST_FAIL_SMALL");
    ahb_expect(REG_BIST_CONTROL, {30'b0, check, 1'b0}, "BIST_CONTROL after the test");
  endtask

  // END OF A TEST
  task automatic finish_test();
    wait_quiet(6000);
    u_scoreboard.final_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("INFO %0d requests, %0d responses, %0d management, %0d L2 reads, %0d R/C stores, %0d snoops, %0d credits, %0d PTE rewrites",
             u_scoreboard.accepted_count, u_scoreboard.responses_count, u_scoreboard.mgmt_count, l2_reads.size(),
             rc_stores.size(), u_scoreboard.snoops_count, u_scoreboard.credits_count, memory.rewrites);
    if (u_scoreboard.accepted_count == 0) fail("no request was accepted");
    if (errors != 0) begin
      $display("INFO %0d errors", errors);
      $display("BENCH FAIL");
    end
    else $display("BENCH PASS");
    $finish;
  endtask

  `include "tb/hron_mmu_directed.svh"
  `include "tb/hron_mmu_fill_cases.svh"
  `include "tb/hron_mmu_bist_cases.svh"
