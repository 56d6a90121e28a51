--- a/rtl/grant_arbiter.sv
+++ b/rtl/grant_arbiter.sv
@@ -18,6 +18,8 @@
   input  logic [WINDOW_DEPTH-1:0][15:0]       attached,
   input  logic                                block_valid,
   input  logic [4:0]                          block_entry,
+  input  logic                                snoop_hit,
+  input  logic [4:0]                          snoop_entry,
 
   // CREDITS
   input  logic [1:0]                          crd_req_rtn_q,
@@ -57,6 +59,13 @@
   logic [ENGINES-1:0][9:0]              wait_count;
   logic [ENGINES-1:0]                   starving;
   logic [ENGINES-1:0]                   starve_req;
+  logic                                 snoop_armed;
+  logic [4:0]                           armed_entry;
+  logic [ENGINES-1:0]                   armed_hit;
+  logic [ENGINES-1:0]                   snoop_read;
+  logic [ENGINES-1:0]                   snoop_first;
+  logic                                 snoop_below;
+  logic [ENGINES-1:0]                   snoop_req;
   logic [ENGINES-1:0]                   req;
 
   logic [ENGINES-1:0][ENGINES-1:0]      older;          // row engine ahead of column engine
@@ -118,9 +127,44 @@
   end
 
   assign starve_req = elig & starving;
-  assign req = override(starve_req, elig);
+  assign req = override(starve_req, override(snoop_req, elig));
   assign starve_event = |starve_req;
 
+  // SNOOP PRIORITY
+  // An index of 0 also stands for no hit, so a head is taken for entry 0 only with its vector bit.
+  always_comb begin
+    for (int e = 0; e < ENGINES; e++) begin
+      armed_hit[e] = (cand_idx[e] == armed_entry) & ((|armed_entry) | cand_vec[e][0]);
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
+  // eligible exactly when a request credit is free. Taking req_ok keeps elig off the select.
+  assign snoop_req = snoop_first & {ENGINES{snoop_armed & req_ok}};
+
+  // The first cycle with a grant uses the priority up, whoever wins. A new hit at that edge
+  // arms it again.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      snoop_armed <= 1'b0;
+      armed_entry <= '0;
+    end else if (snoop_hit) begin
+      snoop_armed <= 1'b1;
+      armed_entry <= snoop_entry;
+    end else if (|elig) begin
+      snoop_armed <= 1'b0;
+    end
+  end
+
   // AGE ORDER
   always_comb begin
     for (int w = 0; w < ENGINES; w++) begin
@@ -231,6 +275,7 @@
   grant_eligible: assert property (@(posedge clk) disable iff (rst !== 1'b0) (grant & ~elig) == '0);
   req_pool_positive: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(req_take && req_pool == 7'd0));
   data_pool_positive: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_take && data_spendable == 7'd0));
+  snoop_read_no_merge: assert property (@(posedge clk) disable iff (rst !== 1'b0) snoop_armed |-> (snoop_read & merge_ok) == '0);
 
   for (genvar e = 0; e < ENGINES; e++) begin : g_check
     cand_onehot: assert property (@(posedge clk) disable iff (rst !== 1'b0) cand_valid[e] |-> $onehot0(cand_vec[e]));
--- a/rtl/langur_d2h.sv
+++ b/rtl/langur_d2h.sv
@@ -145,6 +145,8 @@
   logic [WINDOW_DEPTH-1:0][15:0]        attached;
   logic                                 block_valid;
   logic [4:0]                           block_entry;
+  logic                                 snoop_hit_event;
+  logic [4:0]                           snoop_entry;
   logic [1:0]                           crd_req_rtn_q;
   logic [1:0]                           crd_data_rtn_q;
   logic                                 snp_credit_unused;
@@ -175,6 +177,8 @@
     .attached          (attached),
     .block_valid       (block_valid),
     .block_entry       (block_entry),
+    .snoop_hit         (snoop_hit_event),
+    .snoop_entry       (snoop_entry),
     .crd_req_rtn_q     (crd_req_rtn_q),
     .crd_data_rtn_q    (crd_data_rtn_q),
     .snp_credit_unused (snp_credit_unused),
@@ -253,7 +257,6 @@
   logic [15:0]                          rsp_q_id;
   logic [1:0]                           rsp_q_status;
   logic                                 drop_event;
-  logic                                 snoop_hit_event;
 
   merge_window #(
     .WINDOW_DEPTH (WINDOW_DEPTH)
@@ -285,6 +288,7 @@
     .freeing         (freeing),
     .alloc_entry_q   (alloc_entry_q),
     .alloc_any_q     (alloc_any_q),
+    .snoop_entry     (snoop_entry),
     .eng_cpl_valid   (eng_cpl_valid),
     .eng_cpl_tag     (eng_cpl_tag),
     .eng_cpl_status  (eng_cpl_status),
--- a/rtl/merge_window.sv
+++ b/rtl/merge_window.sv
@@ -37,6 +37,7 @@
   output logic [WINDOW_DEPTH-1:0]              freeing,
   output logic [4:0]                           alloc_entry_q,
   output logic                                 alloc_any_q,
+  output logic [4:0]                           snoop_entry,
 
   // COMPLETIONS
   output logic [15:0]                          eng_cpl_valid,
@@ -114,6 +115,17 @@
   assign rec_snooped = snp_q_valid & rec_valid & (rec_addr == snp_q_addr);
   assign snoop_hit_event = (|snoop_match) | rec_snooped;
 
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
   // RESPONSE CHECK
   // Bits 13:5 of a tracked id are not looked at, and an index past the last entry matches none.
   assign rsp_tracked = ~rsp_q_id[14];
