`timescale 1ns/1ps
package hron_mmu_tb_pkg;

  import hron_mmu_model::*;

  localparam realtime NEVER = 1.0e18;

  // RANDOM NUMBERS
  // Own generator, so that every simulator draws the same stimulus for a seed.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Uniform in low to high, both included.
  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(1, 100) <= percent;
  endfunction

  // ERRORS
  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("INFO %0t: %s", $realtime, message);
  endfunction

  // PAGE TABLE WITH VERSIONS
  // A version of a group holds its contents from start until it is replaced.
  // A request accepted after guarantee must not see it.
  class group_version;
    logic [63:0] dwords[16];
    realtime start;
    realtime ended;
    realtime guarantee;
    bit snooped;
    int number;
  endclass

  class page_table;
    group_version history[logic [48:0]][$];
    realtime last_read[logic [48:0]];
    realtime last_clear = 0;
    bit r_ever_clear[logic [52:0]];
    bit c_ever_clear[logic [52:0]];
    int rewrites = 0;

    function group_version current(logic [48:0] group);
      group_version version;
      if (!history.exists(group)) begin
        version = new;
        foreach (version.dwords[index]) version.dwords[index] = '0;
        version.start = 0;
        version.ended = NEVER;
        version.guarantee = NEVER;
        version.number = 0;
        history[group].push_back(version);
      end
      return history[group][$];
    endfunction

    function void read_group(logic [48:0] group, output logic [63:0] dwords[16]);
      group_version version = current(group);
      dwords = version.dwords;
      last_read[group] = $realtime;
    endfunction

    function logic [127:0] read_pte(logic [48:0] group, int slot);
      group_version version = current(group);
      return {version.dwords[2 * slot + 1], version.dwords[2 * slot]};
    endfunction

    function bit was_read(logic [48:0] group);
      return last_read.exists(group);
    endfunction

    // Writes one PTE. A group that L2 has ever returned gets a new version,
    // which must then be snooped; a group never read is changed in place.
    function void write_pte(logic [48:0] group, int slot, logic [127:0] pte);
      group_version old_version = current(group);
      group_version version;
      logic [52:0] address = rc_address(group, slot);
      if (!pte[120]) r_ever_clear[address] = 1;
      if (!pte[112]) c_ever_clear[address] = 1;
      if (!was_read(group)) begin
        old_version.dwords[2 * slot] = pte[63:0];
        old_version.dwords[2 * slot + 1] = pte[127:64];
        return;
      end
      if ($test$plusargs("trace_clk")) $display("REWRITE %0t group %h slot %0d pte %h", $realtime, group, slot, pte);
      version = new;
      version.dwords = old_version.dwords;
      version.dwords[2 * slot] = pte[63:0];
      version.dwords[2 * slot + 1] = pte[127:64];
      version.start = $realtime;
      version.ended = NEVER;
      version.guarantee = NEVER;
      version.number = old_version.number + 1;
      old_version.ended = $realtime;
      history[group].push_back(version);
      rewrites++;
    endfunction

    // R/C store of the unit, applied at the edge that L2 takes it.
    function void apply_store(logic [52:0] address, logic [7:0] strobes, logic [63:0] data);
      logic [48:0] group = address[52:4];
      int dword = address[3:0];
      group_version version = current(group);
      for (int lane = 0; lane < 8; lane++) begin
        if (strobes[lane]) version.dwords[dword][8 * lane +: 8] = data[8 * lane +: 8];
      end
    endfunction

    // A foreign snoop of the group was sent: every replaced version is covered.
    function void mark_snooped(logic [48:0] group);
      group_version versions[$];
      if (!history.exists(group)) return;
      versions = history[group];
      foreach (versions[index]) begin
        if (versions[index].ended != NEVER) versions[index].snooped = 1;
      end
    endfunction

    // Every snoop sent so far has its credit back.
    function void snoops_credited(realtime now);
      foreach (history[group]) begin
        group_version versions[$] = history[group];
        foreach (versions[index]) begin
          if (versions[index].snooped && versions[index].guarantee == NEVER) versions[index].guarantee = now;
        end
      end
    endfunction

    // Whole TLB cleared: no request accepted afterwards sees a replaced version.
    function void tlb_cleared(realtime now);
      last_clear = now;
      foreach (history[group]) begin
        group_version versions[$] = history[group];
        foreach (versions[index]) begin
          if (versions[index].ended != NEVER && versions[index].guarantee > now) versions[index].guarantee = now;
        end
      end
    endfunction

    function void allowed(logic [48:0] group, realtime accepted, realtime answered, ref group_version versions[$]);
      group_version all[$];
      versions.delete();
      void'(current(group));
      all = history[group];
      foreach (all[index]) begin
        if (all[index].start <= answered && all[index].guarantee >= accepted) versions.push_back(all[index]);
      end
    endfunction

    function bit rewritten_after(logic [48:0] group, realtime time_point);
      group_version version = current(group);
      return version.start > time_point;
    endfunction
  endclass

  // CONFIGURATION SEEN BY THE CLK SIDE
  // Each written value may be in use from its write until a later value is
  // known to have landed.
  class config_candidate;
    table_config_t cfg;
    realtime first_use;
    realtime superseded;
  endclass

  class config_history;
    config_candidate list[$];
    register_file_t regs;          // hclk side
    bit written_since_reset = 0;

    function new();
      config_candidate first = new;
      regs = register_reset();
      first.cfg = config_from_registers(regs);
      first.first_use = 0;
      first.superseded = NEVER;
      list.push_back(first);
    endfunction

    function void add(realtime now);
      config_candidate next = new;
      next.cfg = config_from_registers(regs);
      next.first_use = now;
      next.superseded = NEVER;
      list.push_back(next);
    endfunction

    // Only the newest value remains in use.
    function void settle(realtime now);
      foreach (list[index]) begin
        if (index != list.size() - 1 && list[index].superseded > now) list[index].superseded = now;
      end
    endfunction

    function void candidates(realtime accepted, realtime answered, ref table_config_t configs[$]);
      configs.delete();
      foreach (list[index]) begin
        if (list[index].first_use <= answered && list[index].superseded >= accepted) configs.push_back(list[index].cfg);
      end
    endfunction

    function table_config_t newest();
      return list[$].cfg;
    endfunction
  endclass

  // SHARED STATE
  page_table memory = new;
  config_history configs = new;

  // L2 reads as seen at the port, for directed checks.
  typedef struct {
    realtime taken;
    realtime last_beat;
    logic [48:0] group;
    logic [1:0] id;
    bit error;
  } l2_read_t;

  l2_read_t l2_reads[$];
  int l2_error_reads[$];         // indexes of the reads with a bad beat

  function automatic int reads_of(logic [48:0] group, realtime since);
    int count = 0;
    foreach (l2_reads[index]) begin
      if (l2_reads[index].group == group && l2_reads[index].taken >= since) count++;
    end
    return count;
  endfunction

  typedef struct {
    realtime taken;
    logic [52:0] address;
    logic [7:0] strobes;
    logic [2:0] id;
    realtime acked;
  } rc_store_t;

  rc_store_t rc_stores[$];

  function automatic int stores_to(logic [48:0] group, realtime since);
    int count = 0;
    foreach (rc_stores[index]) begin
      if (rc_stores[index].address[52:4] == group && rc_stores[index].taken >= since) count++;
    end
    return count;
  endfunction

  // Requests and AHB transfers for the agents
  typedef struct {
    logic [2:0]  thread;
    logic [63:0] ea;
    logic [4:0]  req_type;
  } pool_request_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    realtime     finished;
    bit          unselected;     // hsel low: the slave must ignore it
  } ahb_op_t;

  // Snoops waiting for a credit, from the tests and from L2 for R/C stores.
  typedef struct {
    logic [55:0] addr;
    bit own;
    bit fence;
  } snoop_request_t;

  snoop_request_t snoop_queue[$];

endpackage
