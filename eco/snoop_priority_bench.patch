--- a/tb/langur_d2h_model.sv
+++ b/tb/langur_d2h_model.sv
@@ -113,6 +113,8 @@
   logic [4:0]   rec_entry_q;
   logic [4:0]   alloc_q;
   logic         any_free_q;
+  logic         snoop_armed;
+  logic [4:0]   armed_entry;
 
   // MERGE WINDOW
   logic [D-1:0] entry_valid;
@@ -163,6 +165,22 @@
   logic [31:0]  merge_count;
   logic [31:0]  grant_count;
 
+  // SNOOP PRIORITY EVENTS
+  // Counted for the testbench, so that each case can show that it reached its situation. They are
+  // not ports and a core reset leaves them alone.
+  logic         snoop_hit_q = 1'b0;
+  longint       priority_grants  = 0;         // grants chosen by the snoop level
+  longint       priority_moved   = 0;         // of those, grants that age order would have given another engine
+  longint       armed_idle       = 0;         // armed cycles without a grant
+  longint       record_hits      = 0;         // snoop hits on the allocation record
+  longint       entry0_unmatched = 0;         // priority grants for entry 0 beside a lower-numbered unmatched read
+  longint       no_credit_in_g   = 0;         // grant while armed with a reader but no request credit
+  longint       no_reader_in_g   = 0;         // grant while armed without a reader
+  longint       starving_in_g    = 0;         // starvation grant while armed, the reader losing
+  longint       hits_in_a_row    = 0;         // hit on another entry in the cycle after a hit
+  longint       hits_in_g        = 0;         // hit in a cycle with a grant while armed
+  longint       reset_armed      = 0;         // core reset cycles while armed
+
   // AXI4-LITE REGISTERS
   logic [31:0]  weight_lo;
   logic [31:0]  weight_hi;
@@ -245,6 +263,22 @@
     end
   endfunction
 
+  function automatic logic [3:0] oldest(input logic [15:0] request);
+    logic beaten;
+    oldest = '0;
+    for (int i = 0; i < 16; i++) begin
+      beaten = 1'b0;
+      for (int j = 0; j < 16; j++) begin
+        if (request[j] && older[j][i]) begin
+          beaten = 1'b1;
+        end
+      end
+      if (request[i] && !beaten) begin
+        oldest = 4'(i);
+      end
+    end
+  endfunction
+
   // CORE CYCLE
   always @(posedge clk_core) begin : core_cycle
     logic         rst_early;
@@ -271,6 +305,11 @@
 
     logic [D-1:0] snp_match;
     logic         snp_rec_match;
+    logic         snoop_hit;
+    logic [4:0]   snoop_entry;
+    logic [15:0]  snoop_read;
+    logic [15:0]  snoop_req;
+    logic         unmatched_below;
 
     logic         rsp_tracked;
     logic [4:0]   rsp_entry;
@@ -295,7 +334,6 @@
     logic         grant_any;
     logic [3:0]   gw;
     logic [15:0]  grant;
-    logic         beaten;
     logic [4:0]   alloc_entry;
     logic         any_free;
 
@@ -356,6 +394,8 @@
       snp_match[k] = snp_q_valid && entry_valid[k] && (entry_addr[k] == snp_q_addr);
     end
     snp_rec_match = snp_q_valid && rec_valid && (rec_addr == snp_q_addr);
+    snoop_hit     = snp_rec_match || (|snp_match);
+    snoop_entry   = snp_rec_match ? rec_entry : encode(snp_match);
 
     // RESPONSE CHECK
     rsp_tracked  = !rsp_q_id[14];
@@ -398,24 +438,33 @@
       starve_req[e] = elig[e] && (wait_count[e] > starve_limit);
     end
 
+    // SNOOP PRIORITY
+    // A head reads the armed entry when its hit is set and its encoded index names the entry. Such a
+    // head cannot merge, so a free request credit makes it eligible.
+    for (int e = 0; e < 16; e++) begin
+      snoop_read[e] = snoop_armed && cand_valid[e] && (cand_class[e] == 2'b00) && (|cand_vec[e])
+                      && (encode(cand_vec[e]) == armed_entry);
+    end
+    snoop_req = '0;
+    for (int e = 15; e >= 0; e--) begin
+      if (snoop_read[e] && req_ok) begin
+        snoop_req = 16'd1 << e;
+      end
+    end
+
     // OVERRIDE STAGE
-    request = (|starve_req) ? starve_req : elig;
+    if (|starve_req) begin
+      request = starve_req;
+    end else if (|snoop_req) begin
+      request = snoop_req;
+    end else begin
+      request = elig;
+    end
 
     // AGE ORDER
     grant_any = |request;
-    gw        = '0;
-    for (int i = 0; i < 16; i++) begin
-      beaten = 1'b0;
-      for (int j = 0; j < 16; j++) begin
-        if (request[j] && older[j][i]) begin
-          beaten = 1'b1;
-        end
-      end
-      if (request[i] && !beaten) begin
-        gw = 4'(i);
-      end
-    end
-    grant = grant_any ? (16'd1 << gw) : 16'd0;
+    gw        = oldest(request);
+    grant     = grant_any ? (16'd1 << gw) : 16'd0;
 
     // FREE ENTRY FOR THE NEXT ALLOCATION
     alloc_entry = '0;
@@ -546,6 +595,40 @@
     alloc_q     <= alloc_entry;
     any_free_q  <= any_free;
 
+    // SNOOP PRIORITY REGISTERS
+    // A hit in a cycle with a grant arms the priority again for the next grant.
+    if (snoop_hit) begin
+      snoop_armed <= 1'b1;
+      armed_entry <= snoop_entry;
+    end else if (grant_any) begin
+      snoop_armed <= 1'b0;
+    end
+
+    // SNOOP PRIORITY EVENTS
+    if (!core_rst) begin
+      unmatched_below = 1'b0;
+      for (int e = 0; e < 16; e++) begin
+        if (e < int'(gw) && cand_valid[e] && (cand_class[e] == 2'b00) && (cand_vec[e] == '0)) begin
+          unmatched_below = 1'b1;
+        end
+      end
+      if (grant_any && (|snoop_req) && !(|starve_req)) begin
+        priority_grants++;
+        if (gw != oldest(elig)) priority_moved++;
+        if ((armed_entry == 5'd0) && unmatched_below) entry0_unmatched++;
+      end
+      if (snoop_armed && !grant_any) armed_idle++;
+      if (snp_rec_match) record_hits++;
+      if (snoop_armed && grant_any && !req_ok && (|snoop_read)) no_credit_in_g++;
+      if (snoop_armed && grant_any && !(|snoop_read)) no_reader_in_g++;
+      if (snoop_armed && grant_any && (|starve_req) && (|snoop_req) && !(|(snoop_req & grant))) starving_in_g++;
+      if (snoop_hit && snoop_hit_q && snoop_armed && (snoop_entry != armed_entry)) hits_in_a_row++;
+      if (snoop_hit && snoop_armed && grant_any) hits_in_g++;
+    end else if (snoop_armed) begin
+      reset_armed++;
+    end
+    snoop_hit_q <= snoop_hit && !core_rst;
+
     // WINDOW ENTRIES
     for (int k = 0; k < D; k++) begin
       entry_valid_next   = entry_valid[k];
@@ -712,6 +795,8 @@
       rec_entry_q    <= '0;
       alloc_q        <= '0;
       any_free_q     <= 1'b0;
+      snoop_armed    <= 1'b0;
+      armed_entry    <= '0;
       entry_valid    <= '0;
       entry_blocked  <= '0;
       entry_closing  <= '0;
--- a/tb/langur_d2h_tb.sv
+++ b/tb/langur_d2h_tb.sv
@@ -1622,6 +1622,8 @@
     if (!finished) begin
       $display("%s: %0d grants, %0d D2H requests, %0d completions, %0d snoops, %0d snoop responses in %0d cycles",
                test_name, grants_total, requests_total, completions_total, snoops_total, snoop_data_total, cycle);
+      $display("%s: %0d snoop priority grants, %0d of them against age order", test_name, model.priority_grants,
+               model.priority_moved);
       finished = 1'b1;
       $display("BENCH PASS");
       $finish;
@@ -3118,6 +3120,407 @@
     pass_test();
   endtask
 
+  // SNOOP PRIORITY
+  // Each case starts from a core reset, so that age order runs from engine 0 (oldest) to engine 15 and the
+  // window allocates from entry 0. Every case checks its own grant order and that the model counted its
+  // situation, so a case that misses the rule fails.
+  task automatic open_line(int engine, logic [45:0] line, output int tag, output int entry);
+    tag = push_request(engine, line, make_opcode(READ), cycle + 1);
+    wait_issued(engine, tag);
+    if (!was_tracked[engine][tag]) begin
+      fail($sformatf("setup: the read of engine %0d did not allocate an entry", engine));
+    end
+    entry = used_entry[engine][tag];
+  endtask
+
+  function automatic void snoop_line(logic [45:0] line, longint at);
+    snoop_t snoop;
+    snoop.at   = at;
+    snoop.line = line;
+    snoop_script.push_back(snoop);
+  endfunction
+
+  function automatic void expect_grant_at(int engine, int tag, longint at, string what);
+    if (grant_cycle[engine][tag] != at) begin
+      fail($sformatf("%s: engine %0d was granted in cycle %0d, expected %0d", what, engine, grant_cycle[engine][tag], at));
+    end
+  endfunction
+
+  function automatic void expect_grant_order(int first_engine, int first_tag, int next_engine, int next_tag, string what);
+    if (grant_cycle[first_engine][first_tag] < 0 || grant_cycle[next_engine][next_tag] < 0
+        || grant_cycle[first_engine][first_tag] >= grant_cycle[next_engine][next_tag]) begin
+      fail($sformatf("%s: engine %0d (cycle %0d) must be granted ahead of engine %0d (cycle %0d)", what, first_engine,
+                     grant_cycle[first_engine][first_tag], next_engine, grant_cycle[next_engine][next_tag]));
+    end
+  endfunction
+
+  function automatic void expect_untracked(int engine, int tag, string what);
+    if (was_merged[engine][tag] || was_tracked[engine][tag]) begin
+      fail($sformatf("%s: the read of engine %0d must issue untracked", what, engine));
+    end
+  endfunction
+
+  function automatic void expect_event(string what, longint start, longint count, longint least = 1);
+    if (count - start < least) begin
+      fail($sformatf("%s: the situation occurred %0d times, at least %0d needed", what, count - start, least));
+    end
+    $display("snoop priority case %s: %0d", what, count - start);
+  endfunction
+
+  task automatic finish_case(int engines [$], int tags [$]);
+    release_responses();
+    foreach (engines[i]) begin
+      wait_done(engines[i], tags[i]);
+    end
+    drain();
+  endtask
+
+  task automatic test_snoop_priority();
+    logic [45:0] line;
+    logic [45:0] other;
+    longint      at;
+    longint      moved;
+    longint      mark;
+    int          entry;
+    int          other_entry;
+    int          lead;
+    int          other_lead;
+    int          tag [ENGINES];
+    logic [45:0] high_lines [ENTRIES];
+    int          high_tags [ENTRIES];
+    int          depth;
+    int          against;
+    int          age [$];
+
+    watchdog_limit = 16000;
+    bench_start();
+
+    // hit on a valid entry, granted in s2
+    // Engine 1 takes s1, in which no merge is granted. In s2 engine 6 reads the snooped line and wins over
+    // the older engines 2 and 4, where engine 4 reads the line of entry 0.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    other = fresh_line();
+    line  = fresh_line();
+    open_line(15, other, other_lead, other_entry);
+    open_line(14, line, lead, entry);
+    if (other_entry != 0 || entry != 1) begin
+      fail("setup: the two reads did not allocate entries 0 and 1");
+    end
+    moved = model.priority_moved;
+    at    = cycle + 6;
+    snoop_line(line, at);
+    tag[1]  = push_request(1, fresh_line(), make_opcode(READ), at - 2);
+    tag[2]  = push_request(2, fresh_line(), make_opcode(READ), at - 2);
+    tag[4]  = push_request(4, other, make_opcode(READ), at - 2);
+    tag[6]  = push_request(6, line, make_opcode(READ), at - 2);
+    tag[11] = push_request(11, line, make_opcode(READ), at - 2);
+    foreach (tag[e]) if (e inside {1, 2, 4, 6, 11}) wait_issued(e, tag[e]);
+    expect_grant_at(1, tag[1], at + 1, "hit in s0, grant in s1");
+    expect_grant_at(6, tag[6], at + 2, "hit in s0, grant in s2");
+    expect_grant_order(2, tag[2], 11, tag[11], "one priority grant per hit");
+    expect_untracked(6, tag[6], "reader of a snooped line");
+    if (!was_merged[4][tag[4]]) begin
+      fail("the read of the unsnooped entry 0 did not merge");
+    end
+    expect_event("valid entry, s2", moved, model.priority_moved);
+    finish_case('{15, 14, 1, 2, 4, 6, 11}, '{other_lead, lead, tag[1], tag[2], tag[4], tag[6], tag[11]});
+
+    // hit on a valid entry, granted after cycles without a grant
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_line(15, line, lead, entry);
+    moved = model.priority_moved;
+    mark  = model.armed_idle;
+    at    = cycle + 4;
+    snoop_line(line, at);
+    tag[3]  = push_request(3, fresh_line(), make_opcode(READ), at + 5);
+    tag[8]  = push_request(8, line, make_opcode(READ), at + 5);
+    tag[12] = push_request(12, line, make_opcode(READ), at + 5);
+    foreach (tag[e]) if (e inside {3, 8, 12}) wait_issued(e, tag[e]);
+    expect_grant_at(8, tag[8], at + 8, "grant six cycles after s2");
+    expect_grant_order(3, tag[3], 12, tag[12], "one priority grant per hit");
+    expect_event("valid entry, idle cycles before g", moved, model.priority_moved);
+    expect_event("armed cycles without a grant", mark, model.armed_idle, 6);
+    finish_case('{15, 3, 8, 12}, '{lead, tag[3], tag[8], tag[12]});
+
+    // hit on the allocation record
+    // The snoop is taken in the allocating read's grant cycle. Engine 9's head has no match in s1 and takes
+    // the record's entry at the end of it. Entry 0 is taken first, so that the record names entry 1.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    open_line(15, fresh_line(), other_lead, other_entry);
+    line  = fresh_line();
+    at    = cycle + 2;
+    moved = model.priority_moved;
+    mark  = model.record_hits;
+    lead  = push_request(13, line, make_opcode(READ), at);
+    snoop_line(line, at + 3);
+    tag[0] = push_request(0, fresh_line(), make_opcode(READ), at + 1);
+    tag[4] = push_request(4, fresh_line(), make_opcode(READ), at + 1);
+    tag[9] = push_request(9, line, make_opcode(READ), at + 1);
+    wait_issued(13, lead);
+    foreach (tag[e]) if (e inside {0, 4, 9}) wait_issued(e, tag[e]);
+    expect_grant_at(13, lead, at + 3, "allocating read");
+    if (used_entry[13][lead] != 1) fail("setup: the read did not allocate entry 1");
+    expect_grant_at(0, tag[0], at + 4, "record hit, grant in s1");
+    expect_grant_at(9, tag[9], at + 5, "record hit, grant in s2");
+    expect_untracked(9, tag[9], "reader of a snooped record");
+    expect_event("record hit", mark, model.record_hits);
+    expect_event("record hit, priority grant", moved, model.priority_moved);
+    finish_case('{15, 13, 0, 4, 9}, '{other_lead, lead, tag[0], tag[4], tag[9]});
+
+    // entry 0, beside reads that match no entry
+    // The unmatched reads of engines 2 and 5 also carry index 0, and only the vector bit keeps them out.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_line(15, line, lead, entry);
+    if (entry != 0) fail("setup: the read did not allocate entry 0");
+    moved = model.priority_moved;
+    mark  = model.entry0_unmatched;
+    at    = cycle + 4;
+    snoop_line(line, at);
+    tag[2]  = push_request(2, fresh_line(), make_opcode(READ), at - 1);
+    tag[5]  = push_request(5, fresh_line(), make_opcode(READ), at - 1);
+    tag[7]  = push_request(7, fresh_line(), make_opcode(WRITE), at - 1);
+    tag[10] = push_request(10, line, make_opcode(READ), at - 1);
+    foreach (tag[e]) if (e inside {2, 5, 7, 10}) wait_issued(e, tag[e]);
+    expect_grant_at(10, tag[10], at + 2, "entry 0");
+    expect_grant_order(2, tag[2], 5, tag[5], "entry 0, age order after the priority grant");
+    expect_event("entry 0 beside unmatched reads", mark, model.entry0_unmatched);
+    expect_event("entry 0, priority grant", moved, model.priority_moved);
+    finish_case('{15, 2, 5, 7, 10}, '{lead, tag[2], tag[5], tag[7], tag[10]});
+
+    // no free request credit in g
+    // Both credits go to the allocating reads, so g is engine 9's merge into the unsnooped entry, which uses
+    // the priority up. Engine 3 then wins the next credit by age order.
+    credit_return_on_use = 1'b0;
+    restart_core(2, 64);
+    response_hold = 1'b1;
+    line  = fresh_line();
+    other = fresh_line();
+    open_line(15, line, lead, entry);
+    open_line(14, other, other_lead, other_entry);
+    mark = model.no_credit_in_g;
+    at   = cycle + 4;
+    snoop_line(line, at);
+    tag[3] = push_request(3, fresh_line(), make_opcode(READ), at - 1);
+    tag[5] = push_request(5, line, make_opcode(READ), at - 1);
+    tag[9] = push_request(9, other, make_opcode(READ), at + 1);
+    script_credits(at + 8, 1, 0);
+    script_credits(at + 14, 1, 0);
+    foreach (tag[e]) if (e inside {3, 5, 9}) wait_issued(e, tag[e]);
+    expect_grant_at(9, tag[9], at + 4, "no request credit in g");
+    if (!was_merged[9][tag[9]]) fail("no request credit in g: the read did not merge");
+    expect_grant_order(3, tag[3], 5, tag[5], "no request credit in g, next grant");
+    expect_event("no request credit in g", mark, model.no_credit_in_g);
+    finish_case('{15, 14, 3, 5, 9}, '{lead, other_lead, tag[3], tag[5], tag[9]});
+    credit_return_on_use = 1'b1;
+
+    // no head reads the line in g
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_line(15, line, lead, entry);
+    mark = model.no_reader_in_g;
+    at   = cycle + 4;
+    snoop_line(line, at);
+    tag[2]  = push_request(2, fresh_line(), make_opcode(READ), at - 1);
+    tag[4]  = push_request(4, fresh_line(), make_opcode(READ), at + 1);
+    tag[11] = push_request(11, line, make_opcode(READ), at + 1);
+    foreach (tag[e]) if (e inside {2, 4, 11}) wait_issued(e, tag[e]);
+    expect_grant_at(2, tag[2], at + 2, "no reader in g");
+    expect_grant_order(4, tag[4], 11, tag[11], "no reader in g, next grant");
+    expect_event("no reader in g", mark, model.no_reader_in_g);
+    finish_case('{15, 2, 4, 11}, '{lead, tag[2], tag[4], tag[11]});
+
+    // an eligible starving engine in g
+    // Engine 6 waits for a credit past the limit, while the reader on engine 12 and engine 3 arrive late.
+    write_register(STARVE_LIMIT, 10);
+    credit_return_on_use = 1'b0;
+    restart_core(1, 64);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_line(15, line, lead, entry);
+    mark   = model.starving_in_g;
+    at     = cycle + 14;
+    tag[6] = push_request(6, fresh_line(), make_opcode(READ), cycle + 2);
+    snoop_line(line, at);
+    tag[3]  = push_request(3, fresh_line(), make_opcode(READ), at + 1);
+    tag[12] = push_request(12, line, make_opcode(READ), at + 1);
+    script_credits(at + 4, 1, 0);
+    script_credits(at + 7, 1, 0);
+    script_credits(at + 10, 1, 0);
+    foreach (tag[e]) if (e inside {3, 6, 12}) wait_issued(e, tag[e]);
+    expect_grant_order(6, tag[6], 3, tag[3], "starving engine in g");
+    expect_grant_order(3, tag[3], 12, tag[12], "starving engine in g, next grant");
+    expect_event("starving engine in g", mark, model.starving_in_g);
+    finish_case('{15, 3, 6, 12}, '{lead, tag[3], tag[6], tag[12]});
+    credit_return_on_use = 1'b1;
+    write_register(STARVE_LIMIT, 255);
+
+    // hits in two consecutive cycles
+    // The second hit names entry 1, so engine 9 wins, and the reader of entry 0 on engine 3 stays in age order.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line  = fresh_line();
+    other = fresh_line();
+    open_line(15, line, lead, entry);
+    open_line(14, other, other_lead, other_entry);
+    moved = model.priority_moved;
+    mark  = model.hits_in_a_row;
+    at    = cycle + 4;
+    snoop_line(line, at);
+    snoop_line(other, at + 1);
+    tag[1] = push_request(1, fresh_line(), make_opcode(READ), at + 1);
+    tag[3] = push_request(3, line, make_opcode(READ), at + 1);
+    tag[9] = push_request(9, other, make_opcode(READ), at + 1);
+    foreach (tag[e]) if (e inside {1, 3, 9}) wait_issued(e, tag[e]);
+    expect_grant_at(9, tag[9], at + 4, "two hits, the second line");
+    expect_grant_order(1, tag[1], 3, tag[3], "two hits, one priority grant");
+    expect_event("hits in consecutive cycles", mark, model.hits_in_a_row);
+    expect_event("hits in consecutive cycles, priority grant", moved, model.priority_moved);
+    finish_case('{15, 14, 1, 3, 9}, '{lead, other_lead, tag[1], tag[3], tag[9]});
+
+    // a hit in g
+    // Engine 7 uses the first hit in g, whose snoop register holds the second, so engine 10 wins next.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line  = fresh_line();
+    other = fresh_line();
+    open_line(15, line, lead, entry);
+    open_line(14, other, other_lead, other_entry);
+    moved = model.priority_moved;
+    mark  = model.hits_in_g;
+    at    = cycle + 4;
+    snoop_line(line, at);
+    snoop_line(other, at + 1);
+    tag[2]  = push_request(2, fresh_line(), make_opcode(READ), at - 1);
+    tag[7]  = push_request(7, line, make_opcode(READ), at - 1);
+    tag[10] = push_request(10, other, make_opcode(READ), at);
+    foreach (tag[e]) if (e inside {2, 7, 10}) wait_issued(e, tag[e]);
+    expect_grant_at(7, tag[7], at + 2, "hit in g, first grant");
+    expect_grant_at(10, tag[10], at + 3, "hit in g, second grant");
+    expect_grant_at(2, tag[2], at + 4, "hit in g, age order");
+    expect_event("hit in g", mark, model.hits_in_g);
+    expect_event("hit in g, priority grants", moved, model.priority_moved, 2);
+    finish_case('{15, 14, 2, 7, 10}, '{lead, other_lead, tag[2], tag[7], tag[10]});
+
+    // core reset while the priority is armed
+    // After the reset the same entry holds a new line, and age order decides.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_line(15, line, lead, entry);
+    mark = model.reset_armed;
+    at   = cycle + 4;
+    snoop_line(line, at);
+    wait_until(at + 4);
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_line(15, line, lead, entry);
+    tag[2] = push_request(2, fresh_line(), make_opcode(READ), cycle + 2);
+    tag[8] = push_request(8, line, make_opcode(READ), cycle + 2);
+    foreach (tag[e]) if (e inside {2, 8}) wait_issued(e, tag[e]);
+    expect_grant_order(2, tag[2], 8, tag[8], "after a core reset");
+    expect_event("core reset while armed", mark, model.reset_armed);
+    finish_case('{15, 2, 8}, '{lead, tag[2], tag[8]});
+
+    // entries 16 and 17, whose indices share their low four bits with entries 0 and 1 and with no match
+    // Engine 15 fills entries 0 to 17. The reader of entry 1 on engine 2 must lose to the reader of entry 17,
+    // and the unmatched read of engine 1 and the reader of entry 0 to the reader of entry 16.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    for (int k = 0; k < 18; k++) begin
+      high_lines[k] = fresh_line();
+      high_tags[k]  = push_request(15, high_lines[k], make_opcode(READ), cycle + 1);
+    end
+    for (int k = 0; k < 18; k++) begin
+      wait_issued(15, high_tags[k]);
+      if (used_entry[15][high_tags[k]] != k) fail($sformatf("setup: read %0d did not allocate entry %0d", k, k));
+    end
+    moved = model.priority_moved;
+    at    = cycle + 4;
+    snoop_line(high_lines[17], at);
+    tag[2] = push_request(2, high_lines[1], make_opcode(READ), at - 1);
+    tag[4] = push_request(4, fresh_line(), make_opcode(READ), at - 1);
+    tag[9] = push_request(9, high_lines[17], make_opcode(READ), at - 1);
+    foreach (tag[e]) if (e inside {2, 4, 9}) wait_issued(e, tag[e]);
+    expect_grant_at(9, tag[9], at + 2, "entry 17");
+    at = cycle + 4;
+    snoop_line(high_lines[16], at);
+    tag[1] = push_request(1, fresh_line(), make_opcode(READ), at - 1);
+    tag[3] = push_request(3, high_lines[0], make_opcode(READ), at - 1);
+    tag[8] = push_request(8, high_lines[16], make_opcode(READ), at - 1);
+    foreach (tag[e]) if (e inside {1, 3, 8}) wait_issued(e, tag[e]);
+    expect_grant_at(8, tag[8], at + 2, "entry 16");
+    expect_event("entries 16 and 17", moved, model.priority_moved, 2);
+    release_responses();
+    for (int k = 0; k < 18; k++) begin
+      wait_done(15, high_tags[k]);
+    end
+    finish_case('{1, 2, 3, 4, 8, 9}, '{tag[1], tag[2], tag[3], tag[4], tag[8], tag[9]});
+
+    // every engine reads every entry under the priority
+    // Engine 15 fills the window, and each step snoops one entry with a reader on engine e and a fresh read
+    // on the oldest other engine. Weights are 0, so each grant makes its engine the youngest.
+    restart_core(64, 64);
+    response_hold = 1'b1;
+    depth = 0;
+    for (int k = 0; k < ENTRIES; k++) begin
+      high_lines[k] = fresh_line();
+      high_tags[k]  = push_request(15, high_lines[k], make_opcode(READ), cycle + 1);
+      wait_issued(15, high_tags[k]);
+      if (!was_tracked[15][high_tags[k]]) break;
+      if (used_entry[15][high_tags[k]] != k) fail($sformatf("setup: read %0d did not allocate entry %0d", k, k));
+      depth++;
+    end
+    if (depth < 16) fail($sformatf("setup: the window took only %0d tracked reads", depth));
+    age.delete();
+    for (int e = 0; e < ENGINES; e++) age.push_back(e);
+    moved   = model.priority_moved;
+    against = 0;
+    for (int k = 0; k < depth; k++) begin
+      for (int e = 0; e < ENGINES; e++) begin
+        int rival = (age[0] == e) ? age[1] : age[0];
+        if (age[0] != e) against++;
+        at = cycle + 4;
+        snoop_line(high_lines[k], at);
+        tag[e]     = push_request(e, high_lines[k], make_opcode(READ), at - 1);
+        tag[rival] = push_request(rival, fresh_line(), make_opcode(READ), at - 1);
+        wait_issued(rival, tag[rival]);
+        expect_grant_at(e, tag[e], at + 2, $sformatf("entry %0d read by engine %0d", k, e));
+        expect_grant_at(rival, tag[rival], at + 3, $sformatf("entry %0d read by engine %0d, next grant", k, e));
+        for (int i = age.size() - 1; i >= 0; i--) begin
+          if (age[i] == e || age[i] == rival) age.delete(i);
+        end
+        age.push_back(e);
+        age.push_back(rival);
+      end
+    end
+    expect_event("every engine and entry", moved, model.priority_moved, against);
+    drain();
+
+    // random traffic with frequent snoops over a few lines
+    moved = model.priority_moved;
+    pool_size     = 4;
+    read_percent  = 80;
+    write_percent = 10;
+    response_min  = 4;
+    response_max  = 30;
+    snoop_rate    = 20;
+    traffic_all(60);
+    wait_cycles(2000);
+    drain();
+    expect_event("random traffic, priority grants against age order", moved, model.priority_moved, 10);
+
+    check_counters();
+    pass_test();
+  endtask
+
   // START
   initial begin
     int seed = 1;
@@ -3181,6 +3584,7 @@
       "snoop":       test_snoop();
       "registers":   test_registers();
       "counterexamples": test_counterexamples();
+      "snoop_priority": test_snoop_priority();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
   end
