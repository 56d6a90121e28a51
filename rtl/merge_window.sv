// Merge window of in-flight read lines, with their merged tags and the completion fan-out.
module merge_window #(
  parameter int WINDOW_DEPTH = 19
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 rst_early,
  input  logic                                 scan_en,
  input  logic                                 epoch,

  // COMPARE ARRAY
  input  logic [15:0]                          cmp_valid,
  input  logic [15:0][45:0]                    cmp_addr,
  output logic [15:0][WINDOW_DEPTH-1:0]        cmp_match,

  // ISSUE
  input  logic                                 rec_valid,
  input  logic [4:0]                           rec_entry,
  input  logic [45:0]                          rec_addr,
  input  logic                                 merge_valid,
  input  logic [4:0]                           merge_entry,
  input  logic [3:0]                           issue_engine,
  input  logic [9:0]                           issue_tag,
  input  logic                                 block_valid,
  input  logic [4:0]                           block_entry,

  // SNOOP AND RESPONSE REGISTERS
  input  logic                                 snp_q_valid,
  input  logic [45:0]                          snp_q_addr,
  input  logic                                 rsp_q_valid,
  input  logic [15:0]                          rsp_q_id,
  input  logic [1:0]                           rsp_q_status,

  // ENTRY STATE
  output logic [WINDOW_DEPTH-1:0]              merge_open,
  output logic [WINDOW_DEPTH-1:0][15:0]        attached,
  output logic [WINDOW_DEPTH-1:0]              freeing,
  output logic [4:0]                           alloc_entry_q,
  output logic                                 alloc_any_q,

  // COMPLETIONS
  output logic [15:0]                          eng_cpl_valid,
  output logic [15:0][9:0]                     eng_cpl_tag,
  output logic [15:0][1:0]                     eng_cpl_status,

  // STATUS EVENTS
  output logic                                 drop_event,
  output logic                                 snoop_hit_event
);

  localparam int ENGINES = 16;

  logic [WINDOW_DEPTH-1:0]         valid;
  logic [WINDOW_DEPTH-1:0][45:0]   addr;
  logic [WINDOW_DEPTH-1:0]         blocked;
  logic [WINDOW_DEPTH-1:0]         closing;
  logic [WINDOW_DEPTH-1:0]         load;
  logic [WINDOW_DEPTH-1:0]         attach;
  logic [WINDOW_DEPTH-1:0]         block;
  logic [WINDOW_DEPTH-1:0]         snoop_match;
  logic                            rec_snooped;
  logic [15:0]                     issue_onehot;

  logic                            rsp_tracked;
  logic [WINDOW_DEPTH-1:0]         rsp_select;
  logic                            rsp_entry_ok;
  logic                            rsp_accepted;
  logic [WINDOW_DEPTH-1:0]         close_set;

  logic                            alloc_any;
  logic [4:0]                      alloc_entry;

  logic                            q2_tracked;
  logic                            q2_untracked;
  logic [4:0]                      q2_entry;
  logic [3:0]                      q2_engine;
  logic [9:0]                      q2_tag;
  logic [1:0]                      q2_status;
  logic                            q3_tracked;
  logic                            q3_untracked;
  logic [3:0]                      q3_engine;
  logic [9:0]                      q3_tag;
  logic [1:0]                      q3_status;

  logic [3:0][45:0]                tag_rdata;
  logic [3:0]                      tag_wen;
  logic [4:0]                      tag_waddr;
  logic [3:0][45:0]                tag_wdata;
  logic [45:0]                     tag_wmask;
  logic [45:0]                     slot_word;
  logic [45:0]                     slot_mask;

  logic [15:0]                     cpl_from_tags;
  logic [15:0]                     cpl_from_id;
  logic [15:0]                     cpl_load;
  logic [15:0][9:0]                cpl_tag_next;

  // COMPARE ARRAY
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        cmp_match[e][k] = cmp_valid[e] & valid[k] & (addr[k] == cmp_addr[e]);
      end
    end
  end

  // SNOOP COMPARE
  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      snoop_match[k] = snp_q_valid & valid[k] & (addr[k] == snp_q_addr);
    end
  end

  assign rec_snooped = snp_q_valid & rec_valid & (rec_addr == snp_q_addr);
  assign snoop_hit_event = (|snoop_match) | rec_snooped;

  // RESPONSE CHECK
  // Bits 13:5 of a tracked id are not looked at, and an index past the last entry matches none.
  assign rsp_tracked = ~rsp_q_id[14];

  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      rsp_select[k] = rsp_q_valid & rsp_tracked & (rsp_q_id[4:0] == 5'(k));
    end
  end

  assign rsp_entry_ok = |(rsp_select & valid & ~closing);
  assign rsp_accepted = (rsp_q_id[15] == epoch) & (~rsp_tracked | rsp_entry_ok);
  assign close_set = rsp_select & {WINDOW_DEPTH{rsp_accepted}};
  assign drop_event = rsp_q_valid & ~rsp_accepted;

  // MERGE MASK
  // The response register masks its entry whether or not it is accepted, and a registered
  // snoop masks every entry until its blocked bits are set.
  assign merge_open = valid & ~blocked & ~closing & ~rsp_select & {WINDOW_DEPTH{~snp_q_valid}};

  // ENTRY STATE
  assign issue_onehot = 16'd1 << issue_engine;

  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      load[k] = rec_valid & (rec_entry == 5'(k));
      attach[k] = merge_valid & (merge_entry == 5'(k));
      block[k] = block_valid & (block_entry == 5'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      if (rst | freeing[k]) begin
        valid[k] <= 1'b0;
        blocked[k] <= 1'b0;
        closing[k] <= 1'b0;
        attached[k] <= '0;
      end else if (load[k]) begin
        valid[k] <= 1'b1;
        blocked[k] <= rec_snooped;
        closing[k] <= 1'b0;
        attached[k] <= issue_onehot;
      end else begin
        blocked[k] <= blocked[k] | snoop_match[k] | (block[k] & valid[k]);
        closing[k] <= closing[k] | close_set[k];
        attached[k] <= attached[k] | ({16{attach[k]}} & issue_onehot);
      end
    end
  end

  for (genvar k = 0; k < WINDOW_DEPTH; k++) begin : g_entry
    logic        addr_clk;
    logic [45:0] line;

    clock_gate u_addr_gate (
      .clk     (clk),
      .en      (load[k] | rst),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      if (rst)
        line <= '0;
      else
        line <= rec_addr;
    end

    assign addr[k] = line;
  end

  // FREE ENTRY CHOICE
  // The entry being loaded this cycle is still invalid, so it is left out by hand.
  always_comb begin
    alloc_any = 1'b0;
    alloc_entry = '0;
    for (int k = WINDOW_DEPTH - 1; k >= 0; k--) begin
      if (~valid[k] & ~load[k]) begin
        alloc_any = 1'b1;
        alloc_entry = 5'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_any_q <= 1'b0;
      alloc_entry_q <= '0;
    end else begin
      alloc_any_q <= alloc_any;
      alloc_entry_q <= alloc_entry;
    end
  end

  // RESPONSE PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      q2_tracked <= 1'b0;
      q2_untracked <= 1'b0;
      q2_entry <= '0;
      q2_engine <= '0;
      q2_tag <= '0;
      q2_status <= '0;
      q3_tracked <= 1'b0;
      q3_untracked <= 1'b0;
      q3_engine <= '0;
      q3_tag <= '0;
      q3_status <= '0;
    end else begin
      q2_tracked <= rsp_q_valid & rsp_accepted & rsp_tracked;
      q2_untracked <= rsp_q_valid & rsp_accepted & ~rsp_tracked;
      q2_entry <= rsp_q_id[4:0];
      q2_engine <= rsp_q_id[13:10];
      q2_tag <= rsp_q_id[9:0];
      q2_status <= rsp_q_status;
      q3_tracked <= q2_tracked;
      q3_untracked <= q2_untracked;
      q3_engine <= q2_engine;
      q3_tag <= q2_tag;
      q3_status <= q2_status;
    end
  end

  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      freeing[k] = q2_tracked & (q2_entry == 5'(k));
    end
  end

  // TAG MACROS
  // Macro m holds engines 4m to 4m+3, slot j at bits 11j+10:11j. An allocation writes every
  // word in full, clearing the other engines' slots, and a merge writes one slot through the mask.
  // The slot is placed by a shift, not by a variable part-select write, because the mutation
  // flow rewrites such a write as a select with a negative start that its simulator misreads.
  assign slot_word = 46'({1'b1, issue_tag}) << (11 * issue_engine[1:0]);
  assign slot_mask = 46'(11'h7ff) << (11 * issue_engine[1:0]);

  // The merge flag is a register, so the address and mask do not wait for the allocation decision.
  assign tag_waddr = merge_valid ? merge_entry : rec_entry;
  assign tag_wmask = merge_valid ? slot_mask : '1;

  for (genvar m = 0; m < 4; m++) begin : g_tags
    logic own;

    assign own = issue_engine[3:2] == 2'(m);
    assign tag_wen[m] = rec_valid | (merge_valid & own);
    assign tag_wdata[m] = own ? slot_word : '0;

    sram_tags u_tags (
      .clk          (clk),
      .write_enable (tag_wen[m]),
      .write_addr   (tag_waddr),
      .write_data   (tag_wdata[m]),
      .write_mask   (tag_wmask),
      .read_enable  (q2_tracked),
      .read_addr    (q2_entry),
      .read_data    (tag_rdata[m])
    );
  end

  // COMPLETION REGISTERS
  // The tag read data is unknown in a cycle after no read, so every use of it is qualified
  // by q3_tracked first.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      cpl_from_tags[e] = q3_tracked & tag_rdata[e / 4][11 * (e % 4) + 10];
      cpl_from_id[e] = q3_untracked & (q3_engine == 4'(e));
      cpl_load[e] = cpl_from_tags[e] | cpl_from_id[e];
      cpl_tag_next[e] = q3_tracked ? tag_rdata[e / 4][11 * (e % 4) +: 10] : q3_tag;
    end
  end

  always_ff @(posedge clk) begin
    eng_cpl_valid <= {ENGINES{~rst_early & ~rst}} & cpl_load;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_cpl
    logic       cpl_clk;
    logic [9:0] tag;
    logic [1:0] status;

    clock_gate u_cpl_gate (
      .clk     (clk),
      .en      (cpl_load[e] | rst),
      .scan_en (scan_en),
      .gclk    (cpl_clk)
    );

    always_ff @(posedge cpl_clk) begin
      if (rst) begin
        tag <= '0;
        status <= '0;
      end else begin
        tag <= cpl_tag_next[e];
        status <= q3_status;
      end
    end

    assign eng_cpl_tag[e] = tag;
    assign eng_cpl_status[e] = status;
  end

  // CHECKS
  // Shift scrambles the state, so the checks rest from scan enable until a core reset has acted.
  // The flag clears one edge after the reset's first edge, because a reset of a single edge has
  // already fallen when that edge's check reads the scrambled state.
`ifndef SYNTHESIS
  logic scrambled = 1'b0;
  logic reset_seen = 1'b0;
  logic checks_off;

  always @(posedge clk) begin
    reset_seen <= rst === 1'b1;
    scrambled <= scan_en !== 1'b0 || (scrambled && !reset_seen);
  end

  assign checks_off = rst !== 1'b0 || scan_en !== 1'b0 || scrambled;

  function automatic logic lines_distinct();
    lines_distinct = 1'b1;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      for (int j = i + 1; j < WINDOW_DEPTH; j++) begin
        if (valid[i] && valid[j] && addr[i] == addr[j])
          lines_distinct = 1'b0;
      end
    end
  endfunction

  one_entry_per_line: assert property (@(posedge clk) disable iff (checks_off) lines_distinct());
  alloc_free_entry: assert property (@(posedge clk) disable iff (checks_off) !(rec_valid && |(load & valid)));
  merge_valid_entry: assert property (@(posedge clk) disable iff (checks_off) !(merge_valid && |(attach & ~valid)));
`endif

endmodule
