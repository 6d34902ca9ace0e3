// Unit testbench of slb_thread against a reference model under random lookups and management.
`timescale 1ns / 1ps

module slb_thread_tb;

  import hron_mmu_pkg::*;

  localparam int THREAD = 2;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   hits = 0;

  always #0.4165 clk = ~clk;

  initial begin
    #50us;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  logic          lookup_valid = 1'b0;
  logic [2:0]    lookup_thread = '0;
  logic [63:28]  lookup_ea = '0;
  logic [SLB_EA_COPIES-1:0][63:28] lookup_ea_copies;
  logic          mgmt_valid = 1'b0;
  logic [1:0]    mgmt_op = '0;
  logic [2:0]    mgmt_thread = '0;
  logic [127:0]  mgmt_data = '0;
  logic          clear_all = 1'b0;
  logic          hit;
  logic [45:0]   vsid;
  logic [3:0]    flags;
  logic [1:0]    bist_fail;

  assign lookup_ea_copies = {SLB_EA_COPIES{lookup_ea}};

  slb_thread #(
    .THREAD (THREAD)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .lookup_valid     (lookup_valid),
    .lookup_thread    (lookup_thread),
    .lookup_ea        (lookup_ea_copies),
    .mgmt_valid       (mgmt_valid),
    .mgmt_op          (mgmt_op),
    .mgmt_thread      (mgmt_thread),
    .mgmt_data        (mgmt_data),
    .clear_all        (clear_all),
    .hit              (hit),
    .vsid             (vsid),
    .flags            (flags),
    .bist_sel         (1'b0),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_write_pair  (2'b00),
    .bist_compare     (1'b0),
    .bist_expect_pair (2'b00),
    .bist_clear       (1'b1),
    .bist_fail        (bist_fail)
  );

  // REFERENCE MODEL
  bit        model_valid [SLB_ENTRIES];
  bit [35:0] model_esid [SLB_ENTRIES];
  bit        model_large [SLB_ENTRIES];
  bit [45:0] model_vsid [SLB_ENTRIES];
  bit [3:0]  model_flags [SLB_ENTRIES];

  // A small pool of ESIDs makes hits and multiple matches frequent.
  bit [35:0] pool [8];

  function automatic bit [35:0] pick_esid();
    bit [35:0] value;
    value = pool[$urandom_range(7)];
    if ($urandom_range(3) == 0) begin
      value[11:0] = 12'($urandom);
    end
    return value;
  endfunction

  function automatic void model_lookup(input bit [35:0] ea, output bit found, output int entry);
    found = 1'b0;
    entry = 0;
    for (int index = SLB_ENTRIES - 1; index >= 0; index--) begin
      if (model_valid[index] && model_esid[index][35:12] == ea[35:12]
          && (model_large[index] || model_esid[index][11:0] == ea[11:0])) begin
        found = 1'b1;
        entry = index;
      end
    end
  endfunction

  // EXPECTED OUTPUTS, AT THE START OF CYCLE 3
  bit        expect_hit [2];
  bit [45:0] expect_vsid [2];
  bit [3:0]  expect_flags [2];
  bit        expect_known [2];

  task automatic check_outputs();
    if (expect_known[1]) begin
      if (hit !== expect_hit[1] || vsid !== expect_vsid[1] || flags !== expect_flags[1]) begin
        $display("ERROR at %0t: hit %b vsid %h flags %h, expected %b %h %h", $time, hit, vsid, flags,
                 expect_hit[1], expect_vsid[1], expect_flags[1]);
        errors++;
      end
    end
  endtask

  task automatic shift_expected(input bit known, input bit hit_value, input bit [45:0] vsid_value,
                                input bit [3:0] flags_value);
    for (int stage = 1; stage > 0; stage--) begin
      expect_known[stage] = expect_known[stage - 1];
      expect_hit[stage] = expect_hit[stage - 1];
      expect_vsid[stage] = expect_vsid[stage - 1];
      expect_flags[stage] = expect_flags[stage - 1];
    end
    expect_known[0] = known;
    expect_hit[0] = hit_value;
    expect_vsid[0] = vsid_value;
    expect_flags[0] = flags_value;
  endtask

  // ONE CYCLE OF STIMULUS
  task automatic cycle();
    int        choice;
    bit        found;
    int        entry;
    bit [35:0] esid;

    @(negedge clk);
    check_outputs();
    lookup_valid = 1'b0;
    mgmt_valid = 1'b0;
    clear_all = 1'b0;
    choice = $urandom_range(99);

    if (choice < 55) begin
      lookup_valid = 1'b1;
      lookup_thread = ($urandom_range(4) == 0) ? 3'($urandom) : 3'(THREAD);
      esid = pick_esid();
      lookup_ea = esid;
      model_lookup(esid, found, entry);
      if (found && lookup_thread == 3'(THREAD)) begin
        hits++;
        shift_expected(1'b1, 1'b1, model_vsid[entry], model_flags[entry]);
      end
      else begin
        shift_expected(1'b1, 1'b0, '0, '0);
      end
    end
    else if (choice < 95) begin
      mgmt_valid = 1'b1;
      mgmt_thread = ($urandom_range(5) == 0) ? 3'($urandom) : 3'(THREAD);
      mgmt_op = (choice < 85) ? MGMT_SLB_WRITE
              : (choice < 91) ? MGMT_SLB_INVALIDATE
              : (choice < 93) ? MGMT_SLB_INVALIDATE_THREAD : MGMT_TLB_INVALIDATE_ALL;
      mgmt_data = {$urandom, $urandom, $urandom, $urandom};
      mgmt_data[127:92] = pick_esid();
      mgmt_data[5] = ($urandom_range(7) != 0);
      entry = int'(mgmt_data[4:0]);
      if (mgmt_thread == 3'(THREAD)) begin
        case (mgmt_op)
          MGMT_SLB_WRITE: begin
            model_valid[entry] = mgmt_data[5];
            model_esid[entry] = mgmt_data[127:92];
            model_large[entry] = mgmt_data[6];
            model_vsid[entry] = mgmt_data[55:10];
            model_flags[entry] = {mgmt_data[6], mgmt_data[7], mgmt_data[8], mgmt_data[9]};
          end
          MGMT_SLB_INVALIDATE: model_valid[entry] = 1'b0;
          MGMT_SLB_INVALIDATE_THREAD: model_valid = '{default: 1'b0};
          default: ;
        endcase
      end
      shift_expected(1'b1, 1'b0, '0, '0);
    end
    else if (choice < 96) begin
      clear_all = 1'b1;
      model_valid = '{default: 1'b0};
      shift_expected(1'b1, 1'b0, '0, '0);
    end
    else begin
      shift_expected(1'b1, 1'b0, '0, '0);
    end
  endtask

  // SEQUENCE
  initial begin
    for (int index = 0; index < 8; index++) begin
      pool[index] = {$urandom, $urandom};
    end
    pool[1][35:12] = pool[0][35:12];

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (hit !== 1'b0 || $isunknown(vsid) || $isunknown(flags)) begin
      $display("ERROR outputs after reset: %b %h %h", hit, vsid, flags);
      errors++;
    end

    repeat (CYCLES) begin
      cycle();
    end

    // A reset in mid-traffic clears every entry
    @(negedge clk);
    rst_n = 1'b0;
    lookup_valid = 1'b0;
    mgmt_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_valid = '{default: 1'b0};
    expect_known = '{default: 1'b0};
    repeat (200) begin
      cycle();
    end
    repeat (3) begin
      cycle();
    end

    $display("lookups that hit: %0d", hits);
    if (hits < CYCLES / 20) begin
      $display("ERROR too few hits to mean anything");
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
