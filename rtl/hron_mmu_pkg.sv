// Sizes, codes and register addresses shared by the Hron-MMU RTL.
package hron_mmu_pkg;

  // SIZING
  // A level sets the thread count by its design file (HRON_THREADS); 4 unless it does.
`ifdef HRON_THREADS
  parameter int THREADS = `HRON_THREADS;  // threads with their own SLB, 4 to 8
`else
  parameter int THREADS = 4;               // threads with their own SLB, 4 to 8
`endif

  localparam int SLB_ENTRIES = 32;
  localparam int SLB_EA_COPIES = 4;        // request EA registers per thread tile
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

  // PAGE TABLE
  localparam int PTEG_INDEX_BITS = 28;     // 11 + n with n at most 17
  localparam int PTEG_ADDR_BITS = 49;      // RA[55:7]

  // TLB DATA WORD
  localparam int DATA_WIMG = 44;           // [47:44]
  localparam int DATA_PP = 48;             // [49:48]
  localparam int DATA_N = 50;
  localparam int DATA_H = 51;
  localparam int DATA_SLOT = 52;           // [54:52]

  // RELOAD RESULT
  localparam logic [1:0] RESULT_PTE = 2'd0;
  localparam logic [1:0] RESULT_PAGE_FAULT = 2'd1;
  localparam logic [1:0] RESULT_MACHINE_CHECK = 2'd2;

  // BIST BUS
  typedef struct packed {
    logic        sel;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [1:0]  write_pair;               // odd and even bit of the write pattern
    logic        compare;
    logic [1:0]  expect_pair;              // odd and even bit of the expected pattern
    logic        clear;
  } bist_bus_t;

  // HASHES
  function automatic logic [7:0] tlb_set_of(input logic [61:0] vpn);
    return vpn[7:0] ^ vpn[15:8] ^ vpn[23:16] ^ vpn[31:24] ^ vpn[39:32] ^ vpn[47:40] ^ vpn[55:48] ^ {2'b00, vpn[61:56]};
  endfunction

  function automatic logic [38:0] primary_hash(input logic [61:0] vpn);
    return vpn[54:16] ^ {23'd0, vpn[15:0]};
  endfunction

  function automatic logic [PTEG_INDEX_BITS-1:0] index_mask(input logic [4:0] size);
    return PTEG_INDEX_BITS'((29'd1 << (5'd11 + size)) - 29'd1);
  endfunction

  // Bits of the table base RA[55:18] that lie inside the table.
  function automatic logic [37:0] base_low_mask(input logic [4:0] size);
    return 38'((39'd1 << size) - 39'd1);
  endfunction

  function automatic logic [PTEG_ADDR_BITS-1:0] pteg_address(input logic [55:18] base, input logic [4:0] size, input logic [PTEG_INDEX_BITS-1:0] index);
    return {base & ~base_low_mask(size), 11'd0} | {21'd0, index};
  endfunction

  function automatic logic [15:0] group_tag_of(input logic [PTEG_INDEX_BITS-1:0] index);
    return {index[15:11] ^ index[20:16] ^ index[25:21] ^ {3'b000, index[27:26]}, index[10:0]};
  endfunction

endpackage
