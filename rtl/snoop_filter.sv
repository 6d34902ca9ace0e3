// Snoop port with credits, range check, probe of the group filter and its sweep.
module snoop_filter
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // CONFIGURATION
  input  logic [55:18]  table_base,
  input  logic [4:0]    table_size,

  // SNOOP PORT
  input  logic          snp_valid,
  input  logic [55:0]   snp_addr,
  input  logic          snp_own,
  output logic          snp_credit,

  // CONTROL
  input  logic          credits_enable,     // start-up done: credits may return
  input  logic          bist_mode,          // credit with no probe
  input  logic          sweep_request,
  output logic          sweep_busy,         // asked for or running
  output logic          idle,               // no snoop waiting for a probe or walk

  // ENGINE COMPARE (the cycle after arrival)
  output logic          snoop_compare,
  output logic [PTEG_INDEX_BITS-1:0] snoop_index,

  // FILL UPDATE (cycle 1 of the fill slot)
  input  logic          fill_start,
  input  logic [10:0]   fill_vector,
  input  logic [5:0]    fill_bit,
  input  logic          fill_active,

  // WALKS
  output logic          walk_start,
  output logic [63:0]   walk_vector,
  output logic [10:0]   walk_index,
  output logic [15:0]   walk_group_tag,
  input  logic          walk_busy,
  input  logic          walk_done,
  input  logic          filter_clear,
  input  logic [63:0]   filter_clear_bits,

  // R/C STORES OPEN
  input  logic [RC_QUEUE-1:0]                     rc_open,
  input  logic [RC_QUEUE-1:0][PTEG_ADDR_BITS-1:0] rc_pteg,
  input  logic [RC_QUEUE-1:0]                     rc_freed,

  // BIST
  input  bist_bus_t     bist,
  output logic [7:0]    bist_fail
);

  localparam int SNOOPS = SNOOP_CREDITS;

  localparam logic [2:0] SNOOP_FREE = 3'd0;
  localparam logic [2:0] SNOOP_PROBE = 3'd1;      // waiting for a probe
  localparam logic [2:0] SNOOP_PROBING = 3'd2;
  localparam logic [2:0] SNOOP_WALKING = 3'd3;
  localparam logic [2:0] SNOOP_STORES = 3'd4;     // waiting for the R/C stores in its mask

  // PORT REGISTER
  logic        port_valid;
  logic [55:7] port_line;
  logic        port_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_line <= snp_addr[55:7];
    port_own <= snp_own;
  end

  // RANGE CHECK
  // The masks of the table size are registered. They lag a configuration copy by one cycle,
  // which changes nothing: a copy that changes the table invalidates everything anyway.
  logic [37:0]                size_low_mask;
  logic [PTEG_INDEX_BITS-1:0] size_index_mask;
  logic                       in_table;
  logic                       needs_work;
  logic                       credit_at_once;

  always_ff @(posedge clk) begin
    size_low_mask <= base_low_mask(table_size);
    size_index_mask <= index_mask(table_size);
  end

  logic [PTEG_INDEX_BITS-1:0] arrival_index;

  assign in_table = ((port_line[55:18] ^ table_base) & ~size_low_mask) == 38'd0;
  assign arrival_index = port_line[34:7] & size_index_mask;
  assign needs_work = port_valid & ~port_own & in_table & ~bist_mode;
  assign credit_at_once = port_valid & ~needs_work;

  // The engines compare one cycle after the range check. A snoop whose mark comes too late
  // to stop a fill's valid bit still probes after that fill's filter write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_compare <= 1'b0;
    end
    else begin
      snoop_compare <= port_valid & ~port_own & in_table;
    end
  end

  always_ff @(posedge clk) begin
    snoop_index <= arrival_index;
  end

  // SNOOP ENTRIES
  logic [SNOOPS-1:0][2:0]                     snoop_state;
  logic [SNOOPS-1:0][PTEG_INDEX_BITS-1:0]     snoop_pteg_index;
  logic [SNOOPS-1:0][PTEG_ADDR_BITS-1:0]      snoop_pteg;
  logic [SNOOPS-1:0]                          snoop_needs_walk;
  logic [SNOOPS-1:0][RC_QUEUE-1:0]            snoop_stores;

  logic [2:0] arrival_entry;

  always_comb begin
    arrival_entry = 3'd0;
    for (int entry = SNOOPS - 1; entry >= 0; entry--) begin
      if (snoop_state[entry] == SNOOP_FREE) begin
        arrival_entry = 3'(entry);
      end
    end
  end

  // MACRO OPERATION REGISTER
  // One operation a cycle goes to one of the eight macros, except the sweep, which writes
  // all eight. Priority: sweep, fill write, fill read, walk clear, probe.
  logic [7:0]  op_ce;
  logic [7:0]  op_we;
  logic [7:0]  op_addr;
  logic [63:0] op_wdata;
  logic [2:0]  op_macro;
  logic [7:0][63:0] macro_rdata;
  logic [2:0]  read_macro;
  logic [63:0] read_data;

  // SWEEP
  logic       sweep_pending;
  logic       sweeping;
  logic [7:0] sweep_address;
  logic       sweep_go;
  logic       clear_open;

  assign sweep_go = sweep_pending & ~fill_active & ~clear_open;
  assign sweep_busy = sweep_pending | sweeping;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b1;
      sweeping <= 1'b0;
      sweep_address <= 8'd0;
    end
    else begin
      if (sweep_go) begin
        sweep_pending <= 1'b0;
        sweeping <= 1'b1;
        sweep_address <= 8'd0;
      end
      else if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'hFF) begin
          sweeping <= 1'b0;
        end
      end
      if (sweep_request) begin
        sweep_pending <= 1'b1;
      end
    end
  end

  // FILL UPDATE
  // The filter word is read in cycle 1, merged in cycle 3 and written at the end of cycle 5.
  // A fill two slots behind reads the word before the earlier write lands, so it merges
  // into the write waiting in the operation register.
  logic        fill_read_stage;
  logic [10:0] fill_vector_read;
  logic [5:0]  fill_bit_read;
  logic        fill_data_stage;
  logic [10:0] fill_vector_data;
  logic [5:0]  fill_bit_data;
  logic        fill_write_stage;
  logic [10:0] fill_vector_write;
  logic [63:0] fill_word;
  logic        fill_forward;
  logic [63:0] fill_merged;

  assign fill_forward = (op_we != 8'd0) & (op_macro == fill_vector_data[10:8]) & (op_addr == fill_vector_data[7:0]);
  assign fill_merged = (fill_forward ? op_wdata : read_data) | (64'd1 << fill_bit_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_read_stage <= 1'b0;
      fill_data_stage <= 1'b0;
      fill_write_stage <= 1'b0;
    end
    else begin
      fill_read_stage <= fill_start;
      fill_data_stage <= fill_read_stage;
      fill_write_stage <= fill_data_stage;
    end
  end

  always_ff @(posedge clk) begin
    fill_vector_read <= fill_vector;
    fill_bit_read <= fill_bit;
    fill_vector_data <= fill_vector_read;
    fill_bit_data <= fill_bit_read;
    fill_vector_write <= fill_vector_data;
    fill_word <= fill_merged;
  end

  // WALK CLEAR
  // The clear of a walked vector is dropped when any fill overlapped the walk, because the
  // walk may have judged a set before that fill made its entry valid.
  logic        fill_seen;
  logic        clear_pending;
  logic        clear_read_stage;
  logic        clear_data_stage;
  logic [10:0] clear_vector;
  logic [63:0] clear_bits;
  logic        clear_read_go;
  logic        clear_write_go;

  assign clear_open = clear_pending | clear_read_stage | clear_data_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_seen <= 1'b0;
      clear_pending <= 1'b0;
      clear_read_stage <= 1'b0;
      clear_data_stage <= 1'b0;
    end
    else begin
      if (walk_start) begin
        fill_seen <= fill_active | sweep_busy;
      end
      else if (fill_active || sweep_busy) begin
        fill_seen <= 1'b1;
      end
      if (filter_clear && filter_clear_bits != 64'd0 && !fill_seen && !fill_active) begin
        clear_pending <= 1'b1;
      end
      else if (clear_read_go || fill_seen) begin
        clear_pending <= 1'b0;
      end
      clear_read_stage <= clear_read_go;
      clear_data_stage <= clear_read_stage & ~fill_seen & ~fill_active;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      clear_vector <= walk_index;
    end
    if (filter_clear) begin
      clear_bits <= filter_clear_bits;
    end
  end

  assign clear_write_go = clear_data_stage & ~fill_seen & ~fill_active;

  // PROBE SELECT
  logic       probe_read_stage;
  logic       probe_data_stage;
  logic       probe_result_stage;
  logic [2:0] probe_entry_read;
  logic [2:0] probe_entry_data;
  logic [2:0] probe_entry_result;
  logic       vector_empty;
  logic       walk_go;
  // A snoop waiting for its probe is first taken into a candidate register with its vector,
  // and probed from there when the macro port is free and no update of its word is open.
  logic [SNOOPS-1:0] probe_ready;
  logic              probe_found;
  logic [2:0]        probe_next;
  logic              candidate_valid;
  logic [2:0]        probe_entry;
  logic [10:0]       probe_vector;
  logic              probe_go;
  logic              walk_free;
  logic              probe_word_open;
  logic              op_free;

  // Entries that need a walk are not probed while a probe result is arriving, since that
  // result may start the one walk. The cycle of filter_clear is excluded as well, because a
  // walk starting then would take clear_vector from the walk whose clear is still to come.
  assign walk_free = ~walk_busy & ~probe_data_stage & ~probe_result_stage & ~clear_open & ~filter_clear;
  assign op_free = ~sweeping & ~sweep_go & ~fill_write_stage & ~fill_start & ~clear_write_go & ~clear_read_go;

  logic candidate_stuck;                       // needs the walk, which is not free
  logic candidate_load;

  assign candidate_stuck = candidate_valid & snoop_needs_walk[probe_entry] & ~walk_free;
  assign candidate_load = ~candidate_valid | probe_go | candidate_stuck;

  always_comb begin
    for (int entry = 0; entry < SNOOPS; entry++) begin
      probe_ready[entry] = snoop_state[entry] == SNOOP_PROBE & (walk_free | ~snoop_needs_walk[entry]);
    end
    if (candidate_valid) begin
      probe_ready[probe_entry] = 1'b0;
    end
    probe_found = |probe_ready;
    probe_next = 3'd0;
    for (int entry = SNOOPS - 1; entry >= 0; entry--) begin
      if (probe_ready[entry]) begin
        probe_next = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end
    else if (candidate_load) begin
      candidate_valid <= probe_found;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_load) begin
      probe_entry <= probe_next;
      probe_vector <= snoop_pteg_index[probe_next][10:0];
    end
  end

  assign probe_word_open = (fill_read_stage & fill_vector_read == probe_vector)
                           | (fill_data_stage & fill_vector_data == probe_vector)
                           | (fill_write_stage & fill_vector_write == probe_vector)
                           | (clear_open & clear_vector == probe_vector);
  assign probe_go = candidate_valid & ~candidate_stuck & op_free & ~probe_word_open;
  assign clear_read_go = clear_pending & ~sweeping & ~sweep_go & ~fill_write_stage & ~fill_start & ~fill_active;

  // OPERATION REGISTER LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce <= 8'd0;
      op_we <= 8'd0;
    end
    else if (sweeping) begin
      op_ce <= 8'hFF;
      op_we <= 8'hFF;
    end
    else if (fill_write_stage) begin
      op_ce <= 8'd1 << fill_vector_write[10:8];
      op_we <= 8'd1 << fill_vector_write[10:8];
    end
    else if (fill_start) begin
      op_ce <= 8'd1 << fill_vector[10:8];
      op_we <= 8'd0;
    end
    else if (clear_write_go) begin
      op_ce <= 8'd1 << clear_vector[10:8];
      op_we <= 8'd1 << clear_vector[10:8];
    end
    else if (clear_read_go) begin
      op_ce <= 8'd1 << clear_vector[10:8];
      op_we <= 8'd0;
    end
    else if (probe_go) begin
      op_ce <= 8'd1 << probe_vector[10:8];
      op_we <= 8'd0;
    end
    else begin
      op_ce <= 8'd0;
      op_we <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      op_addr <= sweep_address;
      op_wdata <= 64'd0;
    end
    else if (fill_write_stage) begin
      op_macro <= fill_vector_write[10:8];
      op_addr <= fill_vector_write[7:0];
      op_wdata <= fill_word;
    end
    else if (fill_start) begin
      op_macro <= fill_vector[10:8];
      op_addr <= fill_vector[7:0];
    end
    else if (clear_write_go) begin
      op_macro <= clear_vector[10:8];
      op_addr <= clear_vector[7:0];
      op_wdata <= read_data & ~clear_bits;
    end
    else if (clear_read_go) begin
      op_macro <= clear_vector[10:8];
      op_addr <= clear_vector[7:0];
    end
    else begin
      op_macro <= probe_vector[10:8];
      op_addr <= probe_vector[7:0];
    end
    read_macro <= op_macro;
  end

  // MACROS
  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    mem_256x64 u_filter (
      .clk              (clk),
      .ce               (op_ce[macro]),
      .we               (op_we[macro]),
      .addr             (op_addr),
      .wdata            (op_wdata),
      .rdata            (macro_rdata[macro]),
      .bist_sel         (bist.sel),
      .bist_ce          (bist.ce),
      .bist_we          (bist.we),
      .bist_addr        (bist.addr),
      .bist_write_pair  (bist.write_pair),
      .bist_compare     (bist.compare),
      .bist_expect_pair (bist.expect_pair),
      .bist_clear       (bist.clear),
      .bist_fail        (bist_fail[macro])
    );
  end

  assign read_data = macro_rdata[read_macro];

  // PROBE RESULT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_read_stage <= 1'b0;
      probe_data_stage <= 1'b0;
      probe_result_stage <= 1'b0;
    end
    else begin
      probe_read_stage <= probe_go;
      probe_data_stage <= probe_read_stage;
      probe_result_stage <= probe_data_stage;
    end
  end

  always_ff @(posedge clk) begin
    probe_entry_read <= probe_entry;
    probe_entry_data <= probe_entry_read;
    probe_entry_result <= probe_entry_data;
  end

  // The filter word and its empty flag are registered as they leave the macro, and the
  // snoop is decided from them in the result stage, since the macro's clock-to-output
  // leaves no time for the decode behind it. The walk starts in that same cycle.
  logic [2:0] walk_start_entry;

  always_ff @(posedge clk) begin
    vector_empty <= read_data == 64'd0;
    walk_vector <= read_data;
    walk_start_entry <= probe_entry_data;
    walk_index <= snoop_pteg_index[probe_entry_data][10:0];
    walk_group_tag <= group_tag_of(snoop_pteg_index[probe_entry_data]);
  end

  assign walk_go = probe_result_stage & ~vector_empty & ~walk_busy & ~clear_open & ~filter_clear;
  assign walk_start = walk_go;

  // STORE MASK OF A WALKED SNOOP
  // The walked snoop's PTEG is kept beside the walk, so its mask is taken from flops when the
  // walk ends.
  logic [2:0]                walk_entry;
  logic [PTEG_ADDR_BITS-1:0] walk_pteg;
  logic [RC_QUEUE-1:0]       walk_stores;

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_entry <= walk_start_entry;
      walk_pteg <= snoop_pteg[walk_start_entry];
    end
  end

  always_comb begin
    for (int store = 0; store < RC_QUEUE; store++) begin
      walk_stores[store] = rc_open[store] & ~rc_freed[store] & (rc_pteg[store] == walk_pteg);
    end
  end

  // A probe takes its mask while the filter reads, so a snoop that finds its vector empty can
  // be credited in the result stage, within 8 cycles of the snoop. The credit decisions use
  // the masks as registered, so an acknowledgement counts from the cycle after it.
  logic [PTEG_ADDR_BITS-1:0] probe_pteg_read;
  logic [RC_QUEUE-1:0]       probe_stores;
  logic [RC_QUEUE-1:0]       probe_stores_result;
  logic [RC_QUEUE-1:0]       probe_stores_open;
  logic                      probe_credit;

  always_ff @(posedge clk) begin
    probe_pteg_read <= snoop_pteg[probe_entry];
    for (int store = 0; store < RC_QUEUE; store++) begin
      probe_stores[store] <= rc_open[store] & ~rc_freed[store] & (rc_pteg[store] == probe_pteg_read);
    end
    probe_stores_result <= probe_stores & ~rc_freed;
  end

  assign probe_stores_open = probe_stores_result & ~rc_freed;
  assign probe_credit = probe_result_stage & vector_empty & (probe_stores_result == '0);

  // CREDIT SELECT
  logic [SNOOPS-1:0] credit_ready;
  logic              credit_go;
  logic [2:0]        credit_entry;

  always_comb begin
    for (int entry = 0; entry < SNOOPS; entry++) begin
      credit_ready[entry] = snoop_state[entry] == SNOOP_STORES & snoop_stores[entry] == '0;
    end
    credit_entry = 3'd0;
    for (int entry = SNOOPS - 1; entry >= 0; entry--) begin
      if (credit_ready[entry]) begin
        credit_entry = 3'(entry);
      end
    end
  end

  assign credit_go = |credit_ready;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SNOOPS; entry++) begin
      if (!rst_n) begin
        snoop_state[entry] <= SNOOP_FREE;
        snoop_needs_walk[entry] <= 1'b0;
      end
      else begin
        case (snoop_state[entry])
          SNOOP_FREE: begin
            if (needs_work && arrival_entry == 3'(entry)) begin
              snoop_state[entry] <= SNOOP_PROBE;
              snoop_needs_walk[entry] <= 1'b0;
            end
          end
          SNOOP_PROBE: begin
            if (probe_go && probe_entry == 3'(entry)) begin
              snoop_state[entry] <= SNOOP_PROBING;
            end
          end
          SNOOP_PROBING: begin
            if (probe_result_stage && probe_entry_result == 3'(entry)) begin
              if (probe_credit) begin
                snoop_state[entry] <= SNOOP_FREE;
              end
              else if (vector_empty) begin
                snoop_state[entry] <= SNOOP_STORES;
              end
              else if (walk_go) begin
                snoop_state[entry] <= SNOOP_WALKING;
              end
              else begin
                snoop_state[entry] <= SNOOP_PROBE;
                snoop_needs_walk[entry] <= 1'b1;
              end
            end
          end
          SNOOP_WALKING: begin
            if (walk_done) begin
              snoop_state[entry] <= SNOOP_STORES;
            end
          end
          SNOOP_STORES: begin
            if (credit_go && credit_entry == 3'(entry)) begin
              snoop_state[entry] <= SNOOP_FREE;
            end
          end
          default: begin
            snoop_state[entry] <= SNOOP_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SNOOPS; entry++) begin
      if (needs_work && arrival_entry == 3'(entry)) begin
        snoop_pteg_index[entry] <= arrival_index;
        snoop_pteg[entry] <= port_line;
      end
      if (walk_done && walk_entry == 3'(entry)) begin
        snoop_stores[entry] <= walk_stores;
      end
      else if (probe_result_stage && probe_entry_result == 3'(entry)) begin
        snoop_stores[entry] <= probe_stores_open;
      end
      else begin
        snoop_stores[entry] <= snoop_stores[entry] & ~rc_freed;
      end
    end
  end

  // CREDITS
  // Credits owed start at the full count, so the ones of start-up go out once it is done.
  // A credit earned in this cycle may leave at once, which keeps the filter miss within
  // 6 cycles although its probe result is registered.
  logic [3:0] credits_owed;
  logic       credit_out;

  assign credit_out = credits_enable & ((credits_owed != 4'd0) | credit_at_once | probe_credit | credit_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'(SNOOP_CREDITS);
      snp_credit <= 1'b0;
    end
    else begin
      credits_owed <= credits_owed + 4'(credit_at_once) + 4'(probe_credit) + 4'(credit_go) - 4'(credit_out);
      snp_credit <= credit_out;
    end
  end

  // STATUS
  always_comb begin
    idle = ~port_valid;
    for (int entry = 0; entry < SNOOPS; entry++) begin
      if (snoop_state[entry] != SNOOP_FREE && snoop_state[entry] != SNOOP_STORES) begin
        idle = 1'b0;
      end
    end
  end

  // ASSERTIONS
  logic [3:0] snoops_held;

  always_comb begin
    snoops_held = 4'd0;
    for (int entry = 0; entry < SNOOPS; entry++) begin
      snoops_held += 4'(snoop_state[entry] != SNOOP_FREE);
    end
  end

  credits_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    credits_owed + snoops_held + 4'(port_valid) <= 4'(SNOOP_CREDITS));
  arrival_has_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    needs_work |-> snoop_state[arrival_entry] == SNOOP_FREE);
  fill_operations_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_write_stage && fill_start));
  no_fill_in_sweep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_write_stage && sweeping));
  no_probe_of_open_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) probe_go |-> !probe_word_open);
  forward_when_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_data_stage && op_we != 8'd0 && op_macro == fill_vector_data[10:8] && op_addr == fill_vector_data[7:0]
    |-> (fill_merged & op_wdata) == op_wdata);

endmodule
