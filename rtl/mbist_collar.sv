// BIST collar of one SRAM macro: input mux, local bus register and read compare.
module mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,

  // FUNCTIONAL SIDE (from launch registers)
  input  logic                 ce,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wdata,

  // MACRO PINS
  output logic                 ram_ce,
  output logic                 ram_we,
  output logic [ADDR_BITS-1:0] ram_addr,
  output logic [WIDTH-1:0]     ram_wdata,
  input  logic [WIDTH-1:0]     ram_rdata,

  // BIST BUS
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic [1:0]           bist_write_pair,   // with its bist_ce
  input  logic                 bist_compare,      // one cycle after its bist_ce
  input  logic [1:0]           bist_expect_pair,  // one cycle before the read data arrives
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  // LOCAL BUS REGISTER
  // The bus carries the patterns as their odd and even bit only. They are
  // registered here and widened beside the macro, so the wide nets stay local.
  logic                 in_range;
  logic                 local_ce;
  logic                 local_we;
  logic [ADDR_BITS-1:0] local_addr;
  logic                 local_in_range;
  logic                 local_compare;
  logic                 local_clear;
  logic [1:0]           local_write_pair;
  logic [1:0]           local_expect_pair;
  logic [WIDTH-1:0]     local_wdata;
  logic [WIDTH-1:0]     local_expect;
  logic                 mismatch;

  if (ADDR_BITS < 8) begin : g_partial
    assign in_range = (bist_addr[7:ADDR_BITS] == '0);
  end
  else begin : g_full
    assign in_range = 1'b1;
  end

  always_ff @(posedge clk) begin
    local_ce <= bist_ce & in_range;
    local_we <= bist_we;
    local_addr <= bist_addr[ADDR_BITS-1:0];
    local_in_range <= in_range;
    local_compare <= bist_compare & local_in_range;
    local_clear <= bist_clear;
    local_write_pair <= bist_write_pair;
    local_expect_pair <= bist_expect_pair;
  end

  // PATTERN REPLICATION
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_pattern
    assign local_wdata[bit_index] = local_write_pair[bit_index % 2];
    assign local_expect[bit_index] = local_expect_pair[bit_index % 2];
  end

  // INPUT MUX
  assign ram_ce = bist_sel ? local_ce : ce;
  assign ram_we = bist_sel ? local_we : we;
  assign ram_addr = bist_sel ? local_addr : addr;
  assign ram_wdata = bist_sel ? local_wdata : wdata;

  // COMPARE
  assign mismatch = (ram_rdata != local_expect);

  always_ff @(posedge clk) begin
    if (local_clear) begin
      bist_fail <= 1'b0;
    end
    else if (local_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
