// Queue of R/C update stores with their store port and acknowledgements.
module rc_queue
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ENQUEUE (cycle 6)
  input  logic          enqueue,
  input  logic [PTEG_ADDR_BITS-1:0] enqueue_pteg,
  input  logic [2:0]    enqueue_slot,
  input  logic          enqueue_referenced,
  input  logic          enqueue_changed,
  output logic [3:0]    free_count,

  // L2 READ WAITING AT ITS PORT
  input  logic          read_pending,
  input  logic [PTEG_ADDR_BITS-1:0] read_pending_pteg,

  // STORE PORT
  output logic          rc_valid,
  input  logic          rc_ready,
  output logic [2:0]    rc_id,
  output logic [55:3]   rc_addr,
  output logic [63:0]   rc_data,
  output logic [7:0]    rc_strb,
  input  logic          rc_ack_valid,
  input  logic [2:0]    rc_ack_id,

  // STORES OPEN
  output logic [RC_QUEUE-1:0]                     open,
  output logic [RC_QUEUE-1:0][PTEG_ADDR_BITS-1:0] pteg,
  output logic [RC_QUEUE-1:0]                     freed,
  output logic          empty
);

  logic [RC_QUEUE-1:0][2:0] slot;
  logic [RC_QUEUE-1:0]      referenced;
  logic [RC_QUEUE-1:0]      changed;
  logic [RC_QUEUE-1:0]      sent;

  // ALLOCATION
  logic [2:0] new_id;

  always_comb begin
    new_id = 3'd0;
    for (int id = RC_QUEUE - 1; id >= 0; id--) begin
      if (!open[id]) begin
        new_id = 3'(id);
      end
    end
  end

  // SEND ORDER
  logic [RC_QUEUE-1:0][2:0] order;
  logic [3:0]               head;                  // with a wrap bit
  logic [3:0]               head_after;
  logic [3:0]               tail;
  logic [3:0]               waiting;
  logic [2:0]               head_id;
  logic                     head_held;
  logic                     send;

  // Every entry is compared in parallel, so the head's select comes after the compare.
  logic [RC_QUEUE-1:0] held;

  for (genvar id = 0; id < RC_QUEUE; id++) begin : g_held
    assign held[id] = read_pending & (pteg[id] == read_pending_pteg);
  end

  assign waiting = tail - head;
  assign head_after = head + 4'd1;
  assign head_held = held[head_id];
  // The store port loads only when empty, so rc_ready, which arrives late from L2, only
  // clears rc_valid.
  assign send = (waiting != 4'd0) & ~head_held & ~rc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
    end
    else begin
      if (enqueue) begin
        tail <= tail + 4'd1;
      end
      if (send) begin
        head <= head_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      order[tail[2:0]] <= new_id;
    end
  end

  // The head's id is kept in a register, so the store port and the checks of the head do
  // not wait for the order lookup. An enqueue at the next head goes straight to it. Both
  // candidates are formed before send chooses between them.
  logic [2:0] id_at_head;
  logic [2:0] id_after_head;

  assign id_at_head = (enqueue && tail == head) ? new_id : order[head[2:0]];
  assign id_after_head = (enqueue && tail == head_after) ? new_id : order[head_after[2:0]];

  always_ff @(posedge clk) begin
    head_id <= send ? id_after_head : id_at_head;
  end

  // ACKNOWLEDGEMENTS
  logic       ack_valid;
  logic [2:0] ack_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end
    else begin
      ack_valid <= rc_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_id <= rc_ack_id;
  end

  // FREE COUNT
  // The count feeds req_ready, so it is kept in a register instead of adding the open bits.
  // The enqueue of cycle 6 comes late, so the register leaves it out for one cycle and it
  // is taken off at the output.
  logic [3:0] free_before_enqueue;
  logic       enqueued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_before_enqueue <= 4'(RC_QUEUE);
      enqueued <= 1'b0;
    end
    else begin
      free_before_enqueue <= free_before_enqueue - 4'(enqueued) + 4'(ack_valid);
      enqueued <= enqueue;
    end
  end

  assign free_count = free_before_enqueue - 4'(enqueued);

  for (genvar id = 0; id < RC_QUEUE; id++) begin : g_freed
    assign freed[id] = ack_valid & (ack_id == 3'(id));
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int id = 0; id < RC_QUEUE; id++) begin
      if (!rst_n) begin
        open[id] <= 1'b0;
        sent[id] <= 1'b0;
      end
      else if (enqueue && new_id == 3'(id)) begin
        open[id] <= 1'b1;
        sent[id] <= 1'b0;
      end
      else if (freed[id]) begin
        open[id] <= 1'b0;
        sent[id] <= 1'b0;
      end
      else if (send && head_id == 3'(id)) begin
        sent[id] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int id = 0; id < RC_QUEUE; id++) begin
      if (enqueue && new_id == 3'(id)) begin
        pteg[id] <= enqueue_pteg;
        slot[id] <= enqueue_slot;
        referenced[id] <= enqueue_referenced;
        changed[id] <= enqueue_changed;
      end
    end
  end

  // STORE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rc_valid <= 1'b0;
    end
    else if (send) begin
      rc_valid <= 1'b1;
    end
    else if (rc_ready) begin
      rc_valid <= 1'b0;
    end
  end

  // The data registers follow the head while the port is empty, so only rc_valid waits for
  // the checks of the head.
  always_ff @(posedge clk) begin
    if (!rc_valid) begin
      rc_id <= head_id;
      rc_addr <= {pteg[head_id], slot[head_id], 1'b1};
      rc_data <= {7'd0, referenced[head_id], 7'd0, changed[head_id], 48'd0};
      rc_strb <= {referenced[head_id], changed[head_id], 6'd0};
    end
  end

  assign empty = open == '0;

  // ASSERTIONS
  logic [3:0] closed_ids;

  always_comb begin
    closed_ids = 4'd0;
    for (int id = 0; id < RC_QUEUE; id++) begin
      closed_ids += 4'(~open[id]);
    end
  end

  free_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_count == closed_ids);
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue |-> !(&open));
  ack_of_open_store: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ack_valid |-> open[ack_id] && sent[ack_id]);
  // On the wires a read and a store of one PTEG are never offered together.
  no_store_beside_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rc_valid && read_pending |-> rc_addr[55:7] != read_pending_pteg);
  store_needs_a_bit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue |-> enqueue_referenced || enqueue_changed);

endmodule
