package hron_mmu_model;

  // CODES
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_SEGMENT = 4'd1;
  localparam logic [3:0] FAULT_PAGE = 4'd2;
  localparam logic [3:0] FAULT_PROTECTION = 4'd3;
  localparam logic [3:0] FAULT_NO_EXECUTE = 4'd4;
  localparam logic [3:0] FAULT_MACHINE_CHECK = 4'd5;

  localparam int TYPE_STORE = 0;
  localparam int TYPE_FETCH = 1;
  localparam int TYPE_PROBLEM = 2;
  localparam int TYPE_NO_RC = 3;
  localparam int TYPE_REAL = 4;

  localparam logic [1:0] OP_SLB_WRITE = 2'd0;
  localparam logic [1:0] OP_SLB_INVALIDATE = 2'd1;
  localparam logic [1:0] OP_SLB_INVALIDATE_THREAD = 2'd2;
  localparam logic [1:0] OP_TLB_INVALIDATE_ALL = 2'd3;

  localparam logic [3:0] REAL_MODE_WIMG = 4'b0010;
  localparam int MAX_TABLE_SIZE = 17;

  // TYPES
  typedef struct packed {
    logic        valid;
    logic        terabyte;        // B, 1 TB segment
    logic        key_priv;     // Ks
    logic        key_problem;  // Kp
    logic        no_execute;   // N
    logic [45:0] vsid;
    logic [35:0] esid;
  } slb_entry_t;

  typedef struct packed {
    logic [55:0] base;         // as held in the registers, before alignment
    logic [4:0]  size;         // n: 2^(11+n) groups
    logic [7:0]  partition;
  } table_config_t;

  typedef struct packed {
    logic        valid;
    logic        secondary;    // H
    logic        no_execute;   // N
    logic [1:0]  pp;
    logic [3:0]  wimg;
    logic [50:0] avpn;
    logic [43:0] rpn;
    logic        changed;      // C
    logic        referenced;   // R
  } pte_fields_t;

  typedef struct packed {
    logic [3:0]  fault;
    logic [3:0]  wimg;
    logic [55:0] ra;
  } outcome_t;

  // SEGMENTS
  function automatic slb_entry_t slb_from_mgmt(logic [127:0] data);
    slb_entry_t entry;
    entry.valid = data[5];
    entry.terabyte = data[6];
    entry.key_priv = data[7];
    entry.key_problem = data[8];
    entry.no_execute = data[9];
    entry.vsid = data[55:10];
    entry.esid = data[127:92];
    return entry;
  endfunction

  function automatic logic [127:0] mgmt_from_slb(slb_entry_t entry, int index);
    logic [127:0] data = '0;
    data[4:0] = index[4:0];
    data[5] = entry.valid;
    data[6] = entry.terabyte;
    data[7] = entry.key_priv;
    data[8] = entry.key_problem;
    data[9] = entry.no_execute;
    data[55:10] = entry.vsid;
    data[127:92] = entry.esid;
    return data;
  endfunction

  function automatic bit segment_matches(slb_entry_t entry, logic [63:0] ea);
    if (!entry.valid) return 0;
    if (entry.terabyte) return entry.esid[35:12] == ea[63:40];
    return entry.esid == ea[63:28];
  endfunction

  function automatic logic [61:0] make_vpn(slb_entry_t entry, logic [63:0] ea);
    if (entry.terabyte) return {entry.vsid[45:12], ea[39:12]};
    return {entry.vsid, ea[27:12]};
  endfunction

  // HASHED PAGE TABLE
  function automatic logic [38:0] primary_hash(logic [61:0] vpn);
    return vpn[54:16] ^ {23'b0, vpn[15:0]};
  endfunction

  function automatic logic [38:0] group_hash(logic [61:0] vpn, bit secondary);
    logic [38:0] hash = primary_hash(vpn);
    return secondary ? ~hash : hash;
  endfunction

  function automatic int table_size(table_config_t cfg);
    return (cfg.size > MAX_TABLE_SIZE) ? MAX_TABLE_SIZE : int'(cfg.size);
  endfunction

  function automatic logic [55:0] aligned_base(table_config_t cfg);
    logic [55:0] mask = ~((56'd1 << (18 + table_size(cfg))) - 56'd1);
    return cfg.base & mask & ~56'h3FFFF;
  endfunction

  function automatic logic [27:0] group_index(table_config_t cfg, logic [38:0] hash);
    logic [38:0] mask = (39'd1 << (11 + table_size(cfg))) - 39'd1;
    return 28'(hash & mask);
  endfunction

  // Group address as RA[55:7].
  function automatic logic [48:0] group_address(table_config_t cfg, logic [38:0] hash);
    logic [55:0] ra = aligned_base(cfg) | (56'(group_index(cfg, hash)) << 7);
    return ra[55:7];
  endfunction

  function automatic bit in_table(table_config_t cfg, logic [55:0] addr);
    logic [55:0] base = aligned_base(cfg);
    logic [56:0] limit = 57'(base) + (57'd1 << (18 + table_size(cfg)));
    return (addr >= base) && (57'(addr) < limit);
  endfunction

  // A snoop has an effect only when it is foreign and falls inside the table.
  function automatic bit snoop_effective(table_config_t cfg, logic [55:0] addr, bit own);
    return !own && in_table(cfg, {addr[55:7], 7'b0});
  endfunction

  // Plan's filter indexing, used only to aim directed stimulus.
  function automatic logic [10:0] filter_vector(table_config_t cfg, logic [48:0] group);
    return 11'(group - 49'(aligned_base(cfg) >> 7));
  endfunction

  // PTE
  function automatic pte_fields_t pte_decode(logic [127:0] pte);
    pte_fields_t fields;
    fields.valid = pte[0];
    fields.secondary = pte[1];
    fields.no_execute = pte[2];
    fields.pp = pte[4:3];
    fields.wimg = pte[8:5];
    fields.avpn = pte[63:13];
    fields.rpn = pte[107:64];
    fields.changed = pte[112];
    fields.referenced = pte[120];
    return fields;
  endfunction

  function automatic logic [127:0] pte_encode(pte_fields_t fields);
    logic [127:0] pte = '0;
    pte[0] = fields.valid;
    pte[1] = fields.secondary;
    pte[2] = fields.no_execute;
    pte[4:3] = fields.pp;
    pte[8:5] = fields.wimg;
    pte[63:13] = fields.avpn;
    pte[107:64] = fields.rpn;
    pte[112] = fields.changed;
    pte[120] = fields.referenced;
    return pte;
  endfunction

  function automatic bit pte_matches(logic [127:0] pte, logic [61:0] vpn, bit secondary);
    return pte[0] && (pte[1] == secondary) && (pte[63:13] == vpn[61:11]);
  endfunction

  // Lowest matching slot of a group, or -1.
  function automatic int find_slot(logic [63:0] group[16], logic [61:0] vpn, bit secondary);
    for (int slot = 0; slot < 8; slot++) begin
      if (pte_matches({group[2 * slot + 1], group[2 * slot]}, vpn, secondary)) return slot;
    end
    return -1;
  endfunction

  // PROTECTION
  function automatic bit may_read(logic [1:0] pp, bit key);
    return !key || (pp != 2'b00);
  endfunction

  function automatic bit may_write(logic [1:0] pp, bit key);
    if (!key) return pp != 2'b11;
    return pp == 2'b10;
  endfunction

  function automatic bit segment_key(slb_entry_t entry, logic [4:0] req_type);
    return req_type[TYPE_PROBLEM] ? entry.key_problem : entry.key_priv;
  endfunction

  // Fault of a translated access, given its segment and PTE.
  function automatic logic [3:0] access_fault(slb_entry_t entry, logic [127:0] pte, logic [4:0] req_type);
    pte_fields_t fields = pte_decode(pte);
    bit key = segment_key(entry, req_type);
    if (req_type[TYPE_FETCH] && (entry.no_execute || fields.no_execute)) return FAULT_NO_EXECUTE;
    if (req_type[TYPE_STORE] && !may_write(fields.pp, key)) return FAULT_PROTECTION;
    if (!req_type[TYPE_STORE] && !may_read(fields.pp, key)) return FAULT_PROTECTION;
    return FAULT_NONE;
  endfunction

  function automatic outcome_t fault_outcome(logic [3:0] fault);
    outcome_t result;
    result.fault = fault;
    result.wimg = '0;
    result.ra = '0;
    return result;
  endfunction

  function automatic outcome_t real_outcome(logic [63:0] ea);
    outcome_t result;
    result.fault = FAULT_NONE;
    result.wimg = REAL_MODE_WIMG;
    result.ra = ea[55:0];
    return result;
  endfunction

  function automatic outcome_t pte_outcome(slb_entry_t entry, logic [127:0] pte, logic [63:0] ea, logic [4:0] req_type);
    outcome_t result;
    pte_fields_t fields = pte_decode(pte);
    result.fault = access_fault(entry, pte, req_type);
    if (result.fault != FAULT_NONE) return fault_outcome(result.fault);
    result.wimg = fields.wimg;
    result.ra = {fields.rpn, ea[11:0]};
    return result;
  endfunction

  // R/C NEED
  // Returns the byte enables of the store that a translated access needs.
  function automatic logic [7:0] rc_strobes(bit referenced, bit changed, logic [4:0] req_type);
    logic [7:0] strobes = '0;
    if (req_type[TYPE_NO_RC] || req_type[TYPE_REAL]) return strobes;
    strobes[7] = !referenced;
    strobes[6] = req_type[TYPE_STORE] && !changed;
    return strobes;
  endfunction

  function automatic logic [52:0] rc_address(logic [48:0] group, int slot);
    logic [55:0] ra = {group, 7'b0} + 56'(16 * slot) + 56'd8;
    return ra[55:3];
  endfunction

  function automatic logic [63:0] rc_data(logic [7:0] strobes);
    logic [63:0] data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (strobes[lane]) data[8 * lane +: 8] = 8'h01;
    end
    return data;
  endfunction

  // TLB
  function automatic logic [7:0] tlb_set(logic [61:0] vpn);
    return vpn[7:0] ^ vpn[15:8] ^ vpn[23:16] ^ vpn[31:24] ^ vpn[39:32] ^ vpn[47:40] ^ vpn[55:48]
         ^ {2'b0, vpn[61:56]};
  endfunction

  // REGISTERS
  typedef struct packed {
    logic [31:0] base_lo;
    logic [31:0] base_hi;
    logic [31:0] size;
    logic [31:0] partition;
    logic [31:0] bist_control;
  } register_file_t;

  localparam logic [31:0] ID_VALUE = 32'h484D_0100;

  function automatic register_file_t register_reset();
    return '0;
  endfunction

  // Applies a word write to the read/write registers.
  function automatic register_file_t register_write(register_file_t regs, logic [11:0] addr, logic [31:0] data);
    register_file_t next = regs;
    case (addr)
      12'h008: next.base_lo = {data[31:18], 18'b0};
      12'h00C: next.base_hi = {8'b0, data[23:0]};
      12'h010: next.size = (data[4:0] > MAX_TABLE_SIZE) ? 32'(MAX_TABLE_SIZE) : {27'b0, data[4:0]};
      12'h014: next.partition = {24'b0, data[7:0]};
      12'h020: next.bist_control = {30'b0, data[1], 1'b0};
      default: ;
    endcase
    return next;
  endfunction

  function automatic bit is_config_register(logic [11:0] addr);
    return addr inside {12'h008, 12'h00C, 12'h010, 12'h014};
  endfunction

  // Read value of a static register; dynamic ones return their legal bits in mask.
  function automatic logic [31:0] register_read(register_file_t regs, logic [11:0] addr, int threads,
                                                output logic [31:0] mask);
    mask = '1;
    case (addr)
      12'h000: return ID_VALUE;
      12'h008: return regs.base_lo;
      12'h00C: return regs.base_hi;
      12'h010: return regs.size;
      12'h014: return regs.partition;
      12'h018: begin mask = 32'h1; return '0; end
      12'h020: return regs.bist_control;
      12'h024: begin mask = 32'h7; return '0; end
      12'h028: begin mask = 32'h1FFFF; return '0; end
      12'h02C: begin mask = 32'((64'd1 << (2 * threads)) - 1); return '0; end
      default: return '0;
    endcase
  endfunction

  function automatic table_config_t config_from_registers(register_file_t regs);
    table_config_t cfg;
    cfg.base = {regs.base_hi[23:0], regs.base_lo[31:18], 18'b0};
    cfg.size = regs.size[4:0];
    cfg.partition = regs.partition[7:0];
    return cfg;
  endfunction

  // SEGMENT TABLES
  class segment_tables;
    int threads;
    slb_entry_t entries[8][32];

    function new(int threads);
      this.threads = threads;
      clear();
    endfunction

    function void clear();
      foreach (entries[thread, index]) entries[thread][index] = '0;
    endfunction

    function void apply(logic [1:0] op, logic [2:0] thread, logic [127:0] data);
      if (op == OP_TLB_INVALIDATE_ALL || thread >= threads) return;
      case (op)
        OP_SLB_WRITE: entries[thread][data[4:0]] = slb_from_mgmt(data);
        OP_SLB_INVALIDATE: entries[thread][data[4:0]].valid = 1'b0;
        OP_SLB_INVALIDATE_THREAD: foreach (entries[thread][index]) entries[thread][index].valid = 1'b0;
        default: ;
      endcase
    endfunction

    // Lowest matching entry, or -1.
    function int lookup(logic [2:0] thread, logic [63:0] ea);
      if (thread >= threads) return -1;
      for (int index = 0; index < 32; index++) begin
        if (segment_matches(entries[thread][index], ea)) return index;
      end
      return -1;
    endfunction
  endclass

endpackage
