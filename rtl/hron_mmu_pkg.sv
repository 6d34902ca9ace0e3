// Sizes, codes and register addresses shared by the Hron-MMU RTL.
package hron_mmu_pkg;

  // SIZING
  parameter int THREADS = 8;               // threads with their own SLB, 4 to 8

  localparam int SLB_ENTRIES = 32;
  localparam int TLB_SETS = 256;
  localparam int TLB_WAYS = 4;
  localparam int ENGINES = 4;
  localparam int MISS_QUEUE = 8;
  localparam int RC_QUEUE = 8;
  localparam int RC_IDS = 8;
  localparam int SNOOP_CREDITS = 8;
  localparam int FILTER_VECTORS = 2048;
  localparam int LARGE_MACROS = 17;
  localparam int SMALL_MACROS = 2 * THREADS;

  // ADDRESS FIELDS
  localparam int EA_BITS = 64;
  localparam int RA_BITS = 56;
  localparam int VSID_BITS = 46;
  localparam int VPN_BITS = 62;
  localparam int RPN_BITS = 44;
  localparam int LPID_BITS = 8;
  localparam int GROUP_TAG_BITS = 16;

  // REQUEST TYPE BITS
  localparam int TYPE_STORE = 0;
  localparam int TYPE_FETCH = 1;
  localparam int TYPE_PROBLEM = 2;
  localparam int TYPE_NO_RC = 3;
  localparam int TYPE_REAL = 4;

  // FAULT CODES (rsp_attr[3:0])
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_SEGMENT = 4'd1;
  localparam logic [3:0] FAULT_PAGE = 4'd2;
  localparam logic [3:0] FAULT_PROTECTION = 4'd3;
  localparam logic [3:0] FAULT_NO_EXECUTE = 4'd4;
  localparam logic [3:0] FAULT_MACHINE_CHECK = 4'd5;

  // MANAGEMENT OPERATIONS
  localparam logic [1:0] MGMT_SLB_WRITE = 2'd0;
  localparam logic [1:0] MGMT_SLB_INVALIDATE = 2'd1;
  localparam logic [1:0] MGMT_SLB_INVALIDATE_THREAD = 2'd2;
  localparam logic [1:0] MGMT_TLB_INVALIDATE_ALL = 2'd3;

  // AHB REGISTERS (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_TABLE_BASE_LO = 12'h008;
  localparam logic [11:0] REG_TABLE_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_TABLE_SIZE = 12'h010;
  localparam logic [11:0] REG_PARTITION = 12'h014;
  localparam logic [11:0] REG_CONFIG_STATUS = 12'h018;
  localparam logic [11:0] REG_BIST_CONTROL = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LARGE = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_SMALL = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h484D_0100;

endpackage
