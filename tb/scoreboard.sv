`timescale 1ns/1ps
module scoreboard
  import hron_mmu_model::*;
  import hron_mmu_tb_pkg::*;
#(
  parameter int THREADS = 8
) (
  input logic          clk,
  input logic          rst_n,
  input logic          hclk,
  input logic          hresetn,

  input logic          req_valid,
  input logic          req_ready,
  input logic [2:0]    req_thread,
  input logic [63:0]   req_ea,
  input logic [4:0]    req_type,
  input logic [7:0]    req_tag,

  input logic          rsp_valid,
  input logic [7:0]    rsp_tag,
  input logic [55:0]   rsp_ra,
  input logic [7:0]    rsp_attr,

  input logic          mgmt_valid,
  input logic          mgmt_ready,
  input logic [1:0]    mgmt_op,
  input logic [2:0]    mgmt_thread,
  input logic [127:0]  mgmt_data,

  input logic          l2_req_valid,
  input logic          l2_req_ready,
  input logic [1:0]    l2_req_id,
  input logic [55:7]   l2_req_addr,

  input logic          rc_valid,
  input logic          rc_ready,
  input logic [2:0]    rc_id,
  input logic [55:3]   rc_addr,
  input logic [63:0]   rc_data,
  input logic [7:0]    rc_strb,
  input logic          rc_ack_valid,
  input logic [2:0]    rc_ack_id,
  input logic          l2_rsp_valid,
  input logic [1:0]    l2_rsp_id,

  input logic          snp_valid,
  input logic [55:0]   snp_addr,
  input logic          snp_own,
  input logic          snp_credit,

  input logic          ahb_hsel,
  input logic [11:0]   ahb_haddr,
  input logic [1:0]    ahb_htrans,
  input logic          ahb_hwrite,
  input logic [2:0]    ahb_hsize,
  input logic [31:0]   ahb_hwdata,
  input logic          ahb_hready,
  input logic          ahb_hreadyout,
  input logic          ahb_hresp,
  input logic [31:0]   ahb_hrdata
);

  // REQUEST RECORDS
  typedef struct {
    logic [7:0]  tag;
    logic [2:0]  thread;
    logic [63:0] ea;
    logic [4:0]  req_type;
    realtime     accepted;
    longint      accepted_cycle;
    int          segment;       // -1: segment fault
    slb_entry_t  entry;
    logic [61:0] vpn;
  } request_t;

  typedef struct {
    outcome_t    outcome;
    bit          from_pte;
    logic [48:0] group;
    int          slot;
    bit          current;       // from the group's newest version
  } candidate_t;

  // A translated access with no fault, kept for the R/C checks.
  typedef struct {
    request_t    request;
    realtime     answered;
    logic [48:0] groups[$];
    int          slots[$];
    bit          current;
    bit          exempt;
  } access_t;

  typedef struct {
    request_t    request;
    outcome_t    outcome;
    realtime     answered;
  } response_t;

  response_t responses[$];

  segment_tables slb = new(THREADS);
  table_config_t settled_config = '0;
  request_t outstanding[logic [7:0]];
  realtime cut[logic [7:0]];
  access_t accesses[$];
  bit seen_vpn[logic [61:0]];
  logic [61:0] vpn_order[$];     // seen_vpn in order of first use

  longint cycle = 0;
  bit trace_ahb = $test$plusargs("trace_ahb");
  bit trace_clk = $test$plusargs("trace_clk");
  int rst_low_edges = 0;
  bit out_of_reset = 0;
  int held_credits = 0;
  int pulses_since_reset = 0;
  bit bist_active = 0;

  rc_store_t unacked[logic [2:0]];
  bit l2_busy[4];
  int beats_seen[4];

  // COUNTERS FOR THE TESTS
  int accepted_count = 0;
  int responses_count = 0;
  int snoops_count = 0;
  int credits_count = 0;
  int mgmt_count = 0;
  bit window_open = 0;
  int window_accepted = 0;
  int window_snoops = 0;
  int window_cycles = 0;
  int window_max_latency = 0;
  int window_min_latency = 1000;
  int window_ready_low = 0;
  int window_thread_lookups[8];   // accepted translations with an SLB match, by thread
  bit check_hit_latency = 0;
  int expected_hit_latency = 7;

  function automatic string request_text(request_t request);
    return $sformatf("tag %0d thread %0d ea %h type %b accepted %0t", request.tag, request.thread, request.ea,
                     request.req_type, request.accepted);
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    return $sformatf("{fault %0d wimg %b ra %h}", outcome.fault, outcome.wimg, outcome.ra);
  endfunction

  // EXPECTED OUTCOMES
  real period_ns = 0.833;

  function automatic bit machine_check_allowed(logic [48:0] group, request_t request, realtime answered);
    foreach (l2_error_reads[number]) begin
      int index = l2_error_reads[number];
      if (l2_reads[index].group == group && l2_reads[index].taken <= answered
          && l2_reads[index].last_beat >= request.accepted - 40.0 * period_ns) return 1;
    end
    return 0;
  endfunction

  function automatic void expected(request_t request, realtime answered, ref candidate_t candidates[$]);
    table_config_t cfgs[$];
    group_version primary[$];
    group_version secondary[$];
    candidate_t candidate;
    candidates.delete();
    candidate.from_pte = 0;
    candidate.current = 0;
    if (request.req_type[TYPE_REAL]) begin
      candidate.outcome = real_outcome(request.ea);
      candidates.push_back(candidate);
      return;
    end
    if (request.segment < 0) begin
      candidate.outcome = fault_outcome(FAULT_SEGMENT);
      candidates.push_back(candidate);
      return;
    end
    configs.candidates(request.accepted, answered, cfgs);
    foreach (cfgs[config_index]) begin
      logic [48:0] primary_group = group_address(cfgs[config_index], group_hash(request.vpn, 0));
      logic [48:0] secondary_group = group_address(cfgs[config_index], group_hash(request.vpn, 1));
      memory.allowed(primary_group, request.accepted, answered, primary);
      memory.allowed(secondary_group, request.accepted, answered, secondary);
      foreach (primary[p]) begin
        int slot = find_slot(primary[p].dwords, request.vpn, 0);
        if (slot >= 0) begin
          candidate.from_pte = 1;
          candidate.group = primary_group;
          candidate.slot = slot;
          candidate.current = primary[p].ended == NEVER;
          candidate.outcome = pte_outcome(request.entry, {primary[p].dwords[2 * slot + 1], primary[p].dwords[2 * slot]},
                                          request.ea, request.req_type);
          candidates.push_back(candidate);
          continue;
        end
        foreach (secondary[s]) begin
          slot = find_slot(secondary[s].dwords, request.vpn, 1);
          if (slot >= 0) begin
            candidate.from_pte = 1;
            candidate.group = secondary_group;
            candidate.slot = slot;
            candidate.current = secondary[s].ended == NEVER && primary[p].ended == NEVER;
            candidate.outcome = pte_outcome(request.entry,
                                            {secondary[s].dwords[2 * slot + 1], secondary[s].dwords[2 * slot]},
                                            request.ea, request.req_type);
          end
          else begin
            candidate.from_pte = 0;
            candidate.outcome = fault_outcome(FAULT_PAGE);
          end
          candidates.push_back(candidate);
        end
      end
      if (machine_check_allowed(primary_group, request, answered)
          || machine_check_allowed(secondary_group, request, answered)) begin
        candidate.from_pte = 0;
        candidate.outcome = fault_outcome(FAULT_MACHINE_CHECK);
        candidates.push_back(candidate);
      end
    end
  endfunction

  // A group that some accepted request could have hashed to. The groups of every seen VPN
  // under every configuration are kept in a table, which grows with both lists.
  bit expected_groups[logic [48:0]];
  int configs_covered = 0;
  int vpns_covered = 0;

  function automatic void add_groups(table_config_t cfg, logic [61:0] vpn);
    expected_groups[group_address(cfg, group_hash(vpn, 0))] = 1;
    expected_groups[group_address(cfg, group_hash(vpn, 1))] = 1;
  endfunction

  function automatic bit group_expected(logic [48:0] group);
    for (int index = vpns_covered; index < vpn_order.size(); index++) begin
      for (int config_index = 0; config_index < configs_covered; config_index++)
        add_groups(configs.list[config_index].cfg, vpn_order[index]);
    end
    vpns_covered = vpn_order.size();
    for (int config_index = configs_covered; config_index < configs.list.size(); config_index++) begin
      foreach (vpn_order[index]) add_groups(configs.list[config_index].cfg, vpn_order[index]);
    end
    configs_covered = configs.list.size();
    return expected_groups.exists(group);
  endfunction

  // RESPONSE CHECK
  function automatic void check_response(logic [7:0] tag, logic [55:0] ra, logic [7:0] attr);
    request_t request;
    candidate_t candidates[$];
    outcome_t seen;
    access_t access;
    bit matched = 0;
    int latency;
    string text;
    seen.fault = attr[3:0];
    seen.wimg = attr[7:4];
    seen.ra = ra;
    if (!outstanding.exists(tag)) begin
      // A response in the first edges of rst_n is for a request cut by the reset, or at power-up
      // a random value of the output register, so it is not judged.
      if (rst_low_edges > 0 && rst_low_edges < 4) return;
      fail($sformatf("response for tag %0d which is not outstanding %s", tag, outcome_text(seen)));
      return;
    end
    request = outstanding[tag];
    outstanding.delete(tag);
    responses_count++;
    // rsp_valid rose at the edge before the one that samples it
    latency = int'(cycle - request.accepted_cycle) - 1;
    if (window_open) begin
      if (latency > window_max_latency) window_max_latency = latency;
      if (latency < window_min_latency) window_min_latency = latency;
      if (check_hit_latency && latency != expected_hit_latency)
        fail($sformatf("hit latency %0d cycles, expected %0d: %s", latency, expected_hit_latency, request_text(request)));
    end
    expected(request, $realtime, candidates);
    access.request = request;
    access.answered = $realtime;
    access.current = 0;
    access.exempt = 0;
    foreach (candidates[index]) begin
      if (candidates[index].outcome == seen) begin
        matched = 1;
        if (candidates[index].from_pte) begin
          access.groups.push_back(candidates[index].group);
          access.slots.push_back(candidates[index].slot);
          if (candidates[index].current) access.current = 1;
        end
      end
    end
    if (trace_clk) $display("RSP %0t %s -> %s", $realtime, request_text(request), outcome_text(seen));
    begin
      response_t response;
      response.request = request;
      response.outcome = seen;
      response.answered = $realtime;
      responses.push_back(response);
    end
    if (!matched) begin
      text = "";
      foreach (candidates[index]) text = {text, " ", outcome_text(candidates[index].outcome)};
      fail($sformatf("wrong response %s for %s; allowed:%s", outcome_text(seen), request_text(request), text));
      return;
    end
    if (seen.fault == FAULT_NONE && !request.req_type[TYPE_REAL] && !request.req_type[TYPE_NO_RC])
      accesses.push_back(access);
  endfunction

  // R/C STORE CHECK
  function automatic void check_store(logic [2:0] id, logic [52:0] address, logic [63:0] data, logic [7:0] strobes);
    rc_store_t store;
    if (unacked.exists(id)) fail($sformatf("R/C store id %0d reused before its acknowledgement", id));
    if (!(strobes inside {8'h40, 8'h80, 8'hC0}))
      fail($sformatf("R/C store to %h with byte enables %b", address, strobes));
    if (data != hron_mmu_model::rc_data(strobes))
      fail($sformatf("R/C store to %h with data %h, byte enables %b", address, data, strobes));
    if (!address[0])
      fail($sformatf("R/C store to %h, not the second doubleword of a PTE", address));
    if (!group_expected(address[52:4]))
      fail($sformatf("R/C store to %h in a group that no request hashed to", address));
    if (strobes[7] && !memory.r_ever_clear.exists(address))
      fail($sformatf("R/C store sets R at %h, whose R was never clear", address));
    if (strobes[6] && !memory.c_ever_clear.exists(address))
      fail($sformatf("R/C store sets C at %h, whose C was never clear", address));
    if (trace_clk) $display("RC %0t id %0d address %h strobes %b", $realtime, id, address, strobes);
    store.taken = $realtime;
    store.address = address;
    store.strobes = strobes;
    store.id = id;
    store.acked = NEVER;
    unacked[id] = store;
    rc_stores.push_back(store);
  endfunction

  // Every store must belong to an access without a fault that used its PTE, accepted no later
  // than the store.
  function automatic void check_stores_explained();
    realtime first_use[logic [52:0]];
    realtime first_store_use[logic [52:0]];
    foreach (accesses[a]) begin
      foreach (accesses[a].groups[g]) begin
        logic [52:0] address = rc_address(accesses[a].groups[g], accesses[a].slots[g]);
        realtime accepted = accesses[a].request.accepted;
        if (!first_use.exists(address) || accepted < first_use[address]) first_use[address] = accepted;
        if (accesses[a].request.req_type[TYPE_STORE]
            && (!first_store_use.exists(address) || accepted < first_store_use[address]))
          first_store_use[address] = accepted;
      end
    end
    foreach (rc_stores[index]) begin
      rc_store_t store = rc_stores[index];
      if (!first_use.exists(store.address) || first_use[store.address] > store.taken)
        fail($sformatf("R/C store at %0t to %h matches no translated access without fault that used the PTE",
                       store.taken, store.address));
      else if (store.strobes[6]
               && (!first_store_use.exists(store.address) || first_store_use[store.address] > store.taken))
        fail($sformatf("R/C store at %0t to %h sets C but no store access used the PTE", store.taken, store.address));
    end
  endfunction

  // R and C in memory at the end of a test.
  function automatic void check_reference_bits();
    foreach (accesses[index]) begin
      access_t access = accesses[index];
      logic [127:0] pte;
      if (access.exempt || !access.current || access.groups.size() != 1) continue;
      if (memory.rewritten_after(access.groups[0], access.request.accepted - 1.0)) continue;
      pte = memory.read_pte(access.groups[0], access.slots[0]);
      if (!pte[120])
        fail($sformatf("R still clear in PTE %h slot %0d after access %s", access.groups[0], access.slots[0],
                       request_text(access.request)));
      if (access.request.req_type[TYPE_STORE] && !pte[112])
        fail($sformatf("C still clear in PTE %h slot %0d after store %s", access.groups[0], access.slots[0],
                       request_text(access.request)));
    end
  endfunction

  function automatic void final_checks();
    foreach (outstanding[tag]) fail($sformatf("no response for %s", request_text(outstanding[tag])));
    foreach (unacked[id]) fail($sformatf("R/C store id %0d to %h never acknowledged", id, unacked[id].address));
    check_stores_explained();
    check_reference_bits();
  endfunction

  // Newest response to a request of the page accepted after a time.
  function automatic bit last_response(logic [63:12] page, realtime since, output outcome_t outcome);
    for (int index = responses.size() - 1; index >= 0; index--) begin
      if (responses[index].request.ea[63:12] == page && responses[index].request.accepted >= since) begin
        outcome = responses[index].outcome;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int outstanding_count();
    return outstanding.num();
  endfunction

  // RESET OF THE CLK SIDE
  function automatic void clk_reset_begins();
    foreach (outstanding[tag]) cut[tag] = $realtime;
    outstanding.delete();
    unacked.delete();
    foreach (l2_busy[id]) l2_busy[id] = 0;
    foreach (beats_seen[id]) beats_seen[id] = 0;
    foreach (accesses[index]) accesses[index].exempt = 1;
    slb.clear();
    memory.tlb_cleared($realtime);
    held_credits = 0;
    pulses_since_reset = 0;
    out_of_reset = 0;
    bist_active = 0;
  endfunction

  // CLK DOMAIN MONITOR
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      rst_low_edges++;
      if (trace_clk) $display("RESET %0t edge %0d req_ready %b mgmt_ready %b rsp_valid %b l2_req_valid %b rc_valid %b snp_credit %b",
                              $realtime, rst_low_edges, req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit);
      if (rst_low_edges == 1) clk_reset_begins();
      // Two synchronizer edges and the output registers, then every output low
      if (rst_low_edges >= 4) begin
        if (req_ready !== 1'b0 || mgmt_ready !== 1'b0 || rsp_valid !== 1'b0 || l2_req_valid !== 1'b0
            || rc_valid !== 1'b0 || snp_credit !== 1'b0)
          fail($sformatf("outputs not low during rst_n: req_ready %b mgmt_ready %b rsp_valid %b l2_req_valid %b rc_valid %b snp_credit %b",
                         req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit));
      end
      if (rsp_valid === 1'b1 && rst_low_edges < 4) check_response(rsp_tag, rsp_ra, rsp_attr);
    end
    else begin
      if (rst_low_edges > 0) clk_reset_ends();
      rst_low_edges = 0;
      check_start();
      monitor_clk();
    end
  end

  // START-UP
  // The filter macros hold 256 words each and are cleared one word a cycle once rst_n ends, so
  // nothing is accepted or credited in the first 256 cycles.
  localparam int FILTER_CLEAR_CYCLES = 256;
  int cycles_since_reset = 0;
  bit started_seen = 1;

  function automatic void check_start();
    if (started_seen) return;
    cycles_since_reset++;
    if (req_ready === 1'b1 || mgmt_ready === 1'b1 || snp_credit === 1'b1) begin
      started_seen = 1;
      if (cycles_since_reset < FILTER_CLEAR_CYCLES)
        fail($sformatf("unit ready %0d cycles after rst_n, before the filter can have been cleared", cycles_since_reset));
    end
  endfunction

  // The unit copies the registers anew once rst_n ends.
  function automatic void clk_reset_ends();
    cycles_since_reset = 0;
    started_seen = 0;
    configs.add($realtime);
    configs.settle($realtime);
    settled_config = configs.newest();
    configs.written_since_reset = 0;
  endfunction

  task automatic monitor_clk();
    if (!out_of_reset) begin
      if ($isunknown({req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit})) return;
      out_of_reset = 1;
    end
    if ($isunknown({req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit}))
      fail("unknown value on a control output of the clk domain");
    if (req_ready && mgmt_ready) fail("req_ready and mgmt_ready high in the same cycle");

    // Window figures
    if (window_open) begin
      window_cycles++;
      if (!req_ready) window_ready_low++;
    end

    // Responses
    if (rsp_valid) begin
      if ($isunknown({rsp_tag, rsp_ra, rsp_attr})) fail("unknown response payload");
      check_response(rsp_tag, rsp_ra, rsp_attr);
    end

    // Requests
    if (req_valid && req_ready) begin
      request_t request;
      request.tag = req_tag;
      request.thread = req_thread;
      request.ea = req_ea;
      request.req_type = req_type;
      request.accepted = $realtime;
      request.accepted_cycle = cycle;
      request.segment = slb.lookup(req_thread, req_ea);
      request.entry = (request.segment >= 0) ? slb.entries[req_thread][request.segment] : '0;
      request.vpn = make_vpn(request.entry, req_ea);
      if (bist_active) fail($sformatf("request tag %0d accepted during memory BIST", req_tag));
      if (outstanding.exists(req_tag)) fail($sformatf("bench reused outstanding tag %0d", req_tag));
      if (!req_type[TYPE_REAL] && request.segment >= 0 && !seen_vpn.exists(request.vpn)) begin
        seen_vpn[request.vpn] = 1;
        vpn_order.push_back(request.vpn);
      end
      outstanding[req_tag] = request;
      cut.delete(req_tag);
      accepted_count++;
      if (window_open) window_accepted++;
      if (window_open && !req_type[TYPE_REAL] && request.segment >= 0) window_thread_lookups[req_thread]++;
    end

    // Management
    if (trace_clk && (mgmt_valid || mgmt_ready))
      $display("MGMT %0t valid %b ready %b op %0d thread %0d data %h", $realtime, mgmt_valid, mgmt_ready, mgmt_op,
               mgmt_thread, mgmt_data);
    if (mgmt_valid && mgmt_ready) begin
      if (bist_active) fail("management operation accepted during memory BIST");
      slb.apply(mgmt_op, mgmt_thread, mgmt_data);
      if (mgmt_op == OP_TLB_INVALIDATE_ALL) memory.tlb_cleared($realtime);
      mgmt_count++;
    end

    // L2 reads
    if (l2_rsp_valid) begin
      beats_seen[l2_rsp_id]++;
      if (beats_seen[l2_rsp_id] == 4) begin
        beats_seen[l2_rsp_id] = 0;
        l2_busy[l2_rsp_id] = 0;
      end
    end
    if (l2_req_valid && l2_req_ready) begin
      logic [48:0] group = l2_req_addr;
      if (l2_busy[l2_req_id]) fail($sformatf("L2 read on engine %0d which has a read outstanding", l2_req_id));
      l2_busy[l2_req_id] = 1;
      foreach (unacked[id]) begin
        if (unacked[id].address[52:4] == group)
          fail($sformatf("L2 read of group %h while R/C store id %0d to %h is unacknowledged", group, id,
                         unacked[id].address));
      end
      if (!group_expected(group)) fail($sformatf("L2 read of group %h that no request hashed to", group));
      if (trace_clk) $display("L2 %0t id %0d group %h", $realtime, l2_req_id, group);
    end

    // R/C stores
    if (rc_valid && rc_ready) check_store(rc_id, rc_addr, rc_data, rc_strb);
    if (rc_ack_valid) begin
      foreach (rc_stores[index]) if (rc_stores[index].id == rc_ack_id && rc_stores[index].acked == NEVER) rc_stores[index].acked = $realtime;
      unacked.delete(rc_ack_id);
    end

    // Snoops and credits
    if (trace_clk && snp_valid) $display("SNOOP %0t addr %h own %b", $realtime, snp_addr, snp_own);
    if (trace_clk && snp_credit) $display("CREDIT %0t", $realtime);
    if (trace_clk && rc_ack_valid) $display("ACK %0t id %0d", $realtime, rc_ack_id);
    if (snp_valid) begin
      if (held_credits <= 0) fail("snoop sent without a credit");
      held_credits--;
      snoops_count++;
      if (window_open) window_snoops++;
      if (!snp_own) memory.mark_snooped(snp_addr[55:7]);
    end
    if (snp_credit) begin
      held_credits++;
      pulses_since_reset++;
      credits_count++;
      if (held_credits > 8) fail($sformatf("snoop credits above 8 (%0d)", held_credits));
      if (held_credits == 8) memory.snoops_credited($realtime);
    end
  endtask

  // AHB MONITOR
  bit data_phase = 0;
  logic [11:0] phase_addr;
  logic phase_write;
  logic [2:0] phase_size;
  int phase_edges = 0;
  bit phase_may_wait = 0;
  int hreset_low_edges = 0;
  int hreset_high_edges = 0;
  int held_accesses = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_low_edges++;
      hreset_high_edges = 0;
      data_phase = 0;
      if (hreset_low_edges > 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not idle and OKAY during hresetn");
      if (hreset_low_edges == 1) begin
        configs.regs = register_reset();
        configs.written_since_reset = 0;
      end
    end
    else begin
      hreset_low_edges = 0;
      hreset_high_edges++;
      monitor_ahb();
    end
  end


  task automatic monitor_ahb();
    if (trace_ahb) $display("AHB %0t sel %b trans %b addr %h write %b size %0d wdata %h ready %b resp %b rdata %h",
                            $realtime, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite, ahb_hsize, ahb_hwdata,
                            ahb_hreadyout, ahb_hresp, ahb_hrdata);
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("unknown AHB response outside hresetn");
      return;
    end
    if (data_phase) begin
      phase_edges++;
      if (phase_size != 3'd2) begin
        if (phase_edges == 1 && !(ahb_hresp && !ahb_hreadyout))
          fail($sformatf("AHB access of size %0d to %h: first response cycle not ERROR with hreadyout low",
                         phase_size, phase_addr));
        if (phase_edges == 2 && !(ahb_hresp && ahb_hreadyout))
          fail($sformatf("AHB access of size %0d to %h: second response cycle not ERROR with hreadyout high",
                         phase_size, phase_addr));
      end
      // Wait states only for an address phase in the first three edges after hresetn, ended by the fifth
      else if (!ahb_hreadyout && !ahb_hresp && phase_may_wait && hreset_high_edges <= 4) begin
        if (phase_edges == 1) held_accesses++;
      end
      else begin
        if (!ahb_hreadyout || ahb_hresp)
          fail($sformatf("AHB word access to %h: hreadyout %b hresp %b, expected no wait state and OKAY",
                         phase_addr, ahb_hreadyout, ahb_hresp));
        else if (phase_write) ahb_write_seen(phase_addr, ahb_hwdata);
        else ahb_read_seen(phase_addr, ahb_hrdata);
      end
      if (ahb_hreadyout) data_phase = 0;
    end
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      data_phase = 1;
      phase_edges = 0;
      phase_addr = ahb_haddr;
      phase_write = ahb_hwrite;
      phase_size = ahb_hsize;
      phase_may_wait = hreset_high_edges <= 3;
    end
  endtask

  function automatic void ahb_write_seen(logic [11:0] addr, logic [31:0] data);
    configs.regs = register_write(configs.regs, addr, data);
    if (is_config_register(addr)) begin
      configs.add($realtime);
      configs.written_since_reset = 1;
    end
  endfunction

  function automatic void ahb_read_seen(logic [11:0] addr, logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] value = register_read(configs.regs, addr, THREADS, mask);
    if ((data & ~mask) != 0 || (mask == '1 && data != value))
      fail($sformatf("AHB read of %h returned %h, expected %h (legal bits %h)", addr, data, value, mask));
    if (addr == 12'h018 && data[0] == 1'b0 && configs.written_since_reset) begin
      table_config_t newest = configs.newest();
      configs.settle($realtime);
      if (newest.base != settled_config.base || newest.size != settled_config.size) memory.tlb_cleared($realtime);
      settled_config = newest;
      configs.written_since_reset = 0;
    end
    if (addr == 12'h024) begin
      if (data[0] && !bist_active) begin
        bist_active = 1;
        slb.clear();
        memory.tlb_cleared($realtime);
      end
      if (data[1] && !data[0] && bist_active) bist_active = 0;
    end
  endfunction

endmodule
