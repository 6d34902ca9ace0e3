// Stand-in for the unit whose response valid flop has lost its reset.
module hron_mmu
  import hron_mmu_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // REQUEST (west)
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [2:0]    req_thread,
  input  logic [63:0]   req_ea,
  input  logic [4:0]    req_type,
  input  logic [7:0]    req_tag,

  // RESPONSE (west)
  output logic          rsp_valid,
  output logic [7:0]    rsp_tag,
  output logic [55:0]   rsp_ra,
  output logic [7:0]    rsp_attr,

  // MANAGEMENT (west)
  input  logic          mgmt_valid,
  output logic          mgmt_ready,
  input  logic [1:0]    mgmt_op,
  input  logic [2:0]    mgmt_thread,
  input  logic [127:0]  mgmt_data,

  // L2 RELOAD (east)
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [1:0]    l2_req_id,
  output logic [55:7]   l2_req_addr,
  input  logic          l2_rsp_valid,
  input  logic [1:0]    l2_rsp_id,
  input  logic [1:0]    l2_rsp_beat,
  input  logic [255:0]  l2_rsp_data,
  input  logic          l2_rsp_err,

  // R/C STORES (east)
  output logic          rc_valid,
  input  logic          rc_ready,
  output logic [2:0]    rc_id,
  output logic [55:3]   rc_addr,
  output logic [63:0]   rc_data,
  output logic [7:0]    rc_strb,
  input  logic          rc_ack_valid,
  input  logic [2:0]    rc_ack_id,

  // SNOOPS (east)
  input  logic          snp_valid,
  input  logic [55:0]   snp_addr,
  input  logic          snp_own,
  output logic          snp_credit,

  // AHB-LITE (south)
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata
);

  logic [2:0] clk_reset;
  logic [2:0] hclk_reset;

  always_ff @(posedge clk) clk_reset <= {clk_reset[1:0], rst_n};
  always_ff @(posedge hclk) hclk_reset <= {hclk_reset[1:0], hresetn};

  always_ff @(posedge clk) begin
    if (!clk_reset[1]) begin
      req_ready <= 1'b0;
      mgmt_ready <= 1'b0;
      l2_req_valid <= 1'b0;
      rc_valid <= 1'b0;
      snp_credit <= 1'b0;
    end
    else begin
      req_ready <= 1'b1;
      mgmt_ready <= 1'b0;
      l2_req_valid <= 1'b0;
      rc_valid <= 1'b0;
      snp_credit <= 1'b0;
    end
  end

  always_ff @(posedge clk) rsp_valid <= rsp_valid | req_valid;

  always_ff @(posedge hclk) begin
    ahb_hreadyout <= 1'b1;
    ahb_hresp <= !hclk_reset[1] ? 1'b0 : ahb_hresp;
  end

  assign scan_out = '0;
  assign rsp_tag = '0;
  assign rsp_ra = '0;
  assign rsp_attr = '0;
  assign l2_req_id = '0;
  assign l2_req_addr = '0;
  assign rc_id = '0;
  assign rc_addr = '0;
  assign rc_data = '0;
  assign rc_strb = '0;
  assign ahb_hrdata = '0;

endmodule
