// Miss queue, engine allocation with merging, L2 read port and beat compare.
module reload_ctrl
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // CONFIGURATION
  input  logic [55:18]  table_base,
  input  logic [4:0]    table_size,

  // MISS HANDOFF (cycle 6)
  input  logic          miss_valid,
  input  logic [7:0]    miss_tag,
  input  logic [3:0]    miss_access,
  input  logic          miss_key,
  input  logic          miss_segment_nx,
  input  logic [11:0]   miss_offset,
  input  logic [61:0]   miss_vpn,
  output logic [3:0]    miss_free,

  // REPLAY SLOTS
  output logic          replay_request,
  output logic [2:0]    replay_request_entry,
  input  logic          replay_grant,
  input  logic [2:0]    replay_read_entry,
  output logic [7:0]    replay_read_tag,
  output logic [3:0]    replay_read_access,
  output logic          replay_read_key,
  output logic          replay_read_segment_nx,
  output logic [11:0]   replay_read_offset,
  output logic [61:0]   replay_read_vpn,
  output logic [1:0]    replay_read_engine,
  input  logic          replay_done,
  input  logic [2:0]    replay_done_entry,

  // FILL SLOTS
  output logic          fill_request,
  output logic [1:0]    fill_request_engine,
  input  logic          fill_grant,
  input  logic          fill_done,
  input  logic [1:0]    fill_done_engine,
  input  logic          fill_installed,
  input  logic [1:0]    fill_way,

  // TLB CLEARS
  input  logic          clear_all,
  input  logic          victim_clear,
  input  logic [7:0]    victim_clear_set,
  input  logic [1:0]    victim_clear_way,
  input  logic          walk_clear,
  input  logic [7:0]    walk_clear_set,
  input  logic [3:0]    walk_clear_ways,

  // R/C SET BY A REPLAY
  input  logic          engine_rc_update,
  input  logic [1:0]    engine_rc_engine,
  input  logic          engine_rc_referenced,
  input  logic          engine_rc_changed,

  // STALE MARKS
  input  logic          snoop_compare,
  input  logic [PTEG_INDEX_BITS-1:0] snoop_index,
  input  logic          stale_all,

  // R/C STORES OPEN
  input  logic [RC_QUEUE-1:0]                     rc_open,
  input  logic [RC_QUEUE-1:0][PTEG_ADDR_BITS-1:0] rc_pteg,

  // L2 READS
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [1:0]    l2_req_id,
  output logic [55:7]   l2_req_addr,
  input  logic          l2_rsp_valid,
  input  logic [1:0]    l2_rsp_id,
  input  logic [1:0]    l2_rsp_beat,
  input  logic [255:0]  l2_rsp_data,
  input  logic          l2_rsp_err,

  // ENGINE RESULTS
  output logic [ENGINES-1:0][61:0]                engine_vpn,
  output logic [ENGINES-1:0][PTEG_INDEX_BITS-1:0] engine_index,
  output logic [ENGINES-1:0][63:0]                engine_data,
  output logic [ENGINES-1:0][1:0]                 engine_result,
  output logic [ENGINES-1:0]                      engine_referenced,
  output logic [ENGINES-1:0]                      engine_changed,
  output logic [ENGINES-1:0]                      engine_stale,
  output logic [ENGINES-1:0]                      engine_installed,
  output logic [ENGINES-1:0][1:0]                 engine_installed_way,
  output logic          idle
);

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_NEW = 2'd1;     // not yet on an engine
  localparam logic [1:0] ENTRY_WAIT = 2'd2;    // waiting for its engine's result
  localparam logic [1:0] ENTRY_ISSUED = 2'd3;  // replay in the pipeline

  logic [PTEG_INDEX_BITS-1:0] mask;

  assign mask = index_mask(table_size);

  // ENGINE STATUS
  logic [ENGINES-1:0] engine_start;
  logic [61:0]        start_vpn;
  logic [ENGINES-1:0] engine_offered;
  logic [ENGINES-1:0] engine_finish;
  logic [ENGINES-1:0] engine_fill_granted;
  logic [ENGINES-1:0] engine_fill_done;
  logic [ENGINES-1:0] engine_in_flight;
  logic [ENGINES-1:0] engine_beat;
  logic [ENGINES-1:0] engine_rc;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_requesting;
  logic [ENGINES-1:0] engine_fill_pending;
  logic [ENGINES-1:0] engine_answering;
  logic [ENGINES-1:0] engine_result_ready;
  logic [ENGINES-1:0] engine_secondary;

  // MISS QUEUE
  logic [MISS_QUEUE-1:0][1:0]  entry_state;
  logic [MISS_QUEUE-1:0][1:0]  entry_engine;
  logic [MISS_QUEUE-1:0][7:0]  entry_tag;
  logic [MISS_QUEUE-1:0][3:0]  entry_access;
  logic [MISS_QUEUE-1:0]       entry_key;
  logic [MISS_QUEUE-1:0]       entry_segment_nx;
  logic [MISS_QUEUE-1:0][11:0] entry_offset;
  logic [MISS_QUEUE-1:0][61:0] entry_vpn;

  // MISS HANDOFF REGISTER
  // A miss decided in cycle 6 enters the queue one cycle later. The entry it will take is
  // already counted as used in miss_free.
  logic        handoff_valid;
  logic [7:0]  handoff_tag;
  logic [3:0]  handoff_access;
  logic        handoff_key;
  logic        handoff_segment_nx;
  logic [11:0] handoff_offset;
  logic [61:0] handoff_vpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end
    else begin
      handoff_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    handoff_tag <= miss_tag;
    handoff_access <= miss_access;
    handoff_key <= miss_key;
    handoff_segment_nx <= miss_segment_nx;
    handoff_offset <= miss_offset;
    handoff_vpn <= miss_vpn;
  end

  logic [2:0] write_entry;
  logic       write_found;
  logic [3:0] free_entries;

  always_comb begin
    write_found = 1'b0;
    write_entry = 3'd0;
    for (int entry = MISS_QUEUE - 1; entry >= 0; entry--) begin
      if (entry_state[entry] == ENTRY_FREE) begin
        write_found = 1'b1;
        write_entry = 3'(entry);
      end
    end
  end

  // The free entries are counted in a register rather than by adding the states, because the
  // count feeds req_ready. An entry is taken only by the handoff and freed only by the end
  // of its replay, at most one of each a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 4'(MISS_QUEUE);
    end
    else begin
      free_entries <= free_entries - 4'(handoff_valid) + 4'(replay_done);
    end
  end

  assign miss_free = free_entries - 4'(handoff_valid);

  // ALLOCATION
  // A rotating pointer picks one NEW entry a cycle, and two cycles later it joins the engine
  // already fetching its page or takes an idle engine, so one page never has two engines.
  // An entry that finds no engine waits for the pointer to come round again.
  logic                scan_found;
  logic [2:0]          scan_entry;
  logic                pick_valid;
  logic [2:0]          pick_entry;
  logic [61:0]         pick_vpn;
  logic [ENGINES-1:0]  engine_claimed;       // busy or starting
  logic [ENGINES-1:0]  same_page;
  logic                merge;
  logic [1:0]          merge_engine;
  logic                allocate;
  logic [1:0]          allocate_engine;
  logic                start_pending;

  logic                scan_valid;
  logic [2:0]          scan_pick;
  logic [MISS_QUEUE-1:0] scan_candidates;

  // The pointer is kept as the mask of the entries at or after it, and the two picks in
  // flight as one-hot masks, so the search is a lowest-first pick with no rotation.
  logic [MISS_QUEUE-1:0] scan_from;
  logic [MISS_QUEUE-1:0] scan_pick_mask;
  logic [MISS_QUEUE-1:0] pick_mask;
  logic [MISS_QUEUE-1:0] scan_upper;
  logic [MISS_QUEUE-1:0] scan_pool;
  logic [MISS_QUEUE-1:0] scan_first;
  logic [MISS_QUEUE-1:0] scan_after;

  always_comb begin
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      scan_candidates[entry] = (entry_state[entry] == ENTRY_NEW) & ~scan_pick_mask[entry] & ~pick_mask[entry];
    end
    scan_upper = scan_candidates & scan_from;
    scan_pool = (scan_upper != '0) ? scan_upper : scan_candidates;
    scan_found = scan_candidates != '0;
  end

  always_comb begin
    logic seen;

    seen = 1'b0;
    scan_entry = 3'd0;
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      scan_first[entry] = scan_pool[entry] & ~seen;
      scan_after[entry] = seen;
      seen = seen | scan_pool[entry];
      scan_entry = scan_entry | ({3{scan_first[entry]}} & 3'(entry));
    end
  end

  // The pick takes two registers: the entry number, then its VPN.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_from <= '1;
      scan_pick_mask <= '0;
      pick_mask <= '0;
      scan_valid <= 1'b0;
      pick_valid <= 1'b0;
    end
    else begin
      scan_pick_mask <= scan_first & {MISS_QUEUE{scan_found}};
      pick_mask <= scan_pick_mask;
      scan_valid <= scan_found;
      pick_valid <= scan_valid;
      if (scan_found) begin
        scan_from <= scan_first[MISS_QUEUE-1] ? '1 : scan_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_pick <= scan_entry;
    pick_entry <= scan_pick;
    pick_vpn <= entry_vpn[scan_pick];
  end

  // Every VPN is compared before the pending start selects among the results, so the
  // select drives single bits and not the VPNs.
  logic                start_same_page;
  logic [ENGINES-1:0]  busy_same_page;
  logic [ENGINES-1:0]  start_select;

  assign start_same_page = start_vpn == pick_vpn;

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      busy_same_page[engine] = engine_busy[engine] & (engine_vpn[engine] == pick_vpn);
      engine_claimed[engine] = engine_busy[engine] | start_select[engine];
      same_page[engine] = start_select[engine] ? start_same_page : busy_same_page[engine];
    end
  end

  always_comb begin
    merge_engine = 2'd0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (same_page[engine]) begin
        merge_engine = 2'(engine);
      end
    end
    allocate_engine = 2'd0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (!engine_claimed[engine]) begin
        allocate_engine = 2'(engine);
      end
    end
  end

  assign merge = pick_valid & (|same_page);
  assign allocate = pick_valid & ~(|same_page) & ~(&engine_claimed);

  // The start is held one-hot, twice: engine_start loads the engine's registers, and
  // start_select, with few loads, selects among the compares above.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!rst_n) begin
        engine_start[engine] <= 1'b0;
        start_select[engine] <= 1'b0;
      end
      else begin
        engine_start[engine] <= allocate & (allocate_engine == 2'(engine));
        start_select[engine] <= allocate & (allocate_engine == 2'(engine));
      end
    end
  end

  always_ff @(posedge clk) begin
    start_vpn <= pick_vpn;
  end

  assign start_pending = |engine_start;

  // REPLAY CANDIDATE
  logic [MISS_QUEUE-1:0] replay_ready;
  logic                  replay_next;
  logic [2:0]            replay_next_entry;

  always_comb begin
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      replay_ready[entry] = entry_state[entry] == ENTRY_WAIT & engine_result_ready[entry_engine[entry]];
    end
    if (replay_grant) begin
      replay_ready[replay_request_entry] = 1'b0;
    end
    replay_next = |replay_ready;
    replay_next_entry = 3'd0;
    for (int entry = MISS_QUEUE - 1; entry >= 0; entry--) begin
      if (replay_ready[entry]) begin
        replay_next_entry = 3'(entry);
      end
    end
  end

  // The candidate is registered, so it is offered only while its engine still holds a result
  // that no snoop has marked.
  logic replay_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_candidate <= 1'b0;
    end
    else begin
      replay_candidate <= replay_next;
    end
  end

  always_ff @(posedge clk) begin
    replay_request_entry <= replay_next_entry;
  end

  assign replay_request = replay_candidate & engine_result_ready[entry_engine[replay_request_entry]];

  assign replay_read_tag = entry_tag[replay_read_entry];
  assign replay_read_access = entry_access[replay_read_entry];
  assign replay_read_key = entry_key[replay_read_entry];
  assign replay_read_segment_nx = entry_segment_nx[replay_read_entry];
  assign replay_read_offset = entry_offset[replay_read_entry];
  assign replay_read_vpn = entry_vpn[replay_read_entry];
  assign replay_read_engine = entry_engine[replay_read_entry];

  // ENTRY STATE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      if (!rst_n) begin
        entry_state[entry] <= ENTRY_FREE;
      end
      else if (handoff_valid && write_entry == 3'(entry)) begin
        entry_state[entry] <= ENTRY_NEW;
      end
      else if ((merge || allocate) && pick_entry == 3'(entry)) begin
        entry_state[entry] <= ENTRY_WAIT;
      end
      else if (replay_grant && replay_request_entry == 3'(entry)) begin
        entry_state[entry] <= ENTRY_ISSUED;
      end
      else if (replay_done && replay_done_entry == 3'(entry)) begin
        entry_state[entry] <= ENTRY_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      if (handoff_valid && write_entry == 3'(entry)) begin
        entry_tag[entry] <= handoff_tag;
        entry_access[entry] <= handoff_access;
        entry_key[entry] <= handoff_key;
        entry_segment_nx[entry] <= handoff_segment_nx;
        entry_offset[entry] <= handoff_offset;
        entry_vpn[entry] <= handoff_vpn;
      end
      if ((merge || allocate) && pick_entry == 3'(entry)) begin
        entry_engine[entry] <= merge ? merge_engine : allocate_engine;
      end
    end
  end

  // ENGINE FINISH
  // An engine ends once no entry waits for it; a merge in the same cycle keeps it alive.
  logic [ENGINES-1:0] engine_waited;

  always_comb begin
    engine_waited = '0;
    engine_in_flight = '0;
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      if (entry_state[entry] == ENTRY_WAIT || entry_state[entry] == ENTRY_ISSUED) begin
        engine_waited[entry_engine[entry]] = 1'b1;
      end
      if (entry_state[entry] == ENTRY_ISSUED) begin
        engine_in_flight[entry_engine[entry]] = 1'b1;
      end
    end
    if (merge) begin
      engine_waited[merge_engine] = 1'b1;
    end
    if (replay_grant) begin
      engine_in_flight[entry_engine[replay_request_entry]] = 1'b1;
    end
  end

  assign engine_finish = engine_answering & ~engine_waited;

  // FILL CANDIDATE
  logic [ENGINES-1:0] fill_ready;
  logic               fill_next;
  logic [1:0]         fill_next_engine;

  always_comb begin
    fill_ready = engine_fill_pending;
    if (fill_grant) begin
      fill_ready[fill_request_engine] = 1'b0;
    end
    fill_next = |fill_ready;
    fill_next_engine = 2'd0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (fill_ready[engine]) begin
        fill_next_engine = 2'(engine);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_request <= 1'b0;
    end
    else begin
      fill_request <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    fill_request_engine <= fill_next_engine;
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_fill
    assign engine_fill_granted[engine] = fill_grant & (fill_request_engine == 2'(engine));
    assign engine_fill_done[engine] = fill_done & (fill_done_engine == 2'(engine));
    assign engine_rc[engine] = engine_rc_update & (engine_rc_engine == 2'(engine));
  end

  // L2 READ PORT
  // A rotating pointer picks an engine that waits to read and registers its PTEG address.
  // The next cycle that address is checked against the open R/C stores and, if none matches,
  // goes into the port register. The engine learns of the load one cycle later.
  logic [1:0]                read_pointer;
  logic                      read_found;
  logic [1:0]                read_engine;
  logic                      candidate_valid;
  logic [1:0]                candidate_engine;
  logic [PTEG_ADDR_BITS-1:0] candidate_address;
  logic                      read_blocked;
  logic                      read_load;
  logic [ENGINES-1:0]        offered_last;
  logic [ENGINES-1:0]        read_waiting;

  always_comb begin
    read_waiting = engine_requesting & ~offered_last;
    if (candidate_valid) begin
      read_waiting[candidate_engine] = 1'b0;
    end
    read_found = 1'b0;
    read_engine = read_pointer;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (read_waiting[2'(read_pointer + 2'(step))]) begin
        read_found = 1'b1;
        read_engine = read_pointer + 2'(step);
      end
    end
  end

  always_comb begin
    read_blocked = 1'b0;
    for (int entry = 0; entry < RC_QUEUE; entry++) begin
      if (rc_open[entry] && rc_pteg[entry] == candidate_address) begin
        read_blocked = 1'b1;
      end
    end
  end

  // TABLE CHANGE
  // A new copy of the table registers reaches the engines' indexes a cycle after the address
  // adder, so reads pause for three cycles after a change. Without that, one read could combine
  // the old size with the new base and fetch a line outside both tables.
  logic [55:18] base_seen;
  logic [4:0]   size_seen;
  logic [1:0]   table_settle;

  always_ff @(posedge clk) begin
    base_seen <= table_base;
    size_seen <= table_size;
    if (!rst_n) begin
      table_settle <= 2'd3;
    end
    else if (table_base != base_seen || table_size != size_seen) begin
      table_settle <= 2'd3;
    end
    else if (table_settle != 2'd0) begin
      table_settle <= table_settle - 2'd1;
    end
  end

  // The port loads only when empty, so l2_req_ready, which arrives late from L2, only clears
  // l2_req_valid.
  assign read_load = candidate_valid & ~read_blocked & ~l2_req_valid & (table_settle == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      read_pointer <= 2'd0;
      offered_last <= '0;
      candidate_valid <= 1'b0;
    end
    else begin
      if (read_load) begin
        l2_req_valid <= 1'b1;
      end
      else if (l2_req_ready) begin
        l2_req_valid <= 1'b0;
      end
      if (read_found) begin
        read_pointer <= read_engine + 2'd1;
      end
      candidate_valid <= read_found;
      for (int engine = 0; engine < ENGINES; engine++) begin
        offered_last[engine] <= read_load & (candidate_engine == 2'(engine));
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_engine <= read_engine;
    candidate_address <= pteg_address(table_base, table_size, engine_index[read_engine]);
    if (!l2_req_valid) begin
      l2_req_id <= candidate_engine;
      l2_req_addr <= candidate_address;
    end
  end

  assign engine_offered = offered_last;

  // L2 BEATS
  logic         beat_valid;
  logic [1:0]   beat_id;
  logic [1:0]   beat_number;
  logic [255:0] beat_data;
  logic         beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= l2_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= l2_rsp_id;
    beat_number <= l2_rsp_beat;
    beat_data <= l2_rsp_data;
    beat_error <= l2_rsp_err;
  end

  // TWO PTE COMPARES A BEAT
  logic [61:0]  beat_vpn;
  logic         beat_secondary;
  logic [1:0]   pte_match;

  assign beat_vpn = engine_vpn[beat_id];
  assign beat_secondary = engine_secondary[beat_id];

  for (genvar half = 0; half < 2; half++) begin : g_pte
    logic [63:0] first_word;

    assign first_word = beat_data[128 * half +: 64];
    assign pte_match[half] = first_word[0] & (first_word[1] == beat_secondary) & (first_word[63:13] == beat_vpn[61:11]);
  end


  // COMPARE RESULT REGISTER
  // The engines take a beat one cycle after its compare, which keeps the 51-bit compares
  // apart from the result registers of all four engines.
  // Both PTEs of the beat are registered with their match bits, and the lower matching one
  // is selected after the register.
  logic         result_valid;
  logic [1:0]   result_id;
  logic         result_error;
  logic [1:0]   result_pte_match;
  logic [1:0]   result_number;
  logic [1:0][52:0] result_fields;          // {R, C, RPN, WIMG, PP, N} of each PTE
  logic         result_match;
  logic [2:0]   result_slot;
  logic [52:0]  result_pte;
  logic [43:0]  result_rpn;
  logic [3:0]   result_wimg;
  logic [1:0]   result_pp;
  logic         result_no_execute;
  logic         result_referenced;
  logic         result_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end
    else begin
      result_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_id <= beat_id;
    result_error <= beat_error;
    result_pte_match <= pte_match;
    result_number <= beat_number;
    for (int half = 0; half < 2; half++) begin
      result_fields[half] <= {beat_data[128 * half + 120], beat_data[128 * half + 112], beat_data[128 * half + 64 +: 44],
                              beat_data[128 * half + 5 +: 4], beat_data[128 * half + 3 +: 2], beat_data[128 * half + 2]};
    end
  end

  assign result_match = |result_pte_match;
  assign result_slot = {result_number, ~result_pte_match[0]};
  assign result_pte = result_pte_match[0] ? result_fields[0] : result_fields[1];
  assign result_referenced = result_pte[52];
  assign result_changed = result_pte[51];
  assign result_rpn = result_pte[50:7];
  assign result_wimg = result_pte[6:3];
  assign result_pp = result_pte[2:1];
  assign result_no_execute = result_pte[0];

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_beat
    assign engine_beat[engine] = result_valid & (result_id == 2'(engine));
  end

  // ENGINES
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    reload_engine u_engine (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (test_enable),
      .mask              (mask),
      .start             (engine_start[engine]),
      .start_vpn         (start_vpn),
      .offered           (engine_offered[engine]),
      .fill_granted      (engine_fill_granted[engine]),
      .fill_done         (engine_fill_done[engine]),
      .fill_installed    (fill_installed),
      .fill_way          (fill_way),
      .clear_all         (clear_all),
      .victim_clear      (victim_clear),
      .victim_clear_set  (victim_clear_set),
      .victim_clear_way  (victim_clear_way),
      .walk_clear        (walk_clear),
      .walk_clear_set    (walk_clear_set),
      .walk_clear_ways   (walk_clear_ways),
      .finish            (engine_finish[engine]),
      .replays_in_flight (engine_in_flight[engine]),
      .beat              (engine_beat[engine]),
      .beat_error        (result_error),
      .beat_match        (result_match),
      .beat_slot         (result_slot),
      .beat_rpn          (result_rpn),
      .beat_wimg         (result_wimg),
      .beat_pp           (result_pp),
      .beat_no_execute   (result_no_execute),
      .beat_referenced   (result_referenced),
      .beat_changed      (result_changed),
      .snoop_compare     (snoop_compare),
      .snoop_index       (snoop_index),
      .stale_all         (stale_all),
      .rc_update         (engine_rc[engine]),
      .rc_referenced     (engine_rc_referenced),
      .rc_changed        (engine_rc_changed),
      .busy              (engine_busy[engine]),
      .requesting        (engine_requesting[engine]),
      .fill_pending      (engine_fill_pending[engine]),
      .answering         (engine_answering[engine]),
      .result_ready      (engine_result_ready[engine]),
      .secondary         (engine_secondary[engine]),
      .stale             (engine_stale[engine]),
      .vpn               (engine_vpn[engine]),
      .index             (engine_index[engine]),
      .data_word         (engine_data[engine]),
      .result            (engine_result[engine]),
      .referenced        (engine_referenced[engine]),
      .changed           (engine_changed[engine]),
      .installed         (engine_installed[engine]),
      .installed_way     (engine_installed_way[engine])
    );
  end

  // STATUS
  assign idle = (engine_busy == '0) & ~start_pending & ~scan_valid & ~pick_valid & ~handoff_valid & (free_entries == 4'(MISS_QUEUE));

  // ASSERTIONS
  // Two busy engines never hold one page.
  for (genvar first = 0; first < ENGINES; first++) begin : g_unique
    for (genvar second = first + 1; second < ENGINES; second++) begin : g_pair
      one_engine_per_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(engine_busy[first] && engine_busy[second] && engine_vpn[first] == engine_vpn[second]));
    end
  end

  replay_of_ready_engine: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    replay_grant |-> engine_result_ready[entry_engine[replay_request_entry]]);
  logic [3:0] free_states;

  always_comb begin
    free_states = 4'd0;
    for (int entry = 0; entry < MISS_QUEUE; entry++) begin
      free_states += 4'(entry_state[entry] == ENTRY_FREE);
    end
  end

  free_entries_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_entries == free_states);
  miss_never_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) handoff_valid |-> write_found);
  beat_to_busy_engine: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_valid |-> engine_busy[result_id]);

endmodule
