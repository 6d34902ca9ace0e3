`timescale 1ns/1ps
module ahb_master
  import hron_mmu_tb_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,
  output logic          ahb_hsel,
  output logic [11:0]   ahb_haddr,
  output logic [1:0]    ahb_htrans,
  output logic          ahb_hwrite,
  output logic [2:0]    ahb_hsize,
  output logic [31:0]   ahb_hwdata,
  input  logic          ahb_hreadyout,
  input  logic          ahb_hresp,
  input  logic [31:0]   ahb_hrdata
);

  ahb_op_t queue[$];
  ahb_op_t finished[$];
  int submitted = 0;
  bit address_valid = 0;
  bit data_valid = 0;
  ahb_op_t address_op;
  ahb_op_t data_op;

  initial begin
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  function automatic void drive_idle();
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
  endfunction

  function automatic void drive_address(ahb_op_t op);
    ahb_hsel <= !op.unselected;
    ahb_htrans <= 2'b10;
    ahb_haddr <= op.addr;
    ahb_hwrite <= op.write;
    ahb_hsize <= op.size;
  endfunction

  // Address phases overlap the previous data phase. A transfer cut by
  // hresetn is finished with error set.
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_valid) begin
        data_op.error = 1;
        data_op.done = 0;
        finished.push_back(data_op);
      end
      if (address_valid) begin
        address_op.error = 1;
        address_op.done = 0;
        finished.push_back(address_op);
      end
      data_valid = 0;
      address_valid = 0;
      drive_idle();
    end
    else if (ahb_hreadyout) begin
      if (data_valid) begin
        data_op.rdata = ahb_hrdata;
        data_op.error = ahb_hresp;
        data_op.done = 1;
        data_op.finished = $realtime;
        finished.push_back(data_op);
      end
      data_valid = address_valid;
      data_op = address_op;
      if (data_valid && data_op.write) ahb_hwdata <= data_op.wdata;
      else ahb_hwdata <= random32();
      address_valid = queue.size() > 0;
      if (address_valid) begin
        address_op = queue.pop_front();
        drive_address(address_op);
      end
      else drive_idle();
    end
  end

  // Puts an address phase on the bus at once, so that the next edge samples
  // it. Used just after hresetn rises, while the bus is otherwise idle.
  task automatic present_now(ref ahb_op_t op);
    int first = submitted;
    submitted++;
    address_valid = 1;
    address_op = op;
    ahb_hsel = !op.unselected;
    ahb_htrans = 2'b10;
    ahb_haddr = op.addr;
    ahb_hwrite = op.write;
    ahb_hsize = op.size;
    while (finished.size() < submitted) @(posedge hclk);
    op = finished[first];
  endtask

  task automatic run(ref ahb_op_t ops[$]);
    int first = submitted;
    foreach (ops[index]) queue.push_back(ops[index]);
    submitted += ops.size();
    while (finished.size() < submitted) @(posedge hclk);
    foreach (ops[index]) ops[index] = finished[first + index];
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    ahb_op_t ops[$];
    ahb_op_t op;
    op.write = 1;
    op.addr = addr;
    op.size = size;
    op.wdata = data;
    op.unselected = 0;
    ops.push_back(op);
    run(ops);
    error = ops[0].error;
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    ahb_op_t ops[$];
    ahb_op_t op;
    op.write = 0;
    op.addr = addr;
    op.size = size;
    op.wdata = '0;
    op.unselected = 0;
    ops.push_back(op);
    run(ops);
    data = ops[0].rdata;
    error = ops[0].error;
  endtask

endmodule
