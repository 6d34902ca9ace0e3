`timescale 1ns/1ps
module xcheck_tb;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  int clk_edges = 0;
  int hclk_edges = 0;
  int unknown = 0;

  always #0.4165 clk = ~clk;

  initial begin
    #0.31;
    forever #0.625 hclk = ~hclk;
  end

  // DESIGN
  logic [15:0]  scan_out;
  logic         req_ready;
  logic         rsp_valid;
  logic [7:0]   rsp_tag;
  logic [55:0]  rsp_ra;
  logic [7:0]   rsp_attr;
  logic         mgmt_ready;
  logic         l2_req_valid;
  logic [1:0]   l2_req_id;
  logic [55:7]  l2_req_addr;
  logic         rc_valid;
  logic [2:0]   rc_id;
  logic [55:3]  rc_addr;
  logic [63:0]  rc_data;
  logic [7:0]   rc_strb;
  logic         snp_credit;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  hron_mmu dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .req_valid(1'b0), .req_ready(req_ready), .req_thread(3'h0), .req_ea(64'h0), .req_type(5'h0), .req_tag(8'h0),
    .rsp_valid(rsp_valid), .rsp_tag(rsp_tag), .rsp_ra(rsp_ra), .rsp_attr(rsp_attr),
    .mgmt_valid(1'b0), .mgmt_ready(mgmt_ready), .mgmt_op(2'h0), .mgmt_thread(3'h0), .mgmt_data(128'h0),
    .l2_req_valid(l2_req_valid), .l2_req_ready(1'b0), .l2_req_id(l2_req_id), .l2_req_addr(l2_req_addr),
    .l2_rsp_valid(1'b0), .l2_rsp_id(2'h0), .l2_rsp_beat(2'h0), .l2_rsp_data(256'h0), .l2_rsp_err(1'b0),
    .rc_valid(rc_valid), .rc_ready(1'b0), .rc_id(rc_id), .rc_addr(rc_addr), .rc_data(rc_data), .rc_strb(rc_strb),
    .rc_ack_valid(1'b0), .rc_ack_id(3'h0),
    .snp_valid(1'b0), .snp_addr(56'h0), .snp_own(1'b0), .snp_credit(snp_credit),
    .ahb_hsel(1'b0), .ahb_haddr(12'h0), .ahb_htrans(2'h0), .ahb_hwrite(1'b0), .ahb_hsize(3'h2),
    .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // RESETS FROM AN UNKNOWN START
  initial begin
    #14.4;
    hresetn = 1;
    #3.7;
    rst_n = 1;
  end

  // CHECKS
  // Outputs are judged from the fourth edge of reset on, after the synchronizers.
  always @(posedge clk) begin
    if (rst_n === 1'b0 || clk_edges > 0) clk_edges++;
    if (clk_edges >= 4 && $isunknown({req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit})) begin
      unknown++;
      if (unknown <= 5)
        $display("XCHECK %0t unknown clk output: req_ready %b mgmt_ready %b rsp_valid %b l2_req_valid %b rc_valid %b snp_credit %b",
                 $realtime, req_ready, mgmt_ready, rsp_valid, l2_req_valid, rc_valid, snp_credit);
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 || hclk_edges > 0) hclk_edges++;
    if (hclk_edges >= 4 && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown++;
      if (unknown <= 5)
        $display("XCHECK %0t unknown AHB output: hreadyout %b hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
    end
  end

  initial begin
    #400;
    if (clk_edges < 300 || hclk_edges < 200) $error("clocks did not run");
    if (unknown != 0) begin
      $error("%0d samples of unknown control outputs", unknown);
      $display("XCHECK FAIL");
    end
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
