--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -22,6 +22,7 @@
   output logic [55:18] table_base,
   output logic [4:0]  table_size,
   output logic [7:0]  partition,
+  output logic        inhibit,            // CONTROL bit 0
   input  logic        config_pending,
 
   // BIST
@@ -113,6 +114,7 @@
   logic write_base_high;
   logic write_size;
   logic write_partition;
+  logic write_control;
   logic write_bist_control;
   logic write_config;
 
@@ -126,20 +128,23 @@
   assign write_base_high = write_now && write_target == REG_TABLE_BASE_HI[11:2];
   assign write_size = write_now && write_target == REG_TABLE_SIZE[11:2];
   assign write_partition = write_now && write_target == REG_PARTITION[11:2];
+  assign write_control = write_now && write_target == REG_CONTROL[11:2];
   assign write_bist_control = write_now && write_target == REG_BIST_CONTROL[11:2];
-  assign write_config = write_base_low | write_base_high | write_size | write_partition;
+  assign write_config = write_base_low | write_base_high | write_size | write_partition | write_control;
 
   // REGISTERS
   // The next values also feed the read mux, so a read right behind a write returns the new value.
   logic [55:18] table_base_next;
   logic [4:0]   table_size_next;
   logic [7:0]   partition_next;
+  logic         inhibit_next;
   logic         bist_check_next;
 
   always_comb begin
     table_base_next = table_base;
     table_size_next = table_size;
     partition_next = partition;
+    inhibit_next = inhibit;
     bist_check_next = bist_check;
     if (write_base_low) begin
       table_base_next[31:18] = hwdata[31:18];
@@ -153,6 +158,9 @@
     if (write_partition) begin
       partition_next = hwdata[7:0];
     end
+    if (write_control) begin
+      inhibit_next = hwdata[0];
+    end
     if (write_bist_control) begin
       bist_check_next = hwdata[1];
     end
@@ -163,6 +171,7 @@
       table_base <= '0;
       table_size <= '0;
       partition <= '0;
+      inhibit <= 1'b0;
       bist_check <= 1'b0;
       config_write <= 1'b0;
       bist_start <= 1'b0;
@@ -171,6 +180,7 @@
       table_base <= table_base_next;
       table_size <= table_size_next;
       partition <= partition_next;
+      inhibit <= inhibit_next;
       bist_check <= bist_check_next;
       config_write <= write_config;
       bist_start <= write_bist_control & hwdata[0] & ~bist_busy;
@@ -196,6 +206,7 @@
       REG_TABLE_SIZE[11:2]: read_value = {27'd0, table_size_next};
       REG_PARTITION[11:2]: read_value = {24'd0, partition_next};
       REG_CONFIG_STATUS[11:2]: read_value = {31'd0, pending_view};
+      REG_CONTROL[11:2]: read_value = {31'd0, inhibit_next};
       REG_BIST_CONTROL[11:2]: read_value = {30'd0, bist_check_next, 1'b0};
       REG_BIST_STATUS[11:2]: read_value = {29'd0, bist_fail, bist_done, bist_busy};
       REG_BIST_FAIL_LARGE[11:2]: read_value = 32'(bist_fail_large);
--- a/rtl/cfg_cdc.sv
+++ b/rtl/cfg_cdc.sv
@@ -9,6 +9,7 @@
   input  logic [55:18] table_base_h,
   input  logic [4:0]  table_size_h,
   input  logic [7:0]  partition_h,
+  input  logic        inhibit_h,
   output logic        config_pending_h,
   input  logic        bist_start_h,
   input  logic        bist_check_h,
@@ -27,6 +28,7 @@
   output logic [55:18] table_base,
   output logic [4:0]  table_size,
   output logic [7:0]  partition,
+  output logic        inhibit,
   output logic        bist_request,       // pulse: BIST start arrived
   output logic        bist_check,
   input  logic        bist_busy,
@@ -65,6 +67,7 @@
   logic [55:18] held_table_base;          // no reset, see the Resets section of the interface
   logic [4:0]   held_table_size;
   logic [7:0]   held_partition;
+  logic         held_inhibit;
   logic         copy_needed;              // clk side
   logic         config_ack;               // clk side
 
@@ -126,6 +129,7 @@
       held_table_base <= table_base_h;
       held_table_size <= table_size_h;
       held_partition <= partition_h;
+      held_inhibit <= inhibit_h;
     end
   end
 
@@ -243,6 +247,7 @@
       table_base <= '0;
       table_size <= '0;
       partition <= '0;
+      inhibit <= 1'b0;
     end
     else begin
       config_update <= config_take;
@@ -254,6 +259,7 @@
         table_base <= held_table_base;
         table_size <= held_table_size;
         partition <= held_partition;
+        inhibit <= held_inhibit;
       end
     end
   end
@@ -289,7 +295,7 @@
 
   // ASSERTIONS
   config_held_stable: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
-    config_request_h && $past(config_request_h) |-> $stable({held_table_base, held_table_size, held_partition}));
+    config_request_h && $past(config_request_h) |-> $stable({held_table_base, held_table_size, held_partition, held_inhibit}));
 
   bist_held_stable: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
     bist_request_h && $past(bist_request_h) |-> $stable(held_bist_check));
--- a/rtl/hron_mmu.sv
+++ b/rtl/hron_mmu.sv
@@ -100,6 +100,7 @@
   logic [55:18]            table_base_h;
   logic [4:0]              table_size_h;
   logic [7:0]              partition_h;
+  logic                    inhibit_h;
   logic                    config_pending_h;
   logic                    bist_start_h;
   logic                    bist_check_h;
@@ -114,6 +115,7 @@
   logic [55:18]            table_base;
   logic [4:0]              table_size;
   logic [7:0]              partition;
+  logic                    inhibit;
   logic                    bist_request;
   logic                    bist_check;
   logic                    bist_busy;
@@ -140,6 +142,7 @@
     .table_base      (table_base_h),
     .table_size      (table_size_h),
     .partition       (partition_h),
+    .inhibit         (inhibit_h),
     .config_pending  (config_pending_h),
     .bist_start      (bist_start_h),
     .bist_check      (bist_check_h),
@@ -174,6 +177,7 @@
     .table_base_h      (table_base_h),
     .table_size_h      (table_size_h),
     .partition_h       (partition_h),
+    .inhibit_h         (inhibit_h),
     .config_pending_h  (config_pending_h),
     .bist_start_h      (bist_start_h),
     .bist_check_h      (bist_check_h),
@@ -190,6 +194,7 @@
     .table_base        (table_base),
     .table_size        (table_size),
     .partition         (partition),
+    .inhibit           (inhibit),
     .bist_request      (bist_request),
     .bist_check        (bist_check),
     .bist_busy         (status_busy),
@@ -443,6 +448,7 @@
     .partition              (partition),
     .table_base             (table_base),
     .table_size             (table_size),
+    .inhibit                (inhibit),
     .slb_lookup_valid       (slb_lookup_valid),
     .slb_lookup_thread      (slb_lookup_thread),
     .slb_lookup_ea          (slb_lookup_ea),
--- a/rtl/hron_mmu_pkg.sv
+++ b/rtl/hron_mmu_pkg.sv
@@ -59,6 +59,7 @@
   localparam logic [11:0] REG_TABLE_SIZE = 12'h010;
   localparam logic [11:0] REG_PARTITION = 12'h014;
   localparam logic [11:0] REG_CONFIG_STATUS = 12'h018;
+  localparam logic [11:0] REG_CONTROL = 12'h01C;
   localparam logic [11:0] REG_BIST_CONTROL = 12'h020;
   localparam logic [11:0] REG_BIST_STATUS = 12'h024;
   localparam logic [11:0] REG_BIST_FAIL_LARGE = 12'h028;
--- a/rtl/lookup_pipe.sv
+++ b/rtl/lookup_pipe.sv
@@ -38,6 +38,7 @@
   input  logic [7:0]    partition,
   input  logic [55:18]  table_base,
   input  logic [4:0]    table_size,
+  input  logic          inhibit,            // CONTROL.inhibit, clk side's copy
 
   // SLB (cycle 1 out, cycle 3 in)
   output logic [THREADS-1:0]        slb_lookup_valid,     // one request register copy a tile
@@ -770,6 +771,11 @@
   logic [7:0]  p6_tag;
   logic [55:0] p6_ra;
   logic [7:0]  p6_attr;
+  logic        inhibit_now;
+
+  // Inhibit sets I at the output register, where the fault is already known. The copy of
+  // inhibit sits beside the crossing, far from this register, and has the whole cycle.
+  assign inhibit_now = inhibit & (p6_attr[3:0] == FAULT_NONE);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -798,7 +804,7 @@
     end
     rsp_tag <= p6_tag;
     rsp_ra <= p6_ra;
-    rsp_attr <= p6_attr;
+    rsp_attr <= {p6_attr[7], p6_attr[6] | inhibit_now, p6_attr[5:0]};
   end
 
   // STATUS
