--- a/tb/langur_d2h_model.sv
+++ b/tb/langur_d2h_model.sv
@@ -163,10 +163,17 @@
   logic [31:0]  merge_count;
   logic [31:0]  grant_count;
 
+  // MERGE-OFF EVENTS
+  // Counted for the testbench, so that each case can show that it reached its situation. They are
+  // not ports and a core reset leaves them alone.
+  longint       merges_withheld = 0;          // reads granted untracked that could have merged with the bit at 0
+  longint       credit_waits    = 0;          // cycles in which such a read waits for a request credit
+
   // AXI4-LITE REGISTERS
   logic [31:0]  weight_lo;
   logic [31:0]  weight_hi;
   logic [5:0]   data_reserve;
+  logic         merge_off;                    // DATA_RESERVE bit 8
   logic [9:0]   starve_limit;
   logic [3:0]   status_clear;
   logic         aw_full;
@@ -284,7 +291,9 @@
     logic [15:0]  cand_rec_hit;
     logic [D-1:0] usable_all;
     logic [D-1:0] usable;
+    logic [D-1:0] usable_open;
     logic [15:0]  merge_ok;
+    logic [15:0]  merge_open;
     logic [15:0]  elig;
     logic [15:0]  starve_req;
     logic [15:0]  request;
@@ -376,11 +385,15 @@
     end
 
     // USABLE ENTRIES
+    // MERGE_OFF closes every entry, as a registered snoop does. usable_open leaves it out, for the
+    // events below.
     for (int k = 0; k < D; k++) begin
       usable_all[k] = entry_valid[k] && !entry_blocked[k] && !entry_closing[k] && !snp_q_valid
                       && !(rsp_q_valid && rsp_tracked && (rsp_entry == 5'(k)))
                       && !(block_applies && (block_entry == 5'(k)));
     end
+    usable_open = usable_all;
+    usable_all  = usable_all & {D{!merge_off}};
 
     // ELIGIBILITY
     req_ok          = (req_pool != 7'd0);
@@ -390,11 +403,13 @@
 
     for (int e = 0; e < 16; e++) begin
       for (int k = 0; k < D; k++) begin
-        usable[k] = usable_all[k] && !entry_attached[k][e]
+        usable[k] = usable_open[k] && !entry_attached[k][e]
                     && !(issue_merge && (w == 4'(e)) && (held_idx == 5'(k)));
       end
-      merge_ok[e] = cand_valid[e] && (cand_class[e] == 2'b00) && |(cand_vec[e] & usable);
-      elig[e]     = cand_valid[e] && (merge_ok[e] || (req_ok && ((cand_class[e] != 2'b10) || write_ok)));
+      merge_open[e] = cand_valid[e] && (cand_class[e] == 2'b00) && |(cand_vec[e] & usable);
+      usable        = usable & usable_all;
+      merge_ok[e]   = cand_valid[e] && (cand_class[e] == 2'b00) && |(cand_vec[e] & usable);
+      elig[e]       = cand_valid[e] && (merge_ok[e] || (req_ok && ((cand_class[e] != 2'b10) || write_ok)));
       starve_req[e] = elig[e] && (wait_count[e] > starve_limit);
     end
 
@@ -417,6 +432,12 @@
     end
     grant = grant_any ? (16'd1 << gw) : 16'd0;
 
+    // MERGE-OFF EVENTS
+    if (!core_rst && merge_off) begin
+      if (grant_any && merge_open[gw]) merges_withheld++;
+      if (|(merge_open & ~elig)) credit_waits++;
+    end
+
     // FREE ENTRY FOR THE NEXT ALLOCATION
     alloc_entry = '0;
     any_free    = 1'b0;
@@ -776,7 +797,10 @@
       case (aw_addr)
         12'h000: weight_lo    <= (weight_lo & ~byte_mask) | (w_data & byte_mask);
         12'h004: weight_hi    <= (weight_hi & ~byte_mask) | (w_data & byte_mask);
-        12'h008: data_reserve <= (data_reserve & ~byte_mask[5:0]) | (w_data[5:0] & byte_mask[5:0]);
+        12'h008: begin
+          data_reserve <= (data_reserve & ~byte_mask[5:0]) | (w_data[5:0] & byte_mask[5:0]);
+          if (w_strb[1]) merge_off <= w_data[8];
+        end
         12'h00C: starve_limit <= (starve_limit & ~byte_mask[9:0]) | (w_data[9:0] & byte_mask[9:0]);
         default: ;
       endcase
@@ -802,7 +826,7 @@
     case (axil_araddr)
       12'h000: read_value = weight_lo;
       12'h004: read_value = weight_hi;
-      12'h008: read_value = {26'd0, data_reserve};
+      12'h008: read_value = {23'd0, merge_off, 2'd0, data_reserve};
       12'h00C: read_value = {22'd0, starve_limit};
       12'h010: read_value = {28'd0, sticky};
       12'h014: read_value = {16'd0, drop_count};
@@ -823,6 +847,7 @@
       weight_lo       <= '0;
       weight_hi       <= '0;
       data_reserve    <= 6'd2;
+      merge_off       <= 1'b0;
       starve_limit    <= 10'd255;
       status_clear    <= '0;
       aw_full         <= 1'b0;
--- a/tb/langur_d2h_tb.sv
+++ b/tb/langur_d2h_tb.sv
@@ -427,8 +427,24 @@
   logic [31:0] shadow_weight_lo = '0;
   logic [31:0] shadow_weight_hi = '0;
   logic [5:0]  shadow_reserve   = 6'd2;
+  logic        shadow_merge_off = 1'b0;
   logic [9:0]  shadow_limit     = 10'd255;
 
+  // MERGE_OFF AT THE PORTS
+  // Each change holds from a core cycle: a write's from the cycle in which bvalid rises, an AXI reset's
+  // from the cycle after its first one in reset. The value is unknown in the two cycles in which a write
+  // cut off by the reset may have been performed.
+  typedef struct {
+    longint from;
+    bit     known;
+    bit     value;
+  } merge_off_change_t;
+
+  merge_off_change_t merge_off_changes [$];
+  bit          axil_bvalid_before = 1'b0;
+  longint      axil_perform_cycle = -1;         // cycle from which the core uses the latest write
+  longint      merge_cycles [$];                // grant cycles of recent merges
+
   // HELPERS
   function automatic void fail(string message);
     if (!finished) begin
@@ -580,6 +596,17 @@
     return (candidate < current) ? candidate : current;
   endfunction
 
+  // 1 only where the bit is known to be 1
+  function automatic bit merge_off_at(longint at);
+    bit value = 1'b0;
+    foreach (merge_off_changes[i]) begin
+      if (merge_off_changes[i].from <= at) begin
+        value = merge_off_changes[i].known && merge_off_changes[i].value;
+      end
+    end
+    return value;
+  endfunction
+
   // CORE RESET
   // Everything accepted or issued before the reset is gone.
   function automatic void discard_core_state();
@@ -700,6 +727,10 @@
       if (!axil_rst_now && axil_rst_before) begin
         axil_ready_cycle = cycle;
       end
+      if (axil_rst_now && !axil_rst_before) begin
+        merge_off_changes.push_back('{cycle, 1'b0, 1'b0});
+        merge_off_changes.push_back('{cycle + 2, 1'b1, 1'b0});
+      end
     end
   endfunction
 
@@ -746,6 +777,13 @@
     if (snooped_at(granted - 1)) begin
       fail("a merge was granted while the snoop register held a snoop");
     end
+    if (merge_off_at(granted)) begin
+      fail("a merge was granted while MERGE_OFF was 1");
+    end
+    merge_cycles.push_back(granted);
+    if (merge_cycles.size() > 64) begin
+      void'(merge_cycles.pop_front());
+    end
     entry_attached[found][engine] = 1'b1;
     entry_tag[found][engine]      = int'(request.tag);
     used_entry[engine][request.tag] = found;
@@ -1197,6 +1235,13 @@
 
   function automatic void accept_axil();
     bit settled = axil_run_on || ((axil_pin_history[3:0] == 4'hf) && rst_axil_n);
+    if (axil_bvalid === 1'b1 && !axil_bvalid_before && axil_busy && axil_op_write && axil_aw_done && axil_w_done) begin
+      axil_perform_cycle = cycle;
+      if (axil_op_address == DATA_RESERVE && axil_op_strobe[1] && axil_bresp === OKAY) begin
+        merge_off_changes.push_back('{cycle, 1'b1, axil_op_data[8]});
+      end
+    end
+    axil_bvalid_before = (axil_bvalid === 1'b1);
     if (axil_awvalid && axil_awready === 1'b1) begin
       axil_aw_done         = 1'b1;
       axil_handshake_cycle = cycle;
@@ -1373,7 +1418,10 @@
       case (address)
         WEIGHT_LO:    shadow_weight_lo = (shadow_weight_lo & ~mask) | (data & mask);
         WEIGHT_HI:    shadow_weight_hi = (shadow_weight_hi & ~mask) | (data & mask);
-        DATA_RESERVE: shadow_reserve   = (shadow_reserve & ~mask[5:0]) | (data[5:0] & mask[5:0]);
+        DATA_RESERVE: begin
+          shadow_reserve   = (shadow_reserve & ~mask[5:0]) | (data[5:0] & mask[5:0]);
+          shadow_merge_off = strobe[1] ? data[8] : shadow_merge_off;
+        end
         STARVE_LIMIT: shadow_limit     = (shadow_limit & ~mask[9:0]) | (data[9:0] & mask[9:0]);
         default: ;
       endcase
@@ -1392,7 +1440,7 @@
     case (address)
       WEIGHT_LO:    if (data !== shadow_weight_lo) fail($sformatf("WEIGHT_LO reads %0h, expected %0h", data, shadow_weight_lo));
       WEIGHT_HI:    if (data !== shadow_weight_hi) fail($sformatf("WEIGHT_HI reads %0h, expected %0h", data, shadow_weight_hi));
-      DATA_RESERVE: if (data !== {26'd0, shadow_reserve}) fail($sformatf("DATA_RESERVE reads %0h, expected %0h", data, shadow_reserve));
+      DATA_RESERVE: if (data !== {23'd0, shadow_merge_off, 2'd0, shadow_reserve}) fail($sformatf("DATA_RESERVE reads %0h, expected %0h", data, {23'd0, shadow_merge_off, 2'd0, shadow_reserve}));
       STARVE_LIMIT: if (data !== {22'd0, shadow_limit}) fail($sformatf("STARVE_LIMIT reads %0h, expected %0h", data, shadow_limit));
       default: ;
     endcase
@@ -1410,6 +1458,7 @@
     shadow_weight_lo = '0;
     shadow_weight_hi = '0;
     shadow_reserve   = 6'd2;
+    shadow_merge_off = 1'b0;
     shadow_limit     = 10'd255;
   endfunction
 
@@ -2579,10 +2628,10 @@
     write_register(WEIGHT_HI, 32'h0000_0000, 4'b1000);
     expect_register(WEIGHT_HI, 32'h00c3_3c3c);
     write_register(DATA_RESERVE, 32'hffff_ffff);
-    expect_register(DATA_RESERVE, 32'h3f);
+    expect_register(DATA_RESERVE, 32'h13f);
     write_register(DATA_RESERVE, 32'hffff_ff05, 4'b0001);
     write_register(DATA_RESERVE, 32'hffff_ffff, 4'b1110);
-    expect_register(DATA_RESERVE, 32'h05);
+    expect_register(DATA_RESERVE, 32'h105);
     write_register(STARVE_LIMIT, 32'hffff_ffff);
     expect_register(STARVE_LIMIT, 32'h3ff);
     write_register(STARVE_LIMIT, 32'h0000_0200, 4'b0010);
@@ -3118,6 +3167,515 @@
     pass_test();
   endtask
 
+  // MERGE_OFF
+  // Each case checks its own outcomes, and the bench refuses any merge granted while the bit is 1 as the
+  // ports show it. Counts of the model show that a case reached its situation.
+  function automatic logic [31:0] reserve_word(bit merge_off);
+    return {23'd0, merge_off, 2'd0, shadow_reserve};
+  endfunction
+
+  task automatic set_merge_off(bit value);
+    write_register(DATA_RESERVE, reserve_word(value));
+  endtask
+
+  // Starts a write at an even cycle, so that its first beats are driven in that cycle, and checks the
+  // cycle from which the core uses it.
+  task automatic write_from(longint launch, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
+                            int aw_wait, int w_wait, longint performed);
+    logic [31:0] unused;
+    logic [1:0]  response;
+    bit          aborted;
+    logic [31:0] mask = strobe_mask(strobe);
+    if (launch % 2 != 0 || launch <= cycle) begin
+      fail($sformatf("bench: write launched at %0d in cycle %0d", launch, cycle));
+    end
+    wait_until(launch);
+    axil_launch(1'b1, address, data, strobe, aw_wait, w_wait, 0);
+    axil_finish(unused, response, aborted);
+    if (aborted || response !== OKAY) begin
+      fail($sformatf("timed write to %0h answered %b", address, response));
+    end
+    if (axil_perform_cycle != performed) begin
+      fail($sformatf("setup: the write was used from cycle %0d, expected %0d", axil_perform_cycle, performed));
+    end
+    if (address == DATA_RESERVE) begin
+      shadow_reserve   = (shadow_reserve & ~mask[5:0]) | (data[5:0] & mask[5:0]);
+      shadow_merge_off = strobe[1] ? data[8] : shadow_merge_off;
+    end
+  endtask
+
+  function automatic longint next_even(longint after);
+    return after + 1 + (after + 1) % 2;
+  endfunction
+
+  task automatic open_entry(int engine, logic [45:0] line, output int tag);
+    tag = push_request(engine, line, make_opcode(READ), cycle + 1);
+    wait_issued(engine, tag);
+    if (!was_tracked[engine][tag]) begin
+      fail($sformatf("setup: the read of engine %0d did not allocate an entry", engine));
+    end
+  endtask
+
+  function automatic void expect_granted_at(int engine, int tag, longint at, string what);
+    if (grant_cycle[engine][tag] != at) begin
+      fail($sformatf("%s: engine %0d was granted in cycle %0d, expected %0d", what, engine, grant_cycle[engine][tag], at));
+    end
+  endfunction
+
+  function automatic void expect_merge(int engine, int tag, bit merged, string what);
+    if (was_merged[engine][tag] != merged) begin
+      fail($sformatf("%s: the read of engine %0d %s", what, engine, merged ? "did not merge" : "merged"));
+    end
+    if (!merged && was_tracked[engine][tag]) begin
+      fail($sformatf("%s: the read of engine %0d allocated an entry of a line in the window", what, engine));
+    end
+  endfunction
+
+  function automatic void expect_situation(string what, longint start, longint count, longint least = 1);
+    if (count - start < least) begin
+      fail($sformatf("%s: the situation occurred %0d times, at least %0d needed", what, count - start, least));
+    end
+    $display("merge-off case %s: %0d", what, count - start);
+  endfunction
+
+  function automatic longint first_merge_from(longint from);
+    foreach (merge_cycles[i]) begin
+      if (merge_cycles[i] >= from) begin
+        return merge_cycles[i];
+      end
+    end
+    return -1;
+  endfunction
+
+  // A read of a line in the window from a second engine, which must merge or issue untracked
+  task automatic probe_merge(bit merged, string what);
+    logic [45:0] line = fresh_line();
+    int          lead;
+    int          second;
+    bit          hold = response_hold;
+    response_hold = 1'b1;
+    open_entry(0, line, lead);
+    second = push_request(1, line, make_opcode(READ), cycle + 1);
+    wait_issued(1, second);
+    expect_merge(1, second, merged, what);
+    respond_at(0, lead, cycle + 2);
+    if (!merged) begin
+      respond_at(1, second, cycle + 3);
+    end
+    wait_done(0, lead);
+    wait_done(1, second);
+    response_hold = hold;
+  endtask
+
+  task automatic random_merge_off_access();
+    logic [31:0] data;
+    case (random_range(0, 5))
+      0, 1: write_register(DATA_RESERVE, {23'd0, !shadow_merge_off, 2'd0, 6'(random_range(0, initial_data_credits - 4))},
+                           chance(60) ? 4'hf : 4'b0010);
+      2: write_register(DATA_RESERVE, random_word(), 4'(random_word()));
+      3: read_register(DATA_RESERVE, data);
+      default: random_register_access();
+    endcase
+  endtask
+
+  task automatic test_merge_off();
+    logic [45:0] line;
+    logic [45:0] lines [3];
+    logic [31:0] data;
+    logic [1:0]  response;
+    bit          aborted;
+    int          lead;
+    int          leads [3];
+    int          first;
+    int          second;
+    int          tags [ENGINES];
+    longint      launch;
+    longint      performed;
+    longint      granted;
+    longint      fall;
+    longint      release_at;
+    longint      ready;
+    longint      mark;
+    longint      mark_waits;
+    longint      kept_req;
+    longint      kept_data;
+    longint      changes;
+
+    watchdog_limit = 60000;
+    bench_start();
+    response_hold = 1'b1;
+
+    // writes at offsets -2 to +2 from a read's grant
+    // A write of 1 used from cycle c stops merges granted in c and later. A write of 0 opens them from c.
+    for (int value = 1; value >= 0; value--) begin
+      for (int offset = -2; offset <= 2; offset++) begin
+        bit merged = value ? (offset < 0) : (offset >= 0);
+        string what = $sformatf("write of %0d, grant at %0d", value, offset);
+        set_merge_off(!value);
+        line = fresh_line();
+        open_entry(0, line, lead);
+        launch  = next_even(cycle + 3);
+        granted = launch + 4 + offset;
+        second  = push_request(1, line, make_opcode(READ), granted - 3);
+        write_from(launch, DATA_RESERVE, reserve_word(value), 4'hf, 0, 0, launch + 4);
+        wait_issued(1, second);
+        expect_granted_at(1, second, granted, what);
+        expect_merge(1, second, merged, what);
+        expect_register(MERGE_COUNT, 32'(merges_seen));
+        respond_at(0, lead, cycle + 2);
+        if (!merged) begin
+          respond_at(1, second, cycle + 3);
+        end
+        wait_done(0, lead);
+        wait_done(1, second);
+      end
+    end
+
+    // W ahead of AW
+    // W waits three AXI cycles for its AW. Engine 1 is granted in the cycle before the one that uses the
+    // write, and engine 2 in that cycle.
+    for (int value = 1; value >= 0; value--) begin
+      string what = $sformatf("W ahead of AW, write of %0d", value);
+      set_merge_off(!value);
+      line = fresh_line();
+      open_entry(0, line, lead);
+      launch    = next_even(cycle + 3);
+      performed = launch + 10;
+      first     = push_request(1, line, make_opcode(READ), performed - 4);
+      second    = push_request(2, line, make_opcode(READ), performed - 3);
+      write_from(launch, DATA_RESERVE, reserve_word(value), 4'hf, 3, 0, performed);
+      wait_issued(1, first);
+      wait_issued(2, second);
+      expect_granted_at(1, first, performed - 1, what);
+      expect_granted_at(2, second, performed, what);
+      expect_merge(1, first, value == 1, what);
+      expect_merge(2, second, value == 0, what);
+      release_responses();
+      wait_done(0, lead);
+      wait_done(1, first);
+      wait_done(2, second);
+      response_hold = 1'b1;
+    end
+
+    // writes to other registers while the bit is 1
+    // The address register still holds DATA_RESERVE when the W beat of the next write arrives ahead of
+    // its AW, with bit 8 at 0. Engines 1 to 6 read lines in the window meanwhile, and none may merge.
+    set_merge_off(1);
+    mark = model.merges_withheld;
+    for (int i = 0; i < 3; i++) begin
+      lines[i] = fresh_line();
+      open_entry(0, lines[i], leads[i]);
+    end
+    for (int e = 1; e <= 6; e++) begin
+      for (int i = 0; i < 4; i++) begin
+        void'(push_request(e, lines[(e + i) % 3], make_opcode(READ), cycle + 2 + 6 * i));
+      end
+    end
+    axil_launch(1'b1, STARVE_LIMIT, 32'h0000_00c8, 4'hf, 3, 0, 0);
+    axil_finish(data, response, aborted);
+    if (aborted || response !== OKAY) begin
+      fail("the write to STARVE_LIMIT with W ahead of AW failed");
+    end
+    shadow_limit = 10'h0c8;
+    write_register(WEIGHT_LO, 32'h0000_0000);
+    write_register(WEIGHT_HI, 32'h0000_0000);
+    write_register(STATUS, 32'h0000_0000);
+    write_register(MERGE_COUNT, 32'h0000_0000);
+    write_register(12'h009, 32'h0000_0000);
+    write_register(12'h00a, 32'h0000_0000);
+    write_register(STARVE_LIMIT, 32'h0000_00ff);
+    read_register(DATA_RESERVE, data);
+    wait_cycles(40);
+    read_register(DATA_RESERVE, data);
+    release_responses();
+    wait_drained(1'b0);
+    expect_situation("reads kept from merging during writes to other registers", mark, model.merges_withheld, 12);
+    response_hold = 1'b1;
+
+    // the same with the bit at 0, and bit 8 of the other register's data at 1
+    set_merge_off(0);
+    axil_launch(1'b1, WEIGHT_LO, 32'h0000_0100, 4'hf, 3, 0, 0);
+    axil_finish(data, response, aborted);
+    if (aborted || response !== OKAY) begin
+      fail("the write to WEIGHT_LO with W ahead of AW failed");
+    end
+    shadow_weight_lo = 32'h0000_0100;
+    read_register(DATA_RESERVE, data);
+    probe_merge(1'b1, "after a write of bit 8 to WEIGHT_LO");
+    write_register(WEIGHT_LO, 32'h0000_0000);
+
+    // byte strobes
+    // Strobe 1 alone changes MERGE_OFF and keeps the reserve, strobe 0 alone the opposite.
+    write_register(DATA_RESERVE, 32'h0000_0105, 4'b0010);
+    expect_register(DATA_RESERVE, 32'h0000_0102);
+    probe_merge(1'b0, "after a write of 1 with strobe 1 alone");
+    write_register(DATA_RESERVE, 32'h0000_0007, 4'b0001);
+    expect_register(DATA_RESERVE, 32'h0000_0107);
+    write_register(DATA_RESERVE, 32'hffff_fe09, 4'b0001);
+    expect_register(DATA_RESERVE, 32'h0000_0109);
+    probe_merge(1'b0, "after a write of 0 with strobe 0 alone");
+    write_register(DATA_RESERVE, 32'hffff_ffff, 4'b1101);
+    expect_register(DATA_RESERVE, 32'h0000_013f);
+    write_register(DATA_RESERVE, 32'h0000_0000, 4'b0010);
+    expect_register(DATA_RESERVE, 32'h0000_003f);
+    probe_merge(1'b1, "after a write of 0 with strobe 1 alone");
+    write_register(DATA_RESERVE, 32'hffff_ffff, 4'b1100);
+    expect_register(DATA_RESERVE, 32'h0000_003f);
+    write_register(DATA_RESERVE, 32'h0000_0102, 4'b0011);
+    expect_register(DATA_RESERVE, 32'h0000_0102);
+    write_register(DATA_RESERVE, 32'h0000_0002);
+    expect_register(DATA_RESERVE, 32'h0000_0002);
+
+    // engines already attached complete together after the bit is set
+    line = fresh_line();
+    open_entry(0, line, lead);
+    for (int e = 1; e <= 3; e++) begin
+      tags[e] = push_request(e, line, make_opcode(READ), cycle + 1);
+      wait_issued(e, tags[e]);
+      expect_merge(e, tags[e], 1'b1, "attached before the write");
+    end
+    set_merge_off(1);
+    tags[4] = push_request(4, line, make_opcode(READ), cycle + 1);
+    wait_issued(4, tags[4]);
+    expect_merge(4, tags[4], 1'b0, "after the write");
+    respond_at(0, lead, cycle + 2);
+    wait_done(0, lead);
+    for (int e = 1; e <= 3; e++) begin
+      wait_done(e, tags[e]);
+      if (done_cycle[e][tags[e]] != done_cycle[0][lead]) begin
+        fail($sformatf("engine %0d completed in cycle %0d, the entry's other engines in %0d", e, done_cycle[e][tags[e]],
+                       done_cycle[0][lead]));
+      end
+    end
+    respond_at(4, tags[4], cycle + 2);
+    wait_done(4, tags[4]);
+
+    // a snoop while the bit is 1 still blocks its entry after a write of 0
+    line = fresh_line();
+    open_entry(0, line, lead);
+    begin
+      snoop_t snoop;
+      snoop.at   = cycle + 2;
+      snoop.line = line;
+      snoop_script.push_back(snoop);
+    end
+    wait_cycles(10);
+    set_merge_off(0);
+    second = push_request(1, line, make_opcode(READ), cycle + 1);
+    wait_issued(1, second);
+    expect_merge(1, second, 1'b0, "snooped entry after a write of 0");
+    respond_at(0, lead, cycle + 2);
+    respond_at(1, second, cycle + 3);
+    wait_done(0, lead);
+    wait_done(1, second);
+    expect_register(STATUS, 32'h8, 32'h8);
+
+    // a core reset alone keeps the bit, and a read of a line in the window waits for a request credit
+    // With one request credit, taken by the allocating read, engine 1 can only merge. It is granted in the
+    // cycle that uses a write of 0.
+    set_merge_off(1);
+    credit_return_on_use = 1'b0;
+    restart_core(1, 64);
+    read_register(DATA_RESERVE, data);
+    mark_waits = model.credit_waits;
+    line = fresh_line();
+    open_entry(0, line, lead);
+    second = push_request(1, line, make_opcode(READ), cycle + 1);
+    wait_cycles(40);
+    if (grant_cycle[1][second] >= 0) begin
+      fail("a read of a line in the window was granted without a request credit while MERGE_OFF was 1");
+    end
+    expect_situation("reads waiting for a request credit", mark_waits, model.credit_waits, 30);
+    launch = next_even(cycle + 3);
+    write_from(launch, DATA_RESERVE, reserve_word(0), 4'hf, 0, 0, launch + 4);
+    wait_issued(1, second);
+    expect_granted_at(1, second, launch + 4, "waiting read after a write of 0");
+    expect_merge(1, second, 1'b1, "waiting read after a write of 0");
+    respond_at(0, lead, cycle + 2);
+    wait_done(0, lead);
+    wait_done(1, second);
+    credit_return_on_use = 1'b1;
+
+    // AXI4-Lite reset alone with the bit at 1 and the request pool empty
+    // Engines 4 to 15 keep their heads full and use up the credits, so that only a merge can be granted.
+    // Engine 1 waits on the line of engine 0, and merges in the first core cycle that uses the reset's
+    // default, which starts at the end of k+3. The first access after the reset writes the bit again,
+    // so engine 2 merges in the cycle before it is used and engine 3 waits.
+    restart_core(64, 64);
+    set_merge_off(1);
+    response_hold = 1'b0;
+    response_min  = 4;
+    response_max  = 30;
+    line = fresh_line();
+    open_entry(0, line, lead);
+    respond_at(0, lead, NEVER);
+    pool_size     = 0;
+    read_percent  = 60;
+    write_percent = 20;
+    for (int e = 4; e < ENGINES; e++) begin
+      traffic_on[e]  = 1'b1;
+      engine_rate[e] = 100;
+    end
+    wait_cycles(100);
+    credit_return_on_use = 1'b0;
+    kept_req  = used_req;
+    kept_data = used_data;
+    wait_cycles(100);
+    mark_waits = model.credit_waits;
+    tags[1] = push_request(1, line, make_opcode(READ), cycle + 1);
+    wait_cycles(20);
+    if (grant_cycle[1][tags[1]] >= 0 || given_req != used_req) begin
+      fail("setup: request credits were left before the AXI reset");
+    end
+    fall       = next_even(cycle + 1);
+    release_at = fall + 12;
+    ready      = release_at + 6;
+    tags[2] = push_request(2, line, make_opcode(READ), ready);
+    tags[3] = push_request(3, line, make_opcode(READ), ready + 1);
+    wait_until(fall);
+    axil_pin_request = 1'b0;
+    wait_until(release_at);
+    reset_shadow();
+    axil_pin_request = 1'b1;
+    axil_launch(1'b1, DATA_RESERVE, reserve_word(1), 4'hf, 0, 0, 0);
+    axil_finish(data, response, aborted);
+    if (aborted || response !== OKAY || axil_handshake_cycle != axil_ready_cycle || axil_ready_cycle != ready) begin
+      fail($sformatf("first write after the AXI reset handshook at %0d, the reset ended at %0d, expected %0d",
+                     axil_handshake_cycle, axil_ready_cycle, ready));
+    end
+    if (axil_perform_cycle != ready + 4) begin
+      fail($sformatf("the first write after the AXI reset was used from cycle %0d, expected %0d", axil_perform_cycle,
+                     ready + 4));
+    end
+    shadow_merge_off = 1'b1;
+    wait_issued(1, tags[1]);
+    expect_granted_at(1, tags[1], fall + 8, "first merge after the AXI reset");
+    expect_merge(1, tags[1], 1'b1, "first merge after the AXI reset");
+    if (first_merge_from(fall) != fall + 8) begin
+      fail($sformatf("the first merge after the AXI reset was granted in %0d, expected %0d", first_merge_from(fall),
+                     fall + 8));
+    end
+    wait_issued(2, tags[2]);
+    expect_granted_at(2, tags[2], ready + 3, "merge before the first write after the AXI reset");
+    expect_merge(2, tags[2], 1'b1, "merge before the first write after the AXI reset");
+    wait_cycles(20);
+    if (grant_cycle[3][tags[3]] >= 0) begin
+      fail("a read was granted without a request credit after the first write after the AXI reset");
+    end
+    expect_situation("reads waiting for a request credit around the AXI reset", mark_waits, model.credit_waits, 30);
+    credit_return_on_use = 1'b1;
+    credit_req_backlog  += int'(used_req - kept_req);
+    credit_data_backlog += int'(used_data - kept_data);
+    wait_issued(3, tags[3]);
+    expect_merge(3, tags[3], 1'b0, "after the first write after the AXI reset");
+    respond_at(0, lead, cycle + 2);
+    read_register(DATA_RESERVE, data);
+    drain();
+    check_counters();
+
+    // AXI4-Lite reset alone with the bit at 1 in random traffic over a few lines
+    // No merge is granted before the reset's default is used. Engine 1 offers a read of the line that
+    // engine 3 holds in that cycle, and being the oldest engine it merges there. Engine 2 offers one a
+    // cycle earlier, which issues untracked if a request credit is free then, and merges after engine 1
+    // otherwise.
+    restart_core(64, 64);
+    set_merge_off(1);
+    response_hold = 1'b1;
+    line = fresh_line();
+    open_entry(3, line, lead);
+    response_hold   = 1'b0;
+    pool_size       = 4;
+    read_percent    = 85;
+    write_percent   = 5;
+    response_min    = 4;
+    response_max    = 30;
+    snoop_rate      = 2;
+    snoop_data_rate = 10;
+    mark = model.merges_withheld;
+    traffic_all(60);
+    for (int e = 1; e <= 3; e++) begin
+      traffic_on[e]  = 1'b0;
+      engine_rate[e] = 100;
+    end
+    wait_cycles(300);
+    expect_situation("reads kept from merging before the AXI reset", mark, model.merges_withheld, 10);
+    fall    = next_even(cycle + 5);
+    tags[1] = push_request(1, line, make_opcode(READ), fall + 5);
+    tags[2] = push_request(2, line, make_opcode(READ), fall + 4);
+    wait_until(fall);
+    axil_pin_request = 1'b0;
+    wait_cycles(4);
+    axil_launch(1'b0, DATA_RESERVE, 32'd0, 4'h0, 0, 0, 0);
+    wait_cycles(6);
+    reset_shadow();
+    axil_pin_request = 1'b1;
+    axil_finish(data, response, aborted);
+    if (aborted || response !== OKAY || axil_handshake_cycle != axil_ready_cycle || data !== 32'h0000_0002) begin
+      fail($sformatf("DATA_RESERVE reads %0h in the first cycle after the AXI reset, handshake at %0d, reset ended at %0d",
+                     data, axil_handshake_cycle, axil_ready_cycle));
+    end
+    wait_issued(1, tags[1]);
+    wait_issued(2, tags[2]);
+    expect_granted_at(1, tags[1], fall + 8, "first cycle with the default in traffic");
+    expect_merge(1, tags[1], 1'b1, "first cycle with the default in traffic");
+    if (grant_cycle[2][tags[2]] == fall + 7) begin
+      expect_merge(2, tags[2], 1'b0, "last cycle before the default in traffic");
+    end else begin
+      expect_merge(2, tags[2], 1'b1, "read waiting for a credit before the default in traffic");
+    end
+    $display("merge-off case random traffic: engine 2 granted %0d cycles after the default was used",
+             grant_cycle[2][tags[2]] - fall - 8);
+    if (first_merge_from(fall) != fall + 8) begin
+      fail($sformatf("the first merge after the AXI reset was granted in %0d, expected %0d", first_merge_from(fall),
+                     fall + 8));
+    end
+    mark = merges_seen;
+    wait_cycles(200);
+    expect_situation("merges in traffic after the AXI reset", mark, merges_seen, 10);
+    set_merge_off(1);
+    respond_at(3, lead, cycle + 2);
+    wait_cycles(100);
+    drain();
+    check_counters();
+
+    // random traffic with the bit toggled
+    changes = merge_off_changes.size();
+    mark    = model.merges_withheld;
+    restart_core(random_range(2, 64), random_range(6, 64));
+    axil_skew_max = 3;
+    for (int phase = 0; phase < 3; phase++) begin
+      longint phase_end = cycle + 1500;
+      pool_size        = random_range(2, 8);
+      read_percent     = random_range(60, 90);
+      write_percent    = random_range(0, 100 - read_percent);
+      for (int e = 0; e < ENGINES; e++) begin
+        traffic_on[e]  = chance(80);
+        engine_rate[e] = random_range(5, 100);
+      end
+      response_min     = random_range(0, 20);
+      response_max     = response_min + random_range(0, 40);
+      snoop_rate       = random_range(0, 5);
+      snoop_data_rate  = random_range(0, 20);
+      credit_delay_min = random_range(0, 10);
+      credit_delay_max = credit_delay_min + random_range(0, 30);
+      $display("merge-off phase %0d: pool %0d lines, %0d%% reads, %0d%% writes, responses %0d..%0d", phase, pool_size,
+               read_percent, write_percent, response_min, response_max);
+      while (cycle < phase_end) begin
+        wait_cycles(random_range(10, 80));
+        random_merge_off_access();
+      end
+    end
+    write_register(DATA_RESERVE, 0);
+    write_register(STARVE_LIMIT, 255);
+    drain();
+    expect_situation("random traffic, writes of MERGE_OFF", changes, merge_off_changes.size(), 20);
+    expect_situation("random traffic, reads kept from merging", mark, model.merges_withheld, 20);
+    expect_situation("random traffic, merges", 0, merges_seen, 20);
+
+    check_counters();
+    pass_test();
+  endtask
+
   // START
   initial begin
     int seed = 1;
@@ -3181,6 +3739,7 @@
       "snoop":       test_snoop();
       "registers":   test_registers();
       "counterexamples": test_counterexamples();
+      "merge_off":   test_merge_off();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
   end
