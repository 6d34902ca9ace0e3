--- a/model/hron_mmu_model.sv
+++ b/model/hron_mmu_model.sv
@@ -20,6 +20,7 @@
   localparam logic [1:0] OP_TLB_INVALIDATE_ALL = 2'd3;
 
   localparam logic [3:0] REAL_MODE_WIMG = 4'b0010;
+  localparam logic [3:0] INHIBIT_WIMG = 4'b0100;     // I
   localparam int MAX_TABLE_SIZE = 17;
 
   // TYPES
@@ -37,6 +38,7 @@
     logic [55:0] base;         // as held in the registers, before alignment
     logic [4:0]  size;         // n: 2^(11+n) groups
     logic [7:0]  partition;
+    logic        inhibit;      // CONTROL.inhibit
   } table_config_t;
 
   typedef struct packed {
@@ -213,20 +215,26 @@
     return result;
   endfunction
 
-  function automatic outcome_t real_outcome(logic [63:0] ea);
+  // WIMG of a response without a fault.
+  function automatic logic [3:0] response_wimg(logic [3:0] wimg, bit inhibit);
+    return inhibit ? (wimg | INHIBIT_WIMG) : wimg;
+  endfunction
+
+  function automatic outcome_t real_outcome(logic [63:0] ea, bit inhibit = 0);
     outcome_t result;
     result.fault = FAULT_NONE;
-    result.wimg = REAL_MODE_WIMG;
+    result.wimg = response_wimg(REAL_MODE_WIMG, inhibit);
     result.ra = ea[55:0];
     return result;
   endfunction
 
-  function automatic outcome_t pte_outcome(slb_entry_t entry, logic [127:0] pte, logic [63:0] ea, logic [4:0] req_type);
+  function automatic outcome_t pte_outcome(slb_entry_t entry, logic [127:0] pte, logic [63:0] ea, logic [4:0] req_type,
+                                           bit inhibit = 0);
     outcome_t result;
     pte_fields_t fields = pte_decode(pte);
     result.fault = access_fault(entry, pte, req_type);
     if (result.fault != FAULT_NONE) return fault_outcome(result.fault);
-    result.wimg = fields.wimg;
+    result.wimg = response_wimg(fields.wimg, inhibit);
     result.ra = {fields.rpn, ea[11:0]};
     return result;
   endfunction
@@ -266,6 +274,7 @@
     logic [31:0] base_hi;
     logic [31:0] size;
     logic [31:0] partition;
+    logic [31:0] control;
     logic [31:0] bist_control;
   } register_file_t;
 
@@ -283,6 +292,7 @@
       12'h00C: next.base_hi = {8'b0, data[23:0]};
       12'h010: next.size = (data[4:0] > MAX_TABLE_SIZE) ? 32'(MAX_TABLE_SIZE) : {27'b0, data[4:0]};
       12'h014: next.partition = {24'b0, data[7:0]};
+      12'h01C: next.control = {31'b0, data[0]};
       12'h020: next.bist_control = {30'b0, data[1], 1'b0};
       default: ;
     endcase
@@ -290,7 +300,7 @@
   endfunction
 
   function automatic bit is_config_register(logic [11:0] addr);
-    return addr inside {12'h008, 12'h00C, 12'h010, 12'h014};
+    return addr inside {12'h008, 12'h00C, 12'h010, 12'h014, 12'h01C};
   endfunction
 
   // Read value of a static register; dynamic ones return their legal bits in mask.
@@ -304,6 +314,7 @@
       12'h010: return regs.size;
       12'h014: return regs.partition;
       12'h018: begin mask = 32'h1; return '0; end
+      12'h01C: return regs.control;
       12'h020: return regs.bist_control;
       12'h024: begin mask = 32'h7; return '0; end
       12'h028: begin mask = 32'h1FFFF; return '0; end
@@ -317,6 +328,7 @@
     cfg.base = {regs.base_hi[23:0], regs.base_lo[31:18], 18'b0};
     cfg.size = regs.size[4:0];
     cfg.partition = regs.partition[7:0];
+    cfg.inhibit = regs.control[0];
     return cfg;
   endfunction
 
