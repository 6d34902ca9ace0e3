// Unit testbench of ahb_regs and cfg_cdc together: registers, ERROR response, copies, resets and BIST status.
`timescale 1ns / 1ps

module ahb_cdc_tb;

  import hron_mmu_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   errors = 0;

  always #0.4165 clk = ~clk;
  always #0.625 hclk = ~hclk;

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // AHB
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // BETWEEN THE BLOCKS
  logic                    config_write;
  logic [55:18]            table_base_h;
  logic [4:0]              table_size_h;
  logic [7:0]              partition_h;
  logic                    config_pending_h;
  logic                    bist_start_h;
  logic                    bist_check_h;
  logic                    bist_busy_h;
  logic                    bist_done_h;
  logic                    bist_fail_h;
  logic [LARGE_MACROS-1:0] bist_fail_large_h;
  logic [SMALL_MACROS-1:0] bist_fail_small_h;

  // CLK SIDE
  logic                    config_valid;
  logic                    config_update;
  logic                    table_changed;
  logic [55:18]            table_base;
  logic [4:0]              table_size;
  logic [7:0]              partition;
  logic                    bist_request;
  logic                    bist_check;
  logic                    bist_busy = 1'b0;
  logic                    bist_done = 1'b0;
  logic                    bist_fail = 1'b0;
  logic [LARGE_MACROS-1:0] bist_fail_large = '0;
  logic [SMALL_MACROS-1:0] bist_fail_small = '0;

  ahb_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .config_write    (config_write),
    .table_base      (table_base_h),
    .table_size      (table_size_h),
    .partition       (partition_h),
    .config_pending  (config_pending_h),
    .bist_start      (bist_start_h),
    .bist_check      (bist_check_h),
    .bist_busy       (bist_busy_h),
    .bist_done       (bist_done_h),
    .bist_fail       (bist_fail_h),
    .bist_fail_large (bist_fail_large_h),
    .bist_fail_small (bist_fail_small_h)
  );

  cfg_cdc u_cdc (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .config_write      (config_write),
    .table_base_h      (table_base_h),
    .table_size_h      (table_size_h),
    .partition_h       (partition_h),
    .config_pending_h  (config_pending_h),
    .bist_start_h      (bist_start_h),
    .bist_check_h      (bist_check_h),
    .bist_busy_h       (bist_busy_h),
    .bist_done_h       (bist_done_h),
    .bist_fail_h       (bist_fail_h),
    .bist_fail_large_h (bist_fail_large_h),
    .bist_fail_small_h (bist_fail_small_h),
    .clk               (clk),
    .rst_n             (rst_n),
    .config_valid      (config_valid),
    .config_update     (config_update),
    .table_changed     (table_changed),
    .table_base        (table_base),
    .table_size        (table_size),
    .partition         (partition),
    .bist_request      (bist_request),
    .bist_check        (bist_check),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_large   (bist_fail_large),
    .bist_fail_small   (bist_fail_small)
  );

  // CLK SIDE MONITOR
  int updates = 0;
  int changes = 0;
  int requests = 0;

  always @(posedge clk) begin
    if (config_update === 1'b1) updates++;
    if (table_changed === 1'b1) changes++;
    if (bist_request === 1'b1) requests++;
    if (rst_n && (config_update === 1'b1) && table_base == '0 && table_size == '0 && partition == '0
        && expect_nonzero_copy) begin
      $display("ERROR at %0t: the clk side took reset values", $time);
      errors++;
    end
  end

  bit expect_nonzero_copy = 1'b0;

  // AHB MASTER
  // Transfers are driven just after a rising edge and are single, except in write_read.
  task automatic address_phase(input logic [11:0] address, input logic write, input logic [2:0] size);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #0.1;
    address_phase(address, 1'b1, 3'b010);
    @(posedge hclk);
    #0.1;
    bus_idle();
    hwdata = value;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("ERROR write %h: response %b %b", address, hreadyout, hresp);
      errors++;
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    @(posedge hclk);
    #0.1;
    address_phase(address, 1'b0, 3'b010);
    @(posedge hclk);
    #0.1;
    bus_idle();
    @(posedge hclk);
    value = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("ERROR read %h: response %b %b", address, hreadyout, hresp);
      errors++;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] actual;
    read(address, actual);
    if (actual !== value) begin
      $display("ERROR read %h: %h, expected %h", address, actual, value);
      errors++;
    end
  endtask

  // A write whose data phase is the address phase of a read of the same register
  task automatic write_read(input logic [11:0] address, input logic [31:0] value,
                            input logic [11:0] read_address, output logic [31:0] read_value);
    @(posedge hclk);
    #0.1;
    address_phase(address, 1'b1, 3'b010);
    @(posedge hclk);
    #0.1;
    hwdata = value;
    address_phase(read_address, 1'b0, 3'b010);
    @(posedge hclk);
    #0.1;
    bus_idle();
    @(posedge hclk);
    read_value = hrdata;
  endtask

  task automatic wrong_size(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #0.1;
    address_phase(address, 1'b1, 3'b001);
    @(posedge hclk);
    #0.1;
    bus_idle();
    hwdata = value;
    @(posedge hclk);
    if (hreadyout !== 1'b0 || hresp !== 1'b1) begin
      $display("ERROR first ERROR cycle: %b %b", hreadyout, hresp);
      errors++;
    end
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b1) begin
      $display("ERROR second ERROR cycle: %b %b", hreadyout, hresp);
      errors++;
    end
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      $display("ERROR after ERROR: %b %b", hreadyout, hresp);
      errors++;
    end
  endtask

  task automatic wait_copy();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read(REG_CONFIG_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    if (status[0]) begin
      $display("ERROR pending never cleared");
      errors++;
    end
  endtask

  task automatic expect_copy(input logic [55:18] base, input logic [4:0] size, input logic [7:0] id);
    if (config_valid !== 1'b1 || table_base !== base || table_size !== size || partition !== id) begin
      $display("ERROR clk copy: valid %b base %h size %0d partition %h, expected %h %0d %h",
               config_valid, table_base, table_size, partition, base, size, id);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int          count_before;

    repeat (6) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;

    // Reset values and the copy asked for after rst_n
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_TABLE_BASE_LO, 32'h0);
    expect_read(REG_BIST_STATUS, 32'h0);
    expect_read(12'h100, 32'h0);
    wait_copy();
    repeat (20) @(posedge clk);
    expect_copy('0, '0, '0);

    // Configuration writes, clamping and read after write
    write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
    write(REG_TABLE_BASE_HI, 32'hFF12_3456);
    write_read(REG_TABLE_SIZE, 32'd25, REG_TABLE_SIZE, value);
    if (value !== 32'd17) begin
      $display("ERROR size read right after write: %0d", value);
      errors++;
    end
    wait_copy();
    write_read(REG_PARTITION, 32'h1A5, REG_CONFIG_STATUS, value);
    if (value !== 32'd1) begin
      $display("ERROR pending not set right after a write: %h", value);
      errors++;
    end
    expect_read(REG_TABLE_BASE_LO, 32'hFFFC_0000);
    expect_read(REG_TABLE_BASE_HI, 32'h0012_3456);
    expect_read(REG_PARTITION, 32'hA5);
    wait_copy();
    expect_copy({24'h123456, 14'h3FFF}, 5'd17, 8'hA5);
    expect_nonzero_copy = 1'b1;

    // Partition alone changes no table
    count_before = changes;
    write(REG_PARTITION, 32'h3C);
    wait_copy();
    expect_copy({24'h123456, 14'h3FFF}, 5'd17, 8'h3C);
    if (changes != count_before) begin
      $display("ERROR table_changed on a partition write");
      errors++;
    end
    count_before = changes;
    write(REG_TABLE_SIZE, 32'd3);
    wait_copy();
    if (changes != count_before + 1) begin
      $display("ERROR table_changed missing on a size write");
      errors++;
    end

    // Wrong size: ERROR and no effect
    wrong_size(REG_PARTITION, 32'h77);
    expect_read(REG_PARTITION, 32'h3C);

    // rst_n alone: the registers keep their values and are copied again
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    if (config_valid !== 1'b0) begin
      $display("ERROR config_valid during rst_n");
      errors++;
    end
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    expect_copy({24'h123456, 14'h3FFF}, 5'd3, 8'h3C);

    // hresetn alone right after a partition write: old or new copy, never the reset values
    for (int offset = 0; offset < 8; offset++) begin
      write(REG_PARTITION, 32'(8'h40 + offset));
      repeat (offset) @(posedge hclk);
      #0.1;
      hresetn = 1'b0;
      repeat (3) @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      repeat (30) @(posedge clk);
      if (table_base !== {24'h123456, 14'h3FFF} || table_size !== 5'd3
          || (partition !== 8'(8'h40 + offset) && partition !== 8'(8'h3F + offset) && partition !== 8'h3C)) begin
        $display("ERROR hresetn cut %0d: base %h size %0d partition %h", offset, table_base, table_size, partition);
        errors++;
      end
      expect_read(REG_PARTITION, 32'h0);
      // Put the configuration back for the next round
      write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
      write(REG_TABLE_BASE_HI, 32'h0012_3456);
      write(REG_TABLE_SIZE, 32'd3);
      write(REG_PARTITION, 32'(8'h40 + offset));
      wait_copy();
    end

    // BIST start, status and fail maps
    count_before = requests;
    write(REG_BIST_CONTROL, 32'h3);
    expect_read(REG_BIST_CONTROL, 32'h2);
    repeat (20) @(posedge clk);
    if (requests != count_before + 1 || bist_check !== 1'b1) begin
      $display("ERROR BIST request: %0d check %b", requests - count_before, bist_check);
      errors++;
    end
    @(negedge clk);
    bist_busy = 1'b1;
    repeat (10) @(posedge hclk);
    expect_read(REG_BIST_STATUS, 32'h1);
    @(negedge clk);
    bist_fail = 1'b1;
    bist_fail_large = 17'h10005;
    bist_fail_small = '0;
    bist_fail_small[0] = 1'b1;
    bist_fail_small[SMALL_MACROS-1] = 1'b1;
    bist_busy = 1'b0;
    bist_done = 1'b1;
    repeat (10) @(posedge hclk);
    expect_read(REG_BIST_STATUS, 32'h6);
    expect_read(REG_BIST_FAIL_LARGE, 32'h10005);
    expect_read(REG_BIST_FAIL_SMALL, 32'(bist_fail_small));

    if (updates < 10) begin
      $display("ERROR too few copies: %0d", updates);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
