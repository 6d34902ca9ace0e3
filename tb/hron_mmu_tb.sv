`timescale 1ns/1ps
`include "tb/hron_mmu_tb_pkg.sv"
`include "tb/request_agent.sv"
`include "tb/mgmt_agent.sv"
`include "tb/l2_agent.sv"
`include "tb/snoop_agent.sv"
`include "tb/ahb_master.sv"
`include "tb/scoreboard.sv"

module hron_mmu_tb;

  import hron_mmu_pkg::THREADS;
  import hron_mmu_pkg::REG_ID;
  import hron_mmu_pkg::REG_TABLE_BASE_LO;
  import hron_mmu_pkg::REG_TABLE_BASE_HI;
  import hron_mmu_pkg::REG_TABLE_SIZE;
  import hron_mmu_pkg::REG_PARTITION;
  import hron_mmu_pkg::REG_CONFIG_STATUS;
  import hron_mmu_pkg::REG_BIST_CONTROL;
  import hron_mmu_pkg::REG_BIST_STATUS;
  import hron_mmu_pkg::REG_BIST_FAIL_LARGE;
  import hron_mmu_pkg::REG_BIST_FAIL_SMALL;
  import hron_mmu_model::*;
  import hron_mmu_tb_pkg::*;

  // CLOCKS
  real period_ns = 0.833;
  real hclk_ns = 1.25;
  int seed = 1;
  string test_name = "workload";
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  longint cycle = 0;

  initial begin
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    high_ps = int'(period_ns * 500.0);
    #(0.2);
    forever begin
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
      #(period_ns - high_ps / 1000.0);
    end
  end

  // The fabric clock starts at a phase that depends on the seed.
  initial begin
    #(0.2 + 0.137 * ((seed * 7) % 9));
    forever begin
      hclk = 1;
      #(hclk_ns / 2.0);
      hclk = 0;
      #(hclk_ns / 2.0);
    end
  end

  always @(posedge clk) cycle++;

  // DESIGN
  logic [15:0]  scan_out;
  logic         req_valid;
  logic         req_ready;
  logic [2:0]   req_thread;
  logic [63:0]  req_ea;
  logic [4:0]   req_type;
  logic [7:0]   req_tag;
  logic         rsp_valid;
  logic [7:0]   rsp_tag;
  logic [55:0]  rsp_ra;
  logic [7:0]   rsp_attr;
  logic         mgmt_valid;
  logic         mgmt_ready;
  logic [1:0]   mgmt_op;
  logic [2:0]   mgmt_thread;
  logic [127:0] mgmt_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [1:0]   l2_req_id;
  logic [55:7]  l2_req_addr;
  logic         l2_rsp_valid;
  logic [1:0]   l2_rsp_id;
  logic [1:0]   l2_rsp_beat;
  logic [255:0] l2_rsp_data;
  logic         l2_rsp_err;
  logic         rc_valid;
  logic         rc_ready;
  logic [2:0]   rc_id;
  logic [55:3]  rc_addr;
  logic [63:0]  rc_data;
  logic [7:0]   rc_strb;
  logic         rc_ack_valid;
  logic [2:0]   rc_ack_id;
  logic         snp_valid;
  logic [55:0]  snp_addr;
  logic         snp_own;
  logic         snp_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  hron_mmu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_thread   (req_thread),
    .req_ea       (req_ea),
    .req_type     (req_type),
    .req_tag      (req_tag),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_ra       (rsp_ra),
    .rsp_attr     (rsp_attr),
    .mgmt_valid   (mgmt_valid),
    .mgmt_ready   (mgmt_ready),
    .mgmt_op      (mgmt_op),
    .mgmt_thread  (mgmt_thread),
    .mgmt_data    (mgmt_data),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_id    (l2_req_id),
    .l2_req_addr  (l2_req_addr),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_beat  (l2_rsp_beat),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_err   (l2_rsp_err),
    .rc_valid     (rc_valid),
    .rc_ready     (rc_ready),
    .rc_id        (rc_id),
    .rc_addr      (rc_addr),
    .rc_data      (rc_data),
    .rc_strb      (rc_strb),
    .rc_ack_valid (rc_ack_valid),
    .rc_ack_id    (rc_ack_id),
    .snp_valid    (snp_valid),
    .snp_addr     (snp_addr),
    .snp_own      (snp_own),
    .snp_credit   (snp_credit),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata)
  );

  // AGENTS
  request_agent u_requests (
    .clk(clk), .rst_n(rst_n), .req_valid(req_valid), .req_ready(req_ready), .req_thread(req_thread),
    .req_ea(req_ea), .req_type(req_type), .req_tag(req_tag), .rsp_valid(rsp_valid), .rsp_tag(rsp_tag)
  );

  mgmt_agent u_mgmt (
    .clk(clk), .rst_n(rst_n), .mgmt_valid(mgmt_valid), .mgmt_ready(mgmt_ready), .mgmt_op(mgmt_op),
    .mgmt_thread(mgmt_thread), .mgmt_data(mgmt_data)
  );

  l2_agent u_l2 (
    .clk(clk), .rst_n(rst_n),
    .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_id(l2_req_id), .l2_req_addr(l2_req_addr),
    .l2_rsp_valid(l2_rsp_valid), .l2_rsp_id(l2_rsp_id), .l2_rsp_beat(l2_rsp_beat), .l2_rsp_data(l2_rsp_data),
    .l2_rsp_err(l2_rsp_err),
    .rc_valid(rc_valid), .rc_ready(rc_ready), .rc_id(rc_id), .rc_addr(rc_addr), .rc_data(rc_data),
    .rc_strb(rc_strb), .rc_ack_valid(rc_ack_valid), .rc_ack_id(rc_ack_id)
  );

  snoop_agent u_snoops (
    .clk(clk), .rst_n(rst_n), .snp_valid(snp_valid), .snp_addr(snp_addr), .snp_own(snp_own),
    .snp_credit(snp_credit)
  );

  ahb_master u_ahb (
    .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata)
  );

  scoreboard #(.THREADS(THREADS)) u_scoreboard (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .req_valid(req_valid), .req_ready(req_ready), .req_thread(req_thread), .req_ea(req_ea), .req_type(req_type),
    .req_tag(req_tag), .rsp_valid(rsp_valid), .rsp_tag(rsp_tag), .rsp_ra(rsp_ra), .rsp_attr(rsp_attr),
    .mgmt_valid(mgmt_valid), .mgmt_ready(mgmt_ready), .mgmt_op(mgmt_op), .mgmt_thread(mgmt_thread),
    .mgmt_data(mgmt_data),
    .l2_req_valid(l2_req_valid), .l2_req_ready(l2_req_ready), .l2_req_id(l2_req_id), .l2_req_addr(l2_req_addr),
    .rc_valid(rc_valid), .rc_ready(rc_ready), .rc_id(rc_id), .rc_addr(rc_addr), .rc_data(rc_data),
    .rc_strb(rc_strb), .rc_ack_valid(rc_ack_valid), .rc_ack_id(rc_ack_id),
    .l2_rsp_valid(l2_rsp_valid), .l2_rsp_id(l2_rsp_id),
    .snp_valid(snp_valid), .snp_addr(snp_addr), .snp_own(snp_own), .snp_credit(snp_credit),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata)
  );

  // WATCHDOG
  longint watchdog_cycles = 40000;

  initial begin
    wait (cycle >= 10);
    wait (cycle >= watchdog_cycles);
    $display("ERROR %0t ns: watchdog expired after %0d cycles in test %s", $realtime, cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  `include "tb/hron_mmu_tests.svh"

  // MAIN
  initial begin
    random_seed(seed);
    $timeformat(-9, 3, " ns", 0);
    u_scoreboard.period_ns = period_ns;
    u_l2.period_of_clk = period_ns;
    $display("INFO test %s seed %0d period %0.3f ns threads %0d", test_name, seed, period_ns, THREADS);
    case (test_name)
      "workload":  test_workload();
      "bist":      test_bist();
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "snoop":     test_snoop();
      "reload":    test_reload();
      "mgmt":      test_mgmt();
      "random":    test_random();
      "cases":     test_cases();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
