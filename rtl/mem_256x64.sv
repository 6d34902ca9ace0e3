// 256x64 single-port SRAM with its BIST collar.
module mem_256x64 (
  input  logic        clk,

  // FUNCTIONAL PORT (all from registers)
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,              // valid the cycle after a read

  // BIST BUS
  input  logic        bist_sel,           // from the controller's select register
  input  logic        bist_ce,            // registered in the collar
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_write_pair,    // registered in the collar, one cycle after its bist_ce
  input  logic        bist_compare,       // one cycle after its bist_ce
  input  logic [1:0]  bist_expect_pair,   // registered in the collar, one cycle before the read data
  input  logic        bist_clear,         // clears the sticky fail flag
  output logic        bist_fail
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  mbist_collar #(
    .WIDTH     (64),
    .ADDR_BITS (8)
  ) u_collar (
    .clk              (clk),
    .ce               (ce),
    .we               (we),
    .addr             (addr),
    .wdata            (wdata),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (rdata),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_write_pair  (bist_write_pair),
    .bist_compare     (bist_compare),
    .bist_expect_pair (bist_expect_pair),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
