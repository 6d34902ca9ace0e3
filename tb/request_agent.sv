`timescale 1ns/1ps
module request_agent
  import hron_mmu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          req_valid,
  input  logic          req_ready,
  output logic [2:0]    req_thread,
  output logic [63:0]   req_ea,
  output logic [4:0]    req_type,
  output logic [7:0]    req_tag,
  input  logic          rsp_valid,
  input  logic [7:0]    rsp_tag
);

  // KNOBS
  bit stream = 0;                // draw from the pool when the queue is empty
  pool_request_t pool[$];
  int gap_pct = 0;
  bit offer_in_reset = 0;

  pool_request_t queue[$];
  bit busy[256];
  int outstanding = 0;
  int accepted = 0;

  initial begin
    req_valid = 0;
    req_thread = 0;
    req_ea = '0;
    req_type = '0;
    req_tag = '0;
    foreach (busy[tag]) busy[tag] = 0;
  end

  function automatic void push(logic [2:0] thread, logic [63:0] ea, logic [4:0] req_type);
    pool_request_t request;
    request.thread = thread;
    request.ea = ea;
    request.req_type = req_type;
    queue.push_back(request);
  endfunction

  function automatic int free_tag();
    int start = random_range(0, 255);
    for (int step = 0; step < 256; step++) begin
      int tag = (start + step) % 256;
      if (!busy[tag]) return tag;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rsp_valid && rst_n) begin
      if (busy[rsp_tag]) outstanding--;
      busy[rsp_tag] = 0;
    end
    if (!rst_n) begin
      foreach (busy[tag]) busy[tag] = 0;
      outstanding = 0;
      if (req_valid && offer_in_reset) begin
        busy[req_tag] = 1;
        outstanding = 1;
      end
    end
    if (req_valid && req_ready && rst_n) begin
      accepted++;
      req_valid <= 0;
      present();
    end
    else if (!req_valid) present();
    if (!rst_n && !offer_in_reset) req_valid <= 0;
  end

  // The offered request stays on the port until it is taken.
  task automatic present();
    pool_request_t request;
    int tag;
    if (!rst_n && !offer_in_reset) return;
    if (gap_pct > 0 && chance(gap_pct)) return;
    if (queue.size() > 0) request = queue[0];
    else if (stream && pool.size() > 0) request = pool[random_range(0, pool.size() - 1)];
    else return;
    tag = free_tag();
    if (tag < 0) return;
    if (queue.size() > 0) void'(queue.pop_front());
    req_valid <= 1;
    req_thread <= request.thread;
    req_ea <= request.ea;
    req_type <= request.req_type;
    req_tag <= 8'(tag);
    busy[tag] = 1;
    outstanding++;
  endtask

  function automatic bit idle();
    return queue.size() == 0 && !req_valid && outstanding == 0;
  endfunction

endmodule
