// TLB of 4 ways by 256 sets with valid, R and C flops and the way compare.
module tlb
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ACCESS (cycle 3, into the address register beside the macros)
  input  logic          access_read,
  input  logic          access_write,
  input  logic [1:0]    access_way,
  input  logic [7:0]    access_set,
  input  logic [63:0]   access_key,         // tag word that a lookup compares
  input  logic [63:0]   write_tag,
  input  logic [63:0]   write_data,

  // LOOKUP RESULT (cycle 5)
  output logic          lookup_hit,
  output logic [1:0]    lookup_way,
  output logic [63:0]   lookup_data,
  output logic          lookup_referenced,
  output logic          lookup_changed,

  // ROWS FOR FILL AND WALK
  input  logic [7:0]    victim_set,
  output logic [3:0]    victim_valid,
  output logic [1:0]    victim_pointer,
  input  logic [7:0]    walk_set,
  output logic [3:0]    walk_valid,

  // EVENTS (registered by their sources, applied at the next edge)
  input  logic          clear_all,
  input  logic          victim_clear,
  input  logic [7:0]    victim_clear_set,
  input  logic [1:0]    victim_clear_way,
  input  logic          victim_advance,
  input  logic          walk_clear,
  input  logic [7:0]    walk_clear_set,
  input  logic [3:0]    walk_clear_ways,
  input  logic          install,
  input  logic [7:0]    install_set,
  input  logic [1:0]    install_way,
  input  logic          install_referenced,
  input  logic          install_changed,
  input  logic          rc_update,
  input  logic [7:0]    rc_update_set,
  input  logic [1:0]    rc_update_way,
  input  logic [3:0]    rc_update_ways,     // one-hot, for the bypasses
  input  logic          rc_update_referenced,
  input  logic          rc_update_changed,

  // BIST
  input  bist_bus_t     bist,
  output logic [7:0]    bist_fail           // [3:0] tag macros, [7:4] data macros
);

  // STATE FLOPS
  logic [TLB_SETS-1:0][TLB_WAYS-1:0] valid;
  logic [TLB_SETS-1:0][TLB_WAYS-1:0] referenced;
  logic [TLB_SETS-1:0][TLB_WAYS-1:0] changed;
  logic [TLB_SETS-1:0][1:0]          pointer;

  always_ff @(posedge clk) begin
    for (int set = 0; set < TLB_SETS; set++) begin
      for (int way = 0; way < TLB_WAYS; way++) begin
        if (!rst_n || clear_all) begin
          valid[set][way] <= 1'b0;
        end
        else if (victim_clear && victim_clear_set == 8'(set) && victim_clear_way == 2'(way)) begin
          valid[set][way] <= 1'b0;
        end
        else if (walk_clear && walk_clear_set == 8'(set) && walk_clear_ways[way]) begin
          valid[set][way] <= 1'b0;
        end
        else if (install && install_set == 8'(set) && install_way == 2'(way)) begin
          valid[set][way] <= 1'b1;
        end
      end
    end
  end

  // R and C mean nothing while the entry is invalid, so they have no reset.
  always_ff @(posedge clk) begin
    for (int set = 0; set < TLB_SETS; set++) begin
      for (int way = 0; way < TLB_WAYS; way++) begin
        if (install && install_set == 8'(set) && install_way == 2'(way)) begin
          referenced[set][way] <= install_referenced;
          changed[set][way] <= install_changed;
        end
        else if (rc_update && rc_update_set == 8'(set) && rc_update_way == 2'(way)) begin
          referenced[set][way] <= referenced[set][way] | rc_update_referenced;
          changed[set][way] <= changed[set][way] | rc_update_changed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < TLB_SETS; set++) begin
      if (!rst_n) begin
        pointer[set] <= 2'd0;
      end
      else if (victim_clear && victim_advance && victim_clear_set == 8'(set)) begin
        pointer[set] <= victim_clear_way + 2'd1;
      end
    end
  end

  // ROW READS
  assign victim_valid = valid[victim_set];
  assign victim_pointer = pointer[victim_set];
  assign walk_valid = valid[walk_set];

  // ACCESS REGISTER
  logic [TLB_WAYS-1:0] macro_ce;
  logic [TLB_WAYS-1:0] macro_we;
  logic [7:0]          macro_addr;
  logic [63:0]         macro_tag;
  logic [63:0]         macro_data;
  logic                read_cycle4;
  logic [63:0]         key_cycle4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
      read_cycle4 <= 1'b0;
    end
    else begin
      for (int way = 0; way < TLB_WAYS; way++) begin
        macro_ce[way] <= access_read | (access_write & access_way == 2'(way));
        macro_we[way] <= access_write & access_way == 2'(way);
      end
      read_cycle4 <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= access_set;
    macro_tag <= write_tag;
    macro_data <= write_data;
    key_cycle4 <= access_key;
  end

  // EVENTS PENDING AT THIS EDGE
  // The compare in cycle 5 sees the clears and R/C updates that the flops take only at the
  // end of the cycle.
  logic [7:0] compare_set;
  logic [3:0] compare_clears;
  logic [3:0] compare_referenced;
  logic [3:0] compare_changed;

  always_comb begin
    compare_clears = 4'b0000;
    compare_referenced = 4'b0000;
    compare_changed = 4'b0000;
    if (walk_clear && walk_clear_set == compare_set) begin
      compare_clears = walk_clear_ways;
    end
    if (victim_clear && victim_clear_set == compare_set) begin
      compare_clears[victim_clear_way] = 1'b1;
    end
    if (clear_all) begin
      compare_clears = 4'b1111;
    end
    if (rc_update && rc_update_set == compare_set) begin
      compare_referenced = rc_update_ways & {4{rc_update_referenced}};
      compare_changed = rc_update_ways & {4{rc_update_changed}};
    end
  end

  // CYCLE 4: ROW OF THE SET
  // The 256:1 row selection is split: the upper four set bits select 16 candidate rows in
  // cycle 4 from a register copy of their own, and the lower four pick one in cycle 5, beside
  // the macro read. Clears pending at the end of cycle 4 are applied to the candidates.
  logic [7:0]       row_set;
  logic             read_cycle5;
  logic [15:0][3:0] valid_candidates;
  logic [15:0][3:0] referenced_candidates;
  logic [15:0][3:0] changed_candidates;
  logic [63:0]      key_cycle5;

  always_ff @(posedge clk) begin
    row_set <= access_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle5 <= 1'b0;
    end
    else begin
      read_cycle5 <= read_cycle4;
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= row_set;
    key_cycle5 <= key_cycle4;
    for (int low = 0; low < 16; low++) begin
      logic [7:0] set;
      logic [3:0] clears;
      logic [3:0] set_referenced;
      logic [3:0] set_changed;
      set = {row_set[7:4], 4'(low)};
      clears = 4'b0000;
      set_referenced = 4'b0000;
      set_changed = 4'b0000;
      if (walk_clear && walk_clear_set == set) begin
        clears = walk_clear_ways;
      end
      if (victim_clear && victim_clear_set == set) begin
        clears[victim_clear_way] = 1'b1;
      end
      if (clear_all) begin
        clears = 4'b1111;
      end
      if (rc_update && rc_update_set == set) begin
        set_referenced = rc_update_ways & {4{rc_update_referenced}};
        set_changed = rc_update_ways & {4{rc_update_changed}};
      end
      valid_candidates[low] <= valid[set] & ~clears;
      referenced_candidates[low] <= referenced[set] | set_referenced;
      changed_candidates[low] <= changed[set] | set_changed;
    end
  end

  // MACROS
  logic [TLB_WAYS-1:0][63:0] tag_rdata;
  logic [TLB_WAYS-1:0][63:0] data_rdata;

  for (genvar way = 0; way < TLB_WAYS; way++) begin : g_way
    mem_256x64 u_tag (
      .clk              (clk),
      .ce               (macro_ce[way]),
      .we               (macro_we[way]),
      .addr             (macro_addr),
      .wdata            (macro_tag),
      .rdata            (tag_rdata[way]),
      .bist_sel         (bist.sel),
      .bist_ce          (bist.ce),
      .bist_we          (bist.we),
      .bist_addr        (bist.addr),
      .bist_write_pair  (bist.write_pair),
      .bist_compare     (bist.compare),
      .bist_expect_pair (bist.expect_pair),
      .bist_clear       (bist.clear),
      .bist_fail        (bist_fail[way])
    );

    mem_256x64 u_data (
      .clk              (clk),
      .ce               (macro_ce[way]),
      .we               (macro_we[way]),
      .addr             (macro_addr),
      .wdata            (macro_data),
      .rdata            (data_rdata[way]),
      .bist_sel         (bist.sel),
      .bist_ce          (bist.ce),
      .bist_we          (bist.we),
      .bist_addr        (bist.addr),
      .bist_write_pair  (bist.write_pair),
      .bist_compare     (bist.compare),
      .bist_expect_pair (bist.expect_pair),
      .bist_clear       (bist.clear),
      .bist_fail        (bist_fail[TLB_WAYS + way])
    );
  end

  // CYCLE 5: WAY COMPARE AND HIT SELECT
  logic [3:0] way_valid;
  logic [3:0] way_hit;
  logic [3:0] way_referenced;
  logic [3:0] way_changed;

  assign way_valid = valid_candidates[compare_set[3:0]] & ~compare_clears & {4{read_cycle5}};
  assign way_referenced = referenced_candidates[compare_set[3:0]] | compare_referenced;
  assign way_changed = changed_candidates[compare_set[3:0]] | compare_changed;

  for (genvar way = 0; way < TLB_WAYS; way++) begin : g_compare
    assign way_hit[way] = way_valid[way] & (tag_rdata[way] == key_cycle5);
  end

  // Two ways of one set never hold one page from one reload, but a reload that follows a
  // lost race can add a second copy, so the lowest way is taken.
  always_comb begin
    lookup_hit = |way_hit;
    lookup_way = 2'd0;
    lookup_data = data_rdata[0];
    lookup_referenced = way_referenced[0];
    lookup_changed = way_changed[0];
    for (int way = TLB_WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        lookup_way = 2'(way);
        lookup_data = data_rdata[way];
        lookup_referenced = way_referenced[way];
        lookup_changed = way_changed[way];
      end
    end
  end

  // ASSERTIONS
  no_install_on_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(install && victim_clear && install_set == victim_clear_set && install_way == victim_clear_way));
  single_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(access_read && access_write));

endmodule
