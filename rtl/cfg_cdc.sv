// Configuration, BIST start and BIST status crossings between hclk and clk.
module cfg_cdc
  import hron_mmu_pkg::*;
(
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hresetn,            // synchronous, hclk domain
  input  logic        config_write,
  input  logic [55:18] table_base_h,
  input  logic [4:0]  table_size_h,
  input  logic [7:0]  partition_h,
  output logic        config_pending_h,
  input  logic        bist_start_h,
  input  logic        bist_check_h,
  output logic        bist_busy_h,
  output logic        bist_done_h,
  output logic        bist_fail_h,
  output logic [LARGE_MACROS-1:0] bist_fail_large_h,
  output logic [SMALL_MACROS-1:0] bist_fail_small_h,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_n,              // synchronous, clk domain
  output logic        config_valid,       // a copy has arrived since rst_n ended
  output logic        config_update,      // pulse: new values taken this cycle
  output logic        table_changed,      // pulse with config_update when base or size differ from the last copy
  output logic [55:18] table_base,
  output logic [4:0]  table_size,
  output logic [7:0]  partition,
  output logic        bist_request,       // pulse: BIST start arrived
  output logic        bist_check,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [LARGE_MACROS-1:0] bist_fail_large,
  input  logic [SMALL_MACROS-1:0] bist_fail_small
);
  localparam int SETTLE_CYCLES = 8;

  // HCLK SIDE, SETTLING AFTER RESET
  // A handshake cut by hresetn may still be seen on the clk side for a few cycles. No new
  // transfer starts until the round trip of both synchronizers is over, so the holding
  // registers never change under a capture.
  logic [3:0] settle;
  logic       settled;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 4'(SETTLE_CYCLES);
    end
    else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign settled = (settle == 4'd0);

  // HCLK SIDE, CONFIGURATION REQUEST
  logic         config_request_h;
  logic         config_releasing_h;       // request dropped, waiting for the acknowledge to fall
  logic         config_ack_h;
  logic         copy_needed_h;
  logic         write_waiting_h;
  logic         config_start_h;
  logic [55:18] held_table_base;          // no reset, see the Resets section of the interface
  logic [4:0]   held_table_size;
  logic [7:0]   held_partition;
  logic         copy_needed;              // clk side
  logic         config_ack;               // clk side

  sync_2ff u_sync_config_ack (
    .clk      (hclk),
    .data_in  (config_ack),
    .data_out (config_ack_h)
  );

  sync_2ff u_sync_copy_needed (
    .clk      (hclk),
    .data_in  (copy_needed),
    .data_out (copy_needed_h)
  );

  assign config_start_h = settled
                          & ~config_request_h
                          & ~config_releasing_h
                          & ~config_ack_h
                          & (config_write | write_waiting_h | copy_needed_h);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request_h <= 1'b0;
      config_releasing_h <= 1'b0;
      write_waiting_h <= 1'b0;
      config_pending_h <= 1'b0;
    end
    else begin
      if (config_start_h) begin
        config_request_h <= 1'b1;
      end
      else if (config_request_h && config_ack_h) begin
        config_request_h <= 1'b0;
        config_releasing_h <= 1'b1;
      end
      else if (config_releasing_h && !config_ack_h) begin
        config_releasing_h <= 1'b0;
      end

      if (config_start_h) begin
        write_waiting_h <= 1'b0;
      end
      else if (config_write) begin
        write_waiting_h <= 1'b1;
      end

      if (config_write) begin
        config_pending_h <= 1'b1;
      end
      else if (config_request_h && config_ack_h && !write_waiting_h) begin
        config_pending_h <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (config_start_h) begin
      held_table_base <= table_base_h;
      held_table_size <= table_size_h;
      held_partition <= partition_h;
    end
  end

  // HCLK SIDE, BIST START
  logic bist_request_h;
  logic bist_releasing_h;
  logic bist_ack_h;
  logic bist_start_go_h;
  logic held_bist_check;                  // no reset, like the configuration
  logic bist_ack;                         // clk side

  sync_2ff u_sync_bist_ack (
    .clk      (hclk),
    .data_in  (bist_ack),
    .data_out (bist_ack_h)
  );

  // A start while the previous one is still crossing is dropped.
  assign bist_start_go_h = settled & bist_start_h & ~bist_request_h & ~bist_releasing_h & ~bist_ack_h;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bist_request_h <= 1'b0;
      bist_releasing_h <= 1'b0;
    end
    else if (bist_start_go_h) begin
      bist_request_h <= 1'b1;
    end
    else if (bist_request_h && bist_ack_h) begin
      bist_request_h <= 1'b0;
      bist_releasing_h <= 1'b1;
    end
    else if (bist_releasing_h && !bist_ack_h) begin
      bist_releasing_h <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (bist_start_go_h) begin
      held_bist_check <= bist_check_h;
    end
  end

  // HCLK SIDE, BIST STATUS
  // The fail maps are quasi-static: they are taken once, when the synchronized done rises,
  // and stay stable until the next run has cleared done.
  logic bist_busy_sync;
  logic bist_done_sync;
  logic bist_done_seen;

  sync_2ff u_sync_bist_busy (
    .clk      (hclk),
    .data_in  (bist_busy),
    .data_out (bist_busy_sync)
  );

  sync_2ff u_sync_bist_done (
    .clk      (hclk),
    .data_in  (bist_done),
    .data_out (bist_done_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bist_busy_h <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_done_h <= 1'b0;
      bist_fail_h <= 1'b0;
      bist_fail_large_h <= '0;
      bist_fail_small_h <= '0;
    end
    else begin
      bist_busy_h <= bist_busy_sync;
      bist_done_seen <= bist_done_sync;
      if (bist_done_sync && !bist_done_seen) begin
        bist_done_h <= 1'b1;
        bist_fail_h <= bist_fail;
        bist_fail_large_h <= bist_fail_large;
        bist_fail_small_h <= bist_fail_small;
      end
      else if (!bist_done_sync) begin
        bist_done_h <= 1'b0;
        bist_fail_h <= 1'b0;
        bist_fail_large_h <= '0;
        bist_fail_small_h <= '0;
      end
    end
  end

  // CLK SIDE, CONFIGURATION
  // The acknowledges follow the synchronized requests and have no reset, so rst_n never
  // breaks a handshake. A copy that arrives during rst_n is not taken; the copy asked for
  // after rst_n brings the same values.
  logic config_request;
  logic config_take;

  sync_2ff u_sync_config_request (
    .clk      (clk),
    .data_in  (config_request_h),
    .data_out (config_request)
  );

  always_ff @(posedge clk) begin
    config_ack <= config_request;
  end

  assign config_take = config_request & ~config_ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_needed <= 1'b1;
      config_valid <= 1'b0;
      config_update <= 1'b0;
      table_changed <= 1'b0;
      table_base <= '0;
      table_size <= '0;
      partition <= '0;
    end
    else begin
      config_update <= config_take;
      table_changed <= config_take
                       & ((held_table_base != table_base) | (held_table_size != table_size));
      if (config_take) begin
        copy_needed <= 1'b0;
        config_valid <= 1'b1;
        table_base <= held_table_base;
        table_size <= held_table_size;
        partition <= held_partition;
      end
    end
  end

  // CLK SIDE, BIST START
  logic bist_request_sync;
  logic bist_take;

  sync_2ff u_sync_bist_request (
    .clk      (clk),
    .data_in  (bist_request_h),
    .data_out (bist_request_sync)
  );

  always_ff @(posedge clk) begin
    bist_ack <= bist_request_sync;
  end

  assign bist_take = bist_request_sync & ~bist_ack & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_check <= 1'b0;
    end
    else begin
      bist_request <= bist_take;
      if (bist_take) begin
        bist_check <= held_bist_check;
      end
    end
  end

  // ASSERTIONS
  config_held_stable: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    config_request_h && $past(config_request_h) |-> $stable({held_table_base, held_table_size, held_partition}));

  bist_held_stable: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    bist_request_h && $past(bist_request_h) |-> $stable(held_bist_check));

endmodule
