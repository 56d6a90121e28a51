module langur_d2h_model #(
  parameter int WINDOW_DEPTH = 19
) (
  input  logic          clk_core,
  input  logic          clk_axil,
  input  logic          rst_core_n,
  input  logic          rst_axil_n,

  input  logic [15:0]   eng_req_valid,
  output logic [15:0]   eng_req_ready,
  input  logic [1023:0] eng_req_data,
  output logic [15:0]   eng_cpl_valid,
  output logic [159:0]  eng_cpl_tag,
  output logic [31:0]   eng_cpl_status,

  output logic          d2h_req_valid,
  output logic [45:0]   d2h_req_addr,
  output logic [7:0]    d2h_req_opcode,
  output logic [15:0]   d2h_req_id,
  input  logic [1:0]    d2h_crd_req_rtn,
  input  logic [1:0]    d2h_crd_data_rtn,
  output logic          d2h_crd_ready,
  input  logic          d2h_snp_data_valid,
  output logic          d2h_snp_data_ready,
  input  logic          h2d_snp_valid,
  output logic          h2d_snp_ready,
  input  logic [45:0]   h2d_snp_addr,
  input  logic          h2d_rsp_valid,
  output logic          h2d_rsp_ready,
  input  logic [15:0]   h2d_rsp_id,
  input  logic [1:0]    h2d_rsp_status,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,

  output logic          trace_valid,
  output logic [3:0]    trace_engine,
  output logic          trace_merge,

  input  logic          epoch_init_valid,
  input  logic          epoch_init
);

  localparam int D = WINDOW_DEPTH;

  // RESET SYNCHRONIZERS
  logic core_sync1;
  logic core_sync2;
  logic core_rst;
  logic axil_sync1;
  logic axil_sync2;
  logic axil_rst;

  // EPOCH
  // The epoch flop's power-up value is unknown, so the model counts its own toggles in epoch and
  // learns the difference to the design in epoch_offset. Stored copies of the epoch keep the raw
  // value and are corrected at the ports, which also fixes values shown before the offset was known.
  logic epoch;
  logic epoch_offset;
  logic epoch_offset_now;

  assign epoch_offset_now = epoch_init_valid ? (epoch_init ^ epoch) : epoch_offset;

  // ENGINE QUEUES
  logic [6:0]   pending [16];
  logic [15:0]  req_ready_q;
  logic [15:0]  in_valid;
  logic [63:0]  in_word [16];
  logic [63:0]  queue_mem [16][64];
  logic [5:0]   wptr [16];
  logic [5:0]   rptr [16];
  logic [6:0]   unread [16];
  logic [15:0]  rd_valid;
  logic [5:0]   rd_addr [16];
  logic [63:0]  rd_word [16];                 // queue macro read data
  logic [15:0]  cmp_valid;
  logic [63:0]  cmp_word [16];
  logic [1:0]   slot_valid [16];
  logic [63:0]  slot_word [16][2];
  logic [D-1:0] slot_vec [16][2];
  logic [15:0]  rp;                           // older head slot

  // GRANT LOOP
  logic [15:0]  older [16];                   // older[i][j]: engine i is older than engine j
  logic [3:0]   weight_count [16];
  logic [9:0]   wait_count [16];
  logic [6:0]   req_pool;
  logic [6:0]   data_pool;
  logic [1:0]   crd_req_rtn_q;
  logic [1:0]   crd_data_rtn_q;
  logic         snp_ready_q;
  logic         snp_valid_q;
  logic         grant_q_any;
  logic [3:0]   grant_q_engine;
  logic         grant_q_merge;
  logic [1:0]   grant_q_class;
  logic [15:0]  rec_hit_q;
  logic [4:0]   rec_entry_q;
  logic [4:0]   alloc_q;
  logic         any_free_q;

  // MERGE WINDOW
  logic [D-1:0] entry_valid;
  logic [D-1:0] entry_blocked;
  logic [D-1:0] entry_closing;
  logic [45:0]  entry_addr [D];
  logic [15:0]  entry_attached [D];
  logic [45:0]  tag_mem [4][32];
  logic [45:0]  tag_rdata [4];                // tag macro read data

  // SNOOP AND RESPONSE PIPELINE
  logic         snp_q_valid;
  logic [45:0]  snp_q_addr;
  logic         rsp_q_valid;
  logic [15:0]  rsp_q_id;
  logic [1:0]   rsp_q_status;
  logic         rsp_q2_valid;
  logic         rsp_q2_tracked;
  logic [13:0]  rsp_q2_id;
  logic [1:0]   rsp_q2_status;
  logic         rsp_q3_valid;
  logic         rsp_q3_tracked;
  logic [13:0]  rsp_q3_id;
  logic [1:0]   rsp_q3_status;

  // CORE PORT REGISTERS
  logic [15:0]  cpl_valid_q;
  logic [9:0]   cpl_tag_q [16];
  logic [1:0]   cpl_status_q [16];
  logic         d2h_req_valid_q;
  logic [45:0]  d2h_req_addr_q;
  logic [7:0]   d2h_req_opcode_q;
  logic [15:0]  d2h_req_id_q;
  logic         d2h_req_id_has_epoch;
  logic         d2h_crd_ready_q;
  logic         d2h_snp_data_ready_q;
  logic         h2d_snp_ready_q;
  logic         h2d_rsp_ready_q;
  logic         trace_valid_q;
  logic [3:0]   trace_engine_q;
  logic         trace_merge_q;

  // STATUS
  logic [3:0]   sticky;                       // dropped, starvation, window full, snoop hit
  logic [3:0]   status_clear_seen = '0;       // the clear mask in the previous core cycle
  longint       clear_races       = 0;        // events in the first core cycle of a clear, for the testbench
  logic [15:0]  drop_count;
  logic [31:0]  merge_count;
  logic [31:0]  grant_count;

  // AXI4-LITE REGISTERS
  logic [31:0]  weight_lo;
  logic [31:0]  weight_hi;
  logic [5:0]   data_reserve;
  logic [9:0]   starve_limit;
  logic [3:0]   status_clear;
  logic         aw_full;
  logic [11:0]  aw_addr;
  logic         w_full;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         rvalid_q;
  logic [31:0]  rdata_q;
  logic         rdata_has_epoch;
  logic [1:0]   rresp_q;

  // POWER-UP
  // Both domains come up in reset, so the model is defined from the first edge. The epoch's
  // starting value is arbitrary.
  initial begin
    core_sync1           = 1'b0;
    core_sync2           = 1'b0;
    core_rst             = 1'b1;
    axil_sync1           = 1'b0;
    axil_sync2           = 1'b0;
    axil_rst             = 1'b1;
    epoch                = 1'b0;
    epoch_offset         = 1'b0;
    req_ready_q          = '0;
    cpl_valid_q          = '0;
    d2h_req_valid_q      = 1'b0;
    d2h_crd_ready_q      = 1'b0;
    d2h_snp_data_ready_q = 1'b0;
    h2d_snp_ready_q      = 1'b0;
    h2d_rsp_ready_q      = 1'b0;
    trace_valid_q        = 1'b0;
    bvalid_q             = 1'b0;
    rvalid_q             = 1'b0;
  end

  // PORTS
  assign eng_req_ready      = req_ready_q;
  assign eng_cpl_valid      = cpl_valid_q;
  assign d2h_req_valid      = d2h_req_valid_q;
  assign d2h_req_addr       = d2h_req_addr_q;
  assign d2h_req_opcode     = d2h_req_opcode_q;
  assign d2h_req_id         = {d2h_req_id_q[15] ^ (d2h_req_id_has_epoch & epoch_offset_now), d2h_req_id_q[14:0]};
  assign d2h_crd_ready      = d2h_crd_ready_q;
  assign d2h_snp_data_ready = d2h_snp_data_ready_q;
  assign h2d_snp_ready      = h2d_snp_ready_q;
  assign h2d_rsp_ready      = h2d_rsp_ready_q;
  assign trace_valid        = trace_valid_q;
  assign trace_engine       = trace_engine_q;
  assign trace_merge        = trace_merge_q;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      eng_cpl_tag[10*e +: 10]  = cpl_tag_q[e];
      eng_cpl_status[2*e +: 2] = cpl_status_q[e];
    end
  end

  assign axil_awready = !axil_rst && !aw_full;
  assign axil_wready  = !axil_rst && !w_full;
  assign axil_arready = !axil_rst && !rvalid_q;
  assign axil_bvalid  = bvalid_q;
  assign axil_bresp   = bresp_q;
  assign axil_rvalid  = rvalid_q;
  assign axil_rdata   = {rdata_q[31:17], rdata_q[16] ^ (rdata_has_epoch & epoch_offset_now), rdata_q[15:0]};
  assign axil_rresp   = rresp_q;

  function automatic logic [4:0] encode(input logic [D-1:0] vec);
    encode = '0;
    for (int k = D - 1; k >= 0; k--) begin
      if (vec[k]) begin
        encode = 5'(k);
      end
    end
  endfunction

  // CORE CYCLE
  always @(posedge clk_core) begin : core_cycle
    logic         rst_early;
    logic         running;
    logic         epoch_now;
    logic [3:0]   weight_field [16];
    logic [D-1:0] freeing;

    logic [3:0]   w;
    logic [63:0]  held_word;
    logic [D-1:0] held_vec;
    logic         held_hit;
    logic [4:0]   held_idx;
    logic         issue_merge;
    logic         issue_read;
    logic         issue_blocking;
    logic         issue_request;
    logic         rec_valid;
    logic [4:0]   rec_entry;
    logic [45:0]  rec_addr;
    logic         window_full_event;
    logic         block_applies;
    logic [4:0]   block_entry;

    logic [D-1:0] snp_match;
    logic         snp_rec_match;

    logic         rsp_tracked;
    logic [4:0]   rsp_entry;
    logic         rsp_accepted;
    logic         rsp_drop;

    logic [15:0]  cand_valid;
    logic [63:0]  cand_word [16];
    logic [1:0]   cand_class [16];
    logic [D-1:0] cand_vec [16];
    logic [15:0]  cand_rec_hit;
    logic [D-1:0] usable_all;
    logic [D-1:0] usable;
    logic [15:0]  merge_ok;
    logic [15:0]  elig;
    logic [15:0]  starve_req;
    logic [15:0]  request;
    logic         req_ok;
    logic         snp_take;
    logic         write_ok;
    logic [6:0]   data_after_take;
    logic         grant_any;
    logic [3:0]   gw;
    logic [15:0]  grant;
    logic         beaten;
    logic [4:0]   alloc_entry;
    logic         any_free;

    logic         accept;
    logic [6:0]   pending_next;
    logic         slot_free;
    logic         cmp_loadable;
    logic         bypass;
    logic         rd_take;
    logic         read_new;
    logic         target;
    logic [D-1:0] cmp_vec;
    logic [D-1:0] vec;
    logic [1:0]   valid_next;

    logic         entry_valid_next;
    logic         entry_blocked_next;
    logic         entry_closing_next;
    logic [15:0]  attached_next;
    logic [45:0]  tag_word;
    logic [10:0]  tag_slot;
    logic         cpl_hit;

    rst_early = !core_sync2;
    running   = !rst_early && !core_rst;
    epoch_now = epoch ^ epoch_offset_now;
    for (int e = 0; e < 16; e++) begin
      weight_field[e] = (e < 8) ? weight_lo[4*e +: 4] : weight_hi[4*(e-8) +: 4];
    end

    // Entry freed at the end of this cycle
    freeing = '0;
    if (rsp_q2_valid && rsp_q2_tracked) begin
      freeing[rsp_q2_id[4:0]] = 1'b1;
    end

    // ISSUE STAGE (grant of the previous cycle)
    w         = grant_q_engine;
    held_word = slot_word[w][!rp[w]];
    held_vec  = slot_vec[w][!rp[w]];
    held_hit  = |held_vec;
    held_idx  = encode(held_vec);

    issue_merge    = grant_q_any && grant_q_merge;
    issue_read     = grant_q_any && !grant_q_merge && (grant_q_class == 2'b00);
    issue_blocking = grant_q_any && (grant_q_class != 2'b00);
    issue_request  = grant_q_any && !grant_q_merge;

    rec_valid         = issue_read && !held_hit && !rec_hit_q[w] && any_free_q;
    rec_entry         = alloc_q;
    rec_addr          = held_word[63:18];
    window_full_event = issue_read && !held_hit && !rec_hit_q[w] && !any_free_q;
    block_applies     = issue_blocking && (held_hit || rec_hit_q[w]);
    block_entry       = held_hit ? held_idx : rec_entry_q;

    // SNOOP COMPARE
    for (int k = 0; k < D; k++) begin
      snp_match[k] = snp_q_valid && entry_valid[k] && (entry_addr[k] == snp_q_addr);
    end
    snp_rec_match = snp_q_valid && rec_valid && (rec_addr == snp_q_addr);

    // RESPONSE CHECK
    rsp_tracked  = !rsp_q_id[14];
    rsp_entry    = rsp_q_id[4:0];
    rsp_accepted = rsp_q_valid && (rsp_q_id[15] == epoch_now);
    if (rsp_tracked) begin
      rsp_accepted = rsp_accepted && (int'(rsp_entry) < D) && entry_valid[rsp_entry] && !entry_closing[rsp_entry];
    end
    rsp_drop = rsp_q_valid && !rsp_accepted;

    // CANDIDATES
    for (int e = 0; e < 16; e++) begin
      cand_valid[e]   = slot_valid[e][rp[e]];
      cand_word[e]    = slot_word[e][rp[e]];
      cand_class[e]   = cand_word[e][17:16];
      cand_vec[e]     = slot_vec[e][rp[e]];
      cand_rec_hit[e] = rec_valid && (cand_word[e][63:18] == rec_addr);
    end

    // USABLE ENTRIES
    for (int k = 0; k < D; k++) begin
      usable_all[k] = entry_valid[k] && !entry_blocked[k] && !entry_closing[k] && !snp_q_valid
                      && !(rsp_q_valid && rsp_tracked && (rsp_entry == 5'(k)))
                      && !(block_applies && (block_entry == 5'(k)));
    end

    // ELIGIBILITY
    req_ok          = (req_pool != 7'd0);
    snp_take        = (data_pool != 7'd0);
    data_after_take = data_pool - 7'(snp_take);
    write_ok        = data_after_take > 7'(data_reserve);

    for (int e = 0; e < 16; e++) begin
      for (int k = 0; k < D; k++) begin
        usable[k] = usable_all[k] && !entry_attached[k][e]
                    && !(issue_merge && (w == 4'(e)) && (held_idx == 5'(k)));
      end
      merge_ok[e] = cand_valid[e] && (cand_class[e] == 2'b00) && |(cand_vec[e] & usable);
      elig[e]     = cand_valid[e] && (merge_ok[e] || (req_ok && ((cand_class[e] != 2'b10) || write_ok)));
      starve_req[e] = elig[e] && (wait_count[e] > starve_limit);
    end

    // OVERRIDE STAGE
    request = (|starve_req) ? starve_req : elig;

    // AGE ORDER
    grant_any = |request;
    gw        = '0;
    for (int i = 0; i < 16; i++) begin
      beaten = 1'b0;
      for (int j = 0; j < 16; j++) begin
        if (request[j] && older[j][i]) begin
          beaten = 1'b1;
        end
      end
      if (request[i] && !beaten) begin
        gw = 4'(i);
      end
    end
    grant = grant_any ? (16'd1 << gw) : 16'd0;

    // FREE ENTRY FOR THE NEXT ALLOCATION
    alloc_entry = '0;
    any_free    = 1'b0;
    for (int k = D - 1; k >= 0; k--) begin
      if (!entry_valid[k] && !(rec_valid && (rec_entry == 5'(k)))) begin
        alloc_entry = 5'(k);
        any_free    = 1'b1;
      end
    end

    // ENGINE QUEUE UPDATE
    for (int e = 0; e < 16; e++) begin
      accept       = eng_req_valid[e] && req_ready_q[e];
      pending_next = pending[e] + 7'(accept) - 7'(grant[e]);
      slot_free    = !slot_valid[e][0] || !slot_valid[e][1];
      cmp_loadable = !cmp_valid[e] || slot_free;
      bypass       = in_valid[e] && (unread[e] == 7'd0) && !rd_valid[e] && cmp_loadable;
      rd_take      = rd_valid[e] && cmp_loadable;

      pending[e]     <= pending_next;
      req_ready_q[e] <= !rst_early && (core_rst || (pending_next < 7'd64));

      in_valid[e] <= accept;
      if (accept) begin
        in_word[e] <= eng_req_data[64*e +: 64];
      end

      if (in_valid[e] && !bypass) begin
        queue_mem[e][wptr[e]] <= in_word[e];
        wptr[e]               <= wptr[e] + 6'd1;
      end

      read_new = 1'b0;
      if (rd_valid[e] && !rd_take) begin
        rd_word[e] <= queue_mem[e][rd_addr[e]];
      end else if (unread[e] != 7'd0) begin
        rd_word[e] <= queue_mem[e][rptr[e]];
        rd_addr[e] <= rptr[e];
        rptr[e]    <= rptr[e] + 6'd1;
        read_new    = 1'b1;
      end
      rd_valid[e] <= (rd_valid[e] && !rd_take) || read_new;
      unread[e]   <= unread[e] - 7'(read_new) + 7'(in_valid[e] && !bypass);

      for (int k = 0; k < D; k++) begin
        cmp_vec[k] = entry_valid[k] && (entry_addr[k] == cmp_word[e][63:18]);
      end
      if (rec_valid && (rec_addr == cmp_word[e][63:18])) begin
        cmp_vec[rec_entry] = 1'b1;
      end

      cmp_valid[e] <= (cmp_valid[e] && !slot_free) || rd_take || bypass;
      if (rd_take) begin
        cmp_word[e] <= rd_word[e];
      end else if (bypass) begin
        cmp_word[e] <= in_word[e];
      end

      // Head slots
      valid_next = slot_valid[e];
      for (int s = 0; s < 2; s++) begin
        if (slot_valid[e][s] && !(grant[e] && (rp[e] == 1'(s)))) begin
          vec = slot_vec[e][s];
          if (rec_valid && (rec_addr == slot_word[e][s][63:18])) begin
            vec[rec_entry] = 1'b1;
          end
          slot_vec[e][s] <= vec & ~freeing;
        end
      end
      if (grant[e]) begin
        valid_next[rp[e]] = 1'b0;
      end
      if (cmp_valid[e] && slot_free) begin
        target                = slot_valid[e][rp[e]] ? !rp[e] : rp[e];
        valid_next[target]    = 1'b1;
        slot_word[e][target] <= cmp_word[e];
        slot_vec[e][target]  <= cmp_vec & ~freeing;
      end
      slot_valid[e] <= valid_next;
      rp[e]         <= rp[e] ^ grant[e];

      // Starvation wait
      if (grant[e]) begin
        wait_count[e] <= '0;
      end else if (cand_valid[e]) begin
        wait_count[e] <= (wait_count[e] == 10'd1023) ? 10'd1023 : wait_count[e] + 10'd1;
      end else begin
        wait_count[e] <= '0;
      end
    end

    // AGE AND WEIGHT UPDATE
    if (grant_any) begin
      if (weight_count[gw] >= weight_field[gw]) begin
        weight_count[gw] <= '0;
        for (int j = 0; j < 16; j++) begin
          if (j != int'(gw)) begin
            older[gw][j] <= 1'b0;
            older[j][gw] <= 1'b1;
          end
        end
      end else begin
        weight_count[gw] <= weight_count[gw] + 4'd1;
      end
    end

    // CREDIT POOLS
    req_pool  <= req_pool + 7'(crd_req_rtn_q) - 7'(grant_any && !merge_ok[gw]);
    data_pool <= data_pool + 7'(crd_data_rtn_q) + 7'(snp_ready_q && !snp_valid_q) - 7'(snp_take)
                 - 7'(grant_any && (cand_class[gw] == 2'b10));
    d2h_snp_data_ready_q <= running && snp_take;
    snp_ready_q          <= d2h_snp_data_ready_q;
    snp_valid_q          <= d2h_snp_data_valid;
    d2h_crd_ready_q      <= !rst_early;
    crd_req_rtn_q        <= d2h_crd_ready_q ? d2h_crd_req_rtn : 2'd0;
    crd_data_rtn_q       <= d2h_crd_ready_q ? d2h_crd_data_rtn : 2'd0;

    // GRANT REGISTER
    grant_q_any <= grant_any;
    if (grant_any) begin
      grant_q_engine <= gw;
      grant_q_merge  <= merge_ok[gw];
      grant_q_class  <= cand_class[gw];
    end
    rec_hit_q   <= cand_rec_hit;
    rec_entry_q <= rec_entry;
    alloc_q     <= alloc_entry;
    any_free_q  <= any_free;

    // WINDOW ENTRIES
    for (int k = 0; k < D; k++) begin
      entry_valid_next   = entry_valid[k];
      entry_blocked_next = entry_blocked[k];
      entry_closing_next = entry_closing[k];
      attached_next      = entry_attached[k];
      if (snp_match[k] || (block_applies && (block_entry == 5'(k)) && entry_valid[k])) begin
        entry_blocked_next = 1'b1;
      end
      if (rsp_accepted && rsp_tracked && (rsp_entry == 5'(k))) begin
        entry_closing_next = 1'b1;
      end
      if (issue_merge && (held_idx == 5'(k))) begin
        attached_next[w] = 1'b1;
      end
      if (freeing[k]) begin
        entry_valid_next   = 1'b0;
        entry_blocked_next = 1'b0;
        entry_closing_next = 1'b0;
        attached_next      = '0;
      end
      if (rec_valid && (rec_entry == 5'(k))) begin
        entry_valid_next   = 1'b1;
        entry_blocked_next = snp_rec_match;
        entry_closing_next = 1'b0;
        attached_next      = 16'd1 << w;
        entry_addr[k]     <= rec_addr;
      end
      entry_valid[k]    <= entry_valid_next;
      entry_blocked[k]  <= entry_blocked_next;
      entry_closing[k]  <= entry_closing_next;
      entry_attached[k] <= attached_next;
    end

    // TAG MACROS
    tag_slot = {1'b1, held_word[9:0]};
    if (issue_merge) begin
      tag_word                 = tag_mem[w[3:2]][held_idx];
      tag_word[11*w[1:0] +: 11] = tag_slot;
      tag_mem[w[3:2]][held_idx] <= tag_word;
    end
    if (rec_valid) begin
      for (int m = 0; m < 4; m++) begin
        tag_word = '0;
        if (m == int'(w[3:2])) begin
          tag_word[11*w[1:0] +: 11] = tag_slot;
        end
        tag_mem[m][rec_entry] <= tag_word;
      end
    end
    if (rsp_q2_valid && rsp_q2_tracked) begin
      for (int m = 0; m < 4; m++) begin
        tag_rdata[m] <= tag_mem[m][rsp_q2_id[4:0]];
      end
    end

    // SNOOP REGISTER
    h2d_snp_ready_q <= !rst_early;
    snp_q_valid     <= h2d_snp_valid && h2d_snp_ready_q;
    if (h2d_snp_valid && h2d_snp_ready_q) begin
      snp_q_addr <= h2d_snp_addr;
    end

    // RESPONSE PIPELINE
    h2d_rsp_ready_q <= !rst_early;
    rsp_q_valid     <= h2d_rsp_valid && h2d_rsp_ready_q;
    if (h2d_rsp_valid && h2d_rsp_ready_q) begin
      rsp_q_id     <= h2d_rsp_id;
      rsp_q_status <= h2d_rsp_status;
    end
    rsp_q2_valid   <= rsp_accepted;
    rsp_q2_tracked <= rsp_tracked;
    rsp_q2_id      <= rsp_q_id[13:0];
    rsp_q2_status  <= rsp_q_status;
    rsp_q3_valid   <= rsp_q2_valid;
    rsp_q3_tracked <= rsp_q2_tracked;
    rsp_q3_id      <= rsp_q2_id;
    rsp_q3_status  <= rsp_q2_status;

    // COMPLETIONS
    for (int e = 0; e < 16; e++) begin
      tag_slot = tag_rdata[e / 4][11*(e % 4) +: 11];
      cpl_hit  = rsp_q3_valid && (rsp_q3_tracked ? tag_slot[10] : (rsp_q3_id[13:10] == 4'(e)));
      cpl_valid_q[e] <= running && cpl_hit;
      if (cpl_hit) begin
        cpl_tag_q[e]    <= rsp_q3_tracked ? tag_slot[9:0] : rsp_q3_id[9:0];
        cpl_status_q[e] <= rsp_q3_status;
      end
    end

    // D2H REQUEST REGISTER
    d2h_req_valid_q <= running && issue_request;
    if (issue_request) begin
      d2h_req_addr_q       <= held_word[63:18];
      d2h_req_opcode_q     <= held_word[17:10];
      d2h_req_id_q         <= rec_valid ? {epoch, 1'b0, 9'd0, rec_entry} : {epoch, 1'b1, w, held_word[9:0]};
      d2h_req_id_has_epoch <= 1'b1;
    end

    // TRACE REGISTER
    trace_valid_q <= running && grant_q_any;
    if (grant_q_any) begin
      trace_engine_q <= w;
      trace_merge_q  <= grant_q_merge;
    end

    // STATUS
    drop_count  <= (rsp_drop && (drop_count != 16'hffff)) ? drop_count + 16'd1 : drop_count;
    merge_count <= merge_count + 32'(issue_merge);
    grant_count <= grant_count + 32'(grant_q_any);
    // A clear acts in the first core cycle of its clk_axil cycle, so an event in either of the two keeps its bit.
    sticky      <= (sticky & ~(status_clear & ~status_clear_seen))
                   | {snp_rec_match || (|snp_match), window_full_event, |starve_req, rsp_drop};
    status_clear_seen <= status_clear;
    if ((status_clear & ~status_clear_seen & {snp_rec_match || (|snp_match), window_full_event, |starve_req, rsp_drop}) != 4'd0) begin
      clear_races <= clear_races + 1;
    end

    // EPOCH
    epoch_offset <= epoch_offset_now;
    if (core_rst && !rst_early) begin
      epoch <= !epoch;
    end

    // CORE RESET
    // Port valid and ready flops are left out, since their next values above already include the reset.
    // A reset sampled by a single edge has one cycle with rst, which still sees the state from before the
    // reset, so valids are cleared by rst too and eng_req_ready is set for the empty queue.
    if (core_rst) begin
      for (int e = 0; e < 16; e++) begin
        pending[e]      <= '0;
        wptr[e]         <= '0;
        rptr[e]         <= '0;
        unread[e]       <= '0;
        rd_addr[e]      <= '0;
        in_word[e]      <= '0;
        cmp_word[e]     <= '0;
        slot_valid[e]   <= '0;
        slot_word[e][0] <= '0;
        slot_word[e][1] <= '0;
        slot_vec[e][0]  <= '0;
        slot_vec[e][1]  <= '0;
        older[e]        <= ~((16'd2 << e) - 16'd1);
        weight_count[e] <= '0;
        wait_count[e]   <= '0;
        cpl_tag_q[e]    <= '0;
        cpl_status_q[e] <= '0;
      end
      in_valid       <= '0;
      rd_valid       <= '0;
      cmp_valid      <= '0;
      rp             <= '0;
      req_pool       <= '0;
      data_pool      <= '0;
      crd_req_rtn_q  <= '0;
      crd_data_rtn_q <= '0;
      snp_ready_q    <= 1'b0;
      snp_valid_q    <= 1'b0;
      grant_q_any    <= 1'b0;
      grant_q_engine <= '0;
      grant_q_merge  <= 1'b0;
      grant_q_class  <= '0;
      rec_hit_q      <= '0;
      rec_entry_q    <= '0;
      alloc_q        <= '0;
      any_free_q     <= 1'b0;
      entry_valid    <= '0;
      entry_blocked  <= '0;
      entry_closing  <= '0;
      for (int k = 0; k < D; k++) begin
        entry_addr[k]     <= '0;
        entry_attached[k] <= '0;
      end
      snp_q_valid          <= 1'b0;
      snp_q_addr           <= '0;
      rsp_q_valid          <= 1'b0;
      rsp_q_id             <= '0;
      rsp_q_status         <= '0;
      rsp_q2_valid         <= 1'b0;
      rsp_q2_tracked       <= 1'b0;
      rsp_q2_id            <= '0;
      rsp_q2_status        <= '0;
      rsp_q3_valid         <= 1'b0;
      rsp_q3_tracked       <= 1'b0;
      rsp_q3_id            <= '0;
      rsp_q3_status        <= '0;
      d2h_req_addr_q       <= '0;
      d2h_req_opcode_q     <= '0;
      d2h_req_id_q         <= '0;
      d2h_req_id_has_epoch <= 1'b0;
      trace_engine_q       <= '0;
      trace_merge_q        <= 1'b0;
      sticky               <= '0;
      drop_count           <= '0;
      merge_count          <= '0;
      grant_count          <= '0;
    end

    core_sync1 <= rst_core_n;
    core_sync2 <= core_sync1;
    core_rst   <= rst_early;
  end

  // AXI4-LITE CYCLE
  always @(posedge clk_axil) begin : axil_cycle
    logic        rst_early;
    logic        aw_take;
    logic        w_take;
    logic        ar_take;
    logic        write_now;
    logic        write_error;
    logic        read_error;
    logic [31:0] read_value;
    logic [31:0] byte_mask;
    logic        running;

    rst_early = !axil_sync2;
    running   = !rst_early && !axil_rst;
    aw_take   = axil_awvalid && axil_awready;
    w_take    = axil_wvalid && axil_wready;
    ar_take   = axil_arvalid && axil_arready;
    write_now = aw_full && w_full && !bvalid_q;

    // Write
    write_error = (aw_addr[1:0] != 2'b00) || (aw_addr > 12'h020);
    byte_mask   = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
    if (write_now && !write_error) begin
      case (aw_addr)
        12'h000: weight_lo    <= (weight_lo & ~byte_mask) | (w_data & byte_mask);
        12'h004: weight_hi    <= (weight_hi & ~byte_mask) | (w_data & byte_mask);
        12'h008: data_reserve <= (data_reserve & ~byte_mask[5:0]) | (w_data[5:0] & byte_mask[5:0]);
        12'h00C: starve_limit <= (starve_limit & ~byte_mask[9:0]) | (w_data[9:0] & byte_mask[9:0]);
        default: ;
      endcase
    end
    status_clear <= (write_now && (aw_addr == 12'h010) && w_strb[0]) ? w_data[3:0] : 4'd0;

    if (aw_take) begin
      aw_addr <= axil_awaddr;
    end
    if (w_take) begin
      w_data <= axil_wdata;
      w_strb <= axil_wstrb;
    end
    aw_full  <= aw_take || (aw_full && !write_now);
    w_full   <= w_take || (w_full && !write_now);
    bvalid_q <= running && (write_now || (bvalid_q && !axil_bready));
    if (write_now) begin
      bresp_q <= write_error ? 2'b11 : 2'b00;
    end

    // Read
    read_error = (axil_araddr[1:0] != 2'b00) || (axil_araddr > 12'h020);
    case (axil_araddr)
      12'h000: read_value = weight_lo;
      12'h004: read_value = weight_hi;
      12'h008: read_value = {26'd0, data_reserve};
      12'h00C: read_value = {22'd0, starve_limit};
      12'h010: read_value = {28'd0, sticky};
      12'h014: read_value = {16'd0, drop_count};
      12'h018: read_value = merge_count;
      12'h01C: read_value = grant_count;
      12'h020: read_value = {15'd0, epoch, 1'b0, data_pool, 1'b0, req_pool};
      default: read_value = '0;
    endcase
    rvalid_q <= running && (ar_take || (rvalid_q && !axil_rready));
    if (ar_take) begin
      rdata_q         <= read_value;
      rdata_has_epoch <= (axil_araddr == 12'h020);
      rresp_q         <= read_error ? 2'b11 : 2'b00;
    end

    // AXI reset
    if (axil_rst) begin
      weight_lo       <= '0;
      weight_hi       <= '0;
      data_reserve    <= 6'd2;
      starve_limit    <= 10'd255;
      status_clear    <= '0;
      aw_full         <= 1'b0;
      aw_addr         <= '0;
      w_full          <= 1'b0;
      w_data          <= '0;
      w_strb          <= '0;
      bresp_q         <= '0;
      rdata_q         <= '0;
      rdata_has_epoch <= 1'b0;
      rresp_q         <= '0;
    end

    axil_sync1 <= rst_axil_n;
    axil_sync2 <= axil_sync1;
    axil_rst   <= rst_early;
  end

endmodule
