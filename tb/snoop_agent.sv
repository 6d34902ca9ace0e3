`timescale 1ns/1ps
module snoop_agent
  import hron_mmu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          snp_valid,
  output logic [55:0]   snp_addr,
  output logic          snp_own,
  input  logic          snp_credit
);

  // KNOBS
  bit stream = 0;                // offer a snoop in every cycle with a credit
  logic [55:0] stream_addresses[$];
  int stream_own_pct = 0;
  int gap_pct = 0;               // cycles left idle on purpose

  int credits = 0;
  int outstanding = 0;
  bit fence_open = 0;
  realtime last_credit = 0;
  realtime last_sent = 0;

  initial begin
    snp_valid = 0;
    snp_addr = '0;
    snp_own = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      credits = 0;
      outstanding = 0;
      fence_open = 0;
      snp_valid <= 0;
    end
    else begin
      if (snp_valid) begin
        credits--;
        outstanding++;
        last_sent = $realtime;
      end
      if (snp_credit) begin
        credits++;
        if (outstanding > 0) outstanding--;
        last_credit = $realtime;
      end
      if (outstanding == 0) fence_open = 0;
      offer();
    end
  end

  task automatic offer();
    snoop_request_t snoop;
    snp_valid <= 0;
    if (credits <= 0 || fence_open) return;
    if (gap_pct > 0 && chance(gap_pct)) return;
    if (snoop_queue.size() > 0) begin
      snoop = snoop_queue.pop_front();
    end
    else if (stream && stream_addresses.size() > 0) begin
      snoop.addr = stream_addresses[random_range(0, stream_addresses.size() - 1)];
      snoop.own = chance(stream_own_pct);
      snoop.fence = 0;
    end
    else return;
    snoop.addr[6:0] = 7'(random32());
    snp_valid <= 1;
    snp_addr <= snoop.addr;
    snp_own <= snoop.own;
    if (snoop.fence) fence_open = 1;
  endtask

  function automatic bit idle();
    return snoop_queue.size() == 0 && outstanding == 0 && !snp_valid;
  endfunction

endmodule
