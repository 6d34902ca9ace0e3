// Invalidation walk over the sets that a filter vector marks, with the group-tag macro.
module inval_engine
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // WALK
  input  logic          walk_start,
  input  logic [63:0]   walk_vector,
  input  logic [10:0]   walk_index,
  input  logic [15:0]   walk_group_tag,
  output logic          walk_busy,
  output logic          walk_done,          // invalidations done and the pipeline past them
  output logic          filter_clear,       // with walk_done: vector bits with no entry left
  output logic [63:0]   filter_clear_bits,

  // FILL UPDATE
  input  logic          fill_start,         // cycle 1
  input  logic [7:0]    fill_set,
  input  logic [15:0]   fill_group_tag,
  input  logic [1:0]    fill_way,           // cycle 3

  // TLB
  output logic [7:0]    tlb_walk_set,
  input  logic [3:0]    tlb_walk_valid,
  output logic          walk_clear,         // registered, applied at the next edge
  output logic [7:0]    walk_clear_set,
  output logic [3:0]    walk_clear_ways,

  // BIST
  input  bist_bus_t     bist,
  output logic          bist_fail
);

  // Lookups that read a valid bit before the last clear are past cycle 6 after this many cycles.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // MACRO OPERATION REGISTER
  logic        op_ce;
  logic        op_we;
  logic [7:0]  op_addr;
  logic [63:0] op_wdata;
  logic [63:0] rdata;

  // FILL UPDATE
  // Read in cycle 1, merged in cycle 3 with the victim way, written at the end of cycle 5.
  logic        fill_read_stage;
  logic [7:0]  fill_set_read;
  logic [15:0] fill_tag_read;
  logic        fill_data_stage;
  logic [7:0]  fill_set_data;
  logic [15:0] fill_tag_data;
  logic        fill_write_stage;
  logic [7:0]  fill_set_write;
  logic [63:0] fill_word;
  logic        fill_forward;
  logic [63:0] fill_base;
  logic [63:0] fill_merged;

  assign fill_forward = op_we & (op_addr == fill_set_data);
  assign fill_base = fill_forward ? op_wdata : rdata;

  // Each way's field is chosen with a constant part-select, because the model that the mutation
  // check reads from the RTL mis-built the variable one (the walk then missed a merged tag).
  always_comb begin
    for (int way = 0; way < TLB_WAYS; way++) begin
      fill_merged[16 * way +: 16] = (fill_way == 2'(way)) ? fill_tag_data : fill_base[16 * way +: 16];
    end
  end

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
    fill_set_read <= fill_set;
    fill_tag_read <= fill_group_tag;
    fill_set_data <= fill_set_read;
    fill_tag_data <= fill_tag_read;
    fill_set_write <= fill_set_data;
    fill_word <= fill_merged;
  end

  // WALK ISSUE
  // The vector bit being walked sits in a register. The next one is taken from the bits not
  // yet started when the fourth set of the current one issues, so the 64-bit priority select
  // runs from flops to flops.
  logic        walking;
  logic [63:0] remaining;
  logic        bit_valid;
  logic [5:0]  vector_bit;
  logic [10:0] index;
  logic [15:0] group_tag;
  logic [1:0]  quarter;                      // which of the four sets of a vector bit
  logic [5:0]  lowest_bit;
  logic        advance;
  logic [7:0]  issue_set;
  logic        set_open;
  logic        issue;

  always_comb begin
    lowest_bit = 6'd0;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (remaining[bit_index]) begin
        lowest_bit = 6'(bit_index);
      end
    end
  end

  assign issue_set = {vector_bit, quarter};
  assign set_open = (fill_read_stage & fill_set_read == issue_set)
                    | (fill_data_stage & fill_set_data == issue_set)
                    | (fill_write_stage & fill_set_write == issue_set);
  assign issue = walking & bit_valid & ~fill_start & ~fill_write_stage & ~set_open;
  assign advance = walking & (~bit_valid | (issue & quarter == 2'd3));

  // OPERATION REGISTER LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce <= 1'b0;
      op_we <= 1'b0;
    end
    else begin
      op_ce <= fill_write_stage | fill_start | issue;
      op_we <= fill_write_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write_stage) begin
      op_addr <= fill_set_write;
      op_wdata <= fill_word;
    end
    else if (fill_start) begin
      op_addr <= fill_set;
    end
    else begin
      op_addr <= issue_set;
    end
  end

  mem_256x64 u_group_tags (
    .clk              (clk),
    .ce               (op_ce),
    .we               (op_we),
    .addr             (op_addr),
    .wdata            (op_wdata),
    .rdata            (rdata),
    .bist_sel         (bist.sel),
    .bist_ce          (bist.ce),
    .bist_we          (bist.we),
    .bist_addr        (bist.addr),
    .bist_write_pair  (bist.write_pair),
    .bist_compare     (bist.compare),
    .bist_expect_pair (bist.expect_pair),
    .bist_clear       (bist.clear),
    .bist_fail        (bist_fail)
  );

  // WALK READS
  logic       read_stage;
  logic [7:0] read_set;
  logic       read_last;
  logic [5:0] read_bit;
  logic       data_stage;
  logic [7:0] data_set;
  logic       data_last;
  logic [5:0] data_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      data_stage <= 1'b0;
    end
    else begin
      read_stage <= issue;
      data_stage <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= issue_set;
    read_last <= quarter == 2'd3;
    read_bit <= vector_bit;
    data_set <= read_set;
    data_last <= read_last;
    data_bit <= read_bit;
  end

  // COMPARE AND CLEAR
  // A way stays behind the vector bit when it is valid, not cleared here, and from the same
  // vector, whatever its PTEG.
  logic [3:0] tag_match;
  logic [3:0] same_vector;
  logic       entry_left;
  logic       group_left;

  assign tlb_walk_set = data_set;

  for (genvar way = 0; way < TLB_WAYS; way++) begin : g_way
    assign tag_match[way] = rdata[16 * way +: 16] == group_tag;
    assign same_vector[way] = rdata[16 * way +: 11] == index;
  end

  assign entry_left = |(tlb_walk_valid & ~tag_match & same_vector);

  // Only valid ways are cleared: the tags of ways never filled are unknown.
  logic [3:0] clear_ways;

  assign clear_ways = tlb_walk_valid & tag_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_clear <= 1'b0;
    end
    else begin
      walk_clear <= data_stage & (clear_ways != 4'b0000);
    end
  end

  always_ff @(posedge clk) begin
    walk_clear_set <= data_set;
    walk_clear_ways <= clear_ways;
  end

  // WALK SEQUENCE
  logic [2:0] drain;

  assign walk_busy = walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      quarter <= 2'd0;
      drain <= 3'd0;
      group_left <= 1'b0;
      walk_done <= 1'b0;
      filter_clear <= 1'b0;
    end
    else begin
      walk_done <= 1'b0;
      filter_clear <= 1'b0;
      if (walk_start) begin
        walking <= 1'b1;
        quarter <= 2'd0;
        drain <= DRAIN_CYCLES;
        group_left <= 1'b0;
      end
      else if (walking) begin
        if (issue) begin
          quarter <= quarter + 2'd1;
        end
        if (data_stage) begin
          group_left <= data_last ? 1'b0 : (group_left | entry_left);
        end
        if (!bit_valid && remaining == 64'd0 && !read_stage && !data_stage && !walk_clear) begin
          drain <= drain - 3'd1;
          if (drain == 3'd1) begin
            walking <= 1'b0;
            walk_done <= 1'b1;
            filter_clear <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
    end
    else if (walk_start) begin
      bit_valid <= 1'b0;
    end
    else if (advance) begin
      bit_valid <= remaining != 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      remaining <= walk_vector;
      index <= walk_index;
      group_tag <= walk_group_tag;
      filter_clear_bits <= 64'd0;
    end
    else begin
      if (advance) begin
        remaining <= remaining & ~(64'd1 << lowest_bit);
        vector_bit <= lowest_bit;
      end
      if (data_stage && data_last && !(group_left || entry_left)) begin
        filter_clear_bits <= filter_clear_bits | (64'd1 << data_bit);
      end
    end
  end

  // ASSERTIONS
  fill_operations_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_write_stage && fill_start));
  no_walk_of_open_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) issue |-> !set_open);
  one_walk: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) walk_start |-> !walking);
  // The other three ways of a word still open come from the write waiting in the register.
  logic [63:0] fill_way_mask;

  assign fill_way_mask = 64'hFFFF << (16 * fill_way);

  forward_when_open: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_data_stage && op_we && op_addr == fill_set_data |-> (fill_merged & ~fill_way_mask) === (op_wdata & ~fill_way_mask));

endmodule
