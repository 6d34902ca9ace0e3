// AHB-Lite register slave in the fabric clock domain.
module ahb_regs
  import hron_mmu_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,            // synchronous, from reset_sync

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // CONFIGURATION TO cfg_cdc
  output logic        config_write,       // pulse: a configuration register was written
  output logic [55:18] table_base,
  output logic [4:0]  table_size,
  output logic [7:0]  partition,
  input  logic        config_pending,

  // BIST
  output logic        bist_start,         // pulse: BIST_CONTROL written with bit 0 set
  output logic        bist_check,         // BIST_CONTROL bit 1
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [LARGE_MACROS-1:0] bist_fail_large,
  input  logic [SMALL_MACROS-1:0] bist_fail_small
);
  // ADDRESS PHASE
  logic        access;
  logic        size_ok;
  logic        write_phase;               // data phase of an accepted write
  logic [11:2] write_address;

  assign access = hsel & htrans[1] & hready;
  assign size_ok = (hsize == 3'b010);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
    end
    else begin
      write_phase <= access & size_ok & hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    write_address <= haddr[11:2];
  end

  // ACCESS HELD OVER THE END OF RESET
  // The synchronized reset ends two or three edges after the pin rises. An access in that window is
  // held with wait states and served at the first edge out of reset, so no transfer is taken while
  // the registers are still in reset. A shift chain, not a loop, holds it, so it is known from X.
  logic        held_access;
  logic [3:1]  held_stage;
  logic        held_write;
  logic [11:2] held_address;
  logic        serve_held;

  always_ff @(posedge hclk) begin
    held_stage[1] <= access & size_ok & !hresetn;
    held_stage[2] <= held_stage[1] & !hresetn;
    held_stage[3] <= held_stage[2] & !hresetn;
  end

  always_ff @(posedge hclk) begin
    if (access && !hresetn) begin
      held_write <= hwrite;
      held_address <= haddr[11:2];
    end
  end

  assign held_access = |held_stage;
  assign serve_held = held_access & hresetn;

  // RESPONSE
  // An access of another size gets the two-cycle ERROR response and nothing else.
  logic error_second;

  always_ff @(posedge hclk) begin
    error_second <= access & !size_ok;
  end

  always_ff @(posedge hclk) begin
    if (access && !size_ok) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
    end
    else if (error_second) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
    end
    else if (!hresetn && (access || held_access)) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end
    else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end
  end

  // WRITE DECODE
  logic write_base_low;
  logic write_base_high;
  logic write_size;
  logic write_partition;
  logic write_bist_control;
  logic write_config;

  logic        write_now;
  logic [11:2] write_target;

  assign write_now = write_phase | (serve_held & held_write);
  assign write_target = serve_held ? held_address : write_address;

  assign write_base_low = write_now && write_target == REG_TABLE_BASE_LO[11:2];
  assign write_base_high = write_now && write_target == REG_TABLE_BASE_HI[11:2];
  assign write_size = write_now && write_target == REG_TABLE_SIZE[11:2];
  assign write_partition = write_now && write_target == REG_PARTITION[11:2];
  assign write_bist_control = write_now && write_target == REG_BIST_CONTROL[11:2];
  assign write_config = write_base_low | write_base_high | write_size | write_partition;

  // REGISTERS
  // The next values also feed the read mux, so a read right behind a write returns the new value.
  logic [55:18] table_base_next;
  logic [4:0]   table_size_next;
  logic [7:0]   partition_next;
  logic         bist_check_next;

  always_comb begin
    table_base_next = table_base;
    table_size_next = table_size;
    partition_next = partition;
    bist_check_next = bist_check;
    if (write_base_low) begin
      table_base_next[31:18] = hwdata[31:18];
    end
    if (write_base_high) begin
      table_base_next[55:32] = hwdata[23:0];
    end
    if (write_size) begin
      table_size_next = (hwdata[4:0] > 5'd17) ? 5'd17 : hwdata[4:0];
    end
    if (write_partition) begin
      partition_next = hwdata[7:0];
    end
    if (write_bist_control) begin
      bist_check_next = hwdata[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_base <= '0;
      table_size <= '0;
      partition <= '0;
      bist_check <= 1'b0;
      config_write <= 1'b0;
      bist_start <= 1'b0;
    end
    else begin
      table_base <= table_base_next;
      table_size <= table_size_next;
      partition <= partition_next;
      bist_check <= bist_check_next;
      config_write <= write_config;
      bist_start <= write_bist_control & hwdata[0] & ~bist_busy;
    end
  end

  // READ DATA
  // Pending reads as set from the write's data phase on, before the crossing has seen it.
  logic [31:0] read_value;
  logic        pending_view;
  logic [11:2] read_address;

  assign read_address = serve_held ? held_address : haddr[11:2];

  assign pending_view = config_pending | config_write | write_config;

  always_comb begin
    read_value = 32'd0;
    case (read_address)
      REG_ID[11:2]: read_value = ID_VALUE;
      REG_TABLE_BASE_LO[11:2]: read_value = {table_base_next[31:18], 18'd0};
      REG_TABLE_BASE_HI[11:2]: read_value = {8'd0, table_base_next[55:32]};
      REG_TABLE_SIZE[11:2]: read_value = {27'd0, table_size_next};
      REG_PARTITION[11:2]: read_value = {24'd0, partition_next};
      REG_CONFIG_STATUS[11:2]: read_value = {31'd0, pending_view};
      REG_BIST_CONTROL[11:2]: read_value = {30'd0, bist_check_next, 1'b0};
      REG_BIST_STATUS[11:2]: read_value = {29'd0, bist_fail, bist_done, bist_busy};
      REG_BIST_FAIL_LARGE[11:2]: read_value = 32'(bist_fail_large);
      REG_BIST_FAIL_SMALL[11:2]: read_value = 32'(bist_fail_small);
      default: read_value = 32'd0;
    endcase
  end

  // The transfer qualifies the read data only at the last gate, because hsel and htrans
  // arrive late in the cycle.
  logic read_now;

  assign read_now = (serve_held & ~held_write) | (access & size_ok & ~hwrite);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end
    else begin
      hrdata <= read_value & {32{read_now}};
    end
  end

endmodule
