--- a/rtl/grant_arbiter.sv
+++ b/rtl/grant_arbiter.sv
@@ -20,6 +20,12 @@
   input  logic                                block_valid,
   input  logic [4:0]                          block_entry,
 
+  // SNOOP
+  input  logic                                snoop_hit,
+  input  logic [WINDOW_DEPTH-1:0]             snoop_match,
+  input  logic                                rec_snooped,
+  input  logic [4:0]                          rec_entry,
+
   // CREDITS
   input  logic [1:0]                          crd_req_rtn_q,
   input  logic [1:0]                          crd_data_rtn_q,
@@ -58,6 +64,8 @@
   logic [ENGINES-1:0][9:0]              wait_count;
   logic [ENGINES-1:0]                   starving;
   logic [ENGINES-1:0]                   starve_req;
+  logic [ENGINES-1:0]                   req_lower;
+  logic [ENGINES-1:0]                   cand_first;
   logic [ENGINES-1:0]                   req;
 
   logic [ENGINES-1:0][ENGINES-1:0]      older;          // row engine ahead of column engine
@@ -119,9 +127,36 @@
   end
 
   assign starve_req = elig & starving;
-  assign req = override(starve_req, elig);
+  assign req_lower = override(starve_req, elig);
   assign starve_event = |starve_req;
 
+  // SNOOP PRIORITY
+  // Kept as a module of its own, so that the revision can be carried into the routed base.
+  always_comb begin
+    for (int e = 0; e < ENGINES; e++) begin
+      cand_first[e] = cand_vec[e][0];
+    end
+  end
+
+  snoop_priority #(
+    .WINDOW_DEPTH (WINDOW_DEPTH)
+  ) u_snoop_priority (
+    .clk         (clk),
+    .rst         (rst),
+    .snoop_hit   (snoop_hit),
+    .snoop_match (snoop_match),
+    .rec_snooped (rec_snooped),
+    .rec_entry   (rec_entry),
+    .cand_valid  (cand_valid),
+    .cand_class  (cand_class),
+    .cand_idx    (cand_idx),
+    .cand_first  (cand_first),
+    .req_pool    (req_pool),
+    .req_lower   (req_lower),
+    .starve_any  (starve_event),
+    .req         (req)
+  );
+
   // AGE ORDER
   always_comb begin
     for (int w = 0; w < ENGINES; w++) begin
@@ -247,6 +282,7 @@
   grant_eligible: assert property (@(posedge clk) disable iff (checks_off) (grant & ~elig) == '0);
   req_pool_positive: assert property (@(posedge clk) disable iff (checks_off) !(req_take && req_pool == 7'd0));
   data_pool_positive: assert property (@(posedge clk) disable iff (checks_off) !(write_take && data_spendable == 7'd0));
+  snoop_read_no_merge: assert property (@(posedge clk) disable iff (checks_off) u_snoop_priority.snoop_armed |-> (u_snoop_priority.snoop_read & merge_ok) == '0);
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_check
     cand_onehot: assert property (@(posedge clk) disable iff (checks_off) cand_valid[e] |-> $onehot0(cand_vec[e]));
--- a/rtl/langur_d2h.sv
+++ b/rtl/langur_d2h.sv
@@ -159,6 +159,9 @@
   logic [1:0]                           grant_class_q;
   logic [ENGINES-1:0]                   rec_hit_q;
   logic                                 starve_event;
+  logic                                 snoop_hit_event;
+  logic [WINDOW_DEPTH-1:0]              snoop_match;
+  logic                                 rec_snooped;
 
   grant_arbiter #(
     .WINDOW_DEPTH (WINDOW_DEPTH)
@@ -176,6 +179,10 @@
     .attached          (attached),
     .block_valid       (block_valid),
     .block_entry       (block_entry),
+    .snoop_hit         (snoop_hit_event),
+    .snoop_match       (snoop_match),
+    .rec_snooped       (rec_snooped),
+    .rec_entry         (rec_entry),
     .crd_req_rtn_q     (crd_req_rtn_q),
     .crd_data_rtn_q    (crd_data_rtn_q),
     .snp_credit_unused (snp_credit_unused),
@@ -254,7 +261,6 @@
   logic [15:0]                          rsp_q_id;
   logic [1:0]                           rsp_q_status;
   logic                                 drop_event;
-  logic                                 snoop_hit_event;
 
   merge_window #(
     .WINDOW_DEPTH (WINDOW_DEPTH)
@@ -290,7 +296,9 @@
     .eng_cpl_tag     (eng_cpl_tag),
     .eng_cpl_status  (eng_cpl_status),
     .drop_event      (drop_event),
-    .snoop_hit_event (snoop_hit_event)
+    .snoop_hit_event (snoop_hit_event),
+    .snoop_match     (snoop_match),
+    .rec_snooped     (rec_snooped)
   );
 
   // CACHE PORT
--- a/rtl/merge_window.sv
+++ b/rtl/merge_window.sv
@@ -45,7 +45,9 @@
 
   // STATUS EVENTS
   output logic                                 drop_event,
-  output logic                                 snoop_hit_event
+  output logic                                 snoop_hit_event,
+  output logic [WINDOW_DEPTH-1:0]              snoop_match,
+  output logic                                 rec_snooped
 );
 
   localparam int ENGINES = 16;
@@ -57,8 +59,6 @@
   logic [WINDOW_DEPTH-1:0]         load;
   logic [WINDOW_DEPTH-1:0]         attach;
   logic [WINDOW_DEPTH-1:0]         block;
-  logic [WINDOW_DEPTH-1:0]         snoop_match;
-  logic                            rec_snooped;
   logic [15:0]                     issue_onehot;
 
   logic                            rsp_tracked;
--- a/rtl/snoop_priority.sv
+++ b/rtl/snoop_priority.sv
@@ -0,0 +1,92 @@
+// Snoop-priority level of the override stage, between starvation and age order.
+module snoop_priority #(
+  parameter int WINDOW_DEPTH = 19
+) (
+  input  logic                                clk,
+  input  logic                                rst,
+
+  // SNOOP
+  input  logic                                snoop_hit,
+  input  logic [WINDOW_DEPTH-1:0]             snoop_match,
+  input  logic                                rec_snooped,
+  input  logic [4:0]                          rec_entry,
+
+  // HEADS
+  input  logic [15:0]                         cand_valid,
+  input  logic [15:0][1:0]                    cand_class,
+  input  logic [15:0][4:0]                    cand_idx,
+  input  logic [15:0]                         cand_first,     // bit 0 of each candidate vector
+  input  logic [6:0]                          req_pool,
+
+  // OVERRIDE
+  input  logic [15:0]                         req_lower,      // after the starvation level
+  input  logic                                starve_any,
+  output logic [15:0]                         req
+);
+
+  localparam int ENGINES = 16;
+
+  logic [4:0]                           snoop_entry;
+  logic                                 snoop_armed;
+  logic [4:0]                           armed_entry;
+  logic [ENGINES-1:0]                   armed_hit;
+  logic [ENGINES-1:0]                   snoop_read;
+  logic [ENGINES-1:0]                   snoop_first;
+  logic                                 snoop_below;
+  logic [ENGINES-1:0]                   snoop_req;
+  logic                                 snoop_wins;
+
+  // ENTRY OF THE HIT
+  // A line is in one entry at most and the record's entry is not valid yet, so at most one
+  // term is set and the index is their OR.
+  always_comb begin
+    snoop_entry = rec_snooped ? rec_entry : '0;
+    for (int k = 0; k < WINDOW_DEPTH; k++) begin
+      if (snoop_match[k]) begin
+        snoop_entry = snoop_entry | 5'(k);
+      end
+    end
+  end
+
+  // PRIORITY STATE
+  // The first cycle with a grant uses the priority up, whoever wins. A new hit at that edge
+  // arms it again.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      snoop_armed <= 1'b0;
+      armed_entry <= '0;
+    end else if (snoop_hit) begin
+      snoop_armed <= 1'b1;
+      armed_entry <= snoop_entry;
+    end else if (|req_lower) begin
+      snoop_armed <= 1'b0;
+    end
+  end
+
+  // HEADS THAT READ THE LINE
+  // An index of 0 also stands for no hit, so a head is taken for entry 0 only with its vector bit.
+  always_comb begin
+    for (int e = 0; e < ENGINES; e++) begin
+      armed_hit[e] = (cand_idx[e] == armed_entry) & ((|armed_entry) | cand_first[e]);
+      snoop_read[e] = cand_valid[e] & (cand_class[e] == 2'b00) & armed_hit[e];
+    end
+  end
+
+  always_comb begin
+    snoop_below = 1'b0;
+    for (int e = 0; e < ENGINES; e++) begin
+      snoop_first[e] = snoop_read[e] & ~snoop_below;
+      snoop_below = snoop_below | snoop_read[e];
+    end
+  end
+
+  // The armed entry stays blocked until it is freed, so a head that reads it cannot merge and is
+  // eligible exactly when a request credit is free. Taking the pool keeps elig off the select.
+  assign snoop_req = snoop_first & {ENGINES{snoop_armed & (|req_pool)}};
+
+  // OVERRIDE
+  // Starvation stays on top: the level replaces the request only where no engine starves.
+  assign snoop_wins = (|snoop_req) & ~starve_any;
+  assign req = snoop_wins ? snoop_req : req_lower;
+
+endmodule
