// Translation pipeline: slot arbiter, request register, stage control and response register.
module lookup_pipe
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // REQUEST
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [2:0]    req_thread,
  input  logic [63:0]   req_ea,
  input  logic [4:0]    req_type,
  input  logic [7:0]    req_tag,

  // RESPONSE
  output logic          rsp_valid,
  output logic [7:0]    rsp_tag,
  output logic [55:0]   rsp_ra,
  output logic [7:0]    rsp_attr,

  // MANAGEMENT
  input  logic          mgmt_valid,
  output logic          mgmt_ready,
  input  logic [1:0]    mgmt_op,
  input  logic [2:0]    mgmt_thread,
  input  logic [127:0]  mgmt_data,

  // CONTROL
  input  logic          accept_enable,      // requests may enter
  input  logic          mgmt_enable,        // management operations may enter
  input  logic          sweep_busy,         // filter sweep asked for or running
  output logic          invalidate_all,     // TLB invalidate all in its cycle 1
  output logic          busy,               // a slot is granted or in flight
  output logic          fill_active,        // a fill is granted or in flight

  // CONFIGURATION
  input  logic [7:0]    partition,
  input  logic [55:18]  table_base,
  input  logic [4:0]    table_size,

  // SLB (cycle 1 out, cycle 3 in)
  output logic [THREADS-1:0]        slb_lookup_valid,     // one request register copy a tile
  output logic [2:0]    slb_lookup_thread,
  output logic [THREADS-1:0][SLB_EA_COPIES-1:0][63:28] slb_lookup_ea,
  output logic          slb_mgmt_valid,
  output logic [1:0]    slb_mgmt_op,
  output logic [2:0]    slb_mgmt_thread,
  output logic [127:0]  slb_mgmt_data,
  input  logic          slb_hit,            // all threads ORed: tiles give zero without a hit
  input  logic [45:0]   slb_vsid,
  input  logic [3:0]    slb_flags,          // {B, Ks, Kp, N}

  // TLB ACCESS AND RESULT
  output logic          tlb_read,
  output logic          tlb_write,
  output logic [1:0]    tlb_way,
  output logic [7:0]    tlb_set,
  output logic [63:0]   tlb_key,
  output logic [63:0]   tlb_write_tag,
  output logic [63:0]   tlb_write_data,
  input  logic          tlb_hit,
  input  logic [1:0]    tlb_hit_way,
  input  logic [63:0]   tlb_data,
  input  logic          tlb_referenced,
  input  logic          tlb_changed,

  // TLB ROWS AND EVENTS
  output logic [7:0]    victim_set,
  input  logic [3:0]    victim_valid,
  input  logic [1:0]    victim_pointer,
  output logic          victim_clear,
  output logic [7:0]    victim_clear_set,
  output logic [1:0]    victim_clear_way,
  output logic          victim_advance,
  output logic          install,
  output logic [7:0]    install_set,
  output logic [1:0]    install_way,
  output logic          install_referenced,
  output logic          install_changed,
  output logic          rc_update,
  output logic [7:0]    rc_update_set,
  output logic [1:0]    rc_update_way,
  output logic [3:0]    rc_update_ways,     // one-hot copy for the TLB's bypasses
  output logic          rc_update_referenced,
  output logic          rc_update_changed,
  input  logic          clear_all,
  input  logic          walk_clear,
  input  logic [7:0]    walk_clear_set,
  input  logic [3:0]    walk_clear_ways,

  // FILTER AND GROUP-TAG UPDATE OF A FILL
  output logic          fill_start,         // cycle 1
  output logic [10:0]   fill_vector,
  output logic [5:0]    fill_bit,
  output logic [7:0]    fill_set,
  output logic [15:0]   fill_group_tag,
  output logic [1:0]    fill_way,           // cycle 3

  // RELOAD CONTROL
  input  logic          fill_request,
  input  logic [1:0]    fill_request_engine,
  output logic          fill_grant,
  input  logic          replay_request,
  input  logic [2:0]    replay_request_entry,
  output logic          replay_grant,
  output logic [2:0]    replay_read_entry,
  input  logic [7:0]    replay_read_tag,
  input  logic [3:0]    replay_read_access,
  input  logic          replay_read_key,
  input  logic          replay_read_segment_nx,
  input  logic [11:0]   replay_read_offset,
  input  logic [61:0]   replay_read_vpn,
  input  logic [1:0]    replay_read_engine,
  input  logic [3:0]    miss_free,          // free miss-queue entries
  input  logic [3:0]    rc_free,            // free R/C queue entries

  // RELOAD ENGINES
  input  logic [ENGINES-1:0][61:0]                engine_vpn,
  input  logic [ENGINES-1:0][PTEG_INDEX_BITS-1:0] engine_index,
  input  logic [ENGINES-1:0][63:0]                engine_data,
  input  logic [ENGINES-1:0][1:0]                 engine_result,
  input  logic [ENGINES-1:0]                      engine_referenced,
  input  logic [ENGINES-1:0]                      engine_changed,
  input  logic [ENGINES-1:0]                      engine_stale,
  input  logic [ENGINES-1:0]                      engine_installed,
  input  logic [ENGINES-1:0][1:0]                 engine_installed_way,

  // MISS HANDOFF AND ANSWERS (cycle 6)
  output logic          miss_valid,
  output logic [7:0]    miss_tag,
  output logic [3:0]    miss_access,
  output logic          miss_key,
  output logic          miss_segment_nx,
  output logic [11:0]   miss_offset,
  output logic [61:0]   miss_vpn,
  output logic          replay_done,
  output logic [2:0]    replay_done_entry,
  output logic          fill_done,          // registered, one cycle after the install decision
  output logic [1:0]    fill_done_engine,
  output logic          fill_installed,
  output logic [1:0]    fill_done_way,
  output logic          engine_rc_update,   // registered
  output logic [1:0]    engine_rc_engine,
  output logic          engine_rc_referenced,
  output logic          engine_rc_changed,

  // R/C STORE (cycle 6)
  output logic          rc_enqueue,
  output logic [PTEG_ADDR_BITS-1:0] rc_enqueue_pteg,
  output logic [2:0]    rc_enqueue_slot,
  output logic          rc_enqueue_referenced,
  output logic          rc_enqueue_changed
);

  typedef struct packed {
    logic        lookup;
    logic        replay;
    logic        fill;
    logic [7:0]  tag;
    logic [4:0]  access;                    // req_type
    logic        key;
    logic        segment_nx;
    logic        segment_fault;
    logic [61:0] vpn;                       // RA[55:12] in real mode
    logic [11:0] offset;
    logic [7:0]  set;
    logic [2:0]  entry;
    logic [1:0]  engine;
    logic [1:0]  way;
  } slot_t;

  slot_t       r0;
  slot_t       p1;
  slot_t       p2;
  slot_t       p3;
  slot_t       p4;
  slot_t       p5;
  logic        r0_mgmt;
  logic [2:0]  r0_thread;
  logic [55:12] r0_ea;
  logic [1:0]  r0_mgmt_op;
  logic [2:0]  r0_mgmt_thread;
  logic [127:0] r0_mgmt_data;
  logic [55:12] p1_ea;
  logic [55:12] p2_ea;

  // SLOT ARBITER
  // Grants are registered one cycle ahead of the slot, so req_ready and mgmt_ready come from
  // flops. Queue room counts every lookup that could still miss or store, including the one
  // that the current req_ready may be taking.
  logic       mgmt_pending;
  logic       grant_fill;
  logic [1:0] grant_fill_engine;
  logic       grant_replay;
  logic [2:0] grant_replay_entry;
  logic       mgmt_go;
  logic       request_go;
  logic [3:0] lookups_in_flight;
  logic [3:0] stores_in_flight;
  logic       miss_room;
  logic       rc_room;
  logic       invalidate_in_r0;

  // The slots p1 to p5 are counted a cycle ahead from r0 to p4, since the stages shift
  // on every edge. Only the two newest slots are added in the cycle of the decision.
  logic [2:0] lookups_in_pipe;
  logic [2:0] stores_in_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_in_pipe <= 3'd0;
      stores_in_pipe <= 3'd0;
    end
    else begin
      lookups_in_pipe <= 3'(r0.lookup) + 3'(p1.lookup) + 3'(p2.lookup) + 3'(p3.lookup) + 3'(p4.lookup);
      stores_in_pipe <= 3'(r0.lookup | r0.replay) + 3'(p1.lookup | p1.replay) + 3'(p2.lookup | p2.replay)
                        + 3'(p3.lookup | p3.replay) + 3'(p4.lookup | p4.replay);
    end
  end

  assign lookups_in_flight = 4'(lookups_in_pipe) + 4'(req_ready) + 4'(r0.lookup);
  assign stores_in_flight = 4'(stores_in_pipe) + 4'(req_ready) + 4'(grant_replay) + 4'(r0.lookup | r0.replay);

  assign miss_room = miss_free > lookups_in_flight;
  assign rc_room = rc_free > stores_in_flight;
  assign invalidate_in_r0 = r0_mgmt & (r0_mgmt_op == MGMT_TLB_INVALIDATE_ALL);

  // A fill's filter and group-tag reads come in its cycle 1 and the writes in its cycle 4,
  // so fills one or three slots apart would meet on the single macro port.
  assign fill_grant = fill_request & ~sweep_busy & ~grant_fill & ~p1.fill;
  assign replay_grant = replay_request & ~fill_grant & rc_room;
  assign mgmt_go = mgmt_pending & ~mgmt_ready & mgmt_enable & ~invalidate_in_r0 & ~fill_grant & ~replay_grant;
  assign request_go = accept_enable & miss_room & rc_room & ~fill_grant & ~replay_grant & ~mgmt_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mgmt_pending <= 1'b0;
      grant_fill <= 1'b0;
      grant_replay <= 1'b0;
      mgmt_ready <= 1'b0;
      req_ready <= 1'b0;
    end
    else begin
      mgmt_pending <= mgmt_valid & ~mgmt_ready;
      grant_fill <= fill_grant;
      grant_replay <= replay_grant;
      mgmt_ready <= mgmt_go;
      req_ready <= request_go;
    end
  end

  always_ff @(posedge clk) begin
    grant_fill_engine <= fill_request_engine;
    grant_replay_entry <= replay_request_entry;
  end

  assign replay_read_entry = grant_replay_entry;

  // REQUEST REGISTER
  logic request_taken;
  logic mgmt_taken;

  assign request_taken = req_valid & req_ready;
  assign mgmt_taken = mgmt_valid & mgmt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0.lookup <= 1'b0;
      r0.replay <= 1'b0;
      r0.fill <= 1'b0;
      r0_mgmt <= 1'b0;
    end
    else begin
      r0.lookup <= request_taken;
      r0.replay <= grant_replay;
      r0.fill <= grant_fill;
      r0_mgmt <= mgmt_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_replay) begin
      r0.tag <= replay_read_tag;
      r0.access <= {1'b0, replay_read_access};
      r0.key <= replay_read_key;
      r0.segment_nx <= replay_read_segment_nx;
      r0.offset <= replay_read_offset;
      r0.vpn <= replay_read_vpn;
      r0.entry <= grant_replay_entry;
      r0.engine <= replay_read_engine;
    end
    else begin
      r0.tag <= req_tag;
      r0.access <= req_type;
      r0.key <= 1'b0;
      r0.segment_nx <= 1'b0;
      r0.offset <= req_ea[11:0];
      r0.vpn <= engine_vpn[grant_fill_engine];
      r0.entry <= 3'd0;
      r0.engine <= grant_fill_engine;
    end
    r0.segment_fault <= 1'b0;
    r0.set <= tlb_set_of(engine_vpn[grant_fill_engine]);
    r0.way <= 2'd0;
    r0_thread <= req_thread;
    r0_ea <= req_ea[55:12];
    r0_mgmt_op <= mgmt_op;
    r0_mgmt_thread <= mgmt_thread;
    r0_mgmt_data <= mgmt_data;
  end

  // SEGMENT REQUEST REGISTERS
  // Each thread tile gets its own copy of the ESID part of the request, so one copy drives
  // 32 comparators instead of all of them. Real-mode requests also look up the SLB, and the
  // result is ignored.
  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!rst_n) begin
        slb_lookup_valid[thread] <= 1'b0;
      end
      else begin
        slb_lookup_valid[thread] <= request_taken & (req_thread == 3'(thread));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int copy = 0; copy < SLB_EA_COPIES; copy++) begin
        slb_lookup_ea[thread][copy] <= req_ea[63:28];
      end
    end
  end

  // CYCLE 1: SLB BROADCAST, MANAGEMENT, VICTIM ROW
  logic [3:0] p1_victim_valid;
  logic [1:0] p1_victim_pointer;

  assign slb_lookup_thread = r0_thread;
  assign slb_mgmt_valid = r0_mgmt;
  assign slb_mgmt_op = r0_mgmt_op;
  assign slb_mgmt_thread = r0_mgmt_thread;
  assign slb_mgmt_data = r0_mgmt_data;
  assign invalidate_all = invalidate_in_r0;

  assign victim_set = r0.set;
  assign fill_start = r0.fill;
  assign fill_vector = engine_index[r0.engine][10:0];
  assign fill_bit = r0.set[7:2];
  assign fill_set = r0.set;
  assign fill_group_tag = group_tag_of(engine_index[r0.engine]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1.lookup <= 1'b0;
      p1.replay <= 1'b0;
      p1.fill <= 1'b0;
    end
    else begin
      p1.lookup <= r0.lookup;
      p1.replay <= r0.replay;
      p1.fill <= r0.fill;
    end
  end

  always_ff @(posedge clk) begin
    p1.tag <= r0.tag;
    p1.access <= r0.access;
    p1.key <= r0.key;
    p1.segment_nx <= r0.segment_nx;
    p1.segment_fault <= r0.segment_fault;
    p1.vpn <= r0.vpn;
    p1.offset <= r0.offset;
    p1.set <= r0.replay ? tlb_set_of(r0.vpn) : r0.set;
    p1.entry <= r0.entry;
    p1.engine <= r0.engine;
    p1.way <= r0.way;
    p1_ea <= r0_ea[55:12];
    p1_victim_valid <= victim_valid;
    p1_victim_pointer <= victim_pointer;
  end

  // CYCLE 2: VICTIM CHOICE
  // A way that an older fill in flight has chosen is reserved until that fill's valid bit is
  // in the victim row, so two fills of one set never take the same way. The row was read a
  // cycle before it reached p1, so a fill that set its valid bit on that edge stays reserved
  // for one more cycle.
  logic [3:0] reserved;
  logic [3:0] free_ways;
  logic [1:0] victim_way;
  logic       victim_by_pointer;
  logic       installed;
  logic [7:0] installed_set;
  logic [1:0] installed_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installed <= 1'b0;
    end
    else begin
      installed <= install;
    end
  end

  always_ff @(posedge clk) begin
    installed_set <= install_set;
    installed_way <= install_way;
  end

  always_comb begin
    reserved = 4'b0000;
    if (installed && installed_set == p1.set) begin
      reserved[installed_way] = 1'b1;
    end
    if (p2.fill && p2.set == p1.set) begin
      reserved[p2.way] = 1'b1;
    end
    if (p3.fill && p3.set == p1.set) begin
      reserved[p3.way] = 1'b1;
    end
    if (p4.fill && p4.set == p1.set) begin
      reserved[p4.way] = 1'b1;
    end
    if (p5.fill && p5.set == p1.set) begin
      reserved[p5.way] = 1'b1;
    end
  end

  assign free_ways = ~p1_victim_valid & ~reserved;

  always_comb begin
    victim_by_pointer = 1'b0;
    victim_way = 2'd0;
    if (free_ways != 4'b0000) begin
      for (int way = TLB_WAYS - 1; way >= 0; way--) begin
        if (free_ways[way]) begin
          victim_way = 2'(way);
        end
      end
    end
    else begin
      victim_by_pointer = 1'b1;
      victim_way = p1_victim_pointer;
      for (int step = TLB_WAYS - 1; step >= 0; step--) begin
        if (!reserved[2'(p1_victim_pointer + 2'(step))]) begin
          victim_way = p1_victim_pointer + 2'(step);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2.lookup <= 1'b0;
      p2.replay <= 1'b0;
      p2.fill <= 1'b0;
      victim_clear <= 1'b0;
    end
    else begin
      p2.lookup <= p1.lookup;
      p2.replay <= p1.replay;
      p2.fill <= p1.fill;
      victim_clear <= p1.fill;
    end
  end

  always_ff @(posedge clk) begin
    p2.tag <= p1.tag;
    p2.access <= p1.access;
    p2.key <= p1.key;
    p2.segment_nx <= p1.segment_nx;
    p2.segment_fault <= p1.segment_fault;
    p2.vpn <= p1.vpn;
    p2.offset <= p1.offset;
    p2.set <= p1.set;
    p2.entry <= p1.entry;
    p2.engine <= p1.engine;
    p2.way <= victim_way;
    p2_ea <= p1_ea;
    victim_clear_set <= p1.set;
    victim_clear_way <= victim_way;
    victim_advance <= victim_by_pointer;
  end

  assign fill_way = p2.way;

  // CYCLE 3: SEGMENT, VPN, SET HASH, TLB ADDRESS
  logic        p2_real;
  logic        large_segment;
  logic [61:0] lookup_vpn;
  logic [61:0] p2_vpn;
  logic        p2_key;

  assign p2_real = p2.access[TYPE_REAL];
  assign large_segment = slb_flags[3];
  assign lookup_vpn = large_segment ? {slb_vsid[45:12], p2_ea[39:12]} : {slb_vsid, p2_ea[27:12]};
  assign p2_vpn = p2.lookup ? (p2_real ? {18'd0, p2_ea[55:12]} : lookup_vpn) : p2.vpn;
  assign p2_key = p2.access[TYPE_PROBLEM] ? slb_flags[1] : slb_flags[2];

  assign tlb_read = p2.lookup & ~p2_real & slb_hit;
  assign tlb_write = p2.fill;
  assign tlb_way = p2.way;
  assign tlb_set = p2.lookup ? tlb_set_of(lookup_vpn) : p2.set;
  assign tlb_key = {2'b00, partition, lookup_vpn[61:8]};
  assign tlb_write_tag = {2'b00, partition, p2.vpn[61:8]};
  assign tlb_write_data = engine_data[p2.engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3.lookup <= 1'b0;
      p3.replay <= 1'b0;
      p3.fill <= 1'b0;
    end
    else begin
      p3.lookup <= p2.lookup;
      p3.replay <= p2.replay;
      p3.fill <= p2.fill;
    end
  end

  always_ff @(posedge clk) begin
    p3.tag <= p2.tag;
    p3.access <= p2.access;
    p3.key <= p2.lookup ? p2_key : p2.key;
    p3.segment_nx <= p2.lookup ? slb_flags[0] : p2.segment_nx;
    p3.segment_fault <= p2.lookup & ~p2_real & ~slb_hit;
    p3.vpn <= p2_vpn;
    p3.offset <= p2.offset;
    p3.set <= tlb_set;
    p3.entry <= p2.entry;
    p3.engine <= p2.engine;
    p3.way <= p2.way;
  end

  // CYCLE 4: TLB MACROS READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4.lookup <= 1'b0;
      p4.replay <= 1'b0;
      p4.fill <= 1'b0;
    end
    else begin
      p4.lookup <= p3.lookup;
      p4.replay <= p3.replay;
      p4.fill <= p3.fill;
    end
  end

  always_ff @(posedge clk) begin
    p4.tag <= p3.tag;
    p4.access <= p3.access;
    p4.key <= p3.key;
    p4.segment_nx <= p3.segment_nx;
    p4.segment_fault <= p3.segment_fault;
    p4.vpn <= p3.vpn;
    p4.offset <= p3.offset;
    p4.set <= p3.set;
    p4.entry <= p3.entry;
    p4.engine <= p3.engine;
    p4.way <= p3.way;
  end

  // CYCLE 5: HIT SELECT, INSTALL DECISION
  // R/C set by a replay one or two slots ahead
  logic replay_referenced_cycle5;
  logic replay_changed_cycle5;
  logic replay_referenced_cycle6;
  logic replay_changed_cycle6;

  assign replay_referenced_cycle5 = engine_rc_update & (engine_rc_engine == p4.engine) & engine_rc_referenced;
  assign replay_changed_cycle5 = engine_rc_update & (engine_rc_engine == p4.engine) & engine_rc_changed;
  assign replay_referenced_cycle6 = engine_rc_update & (engine_rc_engine == p5.engine) & engine_rc_referenced;
  assign replay_changed_cycle6 = engine_rc_update & (engine_rc_engine == p5.engine) & engine_rc_changed;

  // A replay takes the engine's result here in place of the TLB's.
  logic        p5_hit;
  logic [63:0] p5_data;
  logic        p5_referenced;
  logic        p5_changed;
  logic [1:0]  p5_result;
  logic [1:0]  p4_engine_result;
  logic        p4_install;

  assign p4_engine_result = engine_result[p4.engine];
  assign p4_install = p4.fill & ~engine_stale[p4.engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5.lookup <= 1'b0;
      p5.replay <= 1'b0;
      p5.fill <= 1'b0;
      install <= 1'b0;
    end
    else begin
      p5.lookup <= p4.lookup;
      p5.replay <= p4.replay;
      p5.fill <= p4.fill;
      install <= p4_install;
    end
  end

  always_ff @(posedge clk) begin
    p5.tag <= p4.tag;
    p5.access <= p4.access;
    p5.key <= p4.key;
    p5.segment_nx <= p4.segment_nx;
    p5.segment_fault <= p4.segment_fault;
    p5.vpn <= p4.vpn;
    p5.offset <= p4.offset;
    p5.set <= p4.set;
    p5.entry <= p4.entry;
    p5.engine <= p4.engine;
    p5.way <= p4.lookup ? tlb_hit_way : p4.way;
    p5_hit <= p4.replay ? (p4_engine_result == RESULT_PTE) : tlb_hit;
    p5_data <= p4.replay ? engine_data[p4.engine] : tlb_data;
    p5_referenced <= p4.replay ? (engine_referenced[p4.engine] | replay_referenced_cycle5) : tlb_referenced;
    p5_changed <= p4.replay ? (engine_changed[p4.engine] | replay_changed_cycle5) : tlb_changed;
    p5_result <= p4_engine_result;
    install_set <= p4.set;
    install_way <= p4.way;
    install_referenced <= engine_referenced[p4.engine];
    install_changed <= engine_changed[p4.engine];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end
    else begin
      fill_done <= p4.fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_engine <= p4.engine;
    fill_installed <= p4_install;
    fill_done_way <= p4.way;
  end

  // CYCLE 6: RECHECK, PROTECTION, RA, R/C, MISS
  // The valid bit of the hit way is checked again against the clears applied at this edge, so
  // a lookup that a walk overtook becomes a miss and stores nothing.
  logic       killed;
  logic       hit_final;
  logic       p5_real;
  logic       p5_store;
  logic       p5_fetch;
  logic [1:0] page_pp;
  logic       read_allowed;
  logic       write_allowed;
  logic       no_execute;
  logic       access_allowed;
  logic [3:0] fault;
  logic       translated;
  logic       referenced_now;
  logic       changed_now;
  logic       need_referenced;
  logic       need_changed;
  logic       respond;
  logic [38:0] hash;
  logic [PTEG_INDEX_BITS-1:0] rc_index;

  always_comb begin
    killed = clear_all;
    if (walk_clear && walk_clear_set == p5.set && walk_clear_ways[p5.way]) begin
      killed = 1'b1;
    end
    if (victim_clear && victim_clear_set == p5.set && victim_clear_way == p5.way) begin
      killed = 1'b1;
    end
  end

  assign p5_real = p5.access[TYPE_REAL];
  assign p5_store = p5.access[TYPE_STORE];
  assign p5_fetch = p5.access[TYPE_FETCH];
  assign hit_final = p5_hit & (p5.replay | ~killed);
  assign page_pp = p5_data[DATA_PP +: 2];
  assign read_allowed = ~(p5.key & page_pp == 2'b00);
  assign write_allowed = p5.key ? (page_pp == 2'b10) : (page_pp != 2'b11);
  assign no_execute = p5_fetch & (p5.segment_nx | p5_data[DATA_N]);
  assign access_allowed = p5_store ? write_allowed : read_allowed;

  always_comb begin
    if (p5_real) begin
      fault = FAULT_NONE;
    end
    else if (p5.segment_fault) begin
      fault = FAULT_SEGMENT;
    end
    else if (p5.replay && p5_result == RESULT_PAGE_FAULT) begin
      fault = FAULT_PAGE;
    end
    else if (p5.replay && p5_result == RESULT_MACHINE_CHECK) begin
      fault = FAULT_MACHINE_CHECK;
    end
    else if (no_execute) begin
      fault = FAULT_NO_EXECUTE;
    end
    else if (!access_allowed) begin
      fault = FAULT_PROTECTION;
    end
    else begin
      fault = FAULT_NONE;
    end
  end

  always_comb begin
    referenced_now = p5_referenced;
    changed_now = p5_changed;
    if (p5.replay) begin
      referenced_now |= replay_referenced_cycle6;
      changed_now |= replay_changed_cycle6;
    end
    else if (rc_update && rc_update_set == p5.set && rc_update_way == p5.way) begin
      referenced_now |= rc_update_referenced;
      changed_now |= rc_update_changed;
    end
  end

  assign translated = (p5.lookup | p5.replay) & ~p5_real & ~p5.segment_fault & hit_final;
  assign need_referenced = translated & fault == FAULT_NONE & ~p5.access[TYPE_NO_RC] & ~referenced_now;
  assign need_changed = translated & fault == FAULT_NONE & ~p5.access[TYPE_NO_RC] & p5_store & ~changed_now;
  assign respond = p5.replay | (p5.lookup & (p5_real | p5.segment_fault | hit_final));

  assign miss_valid = p5.lookup & ~p5_real & ~p5.segment_fault & ~hit_final;
  assign miss_tag = p5.tag;
  assign miss_access = p5.access[3:0];
  assign miss_key = p5.key;
  assign miss_segment_nx = p5.segment_nx;
  assign miss_offset = p5.offset;
  assign miss_vpn = p5.vpn;

  assign replay_done = p5.replay;
  assign replay_done_entry = p5.entry;

  assign hash = primary_hash(p5.vpn);
  assign rc_index = (p5_data[DATA_H] ? ~hash[PTEG_INDEX_BITS-1:0] : hash[PTEG_INDEX_BITS-1:0]) & index_mask(table_size);
  assign rc_enqueue = need_referenced | need_changed;
  assign rc_enqueue_pteg = pteg_address(table_base, table_size, rc_index);
  assign rc_enqueue_slot = p5_data[DATA_SLOT +: 3];
  assign rc_enqueue_referenced = need_referenced;
  assign rc_enqueue_changed = need_changed;

  // A replay's R/C also goes to the entry that its engine installed, if it is still there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_update <= 1'b0;
      engine_rc_update <= 1'b0;
    end
    else begin
      rc_update <= rc_enqueue & (p5.lookup | engine_installed[p5.engine]);
      engine_rc_update <= p5.replay & rc_enqueue;
    end
  end

  always_ff @(posedge clk) begin
    rc_update_set <= p5.set;
    rc_update_way <= p5.replay ? engine_installed_way[p5.engine] : p5.way;
    rc_update_ways <= 4'd1 << (p5.replay ? engine_installed_way[p5.engine] : p5.way);
    rc_update_referenced <= need_referenced;
    rc_update_changed <= need_changed;
    engine_rc_engine <= p5.engine;
    engine_rc_referenced <= need_referenced;
    engine_rc_changed <= need_changed;
  end

  // CYCLE 7: RESPONSE REGISTER
  logic        p6_valid;
  logic [7:0]  p6_tag;
  logic [55:0] p6_ra;
  logic [7:0]  p6_attr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end
    else begin
      p6_valid <= respond;
      rsp_valid <= p6_valid;
    end
  end

  always_ff @(posedge clk) begin
    p6_tag <= p5.tag;
    if (fault != FAULT_NONE) begin
      p6_ra <= 56'd0;
      p6_attr <= {4'b0000, fault};
    end
    else if (p5_real) begin
      p6_ra <= {p5.vpn[43:0], p5.offset};
      p6_attr <= {4'b0010, FAULT_NONE};
    end
    else begin
      p6_ra <= {p5_data[RPN_BITS-1:0], p5.offset};
      p6_attr <= {p5_data[DATA_WIMG +: 4], FAULT_NONE};
    end
    rsp_tag <= p6_tag;
    rsp_ra <= p6_ra;
    rsp_attr <= p6_attr;
  end

  // STATUS
  assign fill_active = grant_fill | r0.fill | p1.fill | p2.fill | p3.fill | p4.fill | p5.fill;
  assign busy = grant_fill | grant_replay | req_ready | mgmt_ready | r0.lookup | r0.replay | r0.fill | r0_mgmt
                | p1.lookup | p1.replay | p1.fill | p2.lookup | p2.replay | p2.fill
                | p3.lookup | p3.replay | p3.fill | p4.lookup | p4.replay | p4.fill
                | p5.lookup | p5.replay | p5.fill | p6_valid | rsp_valid;

  // ASSERTIONS
  ready_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(req_ready && mgmt_ready));
  one_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({req_ready, mgmt_ready, grant_fill, grant_replay}));
  fills_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(grant_fill && (r0.fill || p2.fill)));
  no_fill_in_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_grant && sweep_busy));
  miss_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) miss_valid |-> miss_free != 4'd0);
  lookups_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    lookups_in_pipe == 3'(p1.lookup) + 3'(p2.lookup) + 3'(p3.lookup) + 3'(p4.lookup) + 3'(p5.lookup));
  stores_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    stores_in_pipe == 3'(p1.lookup | p1.replay) + 3'(p2.lookup | p2.replay) + 3'(p3.lookup | p3.replay)
                      + 3'(p4.lookup | p4.replay) + 3'(p5.lookup | p5.replay));
  store_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rc_enqueue |-> rc_free != 4'd0);

endmodule
