--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -24,6 +24,7 @@
 
   output logic [63:0] weights,
   output logic [5:0]  data_reserve,
+  output logic        merge_off,
   output logic [9:0]  starve_limit,
   output logic [3:0]  status_clear,
   input  logic [3:0]  status_sticky,
@@ -134,6 +135,7 @@
     if (rst) begin
       weights <= '0;
       data_reserve <= 6'd2;
+      merge_off <= 1'b0;
       starve_limit <= 10'd255;
     end else if (!write_error) begin
       for (int b = 0; b < 4; b++) begin
@@ -147,6 +149,9 @@
       if (write_index == DATA_RESERVE && write_strb[0]) begin
         data_reserve <= write_data[5:0];
       end
+      if (write_index == DATA_RESERVE && write_strb[1]) begin
+        merge_off <= write_data[8];
+      end
       if (write_index == STARVE_LIMIT && write_strb[0]) begin
         starve_limit[7:0] <= write_data[7:0];
       end
@@ -195,7 +200,7 @@
     case (read_index)
       WEIGHT_LO: read_value = weights[31:0];
       WEIGHT_HI: read_value = weights[63:32];
-      DATA_RESERVE: read_value = {26'd0, data_reserve};
+      DATA_RESERVE: read_value = {23'd0, merge_off, 2'd0, data_reserve};
       STARVE_LIMIT: read_value = {22'd0, starve_limit};
       STATUS: read_value = {28'd0, status_sticky};
       DROP_COUNT: read_value = {16'd0, drop_count};
--- a/rtl/langur_d2h.sv
+++ b/rtl/langur_d2h.sv
@@ -153,6 +153,7 @@
   logic [6:0]                           data_pool;
   logic [63:0]                          weights;
   logic [5:0]                           data_reserve;
+  logic                                 merge_off;
   logic [9:0]                           starve_limit;
   logic [ENGINES-1:0]                   grant_q;
   logic                                 grant_merge_q;
@@ -277,6 +278,7 @@
     .block_valid     (block_valid),
     .block_entry     (block_entry),
     .snp_q_valid     (snp_q_valid),
+    .merge_off       (merge_off),
     .snp_q_addr      (snp_q_addr),
     .rsp_q_valid     (rsp_q_valid),
     .rsp_q_id        (rsp_q_id),
@@ -372,6 +374,7 @@
     .axil_rresp    (axil_rresp),
     .weights       (weights),
     .data_reserve  (data_reserve),
+    .merge_off     (merge_off),
     .starve_limit  (starve_limit),
     .status_clear  (status_clear),
     .status_sticky (status_sticky),
--- a/rtl/merge_window.sv
+++ b/rtl/merge_window.sv
@@ -26,6 +26,7 @@
 
   // SNOOP AND RESPONSE REGISTERS
   input  logic                                 snp_q_valid,
+  input  logic                                 merge_off,
   input  logic [45:0]                          snp_q_addr,
   input  logic                                 rsp_q_valid,
   input  logic [15:0]                          rsp_q_id,
@@ -131,8 +132,9 @@
 
   // MERGE MASK
   // The response register masks its entry whether or not it is accepted, and a registered
-  // snoop masks every entry until its blocked bits are set.
-  assign merge_open = valid & ~blocked & ~closing & ~rsp_select & {WINDOW_DEPTH{~snp_q_valid}};
+  // snoop masks every entry until its blocked bits are set. MERGE_OFF masks every entry as the
+  // registered snoop does, while it is 1.
+  assign merge_open = valid & ~blocked & ~closing & ~rsp_select & {WINDOW_DEPTH{~(snp_q_valid | merge_off)}};
 
   // ENTRY STATE
   assign issue_onehot = 16'd1 << issue_engine;
