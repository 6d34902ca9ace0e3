// Directed tests of the translation core through the ports of hron_mmu.
`timescale 1ps/1ps

module core_top_tb;

  // CLOCKS AND PORTS
  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [2:0]    req_thread = '0;
  logic [63:0]   req_ea = '0;
  logic [4:0]    req_type = '0;
  logic [7:0]    req_tag = '0;
  logic          rsp_valid;
  logic [7:0]    rsp_tag;
  logic [55:0]   rsp_ra;
  logic [7:0]    rsp_attr;
  logic          mgmt_valid = 1'b0;
  logic          mgmt_ready;
  logic [1:0]    mgmt_op = '0;
  logic [2:0]    mgmt_thread = '0;
  logic [127:0]  mgmt_data = '0;
  logic          l2_req_valid;
  logic          l2_req_ready = 1'b1;
  logic [1:0]    l2_req_id;
  logic [55:7]   l2_req_addr;
  logic          l2_rsp_valid = 1'b0;
  logic [1:0]    l2_rsp_id = '0;
  logic [1:0]    l2_rsp_beat = '0;
  logic [255:0]  l2_rsp_data = '0;
  logic          l2_rsp_err = 1'b0;
  logic          rc_valid;
  logic          rc_ready = 1'b1;
  logic [2:0]    rc_id;
  logic [55:3]   rc_addr;
  logic [63:0]   rc_data;
  logic [7:0]    rc_strb;
  logic          rc_ack_valid = 1'b0;
  logic [2:0]    rc_ack_id = '0;
  logic          snp_valid = 1'b0;
  logic [55:0]   snp_addr = '0;
  logic          snp_own = 1'b0;
  logic          snp_credit;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  always #417 clk = ~clk;
  always #625 hclk = ~hclk;

  hron_mmu dut (
    .ahb_hready (ahb_hreadyout),
    .*
  );

  // BENCH STATE
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PAGE TABLE MODEL
  localparam logic [55:0] TABLE_BASE = 56'h0000_0001_0000_0000;
  localparam logic [4:0]  TABLE_SIZE = 5'd0;

  logic [127:0] memory [logic [55:4]];      // PTEs by address

  function automatic logic [38:0] hash_of(input logic [61:0] vpn);
    return vpn[54:16] ^ {23'd0, vpn[15:0]};
  endfunction

  function automatic logic [55:7] pteg_of(input logic [61:0] vpn, input logic secondary);
    logic [38:0] hash;
    logic [27:0] index;
    hash = secondary ? ~hash_of(vpn) : hash_of(vpn);
    index = hash[27:0] & ((28'd1 << (11 + TABLE_SIZE)) - 28'd1);
    return TABLE_BASE[55:7] | {21'd0, index};
  endfunction

  function automatic logic [127:0] make_pte(input logic [61:0] vpn, input logic secondary,
                                            input logic [43:0] rpn, input logic [1:0] pp,
                                            input logic no_execute, input logic [3:0] wimg,
                                            input logic referenced, input logic changed);
    logic [127:0] pte;
    pte = '0;
    pte[0] = 1'b1;
    pte[1] = secondary;
    pte[2] = no_execute;
    pte[4:3] = pp;
    pte[8:5] = wimg;
    pte[63:13] = vpn[61:11];
    pte[107:64] = rpn;
    pte[112] = changed;
    pte[120] = referenced;
    return pte;
  endfunction

  task automatic put_pte(input logic [61:0] vpn, input logic secondary, input int slot, input logic [127:0] pte);
    memory[{pteg_of(vpn, secondary), 3'(slot)}] = pte;
  endtask

  // L2 READS
  // Data is taken when the read is taken. Beats go out one a cycle once due, in due order,
  // so beats of different reads interleave; l2_spread adds a random delay to each beat.
  // A read of error_pteg gets l2_rsp_err on beat 1.
  int            l2_reads = 0;
  int            l2_latency = 12;
  int            l2_spread = 0;
  logic [55:7]   error_pteg = '1;
  logic [1:0]    beat_id [$];
  logic [1:0]    beat_number [$];
  logic [255:0]  beat_data [$];
  logic          beat_error [$];
  longint        beat_due [$];
  logic [55:7]   read_log [$];

  always @(posedge clk) begin
    if (l2_req_valid && l2_req_ready) begin
      l2_reads++;
      read_log.push_back(l2_req_addr);
      for (int beat = 0; beat < 4; beat++) begin
        logic [255:0] data;
        for (int half = 0; half < 2; half++) begin
          logic [55:4] pte_address;
          pte_address = {l2_req_addr, 3'(2 * beat + half)};
          data[128 * half +: 128] = memory.exists(pte_address) ? memory[pte_address] : 128'd0;
        end
        beat_id.push_back(l2_req_id);
        beat_number.push_back(2'(beat));
        beat_data.push_back(data);
        beat_error.push_back(l2_req_addr == error_pteg && beat == 1);
        beat_due.push_back(cycle + l2_latency + (3 - beat) + (l2_spread == 0 ? 0 : $urandom_range(0, l2_spread)));
      end
    end
  end

  initial begin
    forever begin
      int pick;
      @(posedge clk);
      #10;
      pick = -1;
      for (int index = 0; index < beat_due.size(); index++) begin
        if (beat_due[index] <= cycle && (pick < 0 || beat_due[index] < beat_due[pick])) begin
          pick = index;
        end
      end
      l2_rsp_valid = pick >= 0;
      l2_rsp_err = 1'b0;
      if (pick >= 0) begin
        l2_rsp_id = beat_id[pick];
        l2_rsp_beat = beat_number[pick];
        l2_rsp_data = beat_data[pick];
        l2_rsp_err = beat_error[pick];
        beat_id.delete(pick);
        beat_number.delete(pick);
        beat_data.delete(pick);
        beat_error.delete(pick);
        beat_due.delete(pick);
      end
    end
  end

  // R/C STORES
  // Stores update the model's R and C bytes and are acknowledged after ack_delay cycles.
  int          rc_stores = 0;
  int          ack_delay = 6;
  logic [2:0]  ack_queue_id [$];
  longint      ack_queue_time [$];
  logic [55:3] store_log [$];
  logic [7:0]  store_strobe_log [$];

  always @(posedge clk) begin
    if (rc_valid && rc_ready) begin
      rc_stores++;
      store_log.push_back(rc_addr);
      store_strobe_log.push_back(rc_strb);
      if (rc_addr[3] != 1'b1) begin
        fail("R/C store not to the second doubleword");
      end
      if (rc_data != {7'd0, rc_strb[7], 7'd0, rc_strb[6], 48'd0} || rc_strb[5:0] != 6'd0) begin
        fail("R/C store data or strobes malformed");
      end
      if (!memory.exists(rc_addr[55:4]) || !memory[rc_addr[55:4]][0]) begin
        fail($sformatf("R/C store to %h, which holds no PTE", rc_addr));
      end
      else begin
        if (rc_strb[7]) begin
          memory[rc_addr[55:4]][120] = 1'b1;
        end
        if (rc_strb[6]) begin
          memory[rc_addr[55:4]][112] = 1'b1;
        end
      end
      ack_queue_id.push_back(rc_id);
      ack_queue_time.push_back(cycle + ack_delay);
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #10;
      rc_ack_valid = 1'b0;
      if (ack_queue_id.size() != 0 && ack_queue_time[0] <= cycle) begin
        rc_ack_valid = 1'b1;
        rc_ack_id = ack_queue_id.pop_front();
        void'(ack_queue_time.pop_front());
      end
    end
  end

  // SNOOPS
  int credits = 0;
  int credit_pulses = 0;

  always @(posedge clk) begin
    if (snp_credit) begin
      credits++;
      credit_pulses++;
      if (credits > 8) begin
        fail("more than 8 snoop credits returned");
      end
    end
  end

  task automatic send_snoop(input logic [55:0] address, input logic own);
    while (credits == 0) begin
      @(posedge clk);
    end
    #10;
    snp_valid = 1'b1;
    snp_addr = address;
    snp_own = own;
    credits--;
    @(posedge clk);
    #10;
    snp_valid = 1'b0;
  endtask

  task automatic wait_credits(input int count, input int limit);
    int waited;
    waited = 0;
    while (credits < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (credits < count) begin
      fail($sformatf("credits %0d of %0d after %0d cycles", credits, count, limit));
    end
  endtask

  // RESPONSES
  logic [55:0] response_ra [logic [7:0]];
  logic [7:0]  response_attr [logic [7:0]];
  longint      accept_cycle [logic [7:0]];
  longint      latency [logic [7:0]];
  int          responses = 0;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      accept_cycle[req_tag] = cycle;
    end
    if (rsp_valid) begin
      responses++;
      if (response_ra.exists(rsp_tag)) begin
        fail($sformatf("second response for tag %0d", rsp_tag));
      end
      response_ra[rsp_tag] = rsp_ra;
      response_attr[rsp_tag] = rsp_attr;
      latency[rsp_tag] = cycle - 1 - accept_cycle[rsp_tag];
    end
  end

  task automatic request(input logic [2:0] thread, input logic [63:0] ea, input logic [4:0] access, input logic [7:0] tag);
    #10;
    req_valid = 1'b1;
    req_thread = thread;
    req_ea = ea;
    req_type = access;
    req_tag = tag;
    response_ra.delete(tag);
    do begin
      @(posedge clk);
    end while (!req_ready);
    #10;
    req_valid = 1'b0;
  endtask

  task automatic wait_response(input logic [7:0] tag, input int limit);
    int waited;
    waited = 0;
    while (!response_ra.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!response_ra.exists(tag)) begin
      fail($sformatf("no response for tag %0d", tag));
    end
  endtask

  task automatic expect_response(input logic [7:0] tag, input logic [55:0] ra, input logic [7:0] attr, input int latency_wanted);
    wait_response(tag, 2000);
    if (response_ra.exists(tag)) begin
      if (response_ra[tag] != ra || response_attr[tag] != attr) begin
        fail($sformatf("tag %0d: ra %h attr %h, expected %h %h", tag, response_ra[tag], response_attr[tag], ra, attr));
      end
      if (latency_wanted != 0 && latency[tag] != longint'(latency_wanted)) begin
        fail($sformatf("tag %0d: latency %0d, expected %0d", tag, latency[tag], latency_wanted));
      end
    end
  endtask

  // MANAGEMENT
  task automatic management(input logic [1:0] op, input logic [2:0] thread, input logic [127:0] data);
    #10;
    mgmt_valid = 1'b1;
    mgmt_op = op;
    mgmt_thread = thread;
    mgmt_data = data;
    do begin
      @(posedge clk);
    end while (!mgmt_ready);
    #10;
    mgmt_valid = 1'b0;
  endtask

  task automatic slb_write(input logic [2:0] thread, input logic [4:0] entry, input logic [35:0] esid,
                           input logic [45:0] vsid, input logic ks, input logic kp, input logic no_execute);
    logic [127:0] data;
    data = '0;
    data[4:0] = entry;
    data[5] = 1'b1;
    data[7] = ks;
    data[8] = kp;
    data[9] = no_execute;
    data[55:10] = vsid;
    data[127:92] = esid;
    management(2'd0, thread, data);
  endtask

  // AHB
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #10;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (!ahb_hreadyout);
    #10;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
    end while (!ahb_hreadyout);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #10;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do begin
      @(posedge hclk);
    end while (!ahb_hreadyout);
    #10;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    do begin
      @(posedge hclk);
    end while (!ahb_hreadyout);
    data = ahb_hrdata;
  endtask

  task automatic configure();
    logic [31:0] status;
    ahb_write(12'h008, TABLE_BASE[31:0]);
    ahb_write(12'h00C, {8'd0, TABLE_BASE[55:32]});
    ahb_write(12'h010, {27'd0, TABLE_SIZE});
    ahb_write(12'h014, 32'h0000_0005);
    do begin
      ahb_read(12'h018, status);
    end while (status[0]);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!req_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!req_ready) begin
      fail("req_ready did not rise");
    end
  endtask

  // ADDRESSES
  // Thread 0 segment: ESID 1, VSID 0x0123456789A; thread 1 segment: ESID 2, no-execute.
  localparam logic [45:0] VSID0 = 46'h0123456789A;
  localparam logic [45:0] VSID1 = 46'h00ABCDEF012;

  function automatic logic [61:0] vpn_of(input logic [45:0] vsid, input logic [63:0] ea);
    return {vsid, ea[27:12]};
  endfunction

  function automatic logic [63:0] ea_of(input logic [35:0] esid, input logic [15:0] page, input logic [11:0] offset);
    return {esid, page, offset};
  endfunction

  // TESTS
  string test;

  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk);
    #10;
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  task automatic start_up();
    reset_all();
    repeat (3) @(posedge clk);
    if ($isunknown({req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit})) begin
      fail("a control output is unknown after reset");
    end
    configure();
    wait_ready(1000);
    wait_credits(8, 50);
    slb_write(3'd0, 5'd0, 36'h1, VSID0, 1'b0, 1'b1, 1'b0);
    slb_write(3'd1, 5'd3, 36'h2, VSID1, 1'b0, 1'b0, 1'b1);
  endtask

  // Miss, reload, then a hit at exactly seven cycles; segment fault and real mode at seven too.
  task automatic test_translate();
    logic [63:0] ea;
    logic [61:0] vpn;
    int reads_before;
    ea = ea_of(36'h1, 16'h0042, 12'h345);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 5, make_pte(vpn, 1'b0, 44'h00000ABCDE, 2'b10, 1'b0, 4'b0101, 1'b1, 1'b1));
    reads_before = l2_reads;
    request(3'd0, ea, 5'b00000, 8'd1);
    expect_response(8'd1, {44'h00000ABCDE, 12'h345}, {4'b0101, 4'd0}, 0);
    if (l2_reads != reads_before + 1) begin
      fail($sformatf("miss took %0d reads", l2_reads - reads_before));
    end
    request(3'd0, ea ^ 64'h0FF, 5'b00000, 8'd2);
    expect_response(8'd2, {44'h00000ABCDE, 12'h345 ^ 12'h0FF}, {4'b0101, 4'd0}, 7);
    if (l2_reads != reads_before + 1) begin
      fail("hit caused a reload");
    end
    request(3'd0, ea_of(36'h7, 16'h1, 12'h0), 5'b00000, 8'd3);
    expect_response(8'd3, 56'd0, {4'b0000, 4'd1}, 7);
    request(3'd5, ea_of(36'h7, 16'h1, 12'h0), 5'b10000, 8'd4);
    expect_response(8'd4, 56'h00_0000_7000_1000, {4'b0010, 4'd0}, 7);
    $display("translate: hit latency %0d", latency[8'd2]);
  endtask

  // One request a cycle while hits continue.
  task automatic test_throughput();
    logic [63:0] ea;
    longint first;
    longint last;
    ea = ea_of(36'h1, 16'h0042, 12'h000);
    #10;
    req_valid = 1'b1;
    req_thread = 3'd0;
    req_type = 5'b00000;
    for (int count = 0; count < 64; count++) begin
      req_ea = ea | 64'(count);
      req_tag = 8'(64 + count);
      response_ra.delete(8'(64 + count));
      do begin
        @(posedge clk);
      end while (!req_ready);
      if (count == 0) begin
        first = cycle;
      end
      last = cycle;
      #10;
    end
    req_valid = 1'b0;
    for (int count = 0; count < 64; count++) begin
      expect_response(8'(64 + count), {44'h00000ABCDE, 12'(count)}, {4'b0101, 4'd0}, 7);
    end
    if (last - first != 63) begin
      fail($sformatf("64 hits took %0d cycles to accept", last - first + 1));
    end
    $display("throughput: 64 hits accepted in %0d cycles", last - first + 1);
  endtask

  // Page fault twice (never installed), machine check, protection and no-execute.
  task automatic test_faults();
    logic [63:0] ea;
    logic [61:0] vpn;
    int reads_before;
    ea = ea_of(36'h1, 16'h0777, 12'h010);
    reads_before = l2_reads;
    request(3'd0, ea, 5'b00000, 8'd10);
    expect_response(8'd10, 56'd0, {4'b0000, 4'd2}, 0);
    if (l2_reads != reads_before + 2) begin
      fail($sformatf("page fault took %0d reads, expected primary and secondary", l2_reads - reads_before));
    end
    request(3'd0, ea, 5'b00000, 8'd11);
    expect_response(8'd11, 56'd0, {4'b0000, 4'd2}, 0);
    if (l2_reads != reads_before + 4) begin
      fail("a page fault was installed");
    end

    ea = ea_of(36'h1, 16'h0778, 12'h020);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 0, make_pte(vpn, 1'b0, 44'h1111, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    error_pteg = pteg_of(vpn, 1'b0);
    request(3'd0, ea, 5'b00000, 8'd12);
    expect_response(8'd12, 56'd0, {4'b0000, 4'd5}, 0);
    error_pteg = '1;
    request(3'd0, ea, 5'b00000, 8'd13);
    expect_response(8'd13, {44'h1111, 12'h020}, {4'b0000, 4'd0}, 0);

    // Secondary PTEG, PP 11 (read only): a store faults, a load passes.
    ea = ea_of(36'h1, 16'h0779, 12'h030);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b1, 6, make_pte(vpn, 1'b1, 44'h2222, 2'b11, 1'b0, 4'b1000, 1'b1, 1'b1));
    request(3'd0, ea, 5'b00001, 8'd14);
    expect_response(8'd14, 56'd0, {4'b0000, 4'd3}, 0);
    request(3'd0, ea, 5'b00000, 8'd15);
    expect_response(8'd15, {44'h2222, 12'h030}, {4'b1000, 4'd0}, 7);

    // Thread 1 segment is no-execute; key Ks = 0 so PP 00 allows a store.
    ea = ea_of(36'h2, 16'h0010, 12'h040);
    vpn = vpn_of(VSID1, ea);
    put_pte(vpn, 1'b0, 1, make_pte(vpn, 1'b0, 44'h3333, 2'b00, 1'b0, 4'b0000, 1'b1, 1'b1));
    request(3'd1, ea, 5'b00010, 8'd16);
    expect_response(8'd16, 56'd0, {4'b0000, 4'd4}, 0);
    request(3'd1, ea, 5'b00001, 8'd17);
    expect_response(8'd17, {44'h3333, 12'h040}, {4'b0000, 4'd0}, 0);
    // Problem state selects Kp, which thread 0 has set: PP 00 with key 1 forbids a load.
    ea = ea_of(36'h1, 16'h0780, 12'h050);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 2, make_pte(vpn, 1'b0, 44'h4444, 2'b00, 1'b0, 4'b0000, 1'b1, 1'b1));
    request(3'd0, ea, 5'b00100, 8'd18);
    expect_response(8'd18, 56'd0, {4'b0000, 4'd3}, 0);
  endtask

  // R/C stores: a load needs R, a store needs C, and the TLB copy stops the next store.
  task automatic test_reference_change();
    logic [63:0] ea;
    logic [61:0] vpn;
    int stores_before;
    ea = ea_of(36'h1, 16'h0900, 12'h008);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 4, make_pte(vpn, 1'b0, 44'h5555, 2'b10, 1'b0, 4'b0000, 1'b0, 1'b0));
    stores_before = rc_stores;
    request(3'd0, ea, 5'b00000, 8'd20);
    expect_response(8'd20, {44'h5555, 12'h008}, 8'h00, 0);
    repeat (20) @(posedge clk);
    if (rc_stores != stores_before + 1 || store_strobe_log[$] != 8'h80) begin
      fail("load did not send one R store");
    end
    else if (store_log[$] != {pteg_of(vpn, 1'b0), 3'd4, 1'b1}) begin
      fail($sformatf("R store address %h", store_log[$]));
    end
    request(3'd0, ea, 5'b00000, 8'd21);
    expect_response(8'd21, {44'h5555, 12'h008}, 8'h00, 7);
    request(3'd0, ea, 5'b00001, 8'd22);
    expect_response(8'd22, {44'h5555, 12'h008}, 8'h00, 7);
    request(3'd0, ea, 5'b00001, 8'd23);
    expect_response(8'd23, {44'h5555, 12'h008}, 8'h00, 7);
    request(3'd0, ea, 5'b01001, 8'd24);
    expect_response(8'd24, {44'h5555, 12'h008}, 8'h00, 7);
    repeat (20) @(posedge clk);
    if (rc_stores != stores_before + 2 || store_strobe_log[$] != 8'h40) begin
      fail($sformatf("stores %0d, last strobe %h: expected one C store", rc_stores - stores_before, store_strobe_log[$]));
    end
    if (!memory[{pteg_of(vpn, 1'b0), 3'd4}][120] || !memory[{pteg_of(vpn, 1'b0), 3'd4}][112]) begin
      fail("R and C not set in the table");
    end
  endtask

  // A snoop of an installed PTEG removes the entry: the next lookup reloads.
  task automatic test_snoop_walk();
    logic [63:0] ea;
    logic [61:0] vpn;
    int reads_before;
    longint sent;
    ea = ea_of(36'h1, 16'h0042, 12'h345);
    vpn = vpn_of(VSID0, ea);
    request(3'd0, ea, 5'b00000, 8'd30);
    expect_response(8'd30, {44'h00000ABCDE, 12'h345}, {4'b0101, 4'd0}, 7);
    // the OS moves the page: new RPN
    put_pte(vpn, 1'b0, 5, make_pte(vpn, 1'b0, 44'h00000FEDCB, 2'b10, 1'b0, 4'b0101, 1'b1, 1'b1));
    sent = cycle;
    send_snoop({pteg_of(vpn, 1'b0), 7'd0}, 1'b0);
    wait_credits(8, 400);
    $display("snoop walk: credit after %0d cycles", cycle - sent);
    reads_before = l2_reads;
    request(3'd0, ea, 5'b00000, 8'd31);
    expect_response(8'd31, {44'h00000FEDCB, 12'h345}, {4'b0101, 4'd0}, 0);
    if (l2_reads != reads_before + 1) begin
      fail("snooped entry was not removed");
    end
    // Own stores and lines outside the table change nothing.
    send_snoop({pteg_of(vpn, 1'b0), 7'd0}, 1'b1);
    send_snoop(56'h00_0000_1000_0000, 1'b0);
    wait_credits(8, 20);
    request(3'd0, ea, 5'b00000, 8'd32);
    expect_response(8'd32, {44'h00000FEDCB, 12'h345}, {4'b0101, 4'd0}, 7);
  endtask

  // Snoops that find nothing in the filter: credits within 8 cycles, one snoop a cycle.
  longint snoop_edge;
  longint credit_edge;

  always @(posedge clk) begin
    if (snp_valid) begin
      snoop_edge = cycle;
    end
    if (snp_credit) begin
      credit_edge = cycle - 1;
    end
  end

  task automatic test_snoop_rate();
    longint start;
    int pulses_before;
    wait_credits(8, 100);
    send_snoop(TABLE_BASE + 56'h1_0000, 1'b0);
    wait_credits(8, 20);
    if (credit_edge - snoop_edge > 8) begin
      fail($sformatf("filter miss credited after %0d cycles", credit_edge - snoop_edge));
    end
    $display("snoop rate: one filter miss credited after %0d cycles", credit_edge - snoop_edge);
    pulses_before = credit_pulses;
    start = cycle;
    for (int count = 0; count < 64; count++) begin
      send_snoop(TABLE_BASE + 56'h2_0000 + 56'(count * 128), 1'b0);
    end
    wait_credits(8, 50);
    if (credit_pulses - pulses_before != 64) begin
      fail("credit count wrong");
    end
    if (cycle - start > 64 + 12) begin
      fail($sformatf("64 snoops took %0d cycles", cycle - start));
    end
    $display("snoop rate: 64 filter misses in %0d cycles", cycle - start);
  endtask

  // An R/C store held by rc_ready holds the credit of a snoop to its PTEG, and the store
  // is still sent.
  task automatic test_snoop_store();
    logic [63:0] ea;
    logic [61:0] vpn;
    int stores_before;
    ea = ea_of(36'h1, 16'h0A00, 12'h000);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 7, make_pte(vpn, 1'b0, 44'h6666, 2'b10, 1'b0, 4'b0000, 1'b0, 1'b0));
    request(3'd0, ea, 5'b00000, 8'd40);
    expect_response(8'd40, {44'h6666, 12'h000}, 8'h00, 0);
    repeat (20) @(posedge clk);
    rc_ready = 1'b0;
    stores_before = rc_stores;
    request(3'd0, ea, 5'b00001, 8'd41);
    wait_response(8'd41, 1000);
    repeat (5) @(posedge clk);
    send_snoop({pteg_of(vpn, 1'b0), 7'd0}, 1'b0);
    repeat (60) @(posedge clk);
    if (credits == 8) begin
      fail("credit returned while an R/C store to the PTEG was held");
    end
    rc_ready = 1'b1;
    wait_credits(8, 100);
    if (rc_stores != stores_before + 1 || store_strobe_log[$] != 8'h40) begin
      fail("held C store was not sent");
    end
  endtask

  // Two misses to one page share one reload.
  task automatic test_merge();
    logic [63:0] ea;
    logic [61:0] vpn;
    int reads_before;
    ea = ea_of(36'h1, 16'h0B00, 12'h000);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 3, make_pte(vpn, 1'b0, 44'h7777, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    reads_before = l2_reads;
    l2_latency = 40;
    request(3'd0, ea, 5'b00000, 8'd50);
    request(3'd0, ea | 64'h8, 5'b00000, 8'd51);
    request(3'd0, ea | 64'h10, 5'b00000, 8'd52);
    expect_response(8'd50, {44'h7777, 12'h000}, 8'h00, 0);
    expect_response(8'd51, {44'h7777, 12'h008}, 8'h00, 0);
    expect_response(8'd52, {44'h7777, 12'h010}, 8'h00, 0);
    l2_latency = 12;
    if (l2_reads != reads_before + 1) begin
      fail($sformatf("three misses to one page took %0d reads", l2_reads - reads_before));
    end
  endtask

  // Five pages on four engines while L2 is slow, one of them unmapped.
  task automatic test_many_misses();
    logic [63:0] ea;
    logic [61:0] vpn;
    l2_latency = 150;
    for (int page = 0; page < 6; page++) begin
      ea = ea_of(36'h1, 16'h0C00 + 16'(page), 12'h000);
      vpn = vpn_of(VSID0, ea);
      if (page != 4) begin
        put_pte(vpn, 1'b0, page, make_pte(vpn, 1'b0, 44'h8000 + 44'(page), 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
      end
      request(3'd0, ea, 5'b00000, 8'(60 + page));
    end
    for (int page = 0; page < 6; page++) begin
      if (page != 4) begin
        expect_response(8'(60 + page), {44'h8000 + 44'(page), 12'h000}, 8'h00, 0);
      end
      else begin
        expect_response(8'(60 + page), 56'd0, 8'h02, 0);
      end
    end
    l2_latency = 12;
  endtask

  // TLB invalidate all: the next lookup reloads.
  task automatic test_invalidate_all();
    logic [63:0] ea;
    int reads_before;
    ea = ea_of(36'h1, 16'h0B00, 12'h000);
    request(3'd0, ea, 5'b00000, 8'd70);
    expect_response(8'd70, {44'h7777, 12'h000}, 8'h00, 7);
    management(2'd3, 3'd0, '0);
    reads_before = l2_reads;
    request(3'd0, ea, 5'b00000, 8'd71);
    expect_response(8'd71, {44'h7777, 12'h000}, 8'h00, 0);
    if (l2_reads != reads_before + 1) begin
      fail("invalidate all left the entry");
    end
  endtask

  // Memory test mid-traffic: requests before it are answered, the SLB is empty after it.
  task automatic test_bist();
    logic [63:0] ea;
    logic [31:0] status;
    ea = ea_of(36'h1, 16'h0B00, 12'h000);
    request(3'd0, ea, 5'b00000, 8'd80);
    ahb_write(12'h020, 32'h1);
    expect_response(8'd80, {44'h7777, 12'h000}, 8'h00, 0);
    do begin
      ahb_read(12'h024, status);
    end while (!status[0]);
    do begin
      ahb_read(12'h024, status);
    end while (!status[1]);
    if (status[2]) begin
      fail("memory test failed");
    end
    send_snoop(TABLE_BASE, 1'b0);
    wait_ready(2000);
    wait_credits(8, 100);
    request(3'd0, ea, 5'b00000, 8'd81);
    expect_response(8'd81, 56'd0, {4'b0000, 4'd1}, 7);
    ahb_write(12'h020, 32'h3);
    do begin
      ahb_read(12'h024, status);
    end while (!status[0]);
    do begin
      ahb_read(12'h024, status);
    end while (!status[1]);
    if (!status[2]) begin
      fail("memory test with check set did not fail");
    end
    ahb_read(12'h028, status);
    if (status[16:0] != 17'h1FFFF) begin
      fail($sformatf("large fail flags %h", status));
    end
    wait_ready(2000);
  endtask

  // rst_n alone with R/C stores held, snoops waiting for them and reloads outstanding, then a
  // request in the first cycle after it ends.
  task automatic test_reset_clk();
    logic [63:0] ea;
    logic [61:0] vpn;
    int pulses_before;
    for (int page = 0; page < 2; page++) begin
      ea = ea_of(36'h1, 16'h4500 + 16'(page * 5), 12'h000);
      vpn = vpn_of(VSID0, ea);
      put_pte(vpn, 1'b0, 4, make_pte(vpn, 1'b0, 44'h4500 + 44'(page), 2'b10, 1'b0, 4'b0000, 1'b0, 1'b1));
      request(3'd0, ea, 5'b00000, 8'(140 + page));
      expect_response(8'(140 + page), {44'h4500 + 44'(page), 12'h000}, 8'h00, 0);
    end
    rc_ready = 1'b0;
    for (int page = 0; page < 2; page++) begin
      ea = ea_of(36'h1, 16'h4500 + 16'(page * 5), 12'h000);
      vpn = vpn_of(VSID0, ea);
      put_pte(vpn, 1'b0, 4, make_pte(vpn, 1'b0, 44'h4500 + 44'(page), 2'b10, 1'b0, 4'b0000, 1'b0, 1'b0));
    end
    management(2'd3, 3'd0, '0);
    for (int page = 0; page < 2; page++) begin
      ea = ea_of(36'h1, 16'h4500 + 16'(page * 5), 12'h000);
      request(3'd0, ea, 5'b00001, 8'(142 + page));
      expect_response(8'(142 + page), {44'h4500 + 44'(page), 12'h000}, 8'h00, 0);
    end
    for (int page = 0; page < 3; page++) begin
      ea = ea_of(36'h1, 16'h4500 + 16'((page % 2) * 5), 12'h000);
      send_snoop({pteg_of(vpn_of(VSID0, ea), 1'b0), 7'd0}, 1'b0);
    end
    l2_latency = 300;
    for (int page = 0; page < 4; page++) begin
      request(3'd0, ea_of(36'h1, 16'h4600 + 16'(page), 12'h000), 5'b00000, 8'(144 + page));
    end
    repeat (30) @(posedge clk);
    if (credits == 8) begin
      fail("snoops did not wait for the held stores");
    end
    #10;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    if (req_ready || mgmt_ready || snp_credit || rc_valid || l2_req_valid || rsp_valid) begin
      fail("ready or valid high in reset");
    end
    repeat (2) @(posedge clk);
    beat_id.delete();
    beat_number.delete();
    beat_data.delete();
    beat_error.delete();
    beat_due.delete();
    ack_queue_id.delete();
    ack_queue_time.delete();
    credits = 0;
    pulses_before = credit_pulses;
    rc_ready = 1'b1;
    #10;
    rst_n = 1'b1;
    l2_latency = 12;
    request(3'd0, ea_of(36'h1, 16'h0042, 12'h345), 5'b10000, 8'd91);
    expect_response(8'd91, 56'h00_0000_1004_2345, {4'b0010, 4'd0}, 7);
    wait_credits(8, 20);
    repeat (20) @(posedge clk);
    if (credit_pulses - pulses_before != 8) begin
      fail($sformatf("%0d credits after rst_n", credit_pulses - pulses_before));
    end
    slb_write(3'd0, 5'd0, 36'h1, VSID0, 1'b0, 1'b1, 1'b0);
    request(3'd0, ea_of(36'h1, 16'h0042, 12'h345), 5'b00000, 8'd92);
    expect_response(8'd92, {44'h00000FEDCB, 12'h345}, {4'b0101, 4'd0}, 0);
  endtask

  // hresetn alone leaves the clk side translating.
  task automatic test_reset_hclk();
    logic [31:0] value;
    @(posedge hclk);
    #10;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #10;
    hresetn = 1'b1;
    ahb_read(12'h008, value);
    if (value != 32'd0) begin
      fail("table base not reset by hresetn");
    end
    request(3'd0, ea_of(36'h1, 16'h0042, 12'h345), 5'b00000, 8'd95);
    expect_response(8'd95, {44'h00000FEDCB, 12'h345}, {4'b0101, 4'd0}, 7);
  endtask

  // A snoop of a PTEG at every offset around its reload and fill, each followed by a lookup
  // after the credit: every one must see the new RPN.
  task automatic test_snoop_offsets();
    logic [63:0] ea;
    logic [61:0] vpn;
    logic [55:7] pteg;
    for (int offset = 0; offset < 24; offset++) begin
      int reads_before;
      ea = ea_of(36'h1, 16'h2000 + 16'(offset * 7), 12'h000);
      vpn = vpn_of(VSID0, ea);
      pteg = pteg_of(vpn, 1'b0);
      put_pte(vpn, 1'b0, 2, make_pte(vpn, 1'b0, 44'h9000 + 44'(offset), 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
      reads_before = l2_reads;
      fork
        request(3'd0, ea, 5'b00000, 8'd100);
        begin
          while (l2_reads == reads_before) begin
            @(posedge clk);
          end
          repeat (offset) @(posedge clk);
          put_pte(vpn, 1'b0, 2, make_pte(vpn, 1'b0, 44'hA000 + 44'(offset), 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
          send_snoop({pteg, 7'd0}, 1'b0);
        end
      join
      wait_response(8'd100, 1000);
      wait_credits(8, 400);
      request(3'd0, ea, 5'b00000, 8'd101);
      expect_response(8'd101, {44'hA000 + 44'(offset), 12'h000}, 8'h00, 0);
    end
  endtask

  // Two pages of one TLB set and one PTEG, filled by two engines back to back; a snoop of
  // the PTEG removes both.
  localparam logic [45:0] VSID2 = 46'h0000_0555_1234;

  function automatic logic [7:0] set_of(input logic [61:0] vpn);
    logic [7:0] set;
    set = {2'b00, vpn[61:56]};
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      set ^= vpn[8 * byte_index +: 8];
    end
    return set;
  endfunction

  task automatic test_same_set();
    logic [63:0] ea_first;
    logic [63:0] ea_second;
    logic [61:0] vpn_first;
    logic [61:0] vpn_second;
    int reads_before;
    slb_write(3'd0, 5'd1, 36'h3, VSID2, 1'b0, 1'b1, 1'b0);
    ea_first = ea_of(36'h1, 16'h3456, 12'h000);
    vpn_first = vpn_of(VSID0, ea_first);
    ea_second = '0;
    for (int page = 0; page < 65536; page++) begin
      vpn_second = vpn_of(VSID2, ea_of(36'h3, 16'(page), 12'h000));
      if (set_of(vpn_second) == set_of(vpn_first) && pteg_of(vpn_second, 1'b0) == pteg_of(vpn_first, 1'b0)) begin
        ea_second = ea_of(36'h3, 16'(page), 12'h000);
        break;
      end
    end
    if (ea_second == '0) begin
      fail("no page pair found");
      return;
    end
    vpn_second = vpn_of(VSID2, ea_second);
    put_pte(vpn_first, 1'b0, 0, make_pte(vpn_first, 1'b0, 44'hB001, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    put_pte(vpn_second, 1'b0, 1, make_pte(vpn_second, 1'b0, 44'hB002, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    request(3'd0, ea_first, 5'b00000, 8'd110);
    request(3'd0, ea_second, 5'b00000, 8'd111);
    expect_response(8'd110, {44'hB001, 12'h000}, 8'h00, 0);
    expect_response(8'd111, {44'hB002, 12'h000}, 8'h00, 0);
    reads_before = l2_reads;
    request(3'd0, ea_first, 5'b00000, 8'd112);
    request(3'd0, ea_second, 5'b00000, 8'd113);
    expect_response(8'd112, {44'hB001, 12'h000}, 8'h00, 7);
    expect_response(8'd113, {44'hB002, 12'h000}, 8'h00, 7);
    if (l2_reads != reads_before) begin
      fail("two fills of one set did not both stay");
    end
    put_pte(vpn_first, 1'b0, 0, make_pte(vpn_first, 1'b0, 44'hC001, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    put_pte(vpn_second, 1'b0, 1, make_pte(vpn_second, 1'b0, 44'hC002, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    send_snoop({pteg_of(vpn_first, 1'b0), 7'd0}, 1'b0);
    wait_credits(8, 400);
    request(3'd0, ea_first, 5'b00000, 8'd114);
    request(3'd0, ea_second, 5'b00000, 8'd115);
    expect_response(8'd114, {44'hC001, 12'h000}, 8'h00, 0);
    expect_response(8'd115, {44'hC002, 12'h000}, 8'h00, 0);
  endtask

  // Four reloads land during the sweep of an invalidate all; a snoop of each PTEG afterwards
  // still removes what was installed.
  task automatic test_fill_in_sweep();
    logic [63:0] ea;
    logic [61:0] vpn;
    l2_latency = 40;
    for (int page = 0; page < 4; page++) begin
      ea = ea_of(36'h1, 16'h4100 + 16'(page * 3), 12'h000);
      vpn = vpn_of(VSID0, ea);
      put_pte(vpn, 1'b0, page, make_pte(vpn, 1'b0, 44'hD000 + 44'(page), 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
      request(3'd0, ea, 5'b00000, 8'(120 + page));
    end
    repeat (20) @(posedge clk);
    management(2'd3, 3'd0, '0);
    for (int page = 0; page < 4; page++) begin
      expect_response(8'(120 + page), {44'hD000 + 44'(page), 12'h000}, 8'h00, 0);
    end
    l2_latency = 12;
    for (int page = 0; page < 4; page++) begin
      ea = ea_of(36'h1, 16'h4100 + 16'(page * 3), 12'h000);
      vpn = vpn_of(VSID0, ea);
      request(3'd0, ea, 5'b00000, 8'(124 + page));
      expect_response(8'(124 + page), {44'hD000 + 44'(page), 12'h000}, 8'h00, 0);
      put_pte(vpn, 1'b0, page, make_pte(vpn, 1'b0, 44'hE000 + 44'(page), 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
      send_snoop({pteg_of(vpn, 1'b0), 7'd0}, 1'b0);
    end
    wait_credits(8, 400);
    for (int page = 0; page < 4; page++) begin
      ea = ea_of(36'h1, 16'h4100 + 16'(page * 3), 12'h000);
      request(3'd0, ea, 5'b00000, 8'(128 + page));
      expect_response(8'(128 + page), {44'hE000 + 44'(page), 12'h000}, 8'h00, 0);
    end
  endtask

  // A table base change invalidates the TLB: a snoop of the old table is then out of range,
  // and after the switch back the page is reloaded.
  task automatic test_table_change();
    logic [63:0] ea;
    logic [61:0] vpn;
    logic [31:0] status;
    int reads_before;
    ea = ea_of(36'h1, 16'h4355, 12'h000);
    vpn = vpn_of(VSID0, ea);
    put_pte(vpn, 1'b0, 6, make_pte(vpn, 1'b0, 44'hF001, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    request(3'd0, ea, 5'b00000, 8'd130);
    expect_response(8'd130, {44'hF001, 12'h000}, 8'h00, 0);
    ahb_write(12'h00C, 32'h2);
    do begin
      ahb_read(12'h018, status);
    end while (status[0]);
    put_pte(vpn, 1'b0, 6, make_pte(vpn, 1'b0, 44'hF002, 2'b10, 1'b0, 4'b0000, 1'b1, 1'b1));
    send_snoop({pteg_of(vpn, 1'b0), 7'd0}, 1'b0);
    wait_credits(8, 100);
    ahb_write(12'h00C, {8'd0, TABLE_BASE[55:32]});
    do begin
      ahb_read(12'h018, status);
    end while (status[0]);
    wait_ready(1000);
    reads_before = l2_reads;
    request(3'd0, ea, 5'b00000, 8'd131);
    expect_response(8'd131, {44'hF002, 12'h000}, 8'h00, 0);
    if (l2_reads != reads_before + 1) begin
      fail("table change left the entry");
    end
  endtask

  // RANDOM TRAFFIC
  // Pages 0x1000 upwards of thread 0's segment: most mapped (some in the secondary PTEG),
  // some unmapped, one whose reads fail. Every so often a PTE gets a new RPN and its PTEG
  // is snooped; requests accepted from the credit on must see the new RPN.
  localparam int PAGES = 40;

  logic [43:0] page_rpn [PAGES];
  logic [43:0] page_old_rpn [PAGES];
  longint      page_old_until [PAGES];
  logic        page_mapped [PAGES];
  logic        page_secondary [PAGES];
  int          page_slot [PAGES];
  logic [1:0]  page_pp [PAGES];
  int          page_of_tag [256];
  logic [4:0]  type_of_tag [256];
  logic [11:0] offset_of_tag [256];
  logic        tag_busy [256];
  logic        page_needs_referenced [PAGES];
  logic        page_needs_changed [PAGES];
  int          stress_checked = 0;
  int          stress_updates = 0;
  localparam int BAD_PAGE = 7;

  // Page numbers {k, k ^ (k % 3)} put the 40 pages into three TLB sets, so fills evict.
  function automatic logic [63:0] stress_ea(input int page, input logic [11:0] offset);
    return ea_of(36'h1, {8'(page + 16), 8'(page + 16) ^ 8'(page % 3)}, offset);
  endfunction

  task automatic write_page_pte(input int page);
    logic [61:0] vpn;
    vpn = vpn_of(VSID0, stress_ea(page, 12'h0));
    put_pte(vpn, page_secondary[page], page_slot[page],
            make_pte(vpn, page_secondary[page], page_rpn[page], page_pp[page], 1'b0, 4'(page), 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1))));
  endtask

  task automatic check_stress_response(input logic [7:0] tag);
    int page;
    logic [4:0] access;
    logic [55:0] ra;
    logic [7:0] attr;
    logic [3:0] fault_wanted;
    page = page_of_tag[tag];
    access = type_of_tag[tag];
    ra = response_ra[tag];
    attr = response_attr[tag];
    stress_checked++;
    if (access[4]) begin
      if (ra != stress_ea(page, offset_of_tag[tag]) || attr != 8'h20) begin
        fail($sformatf("real-mode tag %0d: %h %h", tag, ra, attr));
      end
      return;
    end
    if (page == BAD_PAGE) begin
      fault_wanted = 4'd5;
    end
    else if (!page_mapped[page]) begin
      fault_wanted = 4'd2;
    end
    else if (access[0] && page_pp[page] == 2'b11) begin
      fault_wanted = 4'd3;
    end
    else begin
      fault_wanted = 4'd0;
    end
    if (attr[3:0] != fault_wanted) begin
      fail($sformatf("tag %0d page %0d type %b: fault %0d, expected %0d", tag, page, access, attr[3:0], fault_wanted));
    end
    else if (fault_wanted == 4'd0) begin
      if (attr[7:4] != 4'(page) || ra[11:0] != offset_of_tag[tag]) begin
        fail($sformatf("tag %0d page %0d: attr %h ra %h", tag, page, attr, ra));
      end
      else if (ra[55:12] != page_rpn[page]
               && !(ra[55:12] == page_old_rpn[page] && accept_cycle[tag] < page_old_until[page])) begin
        fail($sformatf("tag %0d page %0d accepted at %0d: RPN %h, expected %h (old %h until %0d)",
                       tag, page, accept_cycle[tag], ra[55:12], page_rpn[page], page_old_rpn[page], page_old_until[page]));
      end
      else if (accept_cycle[tag] >= page_old_until[page] && !access[3]) begin
        page_needs_referenced[page] = 1'b1;
        page_needs_changed[page] |= access[0];
      end
    end
    else if (ra != 56'd0 || attr[7:4] != 4'd0) begin
      fail($sformatf("tag %0d: fault with RA or WIMG", tag));
    end
  endtask

  task automatic test_stress(input int requests);
    int sent;
    int next_update;
    sent = 0;
    next_update = 200;
    l2_spread = 20;
    l2_latency = 8;
    for (int page = 0; page < PAGES; page++) begin
      page_mapped[page] = page % 9 != 4;
      page_secondary[page] = page % 5 == 3;
      page_slot[page] = page % 8;
      page_pp[page] = page % 6 == 1 ? 2'b11 : 2'b10;
      page_rpn[page] = 44'h100000 + 44'(page);
      page_old_rpn[page] = page_rpn[page];
      page_old_until[page] = 0;
      page_needs_referenced[page] = 1'b0;
      page_needs_changed[page] = 1'b0;
      if (page_mapped[page]) begin
        write_page_pte(page);
      end
    end
    error_pteg = pteg_of(vpn_of(VSID0, stress_ea(BAD_PAGE, 12'h0)), 1'b0);
    for (int tag = 0; tag < 256; tag++) begin
      tag_busy[tag] = 1'b0;
    end
    fork
      begin
        while (sent < requests) begin
          int tag;
          int page;
          logic [4:0] access;
          logic [11:0] offset;
          tag = $urandom_range(0, 255);
          if (!tag_busy[tag]) begin
            page = $urandom_range(0, PAGES - 1);
            access = 5'(($urandom_range(0, 3) == 0) ? 1 : 0);
            if ($urandom_range(0, 31) == 0) begin
              access = 5'b10000;
            end
            if ($urandom_range(0, 7) == 0) begin
              access[3] = 1'b1;
            end
            offset = 12'($urandom);
            page_of_tag[tag] = page;
            type_of_tag[tag] = access;
            offset_of_tag[tag] = offset;
            tag_busy[tag] = 1'b1;
            request(3'd0, stress_ea(page, offset), access, 8'(tag));
            sent++;
            if ($urandom_range(0, 3) == 0) begin
              repeat ($urandom_range(1, 4)) @(posedge clk);
            end
          end
          else begin
            @(posedge clk);
          end
        end
      end
      begin
        while (sent < requests) begin
          repeat ($urandom_range(300, 900)) @(posedge clk);
          management(2'd3, 3'd0, '0);
        end
      end
      begin
        while (sent < requests) begin
          @(posedge clk);
          rc_ready = $urandom_range(0, 3) != 0;
          l2_req_ready = $urandom_range(0, 4) != 0;
        end
        rc_ready = 1'b1;
        l2_req_ready = 1'b1;
      end
      begin
        while (sent < requests) begin
          @(posedge clk);
          if (credits > 2 && $urandom_range(0, 9) == 0) begin
            send_snoop(56'h0F_0000_0000 + 56'($urandom_range(0, 4095) * 128), 1'($urandom_range(0, 1)));
          end
          if (sent > next_update) begin
            int page;
            logic [61:0] vpn;
            next_update += 40;
            page = $urandom_range(0, PAGES - 1);
            if (page_mapped[page] && page != BAD_PAGE) begin
              wait_credits(8, 2000);
              vpn = vpn_of(VSID0, stress_ea(page, 12'h0));
              page_old_rpn[page] = page_rpn[page];
              page_old_until[page] = 64'h7FFF_FFFF_FFFF_FFFF;
              page_rpn[page] = page_rpn[page] + 44'h1000;
              page_needs_referenced[page] = 1'b0;
              page_needs_changed[page] = 1'b0;
              write_page_pte(page);
              send_snoop({pteg_of(vpn, page_secondary[page]), 7'd0}, 1'b0);
              wait_credits(8, 2000);
              page_old_until[page] = cycle;
              stress_updates++;
            end
          end
        end
      end
      begin
        while (sent < requests || response_count_pending() != 0) begin
          @(posedge clk);
          for (int tag = 0; tag < 256; tag++) begin
            if (tag_busy[tag] && response_ra.exists(8'(tag))) begin
              check_stress_response(8'(tag));
              tag_busy[tag] = 1'b0;
            end
          end
        end
      end
    join_any
    wait_until_answered(20000);
    repeat (100) @(posedge clk);
    for (int page = 0; page < PAGES; page++) begin
      logic [127:0] pte;
      if (page_mapped[page] && page != BAD_PAGE) begin
        pte = memory[{pteg_of(vpn_of(VSID0, stress_ea(page, 12'h0)), page_secondary[page]), 3'(page_slot[page])}];
        if ((page_needs_referenced[page] && !pte[120]) || (page_needs_changed[page] && !pte[112])) begin
          fail($sformatf("page %0d: R/C update lost (R %b C %b)", page, pte[120], pte[112]));
        end
      end
    end
    error_pteg = '1;
    l2_spread = 0;
    l2_latency = 12;
    $display("stress: %0d requests checked, %0d PTE updates, %0d reads, %0d R/C stores", stress_checked, stress_updates, l2_reads, rc_stores);
  endtask

  function automatic int response_count_pending();
    int count;
    count = 0;
    for (int tag = 0; tag < 256; tag++) begin
      count += int'(tag_busy[tag]);
    end
    return count;
  endfunction

  task automatic wait_until_answered(input int limit);
    int waited;
    waited = 0;
    while (response_count_pending() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_busy[tag] && response_ra.exists(8'(tag))) begin
          check_stress_response(8'(tag));
          tag_busy[tag] = 1'b0;
        end
      end
    end
    if (response_count_pending() != 0) begin
      fail($sformatf("%0d requests never answered", response_count_pending()));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    start_up();
    if (test == "stress") begin
      test_stress(4000);
    end
    else begin
      test_translate();
      test_throughput();
      test_faults();
      test_reference_change();
      test_snoop_walk();
      test_snoop_rate();
      test_snoop_store();
      test_merge();
      test_many_misses();
      test_invalidate_all();
      test_snoop_offsets();
      test_same_set();
      test_fill_in_sweep();
      test_table_change();
      test_bist();
      slb_write(3'd0, 5'd0, 36'h1, VSID0, 1'b0, 1'b1, 1'b0);
      test_reset_clk();
      test_reset_hclk();
    end
    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #150_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
