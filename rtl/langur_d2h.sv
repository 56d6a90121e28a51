// Device-to-host request admission and fairness unit for sixteen engines.
module langur_d2h #(
  parameter int WINDOW_DEPTH = 19
) (
  input  logic           clk_core,
  input  logic           clk_axil,
  input  logic           rst_core_n,
  input  logic           rst_axil_n,

  // ENGINE PORTS
  input  logic [15:0]    eng_req_valid,
  output logic [15:0]    eng_req_ready,
  input  logic [1023:0]  eng_req_data,
  output logic [15:0]    eng_cpl_valid,
  output logic [159:0]   eng_cpl_tag,
  output logic [31:0]    eng_cpl_status,

  // CACHE PORT
  output logic           d2h_req_valid,
  output logic [45:0]    d2h_req_addr,
  output logic [7:0]     d2h_req_opcode,
  output logic [15:0]    d2h_req_id,
  input  logic [1:0]     d2h_crd_req_rtn,
  input  logic [1:0]     d2h_crd_data_rtn,
  output logic           d2h_crd_ready,
  input  logic           d2h_snp_data_valid,
  output logic           d2h_snp_data_ready,
  input  logic           h2d_snp_valid,
  output logic           h2d_snp_ready,
  input  logic [45:0]    h2d_snp_addr,
  input  logic           h2d_rsp_valid,
  output logic           h2d_rsp_ready,
  input  logic [15:0]    h2d_rsp_id,
  input  logic [1:0]     h2d_rsp_status,

  // AXI4-LITE
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [11:0]    axil_awaddr,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  output logic [1:0]     axil_bresp,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  input  logic [11:0]    axil_araddr,
  output logic           axil_rvalid,
  input  logic           axil_rready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,

  // GRANT TRACE
  output logic           trace_valid,
  output logic [3:0]     trace_engine,
  output logic           trace_merge,

  // SCAN
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  localparam int ENGINES = 16;

  // RESETS
  logic rst_core_early;
  logic rst_core;
  logic rst_axil;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rst_early (rst_core_early),
    .rst       (rst_core)
  );

  reset_sync u_axil_reset_sync (
    .clk       (clk_axil),
    .rst_n     (rst_axil_n),
    .rst_early (),
    .rst       (rst_axil)
  );

  // Scan chains are stitched after placement, and scan_in is only reached there.
  assign scan_out = '0;

  // ENGINE QUEUES
  logic [ENGINES-1:0][45:0]             cmp_addr;
  logic [ENGINES-1:0]                   cmp_valid;
  logic [ENGINES-1:0][WINDOW_DEPTH-1:0] cmp_match;
  logic [ENGINES-1:0]                   cand_valid;
  logic [ENGINES-1:0][1:0]              cand_class;
  logic [ENGINES-1:0][WINDOW_DEPTH-1:0] cand_vec;
  logic [ENGINES-1:0][4:0]              cand_idx;
  logic [ENGINES-1:0]                   cand_rec_hit;
  logic [ENGINES-1:0]                   grant;
  logic [ENGINES-1:0][45:0]             held_addr;
  logic [ENGINES-1:0][7:0]              held_opcode;
  logic [ENGINES-1:0][9:0]              held_tag;
  logic [ENGINES-1:0]                   held_hit;
  logic [ENGINES-1:0][4:0]              held_idx;

  logic                                 rec_valid;
  logic [4:0]                           rec_entry;
  logic [45:0]                          rec_addr;
  logic [WINDOW_DEPTH-1:0]              freeing;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    engine_queue #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_queue (
      .clk          (clk_core),
      .rst          (rst_core),
      .rst_early    (rst_core_early),
      .scan_en      (scan_en),
      .req_valid    (eng_req_valid[e]),
      .req_ready    (eng_req_ready[e]),
      .req_data     (eng_req_data[64 * e +: 64]),
      .cmp_addr     (cmp_addr[e]),
      .cmp_valid    (cmp_valid[e]),
      .cmp_match    (cmp_match[e]),
      .rec_valid    (rec_valid),
      .rec_entry    (rec_entry),
      .rec_addr     (rec_addr),
      .freeing      (freeing),
      .cand_valid   (cand_valid[e]),
      .cand_class   (cand_class[e]),
      .cand_vec     (cand_vec[e]),
      .cand_idx     (cand_idx[e]),
      .cand_rec_hit (cand_rec_hit[e]),
      .grant        (grant[e]),
      .held_addr    (held_addr[e]),
      .held_opcode  (held_opcode[e]),
      .held_tag     (held_tag[e]),
      .held_hit     (held_hit[e]),
      .held_idx     (held_idx[e])
    );
  end

  // GRANT LOOP
  logic [WINDOW_DEPTH-1:0]              merge_open;
  logic [WINDOW_DEPTH-1:0][15:0]        attached;
  logic                                 block_valid;
  logic [4:0]                           block_entry;
  logic [1:0]                           crd_req_rtn_q;
  logic [1:0]                           crd_data_rtn_q;
  logic                                 snp_credit_unused;
  logic                                 snp_take;
  logic [6:0]                           req_pool;
  logic [6:0]                           data_pool;
  logic [63:0]                          weights;
  logic [5:0]                           data_reserve;
  logic [9:0]                           starve_limit;
  logic [ENGINES-1:0]                   grant_q;
  logic                                 grant_merge_q;
  logic [1:0]                           grant_class_q;
  logic [ENGINES-1:0]                   rec_hit_q;
  logic                                 starve_event;

  grant_arbiter #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_arbiter (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .cand_valid        (cand_valid),
    .cand_class        (cand_class),
    .cand_vec          (cand_vec),
    .cand_idx          (cand_idx),
    .cand_rec_hit      (cand_rec_hit),
    .held_idx          (held_idx),
    .merge_open        (merge_open),
    .attached          (attached),
    .block_valid       (block_valid),
    .block_entry       (block_entry),
    .crd_req_rtn_q     (crd_req_rtn_q),
    .crd_data_rtn_q    (crd_data_rtn_q),
    .snp_credit_unused (snp_credit_unused),
    .snp_take          (snp_take),
    .req_pool          (req_pool),
    .data_pool         (data_pool),
    .weight            (weights),
    .data_reserve      (data_reserve),
    .starve_limit      (starve_limit),
    .grant             (grant),
    .grant_q           (grant_q),
    .grant_merge_q     (grant_merge_q),
    .grant_class_q     (grant_class_q),
    .rec_hit_q         (rec_hit_q),
    .starve_event      (starve_event)
  );

  // ISSUE STAGE
  logic                                 epoch;
  logic [4:0]                           alloc_entry_q;
  logic                                 alloc_any_q;
  logic                                 merge_valid;
  logic [4:0]                           merge_entry;
  logic [3:0]                           issue_engine;
  logic [9:0]                           issue_tag;
  logic                                 d2h_load;
  logic [45:0]                          d2h_addr;
  logic [7:0]                           d2h_opcode;
  logic [15:0]                          d2h_id;
  logic                                 grant_event;
  logic                                 merge_event;
  logic                                 window_full_event;

  issue_stage u_issue (
    .clk               (clk_core),
    .rst               (rst_core),
    .rst_early         (rst_core_early),
    .scan_en           (scan_en),
    .epoch             (epoch),
    .grant_q           (grant_q),
    .grant_merge_q     (grant_merge_q),
    .grant_class_q     (grant_class_q),
    .rec_hit_q         (rec_hit_q),
    .alloc_entry_q     (alloc_entry_q),
    .alloc_any_q       (alloc_any_q),
    .held_addr         (held_addr),
    .held_opcode       (held_opcode),
    .held_tag          (held_tag),
    .held_hit          (held_hit),
    .held_idx          (held_idx),
    .rec_valid         (rec_valid),
    .rec_entry         (rec_entry),
    .rec_addr          (rec_addr),
    .merge_valid       (merge_valid),
    .merge_entry       (merge_entry),
    .issue_engine      (issue_engine),
    .issue_tag         (issue_tag),
    .block_valid       (block_valid),
    .block_entry       (block_entry),
    .d2h_load          (d2h_load),
    .d2h_addr          (d2h_addr),
    .d2h_opcode        (d2h_opcode),
    .d2h_id            (d2h_id),
    .trace_valid       (trace_valid),
    .trace_engine      (trace_engine),
    .trace_merge       (trace_merge),
    .grant_event       (grant_event),
    .merge_event       (merge_event),
    .window_full_event (window_full_event)
  );

  // MERGE WINDOW
  logic                                 snp_q_valid;
  logic [45:0]                          snp_q_addr;
  logic                                 rsp_q_valid;
  logic [15:0]                          rsp_q_id;
  logic [1:0]                           rsp_q_status;
  logic                                 drop_event;
  logic                                 snoop_hit_event;

  merge_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk             (clk_core),
    .rst             (rst_core),
    .rst_early       (rst_core_early),
    .scan_en         (scan_en),
    .epoch           (epoch),
    .cmp_valid       (cmp_valid),
    .cmp_addr        (cmp_addr),
    .cmp_match       (cmp_match),
    .rec_valid       (rec_valid),
    .rec_entry       (rec_entry),
    .rec_addr        (rec_addr),
    .merge_valid     (merge_valid),
    .merge_entry     (merge_entry),
    .issue_engine    (issue_engine),
    .issue_tag       (issue_tag),
    .block_valid     (block_valid),
    .block_entry     (block_entry),
    .snp_q_valid     (snp_q_valid),
    .snp_q_addr      (snp_q_addr),
    .rsp_q_valid     (rsp_q_valid),
    .rsp_q_id        (rsp_q_id),
    .rsp_q_status    (rsp_q_status),
    .merge_open      (merge_open),
    .attached        (attached),
    .freeing         (freeing),
    .alloc_entry_q   (alloc_entry_q),
    .alloc_any_q     (alloc_any_q),
    .eng_cpl_valid   (eng_cpl_valid),
    .eng_cpl_tag     (eng_cpl_tag),
    .eng_cpl_status  (eng_cpl_status),
    .drop_event      (drop_event),
    .snoop_hit_event (snoop_hit_event)
  );

  // CACHE PORT
  logic [3:0]                           status_clear;
  logic [3:0]                           status_sticky;
  logic [15:0]                          drop_count;
  logic [31:0]                          merge_count;
  logic [31:0]                          grant_count;

  cache_port u_cache_port (
    .clk                (clk_core),
    .rst                (rst_core),
    .rst_early          (rst_core_early),
    .scan_en            (scan_en),
    .d2h_req_valid      (d2h_req_valid),
    .d2h_req_addr       (d2h_req_addr),
    .d2h_req_opcode     (d2h_req_opcode),
    .d2h_req_id         (d2h_req_id),
    .d2h_crd_req_rtn    (d2h_crd_req_rtn),
    .d2h_crd_data_rtn   (d2h_crd_data_rtn),
    .d2h_crd_ready      (d2h_crd_ready),
    .d2h_snp_data_valid (d2h_snp_data_valid),
    .d2h_snp_data_ready (d2h_snp_data_ready),
    .h2d_snp_valid      (h2d_snp_valid),
    .h2d_snp_ready      (h2d_snp_ready),
    .h2d_snp_addr       (h2d_snp_addr),
    .h2d_rsp_valid      (h2d_rsp_valid),
    .h2d_rsp_ready      (h2d_rsp_ready),
    .h2d_rsp_id         (h2d_rsp_id),
    .h2d_rsp_status     (h2d_rsp_status),
    .d2h_load           (d2h_load),
    .d2h_addr           (d2h_addr),
    .d2h_opcode         (d2h_opcode),
    .d2h_id             (d2h_id),
    .snp_take           (snp_take),
    .crd_req_rtn_q      (crd_req_rtn_q),
    .crd_data_rtn_q     (crd_data_rtn_q),
    .snp_credit_unused  (snp_credit_unused),
    .snp_q_valid        (snp_q_valid),
    .snp_q_addr         (snp_q_addr),
    .rsp_q_valid        (rsp_q_valid),
    .rsp_q_id           (rsp_q_id),
    .rsp_q_status       (rsp_q_status),
    .epoch              (epoch),
    .drop_event         (drop_event),
    .starve_event       (starve_event),
    .window_full_event  (window_full_event),
    .snoop_hit_event    (snoop_hit_event),
    .grant_event        (grant_event),
    .merge_event        (merge_event),
    .status_clear       (status_clear),
    .status_sticky      (status_sticky),
    .drop_count         (drop_count),
    .merge_count        (merge_count),
    .grant_count        (grant_count)
  );

  // REGISTERS
  axil_regs u_regs (
    .clk           (clk_axil),
    .rst           (rst_axil),
    .scan_en       (scan_en),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .weights       (weights),
    .data_reserve  (data_reserve),
    .starve_limit  (starve_limit),
    .status_clear  (status_clear),
    .status_sticky (status_sticky),
    .drop_count    (drop_count),
    .merge_count   (merge_count),
    .grant_count   (grant_count),
    .req_pool      (req_pool),
    .data_pool     (data_pool),
    .epoch         (epoch)
  );

endmodule
