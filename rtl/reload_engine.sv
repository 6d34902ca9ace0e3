// One reload engine: fetches the primary and secondary PTEGs of a page and holds the result.
module reload_engine
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,        // test_mode | scan_en

  // CONFIGURATION
  input  logic [PTEG_INDEX_BITS-1:0] mask,

  // CONTROL
  input  logic          start,
  input  logic [61:0]   start_vpn,
  input  logic          offered,            // the read went into the L2 port register last cycle
  input  logic          fill_granted,
  input  logic          fill_done,
  input  logic          fill_installed,     // with fill_done: the valid bit was set
  input  logic [1:0]    fill_way,
  input  logic          finish,
  input  logic          replays_in_flight,

  // BEATS (one cycle after the port register)
  input  logic          beat,
  input  logic          beat_error,
  input  logic          beat_match,
  input  logic [2:0]    beat_slot,
  input  logic [43:0]   beat_rpn,
  input  logic [3:0]    beat_wimg,
  input  logic [1:0]    beat_pp,
  input  logic          beat_no_execute,
  input  logic          beat_referenced,
  input  logic          beat_changed,

  // STALE MARKS
  input  logic          snoop_compare,
  input  logic [PTEG_INDEX_BITS-1:0] snoop_index,
  input  logic          stale_all,

  // TLB CLEARS (to follow the installed entry)
  input  logic          clear_all,
  input  logic          victim_clear,
  input  logic [7:0]    victim_clear_set,
  input  logic [1:0]    victim_clear_way,
  input  logic          walk_clear,
  input  logic [7:0]    walk_clear_set,
  input  logic [3:0]    walk_clear_ways,

  // R/C SET BY A REPLAY
  input  logic          rc_update,
  input  logic          rc_referenced,
  input  logic          rc_changed,

  // STATUS AND RESULT
  output logic          busy,
  output logic          requesting,
  output logic          fill_pending,
  output logic          answering,          // result held for replays
  output logic          result_ready,       // answering and not stale
  output logic          secondary,
  output logic          stale,
  output logic [61:0]   vpn,
  output logic [PTEG_INDEX_BITS-1:0] index,
  output logic [63:0]   data_word,
  output logic [1:0]    result,
  output logic          referenced,
  output logic          changed,
  output logic          installed,          // the filled TLB entry is still in place
  output logic [1:0]    installed_way
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    DATA,
    DECIDE,
    FILL_REQUEST,
    FILL_WAIT,
    RESULT
  } state_t;

  state_t state;

  // GATED CLOCK
  // The reset is part of the enable, so the engine sees edges while rst_n is low.
  logic clock_enable;
  logic engine_clk;

  assign clock_enable = ~rst_n | start | (state != IDLE);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // PTEG INDEX
  // The primary index is registered, so the snoop compare starts from flops. It follows the
  // table size in every step that leads to a read, because a table change makes every engine
  // refetch, and a refetch must not start from an index of the old size. Replays still in flight
  // keep the index they were answered with, since their R/C stores address the old table.
  logic [38:0]                start_hash;
  logic [38:0]                vpn_hash;
  logic [PTEG_INDEX_BITS-1:0] primary_index;
  logic [PTEG_INDEX_BITS-1:0] secondary_index;
  logic                       snoop_hit;

  assign start_hash = primary_hash(start_vpn);
  assign vpn_hash = primary_hash(vpn);
  assign secondary_index = ~primary_index & mask;
  assign index = secondary ? secondary_index : primary_index;
  assign snoop_hit = snoop_compare & ((snoop_index == primary_index) | (snoop_index == secondary_index));

  // SEQUENCE
  logic [2:0] beats;
  logic       error;
  logic       found;
  logic [2:0] slot;
  logic [43:0] rpn;
  logic [3:0] wimg;
  logic [1:0] pp;
  logic       no_execute;
  logic       better;

  assign better = beat_match & (~found | beat_slot < slot);

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stale <= 1'b0;
      secondary <= 1'b0;
      beats <= 3'd0;
      error <= 1'b0;
      found <= 1'b0;
      result <= RESULT_PTE;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            secondary <= 1'b0;
          end
        end
        REQUEST: begin
          if (offered) begin
            state <= DATA;
            beats <= 3'd0;
            error <= 1'b0;
            found <= 1'b0;
          end
        end
        DATA: begin
          if (beat) begin
            beats <= beats + 3'd1;
            error <= error | beat_error;
            if (better) begin
              found <= 1'b1;
            end
            if (beats == 3'd3) begin
              state <= DECIDE;
            end
          end
        end
        DECIDE: begin
          if (stale) begin
            state <= REQUEST;
            secondary <= 1'b0;
          end
          else if (error) begin
            state <= RESULT;
            result <= RESULT_MACHINE_CHECK;
          end
          else if (found) begin
            state <= FILL_REQUEST;
            result <= RESULT_PTE;
          end
          else if (!secondary) begin
            state <= REQUEST;
            secondary <= 1'b1;
          end
          else begin
            state <= RESULT;
            result <= RESULT_PAGE_FAULT;
          end
        end
        FILL_REQUEST: begin
          if (fill_granted) begin
            state <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (fill_done) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (finish) begin
            state <= IDLE;
          end
          else if (stale && !replays_in_flight) begin
            state <= REQUEST;
            secondary <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A mark on the same edge as the offer wins, because the snoop may have been ordered after the read.
      if (start) begin
        stale <= 1'b0;
      end
      else if (snoop_hit || stale_all) begin
        stale <= 1'b1;
      end
      else if (state == REQUEST && offered) begin
        stale <= 1'b0;
      end
    end
  end

  // RESULT FIELDS
  always_ff @(posedge engine_clk) begin
    if (start) begin
      vpn <= start_vpn;
      primary_index <= start_hash[PTEG_INDEX_BITS-1:0] & mask;
    end
    else if (state == REQUEST || state == DECIDE || (state == RESULT && stale && !replays_in_flight)) begin
      primary_index <= vpn_hash[PTEG_INDEX_BITS-1:0] & mask;
    end
    if (state == DATA && beat && better) begin
      slot <= beat_slot;
      rpn <= beat_rpn;
      wimg <= beat_wimg;
      pp <= beat_pp;
      no_execute <= beat_no_execute;
      referenced <= beat_referenced;
      changed <= beat_changed;
    end
    else if (rc_update) begin
      referenced <= referenced | rc_referenced;
      changed <= changed | rc_changed;
    end
  end

  assign data_word = {9'd0, slot, secondary, no_execute, pp, wimg, rpn};

  // INSTALLED ENTRY
  // A replay that sets R or C also sets them in the entry that this engine filled, as long
  // as no clear has touched that way since.
  logic [7:0] installed_set;
  logic       installed_cleared;

  assign installed_set = tlb_set_of(vpn);
  assign installed_cleared = clear_all
                             | (victim_clear & victim_clear_set == installed_set & victim_clear_way == installed_way)
                             | (walk_clear & walk_clear_set == installed_set & walk_clear_ways[installed_way]);

  always_ff @(posedge engine_clk) begin
    if (!rst_n || start || state == REQUEST || installed_cleared) begin
      installed <= 1'b0;
    end
    else if (state == FILL_WAIT && fill_done) begin
      installed <= fill_installed;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == FILL_WAIT && fill_done) begin
      installed_way <= fill_way;
    end
  end

  // STATUS
  assign busy = state != IDLE;
  assign requesting = state == REQUEST;
  assign fill_pending = state == FILL_REQUEST;
  assign answering = state == RESULT;
  assign result_ready = (state == RESULT) & ~stale;

  // ASSERTIONS
  beats_only_in_data: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) beat |-> state == DATA);
  start_only_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> state == IDLE);
  result_held_for_replays: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) replays_in_flight |-> state == RESULT);
  grant_only_when_asked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fill_granted |-> state == FILL_REQUEST);

endmodule
