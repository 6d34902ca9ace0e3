  // MEMORY TEST RESTARTS AND RESETS
  localparam int BIST_LIMIT_CYCLES = 20000;
  localparam int BIST_SLACK_CYCLES = 16;   // crossing phases and polling
  localparam int SWEEP_LIMIT_CYCLES = 400;

  int bist_normal_cycles = 0;              // start to done, march from idle
  int bist_ready_cycles = 0;               // start to req_ready, march from idle

  // Done and fail may still show the previous run until busy has been seen.
  task automatic await_bist_busy(longint start_cycle, string what, output bit seen);
    logic [31:0] status;
    seen = 0;
    while (cycle - start_cycle <= BIST_LIMIT_CYCLES) begin
      ahb_read(REG_BIST_STATUS, status);
      if (status[0]) begin
        seen = 1;
        break;
      end
    end
    if (!seen) begin
      fail($sformatf("%s: BIST_STATUS.busy not seen within %0d cycles of the start", what, BIST_LIMIT_CYCLES));
      return;
    end
    if (status[2:1] != 2'b00)
      fail($sformatf("%s: BIST_STATUS %b when busy is first seen, done and fail not cleared", what, status[2:0]));
    ahb_expect(REG_BIST_FAIL_LARGE, 32'h0, {what, ": BIST_FAIL_LARGE once busy is seen"});
    ahb_expect(REG_BIST_FAIL_SMALL, 32'h0, {what, ": BIST_FAIL_SMALL once busy is seen"});
  endtask

  task automatic await_bist_done(bit check, longint start_cycle, string what, output int clk_cycles);
    logic [31:0] status;
    do ahb_read(REG_BIST_STATUS, status);
    while (!(status[1] && !status[0]) && cycle - start_cycle <= BIST_LIMIT_CYCLES);
    clk_cycles = int'(cycle - start_cycle);
    if (!(status[1] && !status[0]))
      fail($sformatf("%s: BIST_STATUS %b, no done within %0d cycles", what, status[2:0], BIST_LIMIT_CYCLES));
    else if (clk_cycles > BIST_LIMIT_CYCLES) fail($sformatf("%s: memory BIST took %0d clk cycles", what, clk_cycles));
    if (status[2] != check) fail($sformatf("%s: BIST_STATUS.fail is %b with check %b", what, status[2], check));
  endtask

  task automatic expect_bist_flags(bit check, string what);
    ahb_expect(REG_BIST_FAIL_LARGE, check ? 32'h1FFFF : 32'h0, {what, ": BIST_FAIL_LARGE"});
    ahb_expect(REG_BIST_FAIL_SMALL, check ? 32'((64'd1 << (2 * THREADS)) - 1) : 32'h0, {what, ": BIST_FAIL_SMALL"});
  endtask

  task automatic expect_normal_time(int clk_cycles, string what);
    if (clk_cycles < bist_normal_cycles - BIST_SLACK_CYCLES || clk_cycles > bist_normal_cycles + BIST_SLACK_CYCLES)
      fail($sformatf("%s: done %0d cycles after the start, a march from idle takes %0d", what, clk_cycles,
                     bist_normal_cycles));
  endtask

  task automatic wait_req_ready(longint since, int limit, string what, output int clk_cycles);
    while (req_ready !== 1'b1 && cycle - since <= limit) @(posedge clk);
    clk_cycles = int'(cycle - since);
    if (req_ready !== 1'b1) fail($sformatf("%s: req_ready still low %0d cycles later", what, limit));
  endtask

  // A start written after done, while the filter is still cleared, is kept. No request is
  // accepted from that start until the march that it runs is done.
  task automatic bist_start_after_done();
    longint start_cycle;
    int clk_cycles;
    int accepted;
    bit seen;

    // March from idle
    ahb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = cycle;
    await_bist_busy(start_cycle, "march from idle", seen);
    await_bist_done(0, start_cycle, "march from idle", bist_normal_cycles);
    note($sformatf("march from idle done after %0d cycles", bist_normal_cycles));

    // Check run written as soon as done is read
    ahb_write(REG_BIST_CONTROL, 32'h3);
    start_cycle = cycle;
    accepted = u_scoreboard.accepted_count;
    issue_raw(0, random64(), REAL);
    await_bist_busy(start_cycle, "start at done", seen);
    if (seen) begin
      await_bist_done(1, start_cycle, "start at done", clk_cycles);
      note($sformatf("start at done: done after %0d cycles", clk_cycles));
      if (clk_cycles < bist_normal_cycles - BIST_SLACK_CYCLES)
        fail($sformatf("start at done: done after %0d cycles, shorter than a march", clk_cycles));
      expect_bist_flags(1, "start at done");
    end
    if (u_scoreboard.accepted_count != accepted) fail("start at done: request accepted before its march was done");

    // Plain run written 40 cycles after done
    cycles(40);
    ahb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = cycle;
    accepted = u_scoreboard.accepted_count;
    await_bist_busy(start_cycle, "start 40 cycles after done", seen);
    if (seen) begin
      await_bist_done(0, start_cycle, "start 40 cycles after done", clk_cycles);
      note($sformatf("start 40 cycles after done: done after %0d cycles", clk_cycles));
      if (clk_cycles < bist_normal_cycles - BIST_SLACK_CYCLES)
        fail($sformatf("start 40 cycles after done: done after %0d cycles, shorter than a march", clk_cycles));
      expect_bist_flags(0, "start 40 cycles after done");
    end
    if (u_scoreboard.accepted_count != accepted)
      fail("start 40 cycles after done: request accepted before its march was done");
    wait_req_ready(cycle, SWEEP_LIMIT_CYCLES, "after the restarted marches", clk_cycles);
    wait_quiet();
  endtask

  // A start written while busy reads 1 is ignored, with its check bit.
  task automatic bist_second_start_ignored();
    logic [31:0] status;
    longint start_cycle;
    longint done_cycle;
    int clk_cycles;
    bit seen;

    ahb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = cycle;
    await_bist_busy(start_cycle, "second start", seen);

    // Check runs written right after busy and in mid-march
    ahb_write(REG_BIST_CONTROL, 32'h3);
    cycles(2000);
    ahb_write(REG_BIST_CONTROL, 32'h3);
    await_bist_done(0, start_cycle, "second start", clk_cycles);
    expect_normal_time(clk_cycles, "second start");
    expect_bist_flags(0, "second start");
    ahb_expect(REG_BIST_CONTROL, 32'h2, "BIST_CONTROL after the second start");

    // No march follows
    done_cycle = cycle;
    fork
      wait_req_ready(start_cycle, clk_cycles + SWEEP_LIMIT_CYCLES, "second start", bist_ready_cycles);
      while (cycle - done_cycle < SWEEP_LIMIT_CYCLES) begin
        ahb_read(REG_BIST_STATUS, status);
        if (status[2:0] != 3'b010) begin
          fail($sformatf("second start: BIST_STATUS %b %0d cycles after done", status[2:0], cycle - done_cycle));
          break;
        end
      end
    join
    note($sformatf("second start: done after %0d cycles, req_ready after %0d", clk_cycles, bist_ready_cycles));
    ahb_write(REG_BIST_CONTROL, 32'h0);
  endtask

  // hresetn alone leaves the march running, so req_ready rises at its normal time. BIST_STATUS
  // is left unread, because its value after hresetn is open.
  task automatic bist_under_hclk_reset();
    logic [31:0] data;
    longint start_cycle;
    int clk_cycles;
    bit error;
    bit seen;

    ahb_write(REG_BIST_CONTROL, 32'h3);
    start_cycle = cycle;
    await_bist_busy(start_cycle, "hresetn in mid-march", seen);
    cycles(2000);

    // hresetn alone, then an access in its first cycle
    pulse_hclk_reset(6);
    first_access(0, REG_TABLE_BASE_LO, 0, data, error);
    if (error || data != 0) fail($sformatf("first AHB access after hresetn in mid-march: %h, error %b", data, error));
    ahb_expect(REG_TABLE_BASE_HI, 0, "TABLE_BASE_HI after hresetn in mid-march");
    ahb_expect(REG_TABLE_SIZE, 0, "TABLE_SIZE after hresetn in mid-march");
    ahb_expect(REG_PARTITION, 0, "PARTITION after hresetn in mid-march");
    ahb_expect(REG_CONFIG_STATUS, 0, "CONFIG_STATUS after hresetn in mid-march");
    ahb_expect(REG_BIST_CONTROL, 0, "BIST_CONTROL after hresetn in mid-march");

    // March runs to its end
    wait_req_ready(start_cycle, bist_ready_cycles + BIST_SLACK_CYCLES, "hresetn in mid-march", clk_cycles);
    if (clk_cycles < bist_ready_cycles - BIST_SLACK_CYCLES)
      fail($sformatf("hresetn in mid-march: req_ready %0d cycles after the start, %0d from idle", clk_cycles,
                     bist_ready_cycles));
    note($sformatf("hresetn in mid-march: req_ready after %0d cycles", clk_cycles));

    // The scoreboard takes the end of the march from req_ready here, not from BIST_STATUS
    u_scoreboard.bist_active = 0;
    reload_and_expect_refetch("access after hresetn in mid-march, with the copy taken before it");
    configure(table_cfg.base, table_cfg.size, table_cfg.partition);
  endtask

  // rst_n alone abandons the march. The status registers are left unread until the next start,
  // because their value after rst_n is open.
  task automatic bist_under_clk_reset();
    longint start_cycle;
    longint reset_end;
    int clk_cycles;
    int accepted;
    bit seen;

    // rst_n falls in the last element of the first pass, where the check bit sets the flags
    ahb_write(REG_BIST_CONTROL, 32'h3);
    start_cycle = cycle;
    await_bist_busy(start_cycle, "rst_n in mid-march", seen);
    cycles(2400);

    // rst_n alone, with requests offered in the first cycle after it
    pulse_clk_reset(6);
    reset_end = cycle;
    accepted = u_scoreboard.accepted_count;
    issue_raw(0, random64(), REAL);
    issue_raw(segments[pages[0].segment].thread, pages[0].ea, LOAD);
    wait_req_ready(reset_end, SWEEP_LIMIT_CYCLES, "rst_n in mid-march", clk_cycles);
    cycles(1);
    if (u_scoreboard.accepted_count == accepted) fail("rst_n in mid-march: request not accepted when req_ready rose");
    note($sformatf("rst_n in mid-march: req_ready %0d cycles after rst_n", clk_cycles));
    wait_ready(SWEEP_LIMIT_CYCLES);
    wait_quiet();
    ahb_expect(REG_TABLE_BASE_LO, {table_cfg.base[31:18], 18'b0}, "TABLE_BASE_LO after rst_n in mid-march");
    ahb_expect(REG_TABLE_SIZE, 32'(table_cfg.size), "TABLE_SIZE after rst_n in mid-march");
    ahb_expect(REG_PARTITION, 32'(table_cfg.partition), "PARTITION after rst_n in mid-march");
    ahb_expect(REG_BIST_CONTROL, 32'h2, "BIST_CONTROL after rst_n in mid-march");
    reload_and_expect_refetch("access after rst_n in mid-march");

    // New start
    ahb_write(REG_BIST_CONTROL, 32'h1);
    start_cycle = cycle;
    await_bist_busy(start_cycle, "start after rst_n", seen);
    if (seen) begin
      await_bist_done(0, start_cycle, "start after rst_n", clk_cycles);
      note($sformatf("start after rst_n: done after %0d cycles", clk_cycles));
      expect_normal_time(clk_cycles, "start after rst_n");
      expect_bist_flags(0, "start after rst_n");
    end
  endtask

  task automatic bist_restarts_and_resets();
    watchdog_cycles = cycle + 80000;
    bist_start_after_done();
    bist_second_start_ignored();
    bist_under_hclk_reset();
    bist_under_clk_reset();
  endtask
