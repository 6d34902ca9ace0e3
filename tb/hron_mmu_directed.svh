  // COMMON PIECES
  function automatic int thread_count(int wanted);
    return (THREADS < wanted) ? THREADS : wanted;
  endfunction

  task automatic wait_reads(logic [48:0] group, realtime since, int count, int limit = 400);
    int waited = 0;
    while (reads_of(group, since) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("expected %0d L2 reads of group %h, saw %0d", count, group, reads_of(group, since)));
        return;
      end
    end
  endtask

  task automatic wait_store_offer(logic [48:0] group, int limit = 200);
    int waited = 0;
    while (!(rc_valid && rc_addr[55:7] == group)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no R/C store to group %h offered", group));
        return;
      end
    end
  endtask

  task automatic wait_responses(int limit = 2000);
    int waited = 0;
    while (!(u_requests.idle() && u_scoreboard.outstanding_count() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("requests not answered");
        return;
      end
    end
  endtask

  function automatic void print_figure(string name, real value);
    if (value == $floor(value)) $display("FIGURE %s %0d", name, longint'(value));
    else $display("FIGURE %s %0.1f", name, value);
  endfunction

  function automatic bit group_in_use(logic [48:0] group);
    foreach (pages[page]) begin
      if (group_address(table_cfg, group_hash(pages[page].vpn, 0)) == group) return 1;
      if (group_address(table_cfg, group_hash(pages[page].vpn, 1)) == group) return 1;
    end
    return 0;
  endfunction

  function automatic logic [55:0] outside_address();
    logic [55:0] base = aligned_base(table_cfg);
    logic [55:0] span = 56'd1 << (18 + table_size(table_cfg));
    if (base != 0 && chance(50)) return base - 56'd128 * 56'(random_range(1, 64));
    return base + span + 56'd128 * 56'(random_range(0, 4096));
  endfunction

  function automatic void clear_pages();
    pages.delete();
    set_load.delete();
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int window = 2000;
    watchdog_cycles = 30000;
    standard_setup(0, thread_count(8), 2, 8, 4);
    warm_all();

    // Snoops that miss the filter or fall outside the table
    while (u_snoops.stream_addresses.size() < 48) begin
      logic [48:0] group = group_address(table_cfg, 39'(random64()));
      if (!group_in_use(group)) u_snoops.stream_addresses.push_back({group, 7'b0});
    end
    repeat (16) u_snoops.stream_addresses.push_back(outside_address());

    // Mixed hits of several threads, with real-mode and segment-fault requests
    foreach (pages[page]) begin
      logic [4:0] choices[5] = '{LOAD, STORE, FETCH, LOAD | PROBLEM, STORE | PROBLEM};
      foreach (choices[choice]) begin
        pool_request_t request;
        request.thread = 3'(segments[pages[page].segment].thread);
        request.ea = fresh_ea(page);
        request.req_type = choices[choice];
        u_requests.pool.push_back(request);
      end
    end
    for (int extra = 0; extra < 8; extra++) begin
      pool_request_t request;
      request.thread = 3'(random_range(0, thread_count(8) - 1));
      request.ea = random64();
      request.req_type = (extra % 2 == 0) ? REAL : LOAD;
      u_requests.pool.push_back(request);
    end

    u_requests.stream = 1;
    u_snoops.stream = 1;
    u_snoops.stream_own_pct = 20;
    cycles(300);
    u_scoreboard.window_accepted = 0;
    u_scoreboard.window_snoops = 0;
    u_scoreboard.window_cycles = 0;
    u_scoreboard.window_ready_low = 0;
    foreach (u_scoreboard.window_thread_lookups[thread]) u_scoreboard.window_thread_lookups[thread] = 0;
    u_scoreboard.check_hit_latency = 1;
    u_scoreboard.window_open = 1;
    cycles(window);
    u_scoreboard.window_open = 0;
    u_scoreboard.check_hit_latency = 0;
    u_requests.stream = 0;
    u_snoops.stream = 0;
    wait_quiet();

    print_figure("lookup_rate_pct", 100.0 * u_scoreboard.window_accepted / u_scoreboard.window_cycles);
    print_figure("snoop_rate_pct", 100.0 * u_scoreboard.window_snoops / u_scoreboard.window_cycles);
    print_figure("hit_latency_cycles", u_scoreboard.window_max_latency);
    $display("INFO window of %0d cycles: %0d lookups, %0d snoops, req_ready low in %0d cycles",
             u_scoreboard.window_cycles, u_scoreboard.window_accepted, u_scoreboard.window_snoops,
             u_scoreboard.window_ready_low);
    if (u_scoreboard.window_ready_low != 0)
      fail($sformatf("req_ready low in %0d cycles of sustained hits", u_scoreboard.window_ready_low));
    if (u_scoreboard.window_snoops != u_scoreboard.window_cycles)
      fail($sformatf("%0d snoops in %0d cycles although none needs a walk", u_scoreboard.window_snoops,
                     u_scoreboard.window_cycles));
    for (int thread = 0; thread < THREADS; thread++) begin
      if (u_scoreboard.window_thread_lookups[thread] == 0)
        fail($sformatf("no translated lookup of thread %0d in the measured window", thread));
    end
  endtask

  // MEMORY BIST
  task automatic reload_and_expect_refetch(string what);
    realtime start;
    load_all_segments();
    start = $realtime;
    foreach (pages[page]) issue(page, LOAD);
    wait_quiet();
    foreach (pages[page]) expect_refetch(page, start, what);
  endtask

  task automatic test_bist();
    int bist_cycles;
    int ignored;
    watchdog_cycles = 60000;
    standard_setup(1, thread_count(4), 2, 3);
    warm_all();

    // Plain run, with requests, management and snoops offered during it
    fork
      run_bist(0, bist_cycles);
      begin
        cycles(300);
        foreach (pages[page]) issue(page, LOAD);
        snoop({pages[0].group, 7'b0}, 0, 0);
        snoop(outside_address(), 0, 0);
        snoop({pages[1].group, 7'b0}, 1, 0);
        mgmt(OP_SLB_INVALIDATE_THREAD, 0, '0);
      end
    join
    print_figure("bist_cycles", bist_cycles);
    if (bist_cycles > 20000) fail($sformatf("memory BIST took %0d clk cycles, the limit is 20000", bist_cycles));
    wait_quiet();
    wait_snoops();
    reload_and_expect_refetch("first access after BIST");

    // Started in mid-workload
    foreach (pages[page]) begin
      pool_request_t request;
      request.thread = 3'(segments[pages[page].segment].thread);
      request.ea = fresh_ea(page);
      request.req_type = chance(30) ? STORE : LOAD;
      u_requests.pool.push_back(request);
    end
    u_requests.stream = 1;
    u_requests.gap_pct = 20;
    u_l2.rc_ready_pct = 60;
    u_l2.own_snoop_pct = 50;
    u_snoops.stream = 1;
    u_snoops.gap_pct = 70;
    u_snoops.stream_addresses.push_back({pages[2].group, 7'b0});
    u_snoops.stream_addresses.push_back(outside_address());
    for (int page = 0; page < 4; page++) rewrite_page(page, 1, 2'b10, 0, 0);
    cycles(250);
    run_bist(0, ignored);
    cycles(200);
    u_requests.stream = 0;
    u_snoops.stream = 0;
    wait_quiet();
    wait_snoops();
    reload_and_expect_refetch("access after BIST in mid-workload");

    // Every macro must fail with the check bit, and a new start clears the flags
    run_bist(1, ignored);
    ahb_write(REG_BIST_CONTROL, 32'h0);
    ahb_expect(REG_BIST_CONTROL, 32'h0, "BIST_CONTROL cleared");
    reload_and_expect_refetch("access after the BIST check run");
    run_bist(0, ignored);
    reload_and_expect_refetch("access after a BIST run that follows the check run");
    bist_restarts_and_resets();
  endtask

  // RESET OF THE CLK DOMAIN ALONE
  task automatic pulse_clk_reset(int low_cycles);
    #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
    rst_n = 0;
    cycles(low_cycles);
    #(period_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
    rst_n = 1;
  endtask

  // Four reloads land, then every group is rewritten and snooped: the next
  // lookup of each page must read L2 again.
  task automatic snoop_each_and_refetch(int first, int count, string what);
    for (int page = first; page < first + count; page++) begin
      realtime start;
      rewrite_page(page);
      wait_snoops();
      start = $realtime;
      issue(page, LOAD);
      wait_quiet();
      expect_refetch(page, start, what);
    end
  endtask

  task automatic test_reset_clk();
    int reload_first;
    int dirty_first;
    int start_stores;
    realtime start;
    logic [31:0] value;
    watchdog_cycles = 30000;
    standard_setup(1, thread_count(4), 2, 4);
    warm_all();

    // Two pages in the TLB with C clear
    dirty_first = pages.size();
    for (int page = 0; page < 2; page++) void'(add_page(page, 2'b10, 0, 1, 0));
    issue(dirty_first, LOAD);
    issue(dirty_first + 1, LOAD);
    wait_quiet();

    // Four pages to reload
    reload_first = pages.size();
    for (int page = 0; page < 4; page++) void'(add_page(page % segments.size(), 2'b10, 0, 1, 1));

    // Two R/C stores unacknowledged
    start_stores = rc_stores.size();
    u_l2.ack_hold = 1;
    issue(dirty_first, STORE);
    issue(dirty_first + 1, STORE);
    for (int waited = 0; waited < 200 && rc_stores.size() < start_stores + 2; waited++) @(posedge clk);
    if (rc_stores.size() < start_stores + 2) fail("the two C stores were not sent");

    // Four reloads outstanding
    start = $realtime;
    u_l2.hold_data = 1;
    for (int page = reload_first; page < reload_first + 4; page++) issue(page, LOAD);
    for (int page = reload_first; page < reload_first + 4; page++) wait_reads(pages[page].group, start, 1);

    // Three snoops waiting for the acknowledgements
    snoop({pages[dirty_first].group, 7'b0}, 0, 0);
    snoop({pages[dirty_first].group, 7'b0}, 0, 0);
    snoop({pages[dirty_first + 1].group, 7'b0}, 0, 0);
    for (int waited = 0; waited < 50 && snoop_queue.size() != 0; waited++) @(posedge clk);
    cycles(20);
    if (u_snoops.outstanding != 3) fail($sformatf("%0d snoops outstanding before rst_n, expected 3", u_snoops.outstanding));
    if (u_l2.reads_pending() != 4) fail($sformatf("%0d reloads outstanding before rst_n, expected 4", u_l2.reads_pending()));

    // rst_n alone, and requests offered in the first cycle after it
    pulse_clk_reset(6);
    issue_raw(0, random64(), REAL);
    issue_raw(0, pages[0].ea, LOAD);
    issue_raw(1, random64(), REAL | STORE);
    u_l2.ack_hold = 0;
    u_l2.hold_data = 0;
    wait_ready(1500);
    wait_quiet();
    ahb_expect(REG_TABLE_BASE_LO, {table_cfg.base[31:18], 18'b0}, "TABLE_BASE_LO kept over rst_n");
    ahb_expect(REG_TABLE_SIZE, 32'(table_cfg.size), "TABLE_SIZE kept over rst_n");

    // DR-5 after rst_n: reloads, then a snoop of each group
    load_all_segments();
    start = $realtime;
    u_l2.hold_data = 1;
    for (int page = reload_first; page < reload_first + 4; page++) issue(page, LOAD);
    for (int page = reload_first; page < reload_first + 4; page++) wait_reads(pages[page].group, start, 1);
    u_l2.hold_data = 0;
    wait_quiet();
    snoop_each_and_refetch(reload_first, 4, "snoop after rst_n");

    // A second rst_n with a request waiting on the port through it
    u_requests.offer_in_reset = 1;
    issue_raw(0, random64(), REAL);
    cycles(1);
    fork
      pulse_clk_reset(8);
      begin
        cycles(2);
        issue_raw(0, random64(), REAL);
      end
    join
    wait_ready(1500);
    u_requests.offer_in_reset = 0;
    wait_quiet();
    load_all_segments();
    foreach (pages[page]) issue(page, LOAD);
    wait_quiet();
  endtask

  // RESET OF THE HCLK DOMAIN ALONE
  task automatic pulse_hclk_reset(int low_cycles);
    #(hclk_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
    hresetn = 0;
    repeat (low_cycles) @(posedge hclk);
    #(hclk_ns * (0.1 + 0.8 * random_range(0, 100) / 100.0));
    hresetn = 1;
  endtask

  task automatic start_background_traffic();
    foreach (pages[page]) begin
      pool_request_t request;
      request.thread = 3'(segments[pages[page].segment].thread);
      request.ea = fresh_ea(page);
      request.req_type = chance(30) ? STORE : LOAD;
      u_requests.pool.push_back(request);
    end
    u_requests.stream = 1;
    u_requests.gap_pct = 30;
    u_snoops.stream = 1;
    u_snoops.gap_pct = 60;
    u_snoops.stream_own_pct = 30;
    u_snoops.stream_addresses.push_back(outside_address());
    u_snoops.stream_addresses.push_back({pages[0].group, 7'b0});
  endtask

  task automatic stop_background_traffic();
    u_requests.stream = 0;
    u_requests.gap_pct = 0;
    u_requests.pool.delete();
    u_snoops.stream = 0;
    u_snoops.gap_pct = 0;
    u_snoops.stream_addresses.delete();
    wait_quiet();
  endtask

  // One AHB access offered at once, outside the master's own timing.
  task automatic first_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] data,
                              output bit error);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.size = 3'd2;
    op.wdata = wdata;
    op.unselected = 0;
    u_ahb.present_now(op);
    data = op.rdata;
    error = op.error;
  endtask

  task automatic test_reset_hclk();
    int held_before;
    int accepted_before;
    logic [31:0] data;
    bit error;
    logic [55:0] base;
    watchdog_cycles = 30000;
    standard_setup(1, thread_count(4), 2, 4);
    warm_all();
    for (int page = 0; page < 4; page++) void'(add_page(page % segments.size(), 2'b10, 0, 0, 0));
    start_background_traffic();
    cycles(100);

    // hresetn right after a partition write, AHB access in the first cycle after it
    ahb_write(REG_PARTITION, {24'b0, table_cfg.partition + 8'd1});
    accepted_before = u_scoreboard.accepted_count;
    pulse_hclk_reset(5);
    first_access(0, REG_ID, 0, data, error);
    if (error || data != ID_VALUE) fail($sformatf("first AHB access after hresetn: %h, error %b", data, error));
    held_before = u_scoreboard.held_accesses;

    // Accesses zero to four edges after hresetn, over the end of the synchronized reset
    for (int delay = 0; delay <= 4; delay++) begin
      pulse_hclk_reset(4);
      repeat (delay) @(posedge hclk);
      #(hclk_ns * 0.25);
      first_access(1, REG_PARTITION, 32'(8'h40 + delay), data, error);
      if (error) fail($sformatf("AHB write %0d edges after hresetn got ERROR", delay));
      ahb_expect(REG_PARTITION, 32'(8'h40 + delay), $sformatf("PARTITION written %0d edges after hresetn", delay));
      pulse_hclk_reset(4);
      repeat (delay) @(posedge hclk);
      #(hclk_ns * 0.25);
      first_access(0, REG_ID, 0, data, error);
      if (error || data != ID_VALUE)
        fail($sformatf("AHB read %0d edges after hresetn: %h, error %b", delay, data, error));
    end
    note($sformatf("%0d AHB accesses held over the end of hresetn", u_scoreboard.held_accesses - held_before));
    if (u_scoreboard.held_accesses == held_before) fail("no AHB access was held over the end of hresetn");
    ahb_expect(REG_TABLE_BASE_LO, 0, "TABLE_BASE_LO after hresetn");
    ahb_expect(REG_TABLE_BASE_HI, 0, "TABLE_BASE_HI after hresetn");
    ahb_expect(REG_TABLE_SIZE, 0, "TABLE_SIZE after hresetn");
    ahb_expect(REG_PARTITION, 0, "PARTITION after hresetn");
    ahb_expect(REG_CONFIG_STATUS, 0, "CONFIG_STATUS after hresetn");
    cycles(300);
    // The new partition makes every entry miss, so only a stall is an error here
    if (u_scoreboard.accepted_count < accepted_before + 20)
      fail($sformatf("traffic stalled by hresetn: %0d requests accepted", u_scoreboard.accepted_count - accepted_before));

    // Software writes the registers again
    configure(table_cfg.base, table_cfg.size, table_cfg.partition + 8'd2);
    cycles(200);

    // hresetn in the data phase of a table base write
    fork
      u_ahb.write(REG_TABLE_BASE_HI, 32'h00AB_CDEF, error);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(hclk_ns * 0.3);
        hresetn = 0;
        repeat (4) @(posedge hclk);
        #(hclk_ns * 0.45);
        hresetn = 1;
      end
    join
    ahb_expect(REG_TABLE_BASE_HI, 0, "TABLE_BASE_HI after a write cut by hresetn");
    cycles(200);
    configure(table_cfg.base, table_cfg.size, table_cfg.partition);
    cycles(100);
    stop_background_traffic();

    // rst_n ends while hresetn still holds the registers: no copy can be taken, so the unit
    // stays closed well past its own clearing
    #(period_ns * 0.3);
    rst_n = 0;
    hresetn = 0;
    cycles(8);
    rst_n = 1;
    for (int waited = 0; waited < 600; waited++) begin
      @(posedge clk);
      if (req_ready === 1'b1 || mgmt_ready === 1'b1 || snp_credit === 1'b1) begin
        fail($sformatf("unit ready %0d cycles after rst_n while hresetn was still low", waited));
        break;
      end
    end
    #(hclk_ns * 0.4);
    hresetn = 1;
    wait_ready(1500);

    // Both resets together, then the unit is brought up again
    #(period_ns * 0.3);
    rst_n = 0;
    hresetn = 0;
    cycles(8);
    hresetn = 1;
    cycles(2);
    rst_n = 1;
    wait_ready(1500);
    base = random_base(2);
    configure(base, 2, 8'h5A);
    clear_pages();
    foreach (segments[segment]) void'(add_page(segment, 2'b10, 0, 0, 0));
    load_all_segments();
    foreach (pages[page]) issue(page, STORE);
    wait_quiet();
  endtask

  // SNOOPS
  task automatic dr1_store_held(int segment);
    int page = add_page(segment, 2'b10, 0, 0, 0);
    realtime snoop_time;
    realtime credit_time;
    int store_index;
    u_l2.rc_hold = 1;
    issue(page, LOAD);
    wait_responses();
    wait_store_offer(pages[page].group);
    rewrite_page(page);
    snoop_time = $realtime;
    cycles(60);
    if (u_snoops.credits == 8) fail("DR-1: credit returned while an R/C store to the group was still queued");
    store_index = rc_stores.size();
    u_l2.ack_hold = 1;
    u_l2.rc_hold = 0;
    for (int waited = 0; waited < 100 && rc_stores.size() == store_index; waited++) @(posedge clk);
    if (rc_stores.size() == store_index || rc_stores[store_index].address[52:4] != pages[page].group)
      fail("DR-1: the queued R/C store was not sent after the snoop");
    cycles(40);
    if (u_snoops.credits == 8) fail("DR-1: credit returned before the R/C store was acknowledged");
    u_l2.ack_hold = 0;
    wait_snoops();
    credit_time = u_snoops.last_credit;
    if (rc_stores.size() > store_index && credit_time <= rc_stores[store_index].acked)
      fail($sformatf("DR-1: credit at %0t not after the acknowledgement at %0t", credit_time,
                     rc_stores[store_index].acked));
    cycles(30);
    if (stores_to(pages[page].group, credit_time) != 0) fail("DR-1: R/C store to the group after the credit");
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, snoop_time, "DR-1");
  endtask

  // Snoop at a fixed offset from the last beat of the reload.
  task automatic dr2_offset(int segment, int offset);
    int page = add_page(segment, 2'b10, 0, 1, 1);
    realtime start;
    realtime snoop_time;
    int release_edge = 6;
    int snoop_edge = release_edge + 3 + offset;
    u_l2.hold_data = 1;
    u_l2.in_order = 1;
    u_l2.latency_min = 0;
    u_l2.latency_max = 0;
    start = $realtime;
    issue(page, LOAD);
    wait_reads(pages[page].group, start, 1);
    for (int edge_number = 0; edge_number <= release_edge + 12; edge_number++) begin
      at_negedge();
      if (edge_number == release_edge) u_l2.hold_data = 0;
      if (edge_number == snoop_edge) begin
        rewrite_page(page);
        snoop_time = $realtime;
      end
    end
    wait_snoops();
    u_l2.in_order = 0;
    u_l2.latency_min = 4;
    u_l2.latency_max = 20;
    wait_quiet();
    if (offset <= 0) expect_new_contents(page, start, $sformatf("DR-2 lookup under a snoop at offset %0d", offset));
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, snoop_time, $sformatf("DR-2 snoop at offset %0d from the last beat", offset));
  endtask

  // Two pages in one TLB set whose groups share a filter vector; with
  // same_group both are in one group.
  task automatic dr3_pair(int thread, bit same_group);
    int first_segment = add_segment(thread, 20, 0, 0, 0, 0);
    int second_segment = add_segment(thread, 21, 0, 0, 0, 0);
    logic [27:0] page_number = 28'(random32());
    logic [63:0] first_ea;
    logic [63:0] second_ea;
    int first;
    int second;
    realtime start;
    if (same_group) segments[second_segment].entry.vsid = segments[first_segment].entry.vsid ^ 46'd1;
    else segments[second_segment].entry.vsid = segments[first_segment].entry.vsid ^ (46'd1 << 11) ^ (46'd1 << 43);
    load_segment(first_segment);
    load_segment(second_segment);
    first_ea = page_ea(first_segment, page_number);
    second_ea = page_ea(second_segment, same_group ? page_number ^ 28'd1 : page_number);
    first = add_page_at(first_segment, first_ea, 2'b10, 0, 1, 1, 0, 0);
    second = add_page_at(second_segment, second_ea, 2'b10, 0, 1, 1, 0, 0);
    if (first < 0 || second < 0) begin
      fail("DR-3: no free slot for the pair");
      return;
    end
    if (tlb_set(pages[first].vpn) != tlb_set(pages[second].vpn)
        || filter_vector(table_cfg, pages[first].group) != filter_vector(table_cfg, pages[second].group)
        || (pages[first].group == pages[second].group) != same_group)
      fail("DR-3: bench built the pair wrongly");

    // Both fills back to back
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    u_l2.hold_data = 1;
    u_l2.in_order = 1;
    u_l2.latency_min = 0;
    u_l2.latency_max = 0;
    start = $realtime;
    issue(first, LOAD);
    issue(second, LOAD);
    wait_reads(pages[first].group, start, 1);
    if (!same_group) wait_reads(pages[second].group, start, 1);
    cycles(20);
    at_negedge();
    u_l2.hold_data = 0;
    wait_quiet();
    u_l2.in_order = 0;
    u_l2.latency_min = 4;
    u_l2.latency_max = 20;

    // A snoop of each group; the lookups after the credits must miss
    if (same_group) begin
      pages[second].pte = make_pte(pages[second].vpn, 0, 2'b10, 0, 1, 1);
      memory.write_pte(pages[second].group, pages[second].slot, pages[second].pte);
      rewrite_page(first);
    end
    else begin
      rewrite_page(first);
      wait_snoops();
      rewrite_page(second);
    end
    wait_snoops();
    start = $realtime;
    issue(second, LOAD);
    wait_quiet();
    expect_refetch(second, start, "DR-3 second page");
    start = $realtime;
    issue(first, LOAD);
    wait_quiet();
    expect_refetch(first, start, "DR-3 first page");
  endtask

  task automatic dr8_table_switch(int segment);
    int page = add_page(segment, 2'b10, 0, 1, 1);
    table_config_t first_table = table_cfg;
    realtime start;
    issue(page, LOAD);
    wait_quiet();
    configure(random_base(table_cfg.size), table_cfg.size, table_cfg.partition);
    issue(page, LOAD);
    wait_quiet();
    pages[page].pte = make_pte(pages[page].vpn, 0, 2'b10, 0, 1, 1);
    memory.write_pte(pages[page].group, pages[page].slot, pages[page].pte);
    snoop({pages[page].group, 7'b0}, 0, 1);
    wait_snoops();
    configure(first_table.base, first_table.size, first_table.partition);
    start = $realtime;
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, start, "DR-8 after switching back to the first table");
  endtask

  task automatic snoops_without_effect(int segment);
    int page = add_page(segment, 2'b10, 0, 1, 1);
    realtime start;
    logic [55:0] base = aligned_base(table_cfg);
    logic [55:0] span = 56'd1 << (18 + table_size(table_cfg));
    isolated_hit(page, LOAD);

    start = $realtime;
    snoop({pages[page].group, 7'b0}, 1, 1);
    wait_snoops();
    issue(page, LOAD);
    wait_quiet();
    expect_no_read(page, start, "own snoop");

    start = $realtime;
    snoop(base + span, 0, 0);
    if (base != 0) snoop(base - 56'd128, 0, 0);
    snoop(base + span + {pages[page].group[10:0], 7'b0}, 0, 1);
    wait_snoops();
    issue(page, LOAD);
    wait_quiet();
    expect_no_read(page, start, "snoop outside the table");

    // A foreign snoop inside the table removes the entry even without a change
    start = $realtime;
    snoop({pages[page].group, 7'b0}, 0, 0);
    snoop({pages[page].group, 7'b0}, 0, 1);
    wait_snoops();
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, start, "foreign snoop of the group");
  endtask

  // Segment of the same thread whose VSID differs from another's in the given bits.
  function automatic int sibling_segment(int segment, int index, logic [45:0] vsid_flip);
    int sibling = add_segment(segments[segment].thread, index, 0, 0, 0, 0);
    segments[sibling].entry.vsid = segments[segment].entry.vsid ^ vsid_flip;
    return sibling;
  endfunction

  // Every translation returned for the page to a request accepted after a time
  // must come from the PTE as it is now.
  task automatic expect_current_after(int page, realtime since, string what);
    foreach (u_scoreboard.responses[index]) begin
      if (u_scoreboard.responses[index].request.ea[63:12] != pages[page].ea[63:12]) continue;
      if (u_scoreboard.responses[index].request.accepted <= since) continue;
      if (u_scoreboard.responses[index].outcome.fault == FAULT_NONE
          && u_scoreboard.responses[index].outcome.ra[55:12] != pages[page].pte[107:64])
        fail($sformatf("%s: request accepted at %0t got the removed RA %h", what,
                       u_scoreboard.responses[index].request.accepted, u_scoreboard.responses[index].outcome.ra));
    end
  endtask

  task automatic l2_in_order(bit on);
    u_l2.in_order = on;
    u_l2.latency_min = on ? 0 : 4;
    u_l2.latency_max = on ? 0 : 20;
  endtask

  // MC-10: X1 and Y1 share one filter bit. The walk of a snoop to X runs while
  // Y1 fills, and must leave the bit set, so that a snoop to Y still removes Y1.
  task automatic mc10_walk_under_fill(int segment, int offset, bit neighbour_set);
    int x_segment = sibling_segment(segment, 22, 46'(random64()));
    int y_segment = sibling_segment(x_segment, 23, (46'd1 << 11) ^ (46'd1 << 43) ^ (neighbour_set ? 46'd1 << 40 : 46'd0));
    logic [27:0] page_number = 28'(random32());
    int x_page;
    int y_page;
    int release_edge = 6;
    int snoop_edge = release_edge + 3 + offset;
    realtime start;
    string what = $sformatf("MC-10 with the snoop of X %0d cycles from the last beat of Y1", offset);
    load_segment(x_segment);
    load_segment(y_segment);
    x_page = add_page_at(x_segment, page_ea(x_segment, page_number), 2'b10, 0, 1, 1, 0, 0);
    y_page = add_page_at(y_segment, page_ea(y_segment, page_number), 2'b10, 0, 1, 1, 0, 0);
    if (x_page < 0 || y_page < 0) begin
      fail("MC-10: no free slot for the pair");
      return;
    end
    if (tlb_set(pages[x_page].vpn) / 4 != tlb_set(pages[y_page].vpn) / 4
        || (tlb_set(pages[x_page].vpn) != tlb_set(pages[y_page].vpn)) != neighbour_set
        || filter_vector(table_cfg, pages[x_page].group) != filter_vector(table_cfg, pages[y_page].group)
        || pages[x_page].group == pages[y_page].group)
      fail("MC-10: bench built the pair wrongly");

    // X1 in the TLB, then Y1 fills while the walk for X runs
    issue(x_page, LOAD);
    wait_quiet();
    u_l2.hold_data = 1;
    l2_in_order(1);
    start = $realtime;
    issue(y_page, LOAD);
    wait_reads(pages[y_page].group, start, 1);
    for (int edge_number = 0; edge_number <= release_edge + 20; edge_number++) begin
      at_negedge();
      if (edge_number == release_edge) u_l2.hold_data = 0;
      if (edge_number == snoop_edge) rewrite_page(x_page);
    end
    wait_snoops();
    l2_in_order(0);
    wait_quiet();

    // A snoop of Y must remove Y1
    rewrite_page(y_page);
    wait_snoops();
    start = $realtime;
    issue(y_page, LOAD);
    wait_quiet();
    expect_refetch(y_page, start, what);
  endtask

  // DR-15, second gap: the fill has set the valid bit but lookups still wait
  // for replays from the engine. Lookups accepted after the credit must get
  // the new contents.
  task automatic dr15_snoop_during_replays(int segment, int offset);
    int page = add_page(segment, 2'b10, 0, 1, 1);
    int other = add_page(segment, 2'b10, 0, 1, 1);
    int release_edge = 6;
    int snoop_edge = release_edge + 3 + offset;
    realtime start;
    realtime snoop_time;
    string what = $sformatf("DR-15 snoop %0d cycles after the last beat, during replays", offset);
    u_l2.hold_data = 1;
    l2_in_order(1);
    start = $realtime;
    repeat (6) issue(page, LOAD);
    issue(other, LOAD);
    wait_reads(pages[page].group, start, 1);
    wait_reads(pages[other].group, start, 1);
    for (int edge_number = 0; edge_number <= release_edge + 30; edge_number++) begin
      at_negedge();
      if (edge_number == release_edge) u_l2.hold_data = 0;
      if (edge_number == snoop_edge) begin
        rewrite_page(page);
        snoop_time = $realtime;
      end
      if (edge_number > snoop_edge && edge_number <= snoop_edge + 20) issue(page, LOAD);
    end
    wait_snoops();
    l2_in_order(0);
    wait_quiet();
    expect_current_after(page, u_snoops.last_credit, what);
    expect_refetch(page, snoop_time, what);
  endtask

  task automatic test_snoop();
    watchdog_cycles = 40000;
    standard_setup(1, thread_count(4), 1, 2);
    warm_all();
    dr1_store_held(0);
    for (int offset = -4; offset <= 10; offset++) dr2_offset(offset % 2 == 0 ? 0 : 1, offset);
    dr3_pair(0, 1);
    dr3_pair(1, 0);
    snoops_without_effect(2 % segments.size());
    dr8_table_switch(0);
    for (int offset = -10; offset <= 4; offset++) mc10_walk_under_fill(0, offset, offset % 2 != 0);
    for (int offset = 0; offset <= 12; offset++) dr15_snoop_during_replays(offset % 2, offset);
  endtask

  // RELOADS
  // A reload waits for the R/C store to its group (MC-5)
  task automatic rc_store_holds_reload();
    int first_segment = add_segment(0, 12, 0, 0, 0, 0);
    int second_segment = add_segment(0, 13, 0, 0, 0, 0);
    logic [27:0] page_number = 28'(random32());
    int dirty;
    int other;
    realtime start;
    segments[second_segment].entry.vsid = segments[first_segment].entry.vsid ^ 46'd1;
    load_segment(first_segment);
    load_segment(second_segment);
    dirty = add_page_at(first_segment, page_ea(first_segment, page_number), 2'b10, 0, 1, 0, 0, 0);
    other = add_page_at(second_segment, page_ea(second_segment, page_number ^ 28'd1), 2'b10, 0, 1, 1, 0, 0);
    issue(dirty, LOAD);
    wait_quiet();
    u_l2.rc_hold = 1;
    issue(dirty, STORE);
    wait_store_offer(pages[dirty].group);
    start = $realtime;
    issue(other, LOAD);
    cycles(60);
    if (reads_of(pages[other].group, start) != 0) fail("L2 read of a group whose R/C store is still queued");
    u_l2.ack_hold = 1;
    u_l2.rc_hold = 0;
    cycles(40);
    if (reads_of(pages[other].group, start) != 0) fail("L2 read of a group whose R/C store is unacknowledged");
    u_l2.ack_hold = 0;
    wait_quiet();
    wait_reads(pages[other].group, start, 1);
  endtask

  // Reloads whose data lands during the clearing of TLB invalidate all (DR-5, MC-8)
  task automatic invalidate_all_with_landing_reloads();
    int batch[$];
    realtime start;
    for (int number = 0; number < 4; number++) batch.push_back(add_page(number % segments.size(), 2'b10, 0, 1, 1));
    u_l2.hold_data = 1;
    start = $realtime;
    foreach (batch[index]) issue(batch[index], LOAD);
    foreach (batch[index]) wait_reads(pages[batch[index]].group, start, 1);
    pages[batch[0]].pte = make_pte(pages[batch[0]].vpn, 0, 2'b10, 0, 1, 1);
    memory.write_pte(pages[batch[0]].group, pages[batch[0]].slot, pages[batch[0]].pte);
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    foreach (batch[index]) issue(batch[index], LOAD);
    cycles(40);
    u_l2.hold_data = 0;
    foreach (pages[other]) if (other < 6) issue(other, LOAD);
    wait_quiet();
    foreach (batch[index]) snoop_each_and_refetch(batch[index], 1, "snoop after TLB invalidate all");
  endtask

  // Page of a segment in a given TLB set. The segment's own bytes of the set hash are
  // cancelled by EA[19:12], and EA[27:20] numbers the page within the set.
  function automatic int page_in_set(int segment, int set, int number, bit referenced, bit changed);
    logic [7:0] offset = tlb_set(make_vpn(segments[segment].entry, page_ea(segment, {12'h0, 8'(number), 8'h00})));
    return add_page_at(segment, page_ea(segment, {12'h0, 8'(number), 8'(set) ^ offset}), 2'b10, 0, referenced, changed, 0,
                       0);
  endfunction

  function automatic int reads_since(realtime since);
    int count = 0;
    foreach (l2_reads[index]) if (l2_reads[index].taken >= since) count++;
    return count;
  endfunction

  function automatic int stores_since(realtime since);
    int count = 0;
    foreach (rc_stores[index]) if (rc_stores[index].taken >= since) count++;
    return count;
  endfunction

  // Every page of the list got exactly one R/C store since the time, with the given byte enables.
  function automatic void expect_one_store_each(int list[$], realtime since, logic [7:0] strobes, string what);
    int count[logic [52:0]];
    int bad = 0;
    foreach (rc_stores[index]) begin
      if (rc_stores[index].taken < since) continue;
      if (rc_stores[index].strobes != strobes) bad++;
      if (!count.exists(rc_stores[index].address)) count[rc_stores[index].address] = 0;
      count[rc_stores[index].address]++;
    end
    if (bad != 0) fail($sformatf("%s: %0d R/C stores with byte enables other than %b", what, bad, strobes));
    foreach (list[index]) begin
      logic [52:0] address = rc_address(pages[list[index]].group, pages[list[index]].slot);
      int seen = count.exists(address) ? count[address] : 0;
      if (seen != 1) fail($sformatf("%s: %0d R/C stores to the PTE of page %0d (set %h), expected one", what, seen,
                                    list[index], tlb_set(pages[list[index]].vpn)));
    end
    if (stores_since(since) != list.size())
      fail($sformatf("%s: %0d R/C stores for %0d pages", what, stores_since(since), list.size()));
  endfunction

  // Every page of the list hits: no L2 read and no R/C store since the time.
  function automatic void expect_all_hit(int list[$], realtime since, string what);
    foreach (list[index]) begin
      if (reads_of(pages[list[index]].group, since) != 0)
        fail($sformatf("%s: page %0d (set %h) was read from L2, its entry was lost", what, list[index],
                       tlb_set(pages[list[index]].vpn)));
    end
    if (reads_since(since) != 0) fail($sformatf("%s: %0d L2 reads", what, reads_since(since)));
    if (stores_since(since) != 0) fail($sformatf("%s: %0d R/C stores for entries whose R and C were set", what,
                                                 stores_since(since)));
  endfunction

  task automatic issue_all(int list[$], logic [4:0] req_type);
    foreach (list[index]) issue(list[index], req_type);
    wait_quiet(40000);
  endtask

  // Every way of every set is filled, hit, replaced, marked referenced and changed, and
  // removed by a snoop. Fills of an empty set take its four ways, and four more fills replace
  // all four by the round-robin pointer, whatever it held before. Pages go in way order, so
  // that two fills of one set are never in the pipeline together and neighbours in the
  // pipeline share a way. The four ways take a segment each, with VSIDs that differ in pairs
  // of bits that cancel in the set hash and lie above the group index, so that the four pages
  // of a set share one group and one snoop removes them all.
  task automatic every_tlb_entry();
    int way_segment[4];
    int older[$];
    int newer[$];
    realtime start;
    way_segment[0] = add_segment(0, 20, 0, 0, 0, 0);
    way_segment[1] = sibling_segment(way_segment[0], 21, (46'd1 << 16) | (46'd1 << 24));
    way_segment[2] = sibling_segment(way_segment[0], 22, (46'd1 << 17) | (46'd1 << 25));
    way_segment[3] = sibling_segment(way_segment[0], 23, (46'd3 << 16) | (46'd3 << 24));
    foreach (way_segment[way]) load_segment(way_segment[way]);
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 256; set++) begin
        older.push_back(page_in_set(way_segment[way], set, 0, 0, 1));
        newer.push_back(page_in_set(way_segment[way], set, 1, 1, 0));
      end
    end
    foreach (older[index]) begin
      if (older[index] < 0 || newer[index] < 0 || tlb_set(pages[older[index]].vpn) != index % 256
          || tlb_set(pages[newer[index]].vpn) != index % 256
          || pages[newer[index]].group != pages[newer[index % 256]].group) begin
        fail("every TLB entry: bench built the pages wrongly");
        return;
      end
    end
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    u_l2.latency_min = 1;
    u_l2.latency_max = 3;
    u_l2.beat_gap_max = 0;

    // Four fills into each empty set; each replay sets R
    start = $realtime;
    issue_all(older, LOAD);
    expect_one_store_each(older, start, 8'h80, "fills of empty sets");
    start = $realtime;
    issue_all(older, LOAD);
    expect_all_hit(older, start, "four pages in each set");

    // Four more fills into each full set replace all four ways
    start = $realtime;
    issue_all(newer, LOAD);
    if (stores_since(start) != 0) fail("replacing fills: R/C store for pages with R set");
    start = $realtime;
    issue_all(newer, LOAD);
    expect_all_hit(newer, start, "four replacing pages in each set");

    // C of every entry
    start = $realtime;
    issue_all(newer, STORE);
    expect_one_store_each(newer, start, 8'h40, "first store to each entry");
    start = $realtime;
    issue_all(newer, STORE);
    expect_all_hit(newer, start, "second store to each entry");

    // A snoop of each group removes the four entries of its set
    foreach (newer[index]) rewrite_page(newer[index], 0, 2'b10, 1, 1);
    for (int set = 0; set < 256; set++) snoop({pages[newer[set]].group, 7'b0}, 0, 0);
    wait_snoops(40000);
    start = $realtime;
    issue_all(newer, LOAD);
    foreach (newer[index]) expect_refetch(newer[index], start, "lookup after a snoop of each entry's group");

    // Two rounds of four more fills of each full set, each round issued in its own random
    // order, must again replace all four ways. In way order a pointer that took its value from
    // other sets' victims would still step through the four ways, because the neighbouring fills
    // do, and one random order leaves such a pointer a small chance to do the same. Left out of
    // the four-thread level for the reason given in the management test.
    if (THREADS > 4) begin
      for (int round = 0; round < 2; round++) begin
        int shuffled[$];
        for (int way = 0; way < 4; way++) begin
          for (int set = 0; set < 256; set++) shuffled.push_back(page_in_set(way_segment[way], set, 2 + round, 1, 1));
        end
        foreach (shuffled[index]) begin
          if (shuffled[index] < 0 || tlb_set(pages[shuffled[index]].vpn) != index % 256) begin
            fail("every TLB entry: bench built the shuffled pages wrongly");
            return;
          end
        end
        for (int index = shuffled.size() - 1; index > 0; index--) begin
          int other = random_range(0, index);
          int page = shuffled[index];
          shuffled[index] = shuffled[other];
          shuffled[other] = page;
        end
        issue_all(shuffled, LOAD);
        start = $realtime;
        issue_all(shuffled, LOAD);
        expect_all_hit(shuffled, start, $sformatf("four fills of each set in random order %0d", round));
      end
    end
    u_l2.latency_min = 4;
    u_l2.latency_max = 20;
    u_l2.beat_gap_max = 3;
  endtask

  // Waits until the request agent has handed every queued request to the unit.
  task automatic wait_accepted(int limit = 2000);
    int waited = 0;
    while (u_requests.queue.size() != 0 || req_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("queued requests not accepted");
        return;
      end
    end
  endtask

  // New page of the segment whose hash has the given bit 12, so that its group is the same
  // at 2^12 and 2^13 groups (clear) or differs (set).
  function automatic int page_by_hash_bit(int segment, bit high, bit referenced, bit changed);
    for (int attempt = 0; attempt < 200; attempt++) begin
      logic [63:0] ea = page_ea(segment, 28'(random32()));
      logic [61:0] vpn = make_vpn(segments[segment].entry, ea);
      int page;
      if (group_hash(vpn, 0)[12] != high || vpn_in_use(vpn)) continue;
      page = add_page_at(segment, ea, 2'b10, 0, referenced, changed, 0, 0);
      if (page >= 0) return page;
    end
    return -1;
  endfunction

  // The table changes between 2^12 and 2^13 groups while a reload waits to answer behind a
  // full R/C queue, so it refetches. Its page has bit 12 of its hash set and a PTE in both its
  // groups with different RPNs, so a request accepted once the copy has landed, which joins
  // the refetch, must get the RPN of the new size. In round k the reload runs on engine k,
  // while the engines below hold reads whose beats are kept back.
  task automatic reload_across_resize();
    table_config_t original = table_cfg;
    table_config_t other;
    int segment;
    configure(random_base(2), 1, table_cfg.partition);
    segment = add_segment(0, 24, 0, 0, 0, 0);
    load_segment(segment);
    for (int round = 0; round < 4; round++) begin
      int clean[$];
      int busy[$];
      int page;
      logic [48:0] group;
      int slot;
      realtime start;
      other = table_cfg;
      other.size = table_cfg.size == 1 ? 2 : 1;
      page = page_by_hash_bit(segment, 1, 1, 1);
      group = group_address(other, group_hash(pages[page].vpn, 0));
      slot = free_slot(group);
      if (page < 0 || slot < 0) begin
        fail("reload across a table change: bench found no page");
        return;
      end
      if (!slots_used.exists(group)) slots_used[group] = 0;
      slots_used[group][slot] = 1;
      memory.write_pte(group, slot, make_pte(pages[page].vpn, 0, 2'b10, 0, 1, 1));
      for (int number = 0; number < round; number++) busy.push_back(page_by_hash_bit(segment, 0, 1, 1));
      for (int number = 0; number < 8; number++) clean.push_back(page_by_hash_bit(segment, 0, 1, 0));
      foreach (clean[index]) issue(clean[index], LOAD);
      wait_quiet();

      // Engines below this round's hold their reads, then eight stores fill the R/C queue
      start = $realtime;
      foreach (busy[index]) u_l2.held_groups[pages[busy[index]].group] = 1;
      foreach (busy[index]) issue(busy[index], LOAD);
      u_l2.held_groups[pages[page].group] = 1;
      issue(page, LOAD);
      foreach (busy[index]) wait_reads(pages[busy[index]].group, start, 1);
      wait_reads(pages[page].group, start, 1);
      u_l2.rc_hold = 1;
      foreach (clean[index]) issue(clean[index], STORE);
      wait_accepted();

      // The reload lands and waits to answer
      u_l2.held_groups.delete(pages[page].group);
      cycles(60);
      u_l2.hold_data = 1;

      // The table changes, and a new request joins the refetch
      ahb_write(REG_TABLE_SIZE, 32'(other.size));
      wait_settled();
      table_cfg = other;
      u_l2.rc_hold = 0;
      issue(page, LOAD);
      wait_accepted();
      cycles(40);
      u_l2.held_groups.delete();
      u_l2.hold_data = 0;
      wait_quiet();
    end
    configure(original.base, original.size, original.partition);
  endtask

  task automatic test_reload();
    int fault_page;
    int error_page;
    int batch[$];
    int page;
    realtime start;
    logic [48:0] secondary_group;
    watchdog_cycles = 100000;
    standard_setup(1, thread_count(5), THREADS < 5 ? 2 : 1, 2);
    warm_all();

    // DR-4: five misses to distinct groups, from every thread up to five, behind an L2 that takes
    // nothing for 200 cycles
    for (int number = 0; number < 5; number++) begin
      int per_thread = THREADS < 5 ? 2 : 1;
      int segment = (number % thread_count(5)) * per_thread + number / thread_count(5);
      int page;
      bit distinct;
      do begin
        page = (number == 3) ? add_unmapped_page(segment) : add_page(segment, 2'b10, 0, 0, 0);
        distinct = 1;
        foreach (batch[index]) begin
          if (pages[batch[index]].group == pages[page].group
              || filter_vector(table_cfg, pages[batch[index]].group) == filter_vector(table_cfg, pages[page].group))
            distinct = 0;
        end
      end while (!distinct);
      batch.push_back(page);
    end
    fault_page = batch[3];
    error_page = batch[4];
    u_l2.error_group[pages[error_page].group] = 1;
    secondary_group = group_address(table_cfg, group_hash(pages[error_page].vpn, 1));
    u_l2.hold_requests = 1;
    start = $realtime;
    foreach (batch[index]) issue(batch[index], index % 2 == 0 ? LOAD : STORE);
    foreach (pages[other]) if (other < 4) issue(other, LOAD);
    cycles(200);
    u_l2.hold_requests = 0;
    wait_quiet();
    if (reads_of(secondary_group, start) != 0) fail("read of the secondary group after l2_rsp_err");
    wait_reads(pages[fault_page].group, start, 1);
    wait_reads(group_address(table_cfg, group_hash(pages[fault_page].vpn, 1)), start, 1);

    // Faults are not installed
    start = $realtime;
    issue(fault_page, LOAD);
    issue(error_page, LOAD);
    wait_quiet();
    expect_refetch(fault_page, start, "page fault not installed");
    expect_refetch(error_page, start, "machine check not installed");

    // Secondary hash, PTEs that must not match, lowest slot
    page = add_page(0, 2'b10, 0, 0, 0, 1);
    start = $realtime;
    issue(page, FETCH);
    wait_quiet();
    wait_reads(group_address(table_cfg, group_hash(pages[page].vpn, 0)), start, 1);
    wait_reads(pages[page].group, start, 1);
    for (int variant = 0; variant < 4; variant++) begin
      page = add_page(variant % segments.size(), 2'b10, 0, 1, 1);
      case (variant)
        0: pages[page].pte[1] = 1'b1;
        1: pages[page].pte[0] = 1'b0;
        2: begin
          int bit_number = 13 + random_range(0, 50);
          pages[page].pte[bit_number] = !pages[page].pte[bit_number];
        end
        default: begin
          int other = free_slot(pages[page].group);
          logic [127:0] pte = make_pte(pages[page].vpn, 0, 2'b01, 0, 1, 1);
          if (other >= 0) begin
            slots_used[pages[page].group][other] = 1;
            memory.write_pte(pages[page].group, other, pte);
          end
        end
      endcase
      memory.write_pte(pages[page].group, pages[page].slot, pages[page].pte);
      issue(page, LOAD);
      issue(page, STORE | PROBLEM);
      wait_quiet();
    end
    page = add_page(1 % segments.size(), 2'b10, 0, 0, 0, 1);
    u_l2.error_group[pages[page].group] = 1;
    issue(page, LOAD);
    wait_quiet();

    // Misses to one page share one reload
    page = add_page(0, 2'b10, 0, 0, 0);
    u_l2.hold_requests = 1;
    start = $realtime;
    issue(page, LOAD);
    issue(page, STORE);
    issue(page, LOAD | PROBLEM);
    issue(page, FETCH);
    issue(page, NO_RC);
    cycles(60);
    u_l2.hold_requests = 0;
    wait_quiet();
    if (reads_of(pages[page].group, start) != 1)
      fail($sformatf("misses to one page made %0d reads", reads_of(pages[page].group, start)));

    rc_store_holds_reload();

    invalidate_all_with_landing_reloads();
    every_tlb_entry();
    fills_in_quick_succession();
    reload_across_resize();
  endtask

  // MANAGEMENT, PROTECTION, REGISTERS
  task automatic protection_matrix();
    int segment = add_segment(0, 30, 0, 0, 1, 0);
    int no_execute_segment = add_segment(0, 31, 1, 1, 0, 1);
    load_segment(segment);
    load_segment(no_execute_segment);
    for (int pp = 0; pp < 4; pp++) begin
      for (int no_execute = 0; no_execute < 2; no_execute++) begin
        int page = add_page(segment, 2'(pp), no_execute, 1, 1);
        int other = add_page(no_execute_segment, 2'(pp), no_execute, 1, 1);
        logic [4:0] kinds[8] = '{LOAD, STORE, FETCH, LOAD | PROBLEM, STORE | PROBLEM, FETCH | PROBLEM, STORE | FETCH,
                                 STORE | FETCH | PROBLEM};
        foreach (kinds[kind]) begin
          issue(page, kinds[kind]);
          issue(other, kinds[kind]);
        end
      end
    end
    wait_quiet();

    // Page fault ahead of no-execute, machine check ahead of no-execute and protection
    begin
      int unmapped = add_unmapped_page(no_execute_segment);
      int failing = add_page(no_execute_segment, 2'b00, 1, 0, 0);
      realtime start;
      outcome_t outcome;
      issue(unmapped, FETCH);
      issue(unmapped, STORE | FETCH | PROBLEM);
      wait_quiet();
      start = $realtime;
      u_l2.error_group[pages[failing].group] = 1;
      issue(failing, STORE | FETCH | PROBLEM);
      wait_quiet();
      if (!u_scoreboard.last_response(pages[failing].ea[63:12], start, outcome) || outcome.fault != FAULT_MACHINE_CHECK)
        fail($sformatf("fetch in a no-execute segment with l2_rsp_err: fault %0d, expected a machine check", outcome.fault));
    end
  endtask

  // Fetches from a no-execute segment fill the miss queue behind held reloads. Each one must
  // get the no-execute fault, whatever passed the pipeline while it waited.
  task automatic no_execute_misses();
    int segment = add_segment(0, 26, 0, 0, 0, 1);
    int batch[$];
    load_segment(segment);
    for (int round = 0; round < 2; round++) begin
      batch.delete();
      for (int number = 0; number < 4; number++) batch.push_back(add_page(segment, 2'b10, 0, 1, 1));
      u_l2.hold_data = 1;
      repeat (2) foreach (batch[index]) issue(batch[index], round == 0 ? FETCH : FETCH | PROBLEM);
      cycles(60);
      u_l2.hold_data = 0;
      wait_quiet();
    end
  endtask

  // Every SLB entry of every thread is written in turn and then looked up, so that a write
  // that reached another entry shows. The entries are written once upwards and once downwards,
  // then every odd entry is invalidated and all are looked up again.
  task automatic every_slb_entry();
    for (int pass = 0; pass < 2; pass++) begin
      int first = segments.size();
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int step = 0; step < 32; step++) begin
          int index = pass == 0 ? step : 31 - step;
          void'(add_segment(thread, index, index % 4 == 3, 0, chance(50), 0));
        end
      end
      for (int segment = first; segment < segments.size(); segment++) load_segment(segment);
      clear_pages();
      for (int segment = first; segment < segments.size(); segment++) void'(add_page(segment, 2'b10, 0, 1, 1));
      foreach (pages[page]) issue(page, LOAD);
      wait_quiet(20000);
    end
    foreach (pages[page]) begin
      segment_t segment = segments[pages[page].segment];
      if (segment.index % 2 == 1) mgmt(OP_SLB_INVALIDATE, 3'(segment.thread), 128'(segment.index));
    end
    foreach (pages[page]) issue(page, LOAD);
    wait_quiet(20000);
  endtask

  // Every thread's SLB is invalidated in turn, upwards, and all pages are looked up after each
  // one, so an invalidation that reached another thread or missed its own shows.
  task automatic every_thread_invalidate();
    for (int thread = 0; thread < THREADS; thread++) begin
      int live = 0;
      foreach (pages[page]) begin
        segment_t segment = segments[pages[page].segment];
        if (segment.thread == thread && segment.index % 2 == 0) live++;
      end
      if (live == 0) fail($sformatf("no page of a valid SLB entry of thread %0d before its invalidation", thread));
      mgmt(OP_SLB_INVALIDATE_THREAD, 3'(thread), '0);
      foreach (pages[page]) issue(page, LOAD);
      wait_quiet(20000);
    end
  endtask

  // Every SLB entry of every thread holds each ESID, VSID and flag bit at both values over three
  // passes: random fields in 256 MB segments, their complement, then 1 TB segments. Each entry
  // gets one page with PP 01, whose privileged store, problem-state store and fetch give the
  // entry's Ks, Kp and N.
  task automatic every_slb_field();
    slb_entry_t previous[8][32];
    for (int pass = 0; pass < 3; pass++) begin
      int first = segments.size();
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int index = 0; index < 32; index++) begin
          int segment = add_segment(thread, index, pass == 2, chance(50), chance(50), chance(50));
          if (pass == 1) begin
            slb_entry_t entry = previous[thread][index];
            segments[segment].entry.esid = ~entry.esid;
            segments[segment].entry.vsid = ~entry.vsid;
            segments[segment].entry.key_priv = ~entry.key_priv;
            segments[segment].entry.key_problem = ~entry.key_problem;
            segments[segment].entry.no_execute = ~entry.no_execute;
          end
          previous[thread][index] = segments[segment].entry;
        end
      end
      for (int segment = first; segment < segments.size(); segment++) load_segment(segment);
      clear_pages();
      for (int segment = first; segment < segments.size(); segment++) begin
        if (add_page(segment, 2'b01, 0, 1, 1) < 0) fail($sformatf("no page placed for SLB entry %0d of thread %0d",
                                                               segments[segment].index, segments[segment].thread));
      end
      foreach (pages[page]) begin
        issue(page, STORE);
        issue(page, STORE | PROBLEM);
        issue(page, FETCH);
      end
      wait_quiet(20000);
    end
  endtask

  task automatic test_mgmt();
    int page;
    int segment;
    int low_segment;
    int high_segment;
    realtime start;
    logic [31:0] data;
    bit error;
    ahb_op_t ops[$];
    ahb_op_t op;
    watchdog_cycles = 40000;
    standard_setup(0, thread_count(3), 2, 3);
    warm_all();
    isolated_hit(0, LOAD);
    isolated_hit(1, STORE);

    // SLB invalidate entry and thread
    mgmt(OP_SLB_INVALIDATE, 3'(segments[0].thread), 128'(segments[0].index));
    foreach (pages[other]) issue(other, LOAD);
    wait_quiet();
    load_segment(0);
    mgmt(OP_SLB_INVALIDATE_THREAD, 1, '0);
    foreach (pages[other]) issue(other, LOAD);
    wait_quiet();
    load_all_segments();

    // Entry written with V clear
    begin
      slb_entry_t entry = segments[1].entry;
      entry.valid = 0;
      mgmt(OP_SLB_WRITE, 3'(segments[1].thread), mgmt_from_slb(entry, segments[1].index));
      foreach (pages[other]) if (pages[other].segment == 1) issue(other, LOAD);
      wait_quiet();
      load_segment(1);
    end

    // Lookups racing writes of the same entry: acceptance order decides
    segment = add_segment(0, segments[0].index, segments[0].entry.terabyte, 0, 0, 0);
    segments[segment].entry.esid = segments[0].entry.esid;
    page = add_page_at(segment, pages[0].ea, 2'b10, 0, 1, 1, 0, 0);
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          repeat (8) issue(0, LOAD);
        end
        begin
          cycles(round);
          load_segment(round % 2 == 0 ? segment : 0);
          mgmt(OP_SLB_INVALIDATE, 3'(segments[0].thread), 128'(segments[0].index));
          load_segment(round % 2 == 0 ? 0 : segment);
        end
      join
      repeat (4) issue(0, LOAD);
      wait_quiet();
    end
    load_segment(0);

    // Lowest-numbered matching entry wins
    low_segment = add_segment(1 % thread_count(3), 3, 0, 0, 0, 0);
    high_segment = add_segment(1 % thread_count(3), 9, 0, 0, 0, 0);
    segments[high_segment].entry.esid = segments[low_segment].entry.esid;
    load_segment(high_segment);
    load_segment(low_segment);
    page = add_page(low_segment, 2'b10, 0, 1, 1);
    void'(add_page_at(high_segment, pages[page].ea, 2'b10, 0, 1, 1, 0, 0));
    issue(page, LOAD);
    wait_quiet();
    mgmt(OP_SLB_INVALIDATE, 3'(segments[low_segment].thread), 128'(3));
    issue(page, LOAD);
    wait_quiet();

    // A 256 MB entry must not match on the upper ESID bits alone
    page = 0;
    for (int other = 0; other < pages.size(); other++) if (!segments[pages[other].segment].entry.terabyte) page = other;
    issue_raw(segments[pages[page].segment].thread, pages[page].ea ^ (64'd1 << (28 + random_range(0, 11))), LOAD);
    wait_quiet();

    // Threads without an SLB
    if (THREADS < 8) begin
      segment = add_segment(THREADS, 0, 0, 0, 0, 0);
      load_segment(segment);
      issue_raw(THREADS, page_ea(segment, 28'(random32())), LOAD);
      mgmt(OP_SLB_INVALIDATE_THREAD, 3'(THREADS), '0);
      wait_quiet();
    end

    // Protection, no-execute, no R/C update, real mode
    protection_matrix();
    no_execute_misses();
    page = add_page(0, 2'b10, 0, 0, 0);
    start = $realtime;
    issue(page, LOAD | NO_RC);
    issue(page, STORE | NO_RC);
    issue(page, FETCH | NO_RC | PROBLEM);
    wait_quiet();
    if (stores_to(pages[page].group, start) != 0) fail("R/C store for no_rc accesses");
    issue(page, STORE);
    wait_quiet();
    for (int number = 0; number < 8; number++) issue_raw(random_range(0, 7), random64(), REAL | 5'(random32()));
    wait_quiet();

    // TLB invalidate all, with requests during the clearing
    start = $realtime;
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    for (int other = 0; other < 6; other++) issue(other, LOAD);
    mgmt(OP_SLB_WRITE, 3'(segments[0].thread), mgmt_from_slb(segments[0].entry, segments[0].index));
    wait_quiet();
    for (int other = 0; other < 6; other++) expect_refetch(other, start, "lookup after TLB invalidate all");

    // Partition change: entries of the old partition no longer hit
    configure(table_cfg.base, table_cfg.size, table_cfg.partition ^ 8'h81);
    start = $realtime;
    for (int other = 0; other < 4; other++) issue(other, LOAD);
    wait_quiet();
    for (int other = 0; other < 4; other++) expect_refetch(other, start, "lookup after a partition change");

    // CONFIG_STATUS.pending right after a write
    op.write = 1;
    op.addr = REG_PARTITION;
    op.size = 3'd2;
    op.wdata = 32'(table_cfg.partition);
    op.unselected = 0;
    ops.push_back(op);
    op.write = 0;
    op.addr = REG_CONFIG_STATUS;
    ops.push_back(op);
    u_ahb.run(ops);
    if (ops[1].rdata[0] != 1'b1) fail("CONFIG_STATUS.pending not set right after a write");
    wait_settled();

    // Register fields, sizes and unmapped addresses
    ahb_write(REG_TABLE_SIZE, 32'hFFFF_FFFF);
    ahb_expect(REG_TABLE_SIZE, 32'd17, "TABLE_SIZE above 17");
    ahb_write(REG_TABLE_SIZE, 32'(table_cfg.size));
    ahb_write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
    ahb_expect(REG_TABLE_BASE_LO, 32'hFFFC_0000, "TABLE_BASE_LO low bits");
    ahb_write(REG_TABLE_BASE_LO, {table_cfg.base[31:18], 18'b0});
    wait_settled();
    ops.delete();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      u_ahb.write(REG_PARTITION, 32'hFF, error, 3'(size));
      if (!error) fail($sformatf("AHB write of size %0d got OKAY", size));
      u_ahb.read(REG_ID, data, error, 3'(size));
      if (!error) fail($sformatf("AHB read of size %0d got OKAY", size));
    end
    ahb_expect(REG_PARTITION, 32'(table_cfg.partition), "PARTITION after writes of other sizes");
    op.write = 1;
    op.addr = REG_PARTITION;
    op.size = 3'd2;
    op.wdata = 32'h33;
    op.unselected = 1;
    ops.push_back(op);
    u_ahb.run(ops);
    ahb_expect(REG_PARTITION, 32'(table_cfg.partition), "PARTITION after an unselected write");
    ops.delete();
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_CONFIG_STATUS, 32'h1);
    ahb_write(REG_BIST_STATUS, 32'h7);
    ahb_write(REG_BIST_FAIL_LARGE, 32'hFFFF_FFFF);
    ahb_write(12'h004, 32'hFFFF_FFFF);
    ahb_write(12'h030, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    ops.delete();
    for (int addr = 12'h004; addr < 12'h100; addr += 24) begin
      op.write = 0;
      op.addr = 12'(addr);
      op.unselected = 0;
      ops.push_back(op);
    end
    u_ahb.run(ops);
    ahb_expect(12'hFFC, 0, "unmapped register");
    ahb_write(REG_BIST_CONTROL, 32'h2);
    ahb_expect(REG_BIST_CONTROL, 32'h2, "BIST_CONTROL check bit");
    ahb_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS without a start");
    ahb_write(REG_BIST_CONTROL, 32'h0);

    // Table base taken as aligned to the table size
    configure(random_base(3) | (56'd1 << 18) | (56'd1 << 20), 3, table_cfg.partition);
    clear_pages();
    foreach (segments[other]) if (other < 6) void'(add_page(other, 2'b10, 0, 0, 0));
    load_all_segments();
    foreach (pages[other]) issue(other, STORE);
    wait_quiet();
    every_slb_entry();

    // The four-thread level leaves these out, because its release figures were taken without
    // them and its sign-off compares them.
    if (THREADS > 4) begin
      every_thread_invalidate();
      every_slb_field();
    end
  endtask

  // CONSTRAINED RANDOM
  bit ahb_busy = 0;

  task automatic random_action();
    int choice = random_range(0, 999);
    int page = random_range(0, pages.size() - 1);
    if (choice < 600) begin
      logic [4:0] kinds[9] = '{LOAD, STORE, FETCH, LOAD | PROBLEM, STORE | PROBLEM, FETCH | PROBLEM, LOAD | NO_RC,
                               STORE | NO_RC, STORE | FETCH};
      repeat (random_range(1, 3)) begin
        if (chance(3)) issue_raw(random_range(0, 7), random64(), REAL | 5'(random32()));
        else if (chance(3)) issue_raw(random_range(0, 7), random64(), LOAD);
        else issue(random_range(0, pages.size() - 1), kinds[random_range(0, 8)]);
      end
    end
    else if (choice < 650) begin
      rewrite_page(page, 1, 2'(random32()), chance(50), chance(50));
    end
    else if (choice < 700) begin
      case (random_range(0, 3))
        0: snoop({pages[page].group, 7'b0}, 0, 0);
        1: snoop({group_address(table_cfg, 39'(random64())), 7'b0}, 0, 0);
        2: snoop(outside_address(), 0, 0);
        default: snoop({pages[page].group, 7'b0}, 1, 0);
      endcase
    end
    else if (choice < 715) begin
      int segment = random_range(0, segments.size() - 1);
      if (chance(50)) mgmt(OP_SLB_INVALIDATE, 3'(segments[segment].thread), 128'(segments[segment].index));
      load_segment(segment);
    end
    else if (choice < 718) begin
      mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    end
    else if (choice < 730) begin
      fork
        begin
          int hold = random_range(20, 150);
          u_l2.hold_requests = 1;
          cycles(hold);
          u_l2.hold_requests = 0;
        end
      join_none
    end
    else if (choice < 742) begin
      fork
        begin
          int hold = random_range(20, 100);
          u_l2.rc_hold = 1;
          cycles(hold);
          u_l2.rc_hold = 0;
        end
      join_none
    end
    else if (choice < 748) begin
      u_l2.error_next = 1;
    end
    else if (choice < 752 && !ahb_busy) begin
      ahb_busy = 1;
      fork
        begin
          configure(table_cfg.base, table_cfg.size, 8'(random32()));
          ahb_busy = 0;
        end
      join_none
    end
  endtask

  task automatic test_random();
    int size = random_range(0, 2);
    watchdog_cycles = 30000;
    standard_setup(size, random_range(2, thread_count(8)), 2, 5);
    for (int extra = 0; extra < 6; extra++) void'(add_unmapped_page(random_range(0, segments.size() - 1)));
    u_l2.ready_pct = random_range(40, 100);
    u_l2.latency_min = random_range(1, 6);
    u_l2.latency_max = u_l2.latency_min + random_range(0, 40);
    u_l2.beat_gap_max = random_range(0, 6);
    u_l2.rc_ready_pct = random_range(30, 100);
    u_l2.ack_delay_max = random_range(1, 30);
    u_l2.own_snoop_pct = 30;
    u_requests.gap_pct = random_range(0, 50);
    for (int step = 0; step < 1400; step++) begin
      random_action();
      cycles(random_range(1, 4));
    end
    while (ahb_busy) cycles(10);
    u_l2.hold_requests = 0;
    u_l2.rc_hold = 0;
    cycles(200);
    u_l2.hold_requests = 0;
    u_l2.rc_hold = 0;
    wait_quiet();
  endtask

  // A reload snooped before it answers must read the group again, so the
  // lookup that waits for it sees the contents written before the snoop.
  task automatic expect_new_contents(int page, realtime since, string what);
    outcome_t outcome;
    if (!u_scoreboard.last_response(pages[page].ea[63:12], since, outcome)) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    if (!pages[page].pte[0]) begin
      if (outcome.fault != FAULT_PAGE) fail($sformatf("%s: fault %0d, expected a page fault", what, outcome.fault));
    end
    else if (outcome.fault == FAULT_NONE && outcome.ra[55:12] != pages[page].pte[107:64])
      fail($sformatf("%s: RA %h from contents read before the snoop", what, outcome.ra));
  endtask

  // Software clears V only; the doubleword with R and C is left as it is.
  task automatic clear_valid(int page, bit fence = 1);
    logic [127:0] pte = memory.read_pte(pages[page].group, pages[page].slot);
    pte[0] = 1'b0;
    pages[page].pte = pte;
    memory.write_pte(pages[page].group, pages[page].slot, pte);
    snoop({pages[page].group, 7'b0}, 0, fence);
  endtask

  function automatic bit changed_in_memory(int page);
    logic [127:0] pte = memory.read_pte(pages[page].group, pages[page].slot);
    return pte[112];
  endfunction

  function automatic int store_index_to(int page, realtime since);
    foreach (rc_stores[index]) begin
      if (rc_stores[index].address == rc_address(pages[page].group, pages[page].slot) && rc_stores[index].taken >= since)
        return index;
    end
    return -1;
  endfunction

  // Page in the TLB with R set and C clear.
  task automatic warm_clean_page(int segment, output int page);
    page = add_page(segment, 2'b10, 0, 1, 0);
    issue(page, LOAD);
    wait_quiet();
  endtask

  // PROTOCOL MODEL CASES
  task automatic mc1_store_queued_under_snoop();
    int page;
    int store;
    realtime start;
    realtime credit_time;
    outcome_t outcome;
    warm_clean_page(0, page);
    u_l2.rc_hold = 1;
    start = $realtime;
    issue(page, STORE);
    wait_responses();
    wait_store_offer(pages[page].group);
    if (!u_scoreboard.last_response(pages[page].ea[63:12], start, outcome) || outcome.fault != FAULT_NONE)
      fail("MC-1: the store lookup was not translated");
    clear_valid(page);
    cycles(60);
    if (u_snoops.credits == 8) fail("MC-1: credit while the R/C store was held by rc_ready");
    u_l2.rc_hold = 0;
    wait_snoops();
    credit_time = u_snoops.last_credit;
    store = store_index_to(page, start);
    if (store < 0 || !rc_stores[store].strobes[6]) fail("MC-1: no R/C store with C to the PTE after rc_ready rose");
    else if (rc_stores[store].acked >= credit_time) fail("MC-1: credit before the acknowledgement of the R/C store");
    if (stores_to(pages[page].group, start) != 1)
      fail($sformatf("MC-1: %0d R/C stores to the group, expected one", stores_to(pages[page].group, start)));
    if (!changed_in_memory(page)) fail("MC-1: C clear in memory when the removal completed");
    cycles(30);
    if (stores_to(pages[page].group, credit_time) != 0) fail("MC-1: R/C store to the group after the credit");
    rewrite_page(page);
    wait_snoops();
    start = $realtime;
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, start, "MC-1 after the new contents");
  endtask

  task automatic mc2_snoop_around_cycle_six(int offset);
    int page;
    realtime start;
    outcome_t outcome;
    warm_clean_page(offset % 2, page);
    start = $realtime;
    for (int edge_number = 0; edge_number <= offset + 4; edge_number++) begin
      at_negedge();
      if (edge_number == 2) issue(page, STORE);
      if (edge_number == 2 + offset) clear_valid(page);
    end
    wait_snoops();
    if (!u_scoreboard.last_response(pages[page].ea[63:12], start, outcome)) begin
      wait_responses();
      void'(u_scoreboard.last_response(pages[page].ea[63:12], start, outcome));
    end
    if (outcome.fault == FAULT_NONE && !changed_in_memory(page))
      fail($sformatf("MC-2: store translated with the snoop %0d cycles behind it, C clear at the credit", offset));
    wait_quiet();
    if (outcome.fault != FAULT_NONE && stores_to(pages[page].group, start) != 0)
      fail($sformatf("MC-2: R/C store for a store lookup that missed (snoop %0d cycles behind)", offset));
  endtask

  task automatic mc3_credit_waits_for_ack();
    int page;
    int store;
    realtime start;
    warm_clean_page(0, page);
    u_l2.ack_hold = 1;
    start = $realtime;
    issue(page, STORE);
    for (int waited = 0; waited < 200 && store_index_to(page, start) < 0; waited++) @(posedge clk);
    store = store_index_to(page, start);
    if (store < 0) fail("MC-3: no R/C store sent");
    clear_valid(page);
    cycles(40);
    if (u_snoops.credits == 8) fail("MC-3: credit before the R/C acknowledgement");
    u_l2.ack_hold = 0;
    wait_snoops();
    if (store >= 0 && rc_stores[store].acked >= u_snoops.last_credit) fail("MC-3: credit before the R/C acknowledgement");
    if (!changed_in_memory(page)) fail("MC-3: C clear in memory when the removal completed");
    wait_quiet();
  endtask

  // Snoop with the last beat of the reload; the waiting lookup gets the new contents.
  task automatic snoop_at_last_beat(int page, bit remove, string what);
    realtime start;
    realtime snoop_time;
    u_l2.hold_data = 1;
    u_l2.in_order = 1;
    u_l2.latency_min = 0;
    u_l2.latency_max = 0;
    start = $realtime;
    issue(page, LOAD);
    wait_reads(pages[page].group, start, 1);
    for (int edge_number = 0; edge_number <= 12; edge_number++) begin
      at_negedge();
      if (edge_number == 4) u_l2.hold_data = 0;
      if (edge_number == 7) begin
        if (remove) clear_valid(page);
        else rewrite_page(page);
        snoop_time = $realtime;
      end
    end
    wait_snoops();
    u_l2.in_order = 0;
    u_l2.latency_min = 4;
    u_l2.latency_max = 20;
    wait_quiet();
    expect_new_contents(page, start, what);
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, snoop_time, {what, ", read after the snoop"});
  endtask

  task automatic mc4_stale_mark();
    int page = add_page(1 % segments.size(), 2'b10, 0, 1, 1);
    snoop_at_last_beat(page, 1, "MC-4");
    rewrite_page(page);
    wait_snoops();
  endtask

  task automatic mc6_acks_without_credits();
    int page;
    realtime start;
    warm_clean_page(0, page);
    u_l2.own_snoop_pct = 100;
    u_l2.ack_delay_min = 40;
    u_l2.ack_delay_max = 60;
    start = $realtime;
    issue(page, STORE);
    for (int waited = 0; waited < 200 && store_index_to(page, start) < 0; waited++) @(posedge clk);
    clear_valid(page, 0);
    repeat (7) snoop({pages[page].group, 7'b0}, 0, 0);
    wait_snoops(3000);
    if (!changed_in_memory(page)) fail("MC-6: C clear in memory when the removal completed");
    u_l2.own_snoop_pct = 0;
    u_l2.ack_delay_min = 1;
    u_l2.ack_delay_max = 12;
    wait_quiet();
  endtask

  task automatic mc9_stale_after_invalidate_all();
    int page = add_page(0, 2'b10, 0, 1, 1);
    issue(page, LOAD);
    wait_quiet();
    snoop({pages[page].group, 7'b0}, 0, 1);
    wait_snoops();
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    snoop_at_last_beat(page, 0, "MC-9");
  endtask

  // DR-16: a fill replaces a valid entry of group GA while a snoop of GA
  // arrives. Every way of the set holds a page of GA, so the victim is one of
  // them; with abandon the fill is also snooped, so that it gives up its way.
  task automatic dr16_victim_under_snoop(int segment, int offset, bit abandon);
    int first_segment = sibling_segment(segment, 24, 46'(random64()));
    int filler_segment = sibling_segment(first_segment, 28, (46'd1 << 4) ^ (46'd1 << 12));
    logic [27:0] page_number = 28'(random32());
    int victims[$];
    int filler;
    int release_edge = 6;
    int snoop_edge = release_edge + 3 + offset;
    realtime start;
    string what = $sformatf("DR-16 snoop of the victim's group %0d cycles from the last beat%s", offset,
                            abandon ? ", fill snooped too" : "");
    for (int way = 0; way < 4; way++) begin
      int victim_segment = way == 0 ? first_segment : sibling_segment(first_segment, 24 + way, 46'(way));
      int victim;
      load_segment(victim_segment);
      victim = add_page_at(victim_segment, page_ea(victim_segment, page_number ^ 28'(way)), 2'b10, 0, 1, 1, 0, 0);
      if (victim < 0) begin
        fail("DR-16: no free slot in the victims' group");
        return;
      end
      victims.push_back(victim);
    end
    load_segment(filler_segment);
    filler = add_page_at(filler_segment, page_ea(filler_segment, page_number), 2'b10, 0, 1, 1, 0, 0);
    foreach (victims[way]) begin
      if (pages[victims[way]].group != pages[victims[0]].group || tlb_set(pages[victims[way]].vpn) != tlb_set(pages[filler].vpn))
        fail("DR-16: bench built the set wrongly");
    end
    if (pages[filler].group == pages[victims[0]].group) fail("DR-16: bench built the set wrongly");

    // Four ways of one set, all from GA
    mgmt(OP_TLB_INVALIDATE_ALL, 0, '0);
    foreach (victims[way]) issue(victims[way], LOAD);
    wait_quiet();

    // Software rewrites GA, and the snoop meets the fill that takes a way
    foreach (victims[way]) rewrite_page(victims[way], 0);
    u_l2.hold_data = 1;
    l2_in_order(1);
    start = $realtime;
    issue(filler, LOAD);
    wait_reads(pages[filler].group, start, 1);
    for (int edge_number = 0; edge_number <= release_edge + 20; edge_number++) begin
      at_negedge();
      if (edge_number == release_edge) u_l2.hold_data = 0;
      if (edge_number == snoop_edge) begin
        snoop({pages[victims[0]].group, 7'b0}, 0, 0);
        if (abandon) rewrite_page(filler);
      end
    end
    wait_snoops();
    l2_in_order(0);
    wait_quiet();

    // No page of GA may hit its old entry
    foreach (victims[way]) begin
      start = $realtime;
      issue(victims[way], LOAD);
      wait_quiet();
      expect_refetch(victims[way], start, $sformatf("%s, way %0d", what, way));
    end
  endtask

  // DR-18: stores hit clean pages while rc_ready is low. The R/C queue fills,
  // requests must stall, and every C bit of a returned store must reach memory.
  task automatic dr18_rc_queue_full();
    int batch[$];
    int stalled = 0;
    int translated = 0;
    realtime start;
    for (int number = 0; number < 15; number++) batch.push_back(add_page(number % 2, 2'b10, 0, 1, 0));
    foreach (batch[index]) issue(batch[index], LOAD);
    wait_quiet();

    u_l2.rc_hold = 1;
    start = $realtime;
    foreach (batch[index]) issue(batch[index], STORE);
    repeat (300) begin
      @(posedge clk);
      if (req_valid && !req_ready) stalled++;
    end
    foreach (u_scoreboard.responses[index]) begin
      if (u_scoreboard.responses[index].request.accepted >= start && u_scoreboard.responses[index].outcome.fault == FAULT_NONE)
        translated++;
    end
    note($sformatf("DR-18: %0d store translations returned and %0d stalled cycles with rc_ready low", translated,
                   stalled));
    if (stalled == 0) fail("DR-18: requests never stalled while the R/C queue was full");
    if (translated < 7) fail($sformatf("DR-18: only %0d store translations returned with rc_ready low", translated));
    u_l2.rc_hold = 0;
    wait_quiet();

    foreach (batch[index]) begin
      int page = batch[index];
      int store = store_index_to(page, start);
      if (store < 0 || !rc_stores[store].strobes[6])
        fail($sformatf("DR-18: no R/C store with C for the store to page %0d", index));
      if (!changed_in_memory(page)) fail($sformatf("DR-18: C clear in memory for the store to page %0d", index));
    end
  endtask

  // Cycles from the edge that takes a lone snoop to the edge that loads its
  // credit pulse, counted like the hit latency.
  task automatic lone_snoop(logic [55:0] addr, output int latency);
    snoop(addr, 0, 1);
    wait_snoops();
    latency = int'((u_snoops.last_credit - u_snoops.last_sent) / period_ns + 0.5) - 1;
  endtask

  // DR-19: a snoop of G leaves entries of other filter vectors alone, and after
  // many fills and snoops of one vector a snoop that finds no entry there is
  // credited as fast as before.
  task automatic dr19_filter_stays_precise(int segment);
    int resident[$];
    int batch[$];
    int snooped;
    int latency;
    int round_segment;
    logic [10:0] vector;
    logic [27:0] page_number;
    logic [48:0] empty_group;
    realtime start;
    bit vector_used[logic [10:0]];

    // Other vectors keep their entries
    for (int number = 0; number < 12; number++) batch.push_back(add_page(number % 2, 2'b10, 0, 1, 1));
    foreach (batch[index]) issue(batch[index], LOAD);
    wait_quiet();
    start = $realtime;
    foreach (batch[index]) issue(batch[index], LOAD);
    wait_quiet();
    foreach (batch[index]) if (reads_of(pages[batch[index]].group, start) == 0) resident.push_back(batch[index]);
    snooped = batch[0];
    rewrite_page(snooped);
    wait_snoops();
    start = $realtime;
    foreach (resident[index]) begin
      if (filter_vector(table_cfg, pages[resident[index]].group) == filter_vector(table_cfg, pages[snooped].group)) continue;
      issue(resident[index], LOAD);
    end
    wait_quiet();
    foreach (resident[index]) begin
      if (filter_vector(table_cfg, pages[resident[index]].group) == filter_vector(table_cfg, pages[snooped].group)) continue;
      expect_no_read(resident[index], start, "DR-19 entry of another filter vector after a snoop");
    end
    if (resident.size() < 6) fail($sformatf("DR-19: only %0d of 12 pages stayed in the TLB", resident.size()));

    // A vector that no page uses
    foreach (pages[page]) begin
      vector_used[filter_vector(table_cfg, group_address(table_cfg, group_hash(pages[page].vpn, 0)))] = 1;
      vector_used[filter_vector(table_cfg, group_address(table_cfg, group_hash(pages[page].vpn, 1)))] = 1;
    end
    round_segment = sibling_segment(segment, 29, 46'(random64()));
    load_segment(round_segment);
    do begin
      page_number = 28'(random32());
      vector = filter_vector(table_cfg, group_address(table_cfg, group_hash(
                 make_vpn(segments[round_segment].entry, page_ea(round_segment, page_number)), 0)));
    end while (vector_used.exists(vector));
    lone_snoop({group_address(table_cfg, group_hash(make_vpn(segments[round_segment].entry,
                page_ea(round_segment, page_number)), 0)) ^ 49'h800, 7'b0}, latency);
    if (latency > 8) fail($sformatf("DR-19: snoop of an empty vector credited after %0d cycles", latency));

    // Pages of that vector in sixteen sets are filled and snooped again and again
    batch.delete();
    for (int number = 0; number < 6; number++) begin
      int page = add_page_at(round_segment, page_ea(round_segment, page_number ^ (28'(number) << 12)), 2'b10, 0, 1, 1,
                             0, 0);
      if (page < 0 || filter_vector(table_cfg, pages[page].group) != vector) fail("DR-19: bench built the pages wrongly");
      else batch.push_back(page);
    end
    empty_group = pages[batch[0]].group ^ 49'h800;
    for (int round = 0; round < 8; round++) begin
      if (round % 2 == 0) foreach (batch[index]) issue(batch[index], LOAD);
      else issue(batch[round % batch.size()], LOAD);
      wait_quiet();
      rewrite_page(batch[round % batch.size()]);
      wait_snoops();
    end

    // The vector is empty again, so snoops of it are fast
    for (int round = 0; round < 4; round++) begin
      lone_snoop({round % 2 == 0 ? empty_group : pages[batch[0]].group, 7'b0}, latency);
      if (latency > 8)
        fail($sformatf("DR-19: snoop credited after %0d cycles once its vector held no entry after fills and snoops",
                       latency));
    end
  endtask

  // Waits until no more than the given number of requests is outstanding.
  task automatic wait_outstanding(int count, int limit = 2000);
    int waited = 0;
    while (u_scoreboard.outstanding_count() > count || u_requests.queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests still outstanding, expected %0d", u_scoreboard.outstanding_count(), count));
        return;
      end
    end
  endtask

  // A reload snooped while one of its replays is in flight must wait for that replay, which
  // answers and stores R from the result that it was granted. The page is found by the
  // secondary hash, so a store built from a refetch already begun would go to the primary
  // group. Pages ahead hold the engines and miss-queue entries below, so that the reload runs
  // on the given engine with its request in the given entry; they answer before it lands.
  // A snoop 26 or 28 cycles after the reload's beats are let go arrives while the replay is
  // in flight.
  task automatic replay_under_snoop(int engine, int entry, int offset);
    int ahead[$];
    int page;
    logic [48:0] primary;
    realtime start;
    for (int number = 0; number < engine; number++) ahead.push_back(add_page(number % segments.size(), 2'b10, 0, 1, 1));
    page = add_page(0, 2'b10, 0, 0, 0, 1);
    primary = group_address(table_cfg, group_hash(pages[page].vpn, 0));
    l2_in_order(1);
    u_l2.held_groups[primary] = 1;
    u_l2.held_groups[pages[page].group] = 1;
    foreach (ahead[index]) u_l2.held_groups[pages[ahead[index]].group] = 1;
    start = $realtime;
    foreach (ahead[index]) repeat (index == 0 ? entry - engine + 1 : 1) issue(ahead[index], LOAD);
    foreach (ahead[index]) wait_reads(pages[ahead[index]].group, start, 1);
    issue(page, LOAD);
    wait_reads(primary, start, 1);
    foreach (ahead[index]) u_l2.held_groups.delete(pages[ahead[index]].group);
    wait_outstanding(1);

    // The reload lands and is snooped
    for (int edge_number = 0; edge_number <= offset; edge_number++) begin
      at_negedge();
      if (edge_number == 0) u_l2.held_groups.delete();
      if (edge_number == offset) snoop({pages[page].group, 7'b0}, 0, 0);
    end
    wait_snoops();
    l2_in_order(0);
    wait_quiet();
  endtask

  // CORNER CASES
  task automatic test_cases();
    int segment;
    int page;
    realtime start;
    logic [55:0] base;
    logic [55:0] span;
    logic [15:0] low;
    watchdog_cycles = 40000;
    standard_setup(1, thread_count(2), 1, 2);
    warm_all();
    mc1_store_queued_under_snoop();
    for (int offset = 0; offset <= 8; offset++) mc2_snoop_around_cycle_six(offset);
    mc3_credit_waits_for_ack();
    mc4_stale_mark();
    rc_store_holds_reload();
    mc6_acks_without_credits();
    dr3_pair(0, 1);
    dr3_pair(1, 0);
    invalidate_all_with_landing_reloads();
    mc9_stale_after_invalidate_all();
    for (int offset = -2; offset <= 8; offset++) dr16_victim_under_snoop(0, offset, offset % 2 != 0);
    dr18_rc_queue_full();
    dr19_filter_stays_precise(1 % segments.size());
    for (int engine = 0; engine < 4; engine++) begin
      for (int entry = engine; entry < (engine == 0 ? 1 : 8); entry++) begin
        replay_under_snoop(engine, entry, 26);
        replay_under_snoop(engine, entry, 28);
      end
    end

    // Largest table: pages in its last and first groups
    clear_pages();
    segments.delete();
    slots_used.delete();
    mgmt(OP_SLB_INVALIDATE_THREAD, 0, '0);
    base = random_base(17);
    configure(base, 31, 8'h11);
    ahb_expect(REG_TABLE_SIZE, 32'd17, "TABLE_SIZE clamped");
    segment = add_segment(0, 7, 0, 0, 0, 0);
    segments[segment].entry.vsid[27:16] = 12'hFFF;
    load_segment(segment);
    low = ~segments[segment].entry.vsid[15:0];
    page = add_page_at(segment, page_ea(segment, {12'h0, low}), 2'b10, 0, 1, 1, 0, 0);
    if (group_index(table_cfg, group_hash(pages[page].vpn, 0)) != 28'hFFF_FFFF) fail("bench: page not in the last group");
    issue(page, LOAD);
    wait_quiet();
    span = 56'd1 << 35;
    start = $realtime;
    snoop(aligned_base(table_cfg) + span, 0, 1);
    wait_snoops();
    issue(page, LOAD);
    wait_quiet();
    expect_no_read(page, start, "snoop of the first line above the table");
    rewrite_page(page);
    wait_snoops();
    start = $realtime;
    issue(page, LOAD);
    wait_quiet();
    expect_refetch(page, start, "snoop of the last group of the table");

    // The secondary group of that page is the first of the table
    page = add_page_at(segment, page_ea(segment, {12'h0, low}), 2'b10, 0, 1, 1, 1, 0);
    pages[page].pte = make_pte(pages[page].vpn, 1, 2'b11, 0, 1, 1);
    memory.write_pte(pages[page].group, pages[page].slot, pages[page].pte);
    memory.write_pte(pages[0].group, pages[0].slot, '0);
    snoop({pages[0].group, 7'b0}, 0, 1);
    wait_snoops();
    issue(page, LOAD);
    issue(page, STORE);
    wait_quiet();

    // Tags reused at once, and every tag value used
    for (int round = 0; round < 300; round++) issue(page, LOAD);
    wait_quiet();
  endtask
