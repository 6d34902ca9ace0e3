// Hashed page-table translation unit: SLBs, TLB, reload engines, snoop filter and test logic.
module hron_mmu
  import hron_mmu_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  // REQUEST (west)
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [2:0]    req_thread,
  input  logic [63:0]   req_ea,
  input  logic [4:0]    req_type,
  input  logic [7:0]    req_tag,

  // RESPONSE (west)
  output logic          rsp_valid,
  output logic [7:0]    rsp_tag,
  output logic [55:0]   rsp_ra,
  output logic [7:0]    rsp_attr,

  // MANAGEMENT (west)
  input  logic          mgmt_valid,
  output logic          mgmt_ready,
  input  logic [1:0]    mgmt_op,
  input  logic [2:0]    mgmt_thread,
  input  logic [127:0]  mgmt_data,

  // L2 RELOAD (east)
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [1:0]    l2_req_id,
  output logic [55:7]   l2_req_addr,
  input  logic          l2_rsp_valid,
  input  logic [1:0]    l2_rsp_id,
  input  logic [1:0]    l2_rsp_beat,
  input  logic [255:0]  l2_rsp_data,
  input  logic          l2_rsp_err,

  // R/C STORES (east)
  output logic          rc_valid,
  input  logic          rc_ready,
  output logic [2:0]    rc_id,
  output logic [55:3]   rc_addr,
  output logic [63:0]   rc_data,
  output logic [7:0]    rc_strb,
  input  logic          rc_ack_valid,
  input  logic [2:0]    rc_ack_id,

  // SNOOPS (east)
  input  logic          snp_valid,
  input  logic [55:0]   snp_addr,
  input  logic          snp_own,
  output logic          snp_credit,

  // AHB-LITE (south)
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata
);

  // RESETS
  logic rst_sync_n;
  logic hrst_sync_n;
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  reset_sync u_reset_hclk (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (hrst_sync_n)
  );

  // Chains are stitched after placement.
  assign scan_out = 16'd0;

  // REGISTERS AND CROSSINGS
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
  logic                    config_valid;
  logic                    config_update;
  logic                    table_changed;
  logic [55:18]            table_base;
  logic [4:0]              table_size;
  logic [7:0]              partition;
  logic                    bist_request;
  logic                    bist_check;
  logic                    bist_busy;
  logic                    mbist_busy;
  logic                    mbist_done;
  logic                    mbist_fail;
  logic [LARGE_MACROS-1:0] mbist_fail_large;
  logic [SMALL_MACROS-1:0] mbist_fail_small;

  ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hrst_sync_n),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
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

  // BIST STATUS TO THE CROSSING
  // Each synchronizer takes one register of its source domain, so busy and done are combined
  // into registers here before they cross.
  logic status_busy;
  logic status_done;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_busy <= 1'b0;
      status_done <= 1'b0;
    end
    else begin
      status_busy <= bist_busy | mbist_busy;
      status_done <= mbist_done & ~bist_busy;
    end
  end

  cfg_cdc u_cfg_cdc (
    .hclk              (hclk),
    .hresetn           (hrst_sync_n),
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
    .rst_n             (rst_sync_n),
    .config_valid      (config_valid),
    .config_update     (config_update),
    .table_changed     (table_changed),
    .table_base        (table_base),
    .table_size        (table_size),
    .partition         (partition),
    .bist_request      (bist_request),
    .bist_check        (bist_check),
    .bist_busy         (status_busy),
    .bist_done         (status_done),
    .bist_fail         (mbist_fail),
    .bist_fail_large   (mbist_fail_large),
    .bist_fail_small   (mbist_fail_small)
  );

  // MEMORY TEST
  bist_bus_t               bist;
  logic                    mbist_run;
  logic [LARGE_MACROS-1:0] collar_fail_large;
  logic [SMALL_MACROS-1:0] collar_fail_small;

  mbist_ctrl u_mbist (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .run               (mbist_run),
    .check             (bist_check),
    .busy              (mbist_busy),
    .done              (mbist_done),
    .fail              (mbist_fail),
    .fail_large        (mbist_fail_large),
    .fail_small        (mbist_fail_small),
    .bist_sel          (bist.sel),
    .bist_ce           (bist.ce),
    .bist_we           (bist.we),
    .bist_addr         (bist.addr),
    .bist_write_pair   (bist.write_pair),
    .bist_compare      (bist.compare),
    .bist_expect_pair  (bist.expect_pair),
    .bist_clear        (bist.clear),
    .collar_fail_large (collar_fail_large),
    .collar_fail_small (collar_fail_small)
  );

  // CONTROL
  logic invalidate_all;
  logic clear_all;
  logic stale_all;
  logic sweep_request;
  logic sweep_busy;
  logic accept_enable;
  logic mgmt_enable;
  logic pipe_busy;
  logic reload_idle;
  logic rc_empty;
  logic snoop_idle;
  logic bist_mode;
  logic slb_clear_all;
  logic credits_enable;

  unit_control u_control (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .config_valid   (config_valid),
    .table_changed  (table_changed),
    .invalidate_all (invalidate_all),
    .clear_all      (clear_all),
    .stale_all      (stale_all),
    .sweep_request  (sweep_request),
    .sweep_busy     (sweep_busy),
    .accept_enable  (accept_enable),
    .credits_enable (credits_enable),
    .mgmt_enable    (mgmt_enable),
    .pipe_busy      (pipe_busy),
    .reload_idle    (reload_idle),
    .rc_empty       (rc_empty),
    .snoop_idle     (snoop_idle),
    .bist_request   (bist_request),
    .bist_busy      (bist_busy),
    .bist_mode      (bist_mode),
    .slb_clear_all  (slb_clear_all),
    .mbist_run      (mbist_run),
    .mbist_busy     (mbist_busy)
  );

  // SEGMENT LOOKASIDE BUFFERS
  logic [THREADS-1:0]          slb_lookup_valid;
  logic [2:0]                  slb_lookup_thread;
  logic [THREADS-1:0][SLB_EA_COPIES-1:0][63:28] slb_lookup_ea;
  logic                        slb_mgmt_valid;
  logic [1:0]                  slb_mgmt_op;
  logic [2:0]                  slb_mgmt_thread;
  logic [127:0]                slb_mgmt_data;
  logic [THREADS-1:0]          thread_hit;
  logic [THREADS-1:0][45:0]    thread_vsid;
  logic [THREADS-1:0][3:0]     thread_flags;
  logic                        slb_hit;
  logic [45:0]                 slb_vsid;
  logic [3:0]                  slb_flags;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    slb_thread #(
      .THREAD (thread)
    ) u_slb (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .test_enable      (test_enable),
      .lookup_valid     (slb_lookup_valid[thread]),
      .lookup_thread    (slb_lookup_thread),
      .lookup_ea        (slb_lookup_ea[thread]),
      .mgmt_valid       (slb_mgmt_valid),
      .mgmt_op          (slb_mgmt_op),
      .mgmt_thread      (slb_mgmt_thread),
      .mgmt_data        (slb_mgmt_data),
      .clear_all        (slb_clear_all),
      .hit              (thread_hit[thread]),
      .vsid             (thread_vsid[thread]),
      .flags            (thread_flags[thread]),
      .bist_sel         (bist.sel),
      .bist_ce          (bist.ce),
      .bist_we          (bist.we),
      .bist_addr        (bist.addr),
      .bist_write_pair  (bist.write_pair),
      .bist_compare     (bist.compare),
      .bist_expect_pair (bist.expect_pair),
      .bist_clear       (bist.clear),
      .bist_fail        (collar_fail_small[2 * thread +: 2])
    );
  end

  // Only the requesting thread's tile can hit, and the others give zero, so an OR selects.
  always_comb begin
    slb_hit = 1'b0;
    slb_vsid = 46'd0;
    slb_flags = 4'd0;
    for (int thread = 0; thread < THREADS; thread++) begin
      slb_hit |= thread_hit[thread];
      slb_vsid |= thread_vsid[thread];
      slb_flags |= thread_flags[thread];
    end
  end

  // TRANSLATION PIPELINE
  logic          tlb_read;
  logic          tlb_write;
  logic [1:0]    tlb_way;
  logic [7:0]    tlb_set;
  logic [63:0]   tlb_key;
  logic [63:0]   tlb_write_tag;
  logic [63:0]   tlb_write_data;
  logic          tlb_hit;
  logic [1:0]    tlb_hit_way;
  logic [63:0]   tlb_data;
  logic          tlb_referenced;
  logic          tlb_changed;
  logic [7:0]    victim_set;
  logic [3:0]    victim_valid;
  logic [1:0]    victim_pointer;
  logic          victim_clear;
  logic [7:0]    victim_clear_set;
  logic [1:0]    victim_clear_way;
  logic          victim_advance;
  logic          install;
  logic [7:0]    install_set;
  logic [1:0]    install_way;
  logic          install_referenced;
  logic          install_changed;
  logic          rc_update;
  logic [7:0]    rc_update_set;
  logic [1:0]    rc_update_way;
  logic [3:0]    rc_update_ways;
  logic          rc_update_referenced;
  logic          rc_update_changed;
  logic          walk_clear;
  logic [7:0]    walk_clear_set;
  logic [3:0]    walk_clear_ways;
  logic [7:0]    tlb_walk_set;
  logic [3:0]    tlb_walk_valid;
  logic          fill_start;
  logic [10:0]   fill_vector;
  logic [5:0]    fill_bit;
  logic [7:0]    fill_set;
  logic [15:0]   fill_group_tag;
  logic [1:0]    fill_way;
  logic          fill_active;
  logic          fill_request;
  logic [1:0]    fill_request_engine;
  logic          fill_grant;
  logic          fill_done;
  logic [1:0]    fill_done_engine;
  logic          fill_installed;
  logic [1:0]    fill_done_way;
  logic          replay_request;
  logic [2:0]    replay_request_entry;
  logic          replay_grant;
  logic [2:0]    replay_read_entry;
  logic [7:0]    replay_read_tag;
  logic [3:0]    replay_read_access;
  logic          replay_read_key;
  logic          replay_read_segment_nx;
  logic [11:0]   replay_read_offset;
  logic [61:0]   replay_read_vpn;
  logic [1:0]    replay_read_engine;
  logic          replay_done;
  logic [2:0]    replay_done_entry;
  logic [3:0]    miss_free;
  logic [3:0]    rc_free;
  logic          miss_valid;
  logic [7:0]    miss_tag;
  logic [3:0]    miss_access;
  logic          miss_key;
  logic          miss_segment_nx;
  logic [11:0]   miss_offset;
  logic [61:0]   miss_vpn;
  logic          engine_rc_update;
  logic [1:0]    engine_rc_engine;
  logic          engine_rc_referenced;
  logic          engine_rc_changed;
  logic          rc_enqueue;
  logic [PTEG_ADDR_BITS-1:0] rc_enqueue_pteg;
  logic [2:0]    rc_enqueue_slot;
  logic          rc_enqueue_referenced;
  logic          rc_enqueue_changed;
  logic [ENGINES-1:0][61:0]                engine_vpn;
  logic [ENGINES-1:0][PTEG_INDEX_BITS-1:0] engine_index;
  logic [ENGINES-1:0][63:0]                engine_data;
  logic [ENGINES-1:0][1:0]                 engine_result;
  logic [ENGINES-1:0]                      engine_referenced;
  logic [ENGINES-1:0]                      engine_changed;
  logic [ENGINES-1:0]                      engine_stale;
  logic [ENGINES-1:0]                      engine_installed;
  logic [ENGINES-1:0][1:0]                 engine_installed_way;

  lookup_pipe u_pipe (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .req_valid              (req_valid),
    .req_ready              (req_ready),
    .req_thread             (req_thread),
    .req_ea                 (req_ea),
    .req_type               (req_type),
    .req_tag                (req_tag),
    .rsp_valid              (rsp_valid),
    .rsp_tag                (rsp_tag),
    .rsp_ra                 (rsp_ra),
    .rsp_attr               (rsp_attr),
    .mgmt_valid             (mgmt_valid),
    .mgmt_ready             (mgmt_ready),
    .mgmt_op                (mgmt_op),
    .mgmt_thread            (mgmt_thread),
    .mgmt_data              (mgmt_data),
    .accept_enable          (accept_enable),
    .mgmt_enable            (mgmt_enable),
    .sweep_busy             (sweep_busy),
    .invalidate_all         (invalidate_all),
    .busy                   (pipe_busy),
    .fill_active            (fill_active),
    .partition              (partition),
    .table_base             (table_base),
    .table_size             (table_size),
    .slb_lookup_valid       (slb_lookup_valid),
    .slb_lookup_thread      (slb_lookup_thread),
    .slb_lookup_ea          (slb_lookup_ea),
    .slb_mgmt_valid         (slb_mgmt_valid),
    .slb_mgmt_op            (slb_mgmt_op),
    .slb_mgmt_thread        (slb_mgmt_thread),
    .slb_mgmt_data          (slb_mgmt_data),
    .slb_hit                (slb_hit),
    .slb_vsid               (slb_vsid),
    .slb_flags              (slb_flags),
    .tlb_read               (tlb_read),
    .tlb_write              (tlb_write),
    .tlb_way                (tlb_way),
    .tlb_set                (tlb_set),
    .tlb_key                (tlb_key),
    .tlb_write_tag          (tlb_write_tag),
    .tlb_write_data         (tlb_write_data),
    .tlb_hit                (tlb_hit),
    .tlb_hit_way            (tlb_hit_way),
    .tlb_data               (tlb_data),
    .tlb_referenced         (tlb_referenced),
    .tlb_changed            (tlb_changed),
    .victim_set             (victim_set),
    .victim_valid           (victim_valid),
    .victim_pointer         (victim_pointer),
    .victim_clear           (victim_clear),
    .victim_clear_set       (victim_clear_set),
    .victim_clear_way       (victim_clear_way),
    .victim_advance         (victim_advance),
    .install                (install),
    .install_set            (install_set),
    .install_way            (install_way),
    .install_referenced     (install_referenced),
    .install_changed        (install_changed),
    .rc_update              (rc_update),
    .rc_update_set          (rc_update_set),
    .rc_update_way          (rc_update_way),
    .rc_update_ways         (rc_update_ways),
    .rc_update_referenced   (rc_update_referenced),
    .rc_update_changed      (rc_update_changed),
    .clear_all              (clear_all),
    .walk_clear             (walk_clear),
    .walk_clear_set         (walk_clear_set),
    .walk_clear_ways        (walk_clear_ways),
    .fill_start             (fill_start),
    .fill_vector            (fill_vector),
    .fill_bit               (fill_bit),
    .fill_set               (fill_set),
    .fill_group_tag         (fill_group_tag),
    .fill_way               (fill_way),
    .fill_request           (fill_request),
    .fill_request_engine    (fill_request_engine),
    .fill_grant             (fill_grant),
    .replay_request         (replay_request),
    .replay_request_entry   (replay_request_entry),
    .replay_grant           (replay_grant),
    .replay_read_entry      (replay_read_entry),
    .replay_read_tag        (replay_read_tag),
    .replay_read_access     (replay_read_access),
    .replay_read_key        (replay_read_key),
    .replay_read_segment_nx (replay_read_segment_nx),
    .replay_read_offset     (replay_read_offset),
    .replay_read_vpn        (replay_read_vpn),
    .replay_read_engine     (replay_read_engine),
    .miss_free              (miss_free),
    .rc_free                (rc_free),
    .engine_vpn             (engine_vpn),
    .engine_index           (engine_index),
    .engine_data            (engine_data),
    .engine_result          (engine_result),
    .engine_referenced      (engine_referenced),
    .engine_changed         (engine_changed),
    .engine_stale           (engine_stale),
    .engine_installed       (engine_installed),
    .engine_installed_way   (engine_installed_way),
    .miss_valid             (miss_valid),
    .miss_tag               (miss_tag),
    .miss_access            (miss_access),
    .miss_key               (miss_key),
    .miss_segment_nx        (miss_segment_nx),
    .miss_offset            (miss_offset),
    .miss_vpn               (miss_vpn),
    .replay_done            (replay_done),
    .replay_done_entry      (replay_done_entry),
    .fill_done              (fill_done),
    .fill_done_engine       (fill_done_engine),
    .fill_installed         (fill_installed),
    .fill_done_way          (fill_done_way),
    .engine_rc_update       (engine_rc_update),
    .engine_rc_engine       (engine_rc_engine),
    .engine_rc_referenced   (engine_rc_referenced),
    .engine_rc_changed      (engine_rc_changed),
    .rc_enqueue             (rc_enqueue),
    .rc_enqueue_pteg        (rc_enqueue_pteg),
    .rc_enqueue_slot        (rc_enqueue_slot),
    .rc_enqueue_referenced  (rc_enqueue_referenced),
    .rc_enqueue_changed     (rc_enqueue_changed)
  );

  // TLB
  tlb u_tlb (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .access_read          (tlb_read),
    .access_write         (tlb_write),
    .access_way           (tlb_way),
    .access_set           (tlb_set),
    .access_key           (tlb_key),
    .write_tag            (tlb_write_tag),
    .write_data           (tlb_write_data),
    .lookup_hit           (tlb_hit),
    .lookup_way           (tlb_hit_way),
    .lookup_data          (tlb_data),
    .lookup_referenced    (tlb_referenced),
    .lookup_changed       (tlb_changed),
    .victim_set           (victim_set),
    .victim_valid         (victim_valid),
    .victim_pointer       (victim_pointer),
    .walk_set             (tlb_walk_set),
    .walk_valid           (tlb_walk_valid),
    .clear_all            (clear_all),
    .victim_clear         (victim_clear),
    .victim_clear_set     (victim_clear_set),
    .victim_clear_way     (victim_clear_way),
    .victim_advance       (victim_advance),
    .walk_clear           (walk_clear),
    .walk_clear_set       (walk_clear_set),
    .walk_clear_ways      (walk_clear_ways),
    .install              (install),
    .install_set          (install_set),
    .install_way          (install_way),
    .install_referenced   (install_referenced),
    .install_changed      (install_changed),
    .rc_update            (rc_update),
    .rc_update_set        (rc_update_set),
    .rc_update_way        (rc_update_way),
    .rc_update_ways       (rc_update_ways),
    .rc_update_referenced (rc_update_referenced),
    .rc_update_changed    (rc_update_changed),
    .bist                 (bist),
    .bist_fail            (collar_fail_large[7:0])
  );

  // RELOADS
  logic [RC_QUEUE-1:0]                     rc_open;
  logic [RC_QUEUE-1:0][PTEG_ADDR_BITS-1:0] rc_pteg;
  logic [RC_QUEUE-1:0]                     rc_freed;
  logic                                    snoop_compare;
  logic [PTEG_INDEX_BITS-1:0]              snoop_index;

  reload_ctrl u_reload (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .test_enable            (test_enable),
    .table_base             (table_base),
    .table_size             (table_size),
    .miss_valid             (miss_valid),
    .miss_tag               (miss_tag),
    .miss_access            (miss_access),
    .miss_key               (miss_key),
    .miss_segment_nx        (miss_segment_nx),
    .miss_offset            (miss_offset),
    .miss_vpn               (miss_vpn),
    .miss_free              (miss_free),
    .replay_request         (replay_request),
    .replay_request_entry   (replay_request_entry),
    .replay_grant           (replay_grant),
    .replay_read_entry      (replay_read_entry),
    .replay_read_tag        (replay_read_tag),
    .replay_read_access     (replay_read_access),
    .replay_read_key        (replay_read_key),
    .replay_read_segment_nx (replay_read_segment_nx),
    .replay_read_offset     (replay_read_offset),
    .replay_read_vpn        (replay_read_vpn),
    .replay_read_engine     (replay_read_engine),
    .replay_done            (replay_done),
    .replay_done_entry      (replay_done_entry),
    .fill_request           (fill_request),
    .fill_request_engine    (fill_request_engine),
    .fill_grant             (fill_grant),
    .fill_done              (fill_done),
    .fill_done_engine       (fill_done_engine),
    .fill_installed         (fill_installed),
    .fill_way               (fill_done_way),
    .clear_all              (clear_all),
    .victim_clear           (victim_clear),
    .victim_clear_set       (victim_clear_set),
    .victim_clear_way       (victim_clear_way),
    .walk_clear             (walk_clear),
    .walk_clear_set         (walk_clear_set),
    .walk_clear_ways        (walk_clear_ways),
    .engine_rc_update       (engine_rc_update),
    .engine_rc_engine       (engine_rc_engine),
    .engine_rc_referenced   (engine_rc_referenced),
    .engine_rc_changed      (engine_rc_changed),
    .snoop_compare          (snoop_compare),
    .snoop_index            (snoop_index),
    .stale_all              (stale_all),
    .rc_open                (rc_open),
    .rc_pteg                (rc_pteg),
    .l2_req_valid           (l2_req_valid),
    .l2_req_ready           (l2_req_ready),
    .l2_req_id              (l2_req_id),
    .l2_req_addr            (l2_req_addr),
    .l2_rsp_valid           (l2_rsp_valid),
    .l2_rsp_id              (l2_rsp_id),
    .l2_rsp_beat            (l2_rsp_beat),
    .l2_rsp_data            (l2_rsp_data),
    .l2_rsp_err             (l2_rsp_err),
    .engine_vpn             (engine_vpn),
    .engine_index           (engine_index),
    .engine_data            (engine_data),
    .engine_result          (engine_result),
    .engine_referenced      (engine_referenced),
    .engine_changed         (engine_changed),
    .engine_stale           (engine_stale),
    .engine_installed       (engine_installed),
    .engine_installed_way   (engine_installed_way),
    .idle                   (reload_idle)
  );

  // R/C STORES
  rc_queue u_rc_queue (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .enqueue            (rc_enqueue),
    .enqueue_pteg       (rc_enqueue_pteg),
    .enqueue_slot       (rc_enqueue_slot),
    .enqueue_referenced (rc_enqueue_referenced),
    .enqueue_changed    (rc_enqueue_changed),
    .free_count         (rc_free),
    .read_pending       (l2_req_valid),
    .read_pending_pteg  (l2_req_addr),
    .rc_valid           (rc_valid),
    .rc_ready           (rc_ready),
    .rc_id              (rc_id),
    .rc_addr            (rc_addr),
    .rc_data            (rc_data),
    .rc_strb            (rc_strb),
    .rc_ack_valid       (rc_ack_valid),
    .rc_ack_id          (rc_ack_id),
    .open               (rc_open),
    .pteg               (rc_pteg),
    .freed              (rc_freed),
    .empty              (rc_empty)
  );

  // SNOOPS
  logic          walk_start;
  logic [63:0]   walk_vector;
  logic [10:0]   walk_index;
  logic [15:0]   walk_group_tag;
  logic          walk_busy;
  logic          walk_done;
  logic          filter_clear;
  logic [63:0]   filter_clear_bits;

  snoop_filter u_snoop (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .table_base        (table_base),
    .table_size        (table_size),
    .snp_valid         (snp_valid),
    .snp_addr          (snp_addr),
    .snp_own           (snp_own),
    .snp_credit        (snp_credit),
    .credits_enable    (credits_enable),
    .bist_mode         (bist_mode),
    .sweep_request     (sweep_request),
    .sweep_busy        (sweep_busy),
    .idle              (snoop_idle),
    .snoop_compare     (snoop_compare),
    .snoop_index       (snoop_index),
    .fill_start        (fill_start),
    .fill_vector       (fill_vector),
    .fill_bit          (fill_bit),
    .fill_active       (fill_active),
    .walk_start        (walk_start),
    .walk_vector       (walk_vector),
    .walk_index        (walk_index),
    .walk_group_tag    (walk_group_tag),
    .walk_busy         (walk_busy),
    .walk_done         (walk_done),
    .filter_clear      (filter_clear),
    .filter_clear_bits (filter_clear_bits),
    .rc_open           (rc_open),
    .rc_pteg           (rc_pteg),
    .rc_freed          (rc_freed),
    .bist              (bist),
    .bist_fail         (collar_fail_large[15:8])
  );

  inval_engine u_inval (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .walk_start        (walk_start),
    .walk_vector       (walk_vector),
    .walk_index        (walk_index),
    .walk_group_tag    (walk_group_tag),
    .walk_busy         (walk_busy),
    .walk_done         (walk_done),
    .filter_clear      (filter_clear),
    .filter_clear_bits (filter_clear_bits),
    .fill_start        (fill_start),
    .fill_set          (fill_set),
    .fill_group_tag    (fill_group_tag),
    .fill_way          (fill_way),
    .tlb_walk_set      (tlb_walk_set),
    .tlb_walk_valid    (tlb_walk_valid),
    .walk_clear        (walk_clear),
    .walk_clear_set    (walk_clear_set),
    .walk_clear_ways   (walk_clear_ways),
    .bist              (bist),
    .bist_fail         (collar_fail_large[16])
  );

endmodule
