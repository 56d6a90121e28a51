// One-cycle grant loop over the sixteen engine heads.
module grant_arbiter #(
  parameter int WINDOW_DEPTH = 19
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // HEADS
  input  logic [15:0]                         cand_valid,
  input  logic [15:0][1:0]                    cand_class,
  input  logic [15:0][WINDOW_DEPTH-1:0]       cand_vec,
  input  logic [15:0][4:0]                    cand_idx,
  input  logic [15:0]                         cand_rec_hit,
  input  logic [15:0][4:0]                    held_idx,

  // WINDOW
  input  logic [WINDOW_DEPTH-1:0]             merge_open,
  input  logic [WINDOW_DEPTH-1:0][15:0]       attached,
  input  logic                                block_valid,
  input  logic [4:0]                          block_entry,

  // CREDITS
  input  logic [1:0]                          crd_req_rtn_q,
  input  logic [1:0]                          crd_data_rtn_q,
  input  logic                                snp_credit_unused,
  output logic                                snp_take,
  output logic [6:0]                          req_pool,
  output logic [6:0]                          data_pool,

  // CONFIGURATION
  input  logic [15:0][3:0]                    weight,
  input  logic [5:0]                          data_reserve,
  input  logic [9:0]                          starve_limit,

  // GRANT
  output logic [15:0]                         grant,
  output logic [15:0]                         grant_q,
  output logic                                grant_merge_q,
  output logic [1:0]                          grant_class_q,
  output logic [15:0]                         rec_hit_q,
  output logic                                starve_event
);

  localparam int ENGINES = 16;

  logic [ENGINES-1:0]                   open_hit;
  logic [ENGINES-1:0]                   block_hit;
  logic [ENGINES-1:0]                   attach_hit;
  logic [ENGINES-1:0]                   merge_ok;
  logic [ENGINES-1:0]                   is_write;
  logic [ENGINES-1:0]                   credit_ok;
  logic [ENGINES-1:0]                   elig;
  logic                                 req_ok;
  logic                                 write_ok;
  logic [6:0]                           data_spendable;

  logic [ENGINES-1:0][9:0]              wait_count;
  logic [ENGINES-1:0]                   starving;
  logic [ENGINES-1:0]                   starve_req;
  logic [ENGINES-1:0]                   req;

  logic [ENGINES-1:0][ENGINES-1:0]      older;          // row engine ahead of column engine
  logic [ENGINES-1:0]                   beaten;
  logic [ENGINES-1:0][3:0]              weight_count;
  logic [ENGINES-1:0]                   weight_used;
  logic [ENGINES-1:0]                   demote;

  logic                                 req_take;
  logic                                 write_take;
  logic [6:0]                           req_base;
  logic [6:0]                           req_base_less;
  logic [6:0]                           data_base;
  logic [6:0]                           data_base_less;
  logic                                 merge_win;
  logic [1:0]                           class_win;

  // USABLE ENTRIES
  // A line is never in two entries, so a candidate vector has at most one bit set. The entries
  // that last cycle's grant still masks are found by comparing the head's registered encoded
  // index, which keeps a decode off the path from grant_q to the grant.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      open_hit[e] = 1'b0;
      for (int k = 0; k < WINDOW_DEPTH; k++) begin
        open_hit[e] = open_hit[e] | (cand_vec[e][k] & merge_open[k] & ~attached[k][e]);
      end
      block_hit[e] = block_valid & (cand_idx[e] == block_entry);
      attach_hit[e] = grant_merge_q & grant_q[e] & (cand_idx[e] == held_idx[e]);
    end
  end

  // ELIGIBILITY
  assign req_ok = |req_pool;
  assign snp_take = |data_pool;
  assign data_spendable = data_pool - {6'b0, snp_take};
  assign write_ok = data_spendable > {1'b0, data_reserve};

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      merge_ok[e] = cand_valid[e] & (cand_class[e] == 2'b00) & open_hit[e] & ~block_hit[e] & ~attach_hit[e];
      is_write[e] = cand_class[e] == 2'b10;
      credit_ok[e] = req_ok & (~is_write[e] | write_ok);
      elig[e] = cand_valid[e] & (merge_ok[e] | credit_ok[e]);
    end
  end

  // OVERRIDE STAGE
  // Each level is a full request vector that replaces the levels below it when any bit is set,
  // so a further level ahead of age order is one more override().
  function automatic logic [ENGINES-1:0] override(input logic [ENGINES-1:0] upper, input logic [ENGINES-1:0] lower);
    override = (|upper) ? upper : lower;
  endfunction

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      starving[e] = wait_count[e] > starve_limit;
    end
  end

  assign starve_req = elig & starving;
  assign req = override(starve_req, elig);
  assign starve_event = |starve_req;

  // AGE ORDER
  always_comb begin
    for (int w = 0; w < ENGINES; w++) begin
      beaten[w] = 1'b0;
      for (int j = 0; j < ENGINES; j++) begin
        beaten[w] = beaten[w] | (req[j] & older[j][w]);
      end
      grant[w] = req[w] & ~beaten[w];
    end
  end

  // AGE MATRIX
  // Only the pairs i < j are stored, and the lower half is their complement, so the order stays
  // total and the winner one-hot.
  for (genvar i = 0; i < ENGINES; i++) begin : g_row
    for (genvar j = 0; j < ENGINES; j++) begin : g_col
      if (i < j) begin : g_pair
        logic ahead;
        always_ff @(posedge clk) begin
          if (rst)
            ahead <= 1'b1;
          else if (demote[i])
            ahead <= 1'b0;
          else if (demote[j])
            ahead <= 1'b1;
        end
        assign older[i][j] = ahead;
        assign older[j][i] = ~ahead;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

  // WEIGHTS
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      weight_used[e] = weight_count[e] >= weight[e];
      demote[e] = grant[e] & weight_used[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst)
        weight_count[e] <= '0;
      else if (grant[e])
        weight_count[e] <= weight_used[e] ? 4'd0 : weight_count[e] + 4'd1;
    end
  end

  // STARVATION COUNTERS
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst | grant[e] | ~cand_valid[e])
        wait_count[e] <= '0;
      else if (wait_count[e] != 10'd1023)
        wait_count[e] <= wait_count[e] + 10'd1;
    end
  end

  // CREDIT POOLS
  // The sums without this cycle's grant are formed from registers alone, and the grant only
  // picks between them and the value one lower.
  assign req_take = |(grant & ~merge_ok);
  assign write_take = |(grant & is_write);
  assign req_base = req_pool + {5'b0, crd_req_rtn_q};
  assign req_base_less = req_base - 7'd1;
  assign data_base = data_pool + {5'b0, crd_data_rtn_q} + {6'b0, snp_credit_unused} - {6'b0, snp_take};
  assign data_base_less = data_base - 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_pool <= '0;
      data_pool <= '0;
    end else begin
      req_pool <= req_take ? req_base_less : req_base;
      data_pool <= write_take ? data_base_less : data_base;
    end
  end

  // GRANT REGISTER
  assign merge_win = |(grant & merge_ok);

  always_comb begin
    class_win = 2'b00;
    for (int e = 0; e < ENGINES; e++) begin
      class_win = class_win | ({2{grant[e]}} & cand_class[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
      grant_merge_q <= 1'b0;
      grant_class_q <= 2'b00;
      rec_hit_q <= '0;
    end else begin
      grant_q <= grant;
      grant_merge_q <= merge_win;
      grant_class_q <= class_win;
      rec_hit_q <= cand_rec_hit;
    end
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

  grant_onehot: assert property (@(posedge clk) disable iff (checks_off) $onehot0(grant));
  grant_eligible: assert property (@(posedge clk) disable iff (checks_off) (grant & ~elig) == '0);
  req_pool_positive: assert property (@(posedge clk) disable iff (checks_off) !(req_take && req_pool == 7'd0));
  data_pool_positive: assert property (@(posedge clk) disable iff (checks_off) !(write_take && data_spendable == 7'd0));

  for (genvar e = 0; e < ENGINES; e++) begin : g_check
    cand_onehot: assert property (@(posedge clk) disable iff (checks_off) cand_valid[e] |-> $onehot0(cand_vec[e]));
  end
`endif

endmodule
