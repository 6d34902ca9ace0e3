`timescale 1ns/1ps
module mgmt_agent
  import hron_mmu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          mgmt_valid,
  input  logic          mgmt_ready,
  output logic [1:0]    mgmt_op,
  output logic [2:0]    mgmt_thread,
  output logic [127:0]  mgmt_data
);

  typedef struct {
    logic [1:0]   op;
    logic [2:0]   thread;
    logic [127:0] data;
  } operation_t;

  operation_t queue[$];
  int offered = 0;
  int accepted = 0;

  initial begin
    mgmt_valid = 0;
    mgmt_op = '0;
    mgmt_thread = '0;
    mgmt_data = '0;
  end

  // Handshakes are sampled here only, never in a task woken by the edge.
  operation_t next;

  always @(posedge clk) begin
    if (mgmt_valid && mgmt_ready && rst_n) begin
      accepted++;
      mgmt_valid <= 0;
      mgmt_data <= {random64(), random64()};
    end
    else if (!mgmt_valid && queue.size() > 0 && rst_n) begin
      next = queue.pop_front();
      mgmt_valid <= 1;
      mgmt_op <= next.op;
      mgmt_thread <= next.thread;
      mgmt_data <= next.data;
    end
  end

  // Offers one operation and returns once it is taken.
  task automatic operate(logic [1:0] op, logic [2:0] thread, logic [127:0] data);
    operation_t operation;
    int target;
    operation.op = op;
    operation.thread = thread;
    operation.data = data;
    offered++;
    target = offered;
    queue.push_back(operation);
    while (accepted < target) @(posedge clk);
  endtask

endmodule
