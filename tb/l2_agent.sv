`timescale 1ns/1ps
module l2_agent
  import hron_mmu_model::*;
  import hron_mmu_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          l2_req_valid,
  output logic          l2_req_ready,
  input  logic [1:0]    l2_req_id,
  input  logic [55:7]   l2_req_addr,
  output logic          l2_rsp_valid,
  output logic [1:0]    l2_rsp_id,
  output logic [1:0]    l2_rsp_beat,
  output logic [255:0]  l2_rsp_data,
  output logic          l2_rsp_err,

  input  logic          rc_valid,
  output logic          rc_ready,
  input  logic [2:0]    rc_id,
  input  logic [55:3]   rc_addr,
  input  logic [63:0]   rc_data,
  input  logic [7:0]    rc_strb,
  output logic          rc_ack_valid,
  output logic [2:0]    rc_ack_id
);

  // KNOBS
  int ready_pct = 100;           // l2_req_ready high in this share of cycles
  bit hold_requests = 0;         // l2_req_ready low
  bit hold_data = 0;             // no beats
  bit held_groups[logic [48:0]]; // no beats for reads of these groups
  int latency_min = 4;
  int latency_max = 20;
  int beat_gap_max = 3;
  bit in_order = 0;              // beats 0 to 3 back to back
  int error_next = 0;            // reads still to get one bad beat
  bit error_group[logic [48:0]];
  int rc_ready_pct = 100;
  bit rc_hold = 0;               // rc_ready low
  bit ack_hold = 0;              // no acknowledgements
  int ack_delay_min = 1;
  int ack_delay_max = 12;
  int own_snoop_pct = 0;         // R/C stores followed by an own snoop

  typedef struct {
    logic [1:0]   id;
    logic [48:0]  group;
    logic [63:0]  dwords[16];
    int           beats[$];
    longint       due;
    int           error_beat;
    int           log_index;
  } read_t;

  typedef struct {
    logic [2:0] id;
    longint     due;
  } ack_t;

  read_t reads[$];
  ack_t acks[$];
  longint cycle = 0;

  function automatic int pick(int low, int high);
    return random_range(low, high);
  endfunction

  function automatic void drop_all();
    reads.delete();
    acks.delete();
  endfunction

  initial begin
    l2_req_ready = 0;
    l2_rsp_valid = 0;
    l2_rsp_id = 0;
    l2_rsp_beat = 0;
    l2_rsp_data = '0;
    l2_rsp_err = 0;
    rc_ready = 0;
    rc_ack_valid = 0;
    rc_ack_id = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      drop_all();
      l2_req_ready <= 0;
      l2_rsp_valid <= 0;
      l2_rsp_err <= 0;
      rc_ready <= 0;
      rc_ack_valid <= 0;
    end
    else begin
      take_read();
      send_beat();
      take_store();
      send_ack();
    end
  end

  // READS
  task automatic take_read();
    if (l2_req_valid && l2_req_ready) begin
      read_t read;
      l2_read_t entry;
      logic [48:0] group = l2_req_addr;
      read.id = l2_req_id;
      read.group = group;
      memory.read_group(group, read.dwords);
      read.beats = '{0, 1, 2, 3};
      if (!in_order) begin
        for (int index = 3; index > 0; index--) begin
          int other = pick(0, index);
          int beat = read.beats[index];
          read.beats[index] = read.beats[other];
          read.beats[other] = beat;
        end
      end
      read.due = cycle + pick(latency_min, latency_max);
      read.error_beat = -1;
      if (error_next > 0 || error_group.exists(group)) begin
        read.error_beat = pick(0, 3);
        if (error_next > 0) error_next--;
        error_group.delete(group);
      end
      entry.taken = $realtime;
      entry.last_beat = NEVER;
      entry.group = group;
      entry.id = l2_req_id;
      entry.error = read.error_beat >= 0;
      l2_reads.push_back(entry);
      read.log_index = l2_reads.size() - 1;
      if (entry.error) l2_error_reads.push_back(read.log_index);
      reads.push_back(read);
    end
    l2_req_ready <= !hold_requests && (ready_pct >= 100 || pick(1, 100) <= ready_pct);
  endtask

  task automatic send_beat();
    int ready[$];
    l2_rsp_valid <= 0;
    l2_rsp_err <= 0;
    if (hold_data) return;
    foreach (reads[index]) if (reads[index].due <= cycle && !held_groups.exists(reads[index].group)) ready.push_back(index);
    if (ready.size() == 0) return;
    begin
      int count = ready.size();
      int choice = in_order ? int'(cycle % longint'(count)) : pick(0, count - 1);
      int index = ready[choice];
      int beat = reads[index].beats.pop_front();
      logic [255:0] data;
      for (int lane = 0; lane < 4; lane++) data[64 * lane +: 64] = reads[index].dwords[4 * beat + lane];
      if (beat == reads[index].error_beat) data = {random64(), random64(), random64(), random64()};
      l2_rsp_valid <= 1;
      l2_rsp_id <= reads[index].id;
      l2_rsp_beat <= 2'(beat);
      l2_rsp_data <= data;
      l2_rsp_err <= beat == reads[index].error_beat;
      reads[index].due = cycle + 1 + (in_order ? 0 : pick(0, beat_gap_max));
      if (reads[index].beats.size() == 0) begin
        l2_reads[reads[index].log_index].last_beat = $realtime + period_of_clk;
        reads.delete(index);
      end
    end
  endtask

  realtime period_of_clk = 0.833;

  // R/C STORES
  task automatic take_store();
    if (rc_valid && rc_ready) begin
      ack_t ack;
      memory.apply_store(rc_addr, rc_strb, rc_data);
      ack.id = rc_id;
      ack.due = cycle + pick(ack_delay_min, ack_delay_max);
      acks.push_back(ack);
      if (own_snoop_pct > 0 && pick(1, 100) <= own_snoop_pct) begin
        snoop_request_t snoop;
        snoop.addr = {rc_addr[55:7], 7'b0};
        snoop.own = 1;
        snoop.fence = 0;
        snoop_queue.push_back(snoop);
      end
    end
    rc_ready <= !rc_hold && (rc_ready_pct >= 100 || pick(1, 100) <= rc_ready_pct);
  endtask

  task automatic send_ack();
    int ready[$];
    rc_ack_valid <= 0;
    if (ack_hold) return;
    foreach (acks[index]) if (acks[index].due <= cycle) ready.push_back(index);
    if (ready.size() == 0) return;
    begin
      int index = ready[pick(0, ready.size() - 1)];
      rc_ack_valid <= 1;
      rc_ack_id <= acks[index].id;
      acks.delete(index);
    end
  endtask

  function automatic int reads_pending();
    return reads.size();
  endfunction

  function automatic int acks_pending();
    return acks.size();
  endfunction

endmodule
