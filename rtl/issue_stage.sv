// Issue stage that turns the registered grant and the held head into the request, record and tag writes.
module issue_stage (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rst_early,
  input  logic                           scan_en,
  input  logic                           epoch,

  // GRANT REGISTER
  input  logic [15:0]                    grant_q,
  input  logic                           grant_merge_q,
  input  logic [1:0]                     grant_class_q,
  input  logic [15:0]                    rec_hit_q,
  input  logic [4:0]                     alloc_entry_q,
  input  logic                           alloc_any_q,

  // HELD HEADS
  input  logic [15:0][45:0]              held_addr,
  input  logic [15:0][7:0]               held_opcode,
  input  logic [15:0][9:0]               held_tag,
  input  logic [15:0]                    held_hit,
  input  logic [15:0][4:0]               held_idx,

  // ALLOCATION RECORD
  output logic                           rec_valid,
  output logic [4:0]                     rec_entry,
  output logic [45:0]                    rec_addr,

  // TAG WRITES AND BLOCKING
  output logic                           merge_valid,
  output logic [4:0]                     merge_entry,
  output logic [3:0]                     issue_engine,
  output logic [9:0]                     issue_tag,
  output logic                           block_valid,
  output logic [4:0]                     block_entry,

  // D2H REQUEST
  output logic                           d2h_load,
  output logic [45:0]                    d2h_addr,
  output logic [7:0]                     d2h_opcode,
  output logic [15:0]                    d2h_id,

  // TRACE
  output logic                           trace_valid,
  output logic [3:0]                     trace_engine,
  output logic                           trace_merge,

  // STATUS EVENTS
  output logic                           grant_event,
  output logic                           merge_event,
  output logic                           window_full_event
);

  localparam int ENGINES = 16;

  logic                                 any;
  logic [45:0]                          addr;
  logic [4:0]                           idx;
  logic [7:0]                           opcode;
  logic [ENGINES-1:0]                   fresh_line;
  logic [ENGINES-1:0]                   line_known;
  logic [ENGINES-1:0][4:0]              line_entry;
  logic                                 fresh;
  logic                                 known;
  logic                                 read_issue;
  logic [4:0]                           rec_entry_q;
  logic                                 trace_clk;

  // HELD HEAD OF THE WINNER
  // grant_q is one-hot, so each field is a flat AND-OR over the engines.
  always_comb begin
    issue_engine = 4'd0;
    addr = '0;
    opcode = '0;
    issue_tag = '0;
    idx = '0;
    for (int e = 0; e < ENGINES; e++) begin
      issue_engine = issue_engine | ({4{grant_q[e]}} & 4'(e));
      addr = addr | ({46{grant_q[e]}} & held_addr[e]);
      opcode = opcode | ({8{grant_q[e]}} & held_opcode[e]);
      issue_tag = issue_tag | ({10{grant_q[e]}} & held_tag[e]);
      idx = idx | ({5{grant_q[e]}} & held_idx[e]);
    end
  end

  // LINE STATE OF EACH HELD HEAD
  // These terms come from registers alone, so that grant_q only selects among them. The block
  // entry feeds next cycle's merge eligibility and must not wait for a choice behind the select.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fresh_line[e] = ~held_hit[e] & ~rec_hit_q[e];
      line_known[e] = held_hit[e] | rec_hit_q[e];
      line_entry[e] = held_hit[e] ? held_idx[e] : rec_entry_q;
    end
  end

  always_comb begin
    fresh = 1'b0;
    known = 1'b0;
    block_entry = '0;
    for (int e = 0; e < ENGINES; e++) begin
      fresh = fresh | (grant_q[e] & fresh_line[e]);
      known = known | (grant_q[e] & line_known[e]);
      block_entry = block_entry | ({5{grant_q[e]}} & line_entry[e]);
    end
  end

  // ISSUE DECISION
  // A read whose line is in a valid entry, or in last cycle's record, never allocates, which
  // keeps at most one entry per line.
  assign any = |grant_q;
  assign read_issue = ~grant_merge_q & (grant_class_q == 2'b00);
  assign rec_valid = read_issue & fresh & alloc_any_q;
  assign rec_entry = alloc_entry_q;
  assign rec_addr = addr;
  assign window_full_event = read_issue & fresh & ~alloc_any_q;

  assign merge_valid = grant_merge_q;
  assign merge_entry = idx;

  assign d2h_load = any & ~grant_merge_q;
  assign d2h_addr = addr;
  assign d2h_opcode = opcode;
  assign d2h_id = rec_valid ? {epoch, 1'b0, 9'd0, rec_entry} : {epoch, 1'b1, issue_engine, issue_tag};

  assign grant_event = any;
  assign merge_event = merge_valid;

  // BLOCKING
  // A blocking grant marks the entry its head matched, or else the entry of last cycle's record
  // when it matched that.
  assign block_valid = (grant_class_q != 2'b00) & known;

  always_ff @(posedge clk) begin
    if (rst)
      rec_entry_q <= '0;
    else
      rec_entry_q <= rec_entry;
  end

  // TRACE
  always_ff @(posedge clk) begin
    trace_valid <= ~rst_early & ~rst & any;
  end

  clock_gate u_trace_gate (
    .clk     (clk),
    .en      (any | rst),
    .scan_en (scan_en),
    .gclk    (trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    if (rst) begin
      trace_engine <= '0;
      trace_merge <= 1'b0;
    end else begin
      trace_engine <= issue_engine;
      trace_merge <= grant_merge_q;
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

  grant_q_onehot: assert property (@(posedge clk) disable iff (checks_off) $onehot0(grant_q));
  merge_is_read: assert property (@(posedge clk) disable iff (checks_off) !(merge_valid && grant_class_q != 2'b00));
`endif

endmodule
