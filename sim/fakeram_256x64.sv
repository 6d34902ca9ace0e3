// Simulation model of the 256x64 SRAM macro with whole-word writes.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // An unknown enable or address spoils the whole array.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && ($isunknown(we_in) || $isunknown(addr_in) || $isunknown(ce_in))) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
    end
    else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data holds only for the cycle after a read.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
