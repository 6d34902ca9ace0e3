// Segment lookaside buffer of one thread: ESID match in flops, VSID and flags in two macros.
module slb_thread
  import hron_mmu_pkg::*;
#(
  parameter int THREAD = 0
) (
  input  logic          clk,
  input  logic          rst_n,              // synchronous, clk domain
  input  logic          test_enable,        // test_mode | scan_en

  // LOOKUP (cycle 1, from the request register)
  input  logic          lookup_valid,
  input  logic [2:0]    lookup_thread,
  input  logic [SLB_EA_COPIES-1:0][63:28] lookup_ea,  // equal copies, each for its share of the entries

  // MANAGEMENT (cycle 1, in its own pipeline slot)
  input  logic          mgmt_valid,
  input  logic [1:0]    mgmt_op,
  input  logic [2:0]    mgmt_thread,
  input  logic [127:0]  mgmt_data,
  input  logic          clear_all,          // clears every valid bit at the next edge

  // SEGMENT (start of cycle 3)
  output logic          hit,
  output logic [45:0]   vsid,               // zero without a hit
  output logic [3:0]    flags,              // {B, Ks, Kp, N}, zero without a hit

  // BIST BUS
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [1:0]    bist_write_pair,
  input  logic          bist_compare,
  input  logic [1:0]    bist_expect_pair,
  input  logic          bist_clear,
  output logic [1:0]    bist_fail           // [0] VSID macro, [1] flags macro
);

  localparam logic [2:0] THREAD_ID = 3'(THREAD);

  // MANAGEMENT DECODE
  logic       mgmt_this;
  logic       entry_write;
  logic       entry_invalidate;
  logic       thread_invalidate;
  logic [4:0] mgmt_entry;

  assign mgmt_this = mgmt_valid & (mgmt_thread == THREAD_ID);
  assign entry_write = mgmt_this & (mgmt_op == MGMT_SLB_WRITE);
  assign entry_invalidate = mgmt_this & (mgmt_op == MGMT_SLB_INVALIDATE);
  assign thread_invalidate = mgmt_this & (mgmt_op == MGMT_SLB_INVALIDATE_THREAD);
  assign mgmt_entry = mgmt_data[4:0];

  // VALID BITS
  // The reset is part of the gate's enable, so the valid bits see edges while rst_n is low.
  logic                   valid_clock_enable;
  logic                   valid_clk;
  logic [SLB_ENTRIES-1:0] valid;

  assign valid_clock_enable = ~rst_n | clear_all | entry_write | entry_invalidate | thread_invalidate;

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int entry = 0; entry < SLB_ENTRIES; entry++) begin
      if (!rst_n || clear_all || thread_invalidate) begin
        valid[entry] <= 1'b0;
      end
      else if ((entry_write || entry_invalidate) && mgmt_entry == 5'(entry)) begin
        valid[entry] <= entry_write & mgmt_data[5];
      end
    end
  end

  // ENTRIES AND MATCH
  // Each entry's ESID and B flops have their own gate, so they need no hold mux.
  // They have no reset and are qualified by the valid bit.
  logic                   lookup_this;
  logic [SLB_ENTRIES-1:0] match;

  assign lookup_this = lookup_valid & (lookup_thread == THREAD_ID);

  for (genvar entry = 0; entry < SLB_ENTRIES; entry++) begin : g_entry
    logic        esid_clock_enable;
    logic        esid_clk;
    logic [35:0] esid;
    logic        large_segment;              // B = 1, 1 TB segment

    assign esid_clock_enable = entry_write & (mgmt_entry == 5'(entry));

    clock_gate u_esid_gate (
      .clk         (clk),
      .enable      (esid_clock_enable),
      .test_enable (test_enable),
      .gated_clk   (esid_clk)
    );

    always_ff @(posedge esid_clk) begin
      esid <= mgmt_data[127:92];
      large_segment <= mgmt_data[6];
    end

    localparam int COPY = entry * SLB_EA_COPIES / SLB_ENTRIES;

    assign match[entry] = valid[entry]
                          & (esid[35:12] == lookup_ea[COPY][63:40])
                          & (large_segment | (esid[11:0] == lookup_ea[COPY][39:28]));
  end

  // PRIORITY ENCODE
  // The lowest matching entry wins. Groups of four are encoded in parallel, and the lowest
  // group with a match then selects its two low index bits, so the encode is two short
  // levels instead of a chain of five selections.
  localparam int GROUPS = SLB_ENTRIES / 4;

  logic [GROUPS-1:0]      group_hit;
  logic [GROUPS-1:0][1:0] group_index;
  logic [GROUPS-1:0]      group_first;
  logic                   any_match;
  logic [4:0]             match_index;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [3:0] quad;
      quad = match[4 * group +: 4];
      group_hit[group] = |quad;
      group_index[group][0] = ~quad[0] & (quad[1] | ~quad[2]);
      group_index[group][1] = ~quad[0] & ~quad[1];
    end
  end

  always_comb begin
    logic lower_hit;

    lower_hit = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = group_hit[group] & ~lower_hit;
      lower_hit = lower_hit | group_hit[group];
    end
  end

  always_comb begin
    any_match = |group_hit;
    match_index = 5'd0;
    for (int group = 0; group < GROUPS; group++) begin
      match_index = match_index | ({5{group_first[group]}} & {3'(group), group_index[group]});
    end
  end

  // SLB ADDRESS REGISTER
  logic        ram_ce;
  logic        ram_we;
  logic [4:0]  ram_addr;
  logic        lookup_hit;
  logic        hit_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      lookup_hit <= 1'b0;
      hit_delayed <= 1'b0;
    end
    else begin
      ram_ce <= entry_write | (lookup_this & any_match);
      ram_we <= entry_write;
      lookup_hit <= lookup_this & any_match;
      hit_delayed <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= entry_write ? mgmt_entry : match_index;
  end

  // WRITE DATA
  // These load on every edge of the valid gate, which opens for each write of this thread,
  // and are used only by the write that follows.
  logic [45:0] vsid_wdata;
  logic [3:0]  flags_wdata;

  always_ff @(posedge valid_clk) begin
    vsid_wdata <= mgmt_data[55:10];
    flags_wdata <= {mgmt_data[6], mgmt_data[7], mgmt_data[8], mgmt_data[9]};
  end

  // MACROS
  logic [45:0] vsid_rdata;
  logic [45:0] flags_rdata;

  mem_32x46 u_vsid_ram (
    .clk              (clk),
    .ce               (ram_ce),
    .we               (ram_we),
    .addr             (ram_addr),
    .wdata            (vsid_wdata),
    .rdata            (vsid_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_write_pair  (bist_write_pair),
    .bist_compare     (bist_compare),
    .bist_expect_pair (bist_expect_pair),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[0])
  );

  mem_32x46 u_flags_ram (
    .clk              (clk),
    .ce               (ram_ce),
    .we               (ram_we),
    .addr             (ram_addr),
    .wdata            ({42'd0, flags_wdata}),
    .rdata            (flags_rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_write_pair  (bist_write_pair),
    .bist_compare     (bist_compare),
    .bist_expect_pair (bist_expect_pair),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[1])
  );

  // SEGMENT OUTPUT
  // Gating with the hit keeps the unknown read data of an idle macro off the thread select.
  assign hit = hit_delayed;
  assign vsid = vsid_rdata & {46{hit_delayed}};
  assign flags = flags_rdata[3:0] & {4{hit_delayed}};

  // ASSERTIONS
  slot_exclusive: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lookup_valid && mgmt_valid));

endmodule
