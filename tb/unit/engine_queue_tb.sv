// Unit test of one engine queue against a cycle model, with a window stub and a random arbiter.
module engine_queue_tb;

  parameter int D = 24;
  localparam int POOL = 12;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rst_early;
  logic          rst;

  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [63:0]   req_data = '0;
  logic [45:0]   cmp_addr;
  logic          cmp_valid;
  logic [D-1:0]  cmp_match = '0;
  logic          rec_valid = 1'b0;
  logic [4:0]    rec_entry = '0;
  logic [45:0]   rec_addr = '0;
  logic [D-1:0]  freeing = '0;
  logic          cand_valid;
  logic [1:0]    cand_class;
  logic [D-1:0]  cand_vec;
  logic          cand_rec_hit;
  logic          grant = 1'b0;
  logic [45:0]   held_addr;
  logic [7:0]    held_opcode;
  logic [9:0]    held_tag;
  logic          held_hit;
  logic [4:0]    held_idx;

  always #0.5 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  engine_queue #(.WINDOW_DEPTH(D)) dut (
    .clk          (clk),
    .rst          (rst),
    .rst_early    (rst_early),
    .scan_en      (1'b0),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .cmp_addr     (cmp_addr),
    .cmp_valid    (cmp_valid),
    .cmp_match    (cmp_match),
    .rec_valid    (rec_valid),
    .rec_entry    (rec_entry),
    .rec_addr     (rec_addr),
    .freeing      (freeing),
    .cand_valid   (cand_valid),
    .cand_class   (cand_class),
    .cand_vec     (cand_vec),
    .cand_rec_hit (cand_rec_hit),
    .grant        (grant),
    .held_addr    (held_addr),
    .held_opcode  (held_opcode),
    .held_tag     (held_tag),
    .held_hit     (held_hit),
    .held_idx     (held_idx)
  );

  // TEST CONTROL
  int          errors = 0;
  int          cycle = 0;
  int          valid_percent = 60;
  int          grant_percent = 70;
  int          window_percent = 30;
  logic        hold_grants = 1'b0;
  int          grants = 0;
  int          seen_vec = 0;
  int          seen_rec_hit = 0;
  int          seen_held_hit = 0;
  int          seen_freed = 0;
  int          seen_rd_hold = 0;
  int          seen_bypass = 0;
  int          accepts = 0;
  logic [9:0]  next_tag = '0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [45:0] pool_addr(input int n);
    return 46'h1000 + 46'(n) * 46'h40;
  endfunction

  function automatic logic [4:0] encode(input logic [D-1:0] vec);
    for (int k = 0; k < D; k++) begin
      if (vec[k]) begin
        return 5'(k);
      end
    end
    return 5'd0;
  endfunction

  function automatic logic [D-1:0] onehot(input logic [4:0] entry);
    logic [D-1:0] vec;
    vec = '0;
    vec[entry] = 1'b1;
    return vec;
  endfunction

  // WINDOW STUB
  // Entries keep unique line addresses, as the window does.
  logic [D-1:0] win_valid = '0;
  logic [45:0]  win_addr [D];

  function automatic logic addr_in_window(input logic [45:0] addr);
    for (int k = 0; k < D; k++) begin
      if (win_valid[k] && win_addr[k] == addr) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic window_drive();
    int k;
    logic [45:0] addr;
    freeing = '0;
    rec_valid = 1'b0;
    rec_entry = 5'($urandom_range(0, D - 1));
    rec_addr = pool_addr($urandom_range(0, POOL - 1));
    if (rst || $urandom_range(0, 99) >= window_percent) begin
      return;
    end
    k = $urandom_range(0, D - 1);
    if (win_valid[k] && $urandom_range(0, 1) == 1) begin
      freeing[k] = 1'b1;
    end
    k = $urandom_range(0, D - 1);
    addr = pool_addr($urandom_range(0, POOL - 1));
    if (!win_valid[k] && !addr_in_window(addr)) begin
      rec_valid = 1'b1;
      rec_entry = 5'(k);
      rec_addr = addr;
    end
  endtask

  task automatic window_step();
    if (rst) begin
      win_valid = '0;
      return;
    end
    win_valid = win_valid & ~freeing;
    if (rec_valid) begin
      win_valid[rec_entry] = 1'b1;
      win_addr[rec_entry] = rec_addr;
    end
  endtask

  // QUEUE MODEL
  logic        m_ready;
  int          m_pending;
  logic        m_in_valid;
  logic [63:0] m_in_data;
  logic [63:0] m_macro [$];
  logic        m_rd_valid;
  logic [63:0] m_rd_data;
  logic        m_cmp_valid;
  logic [63:0] m_cmp_data;
  logic        m_slot_valid [2];
  logic [63:0] m_slot_data [2];
  logic [D-1:0] m_slot_vec [2];
  logic        m_rp;
  logic        m_held_due;
  logic [63:0] m_held_data;
  logic        m_held_hit;
  logic [4:0]  m_held_idx;

  task automatic model_reset();
    m_pending = 0;
    m_in_valid = 1'b0;
    m_macro.delete();
    m_rd_valid = 1'b0;
    m_cmp_valid = 1'b0;
    m_slot_valid[0] = 1'b0;
    m_slot_valid[1] = 1'b0;
    m_slot_vec[0] = '0;
    m_slot_vec[1] = '0;
    m_rp = 1'b0;
    m_held_due = 1'b0;
  endtask

  task automatic model_step();
    logic         accept;
    logic         slot_free;
    logic         loadable;
    logic         rd_take;
    logic         bypass;
    logic [D-1:0] cmp_vec;
    logic         target;
    logic         old_rp;

    if (rst) begin
      model_reset();
      m_ready = !rst_early;
      return;
    end

    accept = req_valid & m_ready;
    slot_free = !m_slot_valid[0] || !m_slot_valid[1];
    loadable = !m_cmp_valid || slot_free;
    rd_take = m_rd_valid && loadable;
    bypass = m_in_valid && m_macro.size() == 0 && !m_rd_valid && loadable;
    cmp_vec = cmp_match;
    if (rec_valid && rec_addr == m_cmp_data[63:18]) begin
      cmp_vec = cmp_vec | onehot(rec_entry);
    end
    old_rp = m_rp;

    m_held_due = grant;
    if (grant) begin
      m_held_data = m_slot_data[old_rp];
      m_held_hit = |m_slot_vec[old_rp];
      m_held_idx = encode(m_slot_vec[old_rp]);
    end
    for (int s = 0; s < 2; s++) begin
      if (m_slot_valid[s] && !(grant && old_rp == 1'(s))) begin
        if (rec_valid && rec_addr == m_slot_data[s][63:18]) begin
          m_slot_vec[s] = m_slot_vec[s] | onehot(rec_entry);
        end
        m_slot_vec[s] = m_slot_vec[s] & ~freeing;
      end
    end
    target = m_slot_valid[old_rp] ? !old_rp : old_rp;
    if (grant) begin
      m_slot_valid[old_rp] = 1'b0;
      m_rp = !old_rp;
    end
    if (m_cmp_valid && slot_free) begin
      m_slot_valid[target] = 1'b1;
      m_slot_data[target] = m_cmp_data;
      m_slot_vec[target] = cmp_vec & ~freeing;
    end

    m_cmp_valid = (m_cmp_valid && !slot_free) || rd_take || bypass;
    if (rd_take) begin
      m_cmp_data = m_rd_data;
    end
    if (bypass) begin
      m_cmp_data = m_in_data;
    end

    if (!(m_rd_valid && !rd_take)) begin
      if (m_macro.size() > 0) begin
        m_rd_data = m_macro.pop_front();
        m_rd_valid = 1'b1;
      end else begin
        m_rd_valid = 1'b0;
      end
    end
    if (m_in_valid && !bypass) begin
      m_macro.push_back(m_in_data);
    end

    m_in_valid = accept;
    if (accept) begin
      m_in_data = req_data;
    end
    m_pending = m_pending + int'(accept) - int'(grant);
    m_ready = !rst_early && m_pending < 64;
  endtask

  // OUTPUT CHECK
  task automatic check_outputs();
    logic [1:0]  cls;
    if (req_ready !== m_ready) begin
      fail($sformatf("req_ready %b, model %b", req_ready, m_ready));
    end
    if (rst && (req_ready !== 1'b0)) begin
      fail("req_ready high during reset");
    end
    if (cmp_valid !== m_cmp_valid) begin
      fail($sformatf("cmp_valid %b, model %b", cmp_valid, m_cmp_valid));
    end else if (m_cmp_valid && cmp_addr !== m_cmp_data[63:18]) begin
      fail($sformatf("cmp_addr %h, model %h", cmp_addr, m_cmp_data[63:18]));
    end
    if (cand_valid !== m_slot_valid[m_rp]) begin
      fail($sformatf("cand_valid %b, model %b", cand_valid, m_slot_valid[m_rp]));
    end else if (cand_valid) begin
      cls = m_slot_data[m_rp][17:16];
      if (cand_class !== cls) begin
        fail($sformatf("cand_class %b, model %b", cand_class, cls));
      end
      if (cand_vec !== m_slot_vec[m_rp]) begin
        fail($sformatf("cand_vec %h, model %h", cand_vec, m_slot_vec[m_rp]));
      end
      if ((cand_vec & (cand_vec - 1'b1)) != '0) begin
        fail($sformatf("cand_vec %h not one-hot", cand_vec));
      end
      if (cand_rec_hit !== (rec_valid && rec_addr == m_slot_data[m_rp][63:18])) begin
        fail("cand_rec_hit");
      end
    end
    if (m_held_due) begin
      if (held_addr !== m_held_data[63:18] || held_opcode !== m_held_data[17:10] || held_tag !== m_held_data[9:0]) begin
        fail($sformatf("held request %h %h %h, model %h", held_addr, held_opcode, held_tag, m_held_data));
      end
      if (held_hit !== m_held_hit || held_idx !== m_held_idx) begin
        fail($sformatf("held hit/idx %b/%0d, model %b/%0d", held_hit, held_idx, m_held_hit, m_held_idx));
      end
    end
  endtask

  // STIMULUS AND CHECK
  // Inputs change at the falling edge; outputs are checked once they settle.
  logic checking = 1'b0;
  logic accepted_last = 1'b0;
  logic single_request = 1'b0;
  int   handshake_cycle = -1;
  int   head_latency = -1;

  always @(negedge clk) begin
    if (accepted_last) begin
      next_tag = next_tag + 10'd1;
    end
    if (accepted_last || !req_valid) begin
      req_valid = single_request || ($urandom_range(0, 99) < valid_percent);
      req_data = {pool_addr($urandom_range(0, POOL - 1)), 2'($urandom_range(0, 3)), 6'($urandom), next_tag};
      single_request = 1'b0;
    end
    window_drive();
    #0.1;
    for (int k = 0; k < D; k++) begin
      cmp_match[k] = win_valid[k] && win_addr[k] == cmp_addr;
    end
    grant = cand_valid && !hold_grants && ($urandom_range(0, 99) < grant_percent);
    #0.1;
    if (checking) begin
      check_outputs();
    end
    if (rst === 1'b1) begin
      checking = 1'b1;
    end
    accepted_last = req_valid && req_ready;
    if (accepted_last) begin
      accepts++;
      if (handshake_cycle < 0) begin
        handshake_cycle = cycle;
      end
    end
    if (handshake_cycle >= 0 && head_latency < 0 && cand_valid) begin
      head_latency = cycle - handshake_cycle;
    end
    if (grant) begin
      grants++;
    end
    if (checking) begin
      seen_vec += int'(cand_valid && cand_vec != '0);
      seen_rec_hit += int'(cand_valid && cand_rec_hit);
      seen_held_hit += int'(m_held_due && held_hit);
      seen_freed += int'(cand_valid && (m_slot_vec[m_rp] & freeing) != '0);
      seen_rd_hold += int'(m_rd_valid && m_cmp_valid && m_slot_valid[0] && m_slot_valid[1]);
      seen_bypass += int'(m_in_valid && m_macro.size() == 0 && !m_rd_valid && (!m_cmp_valid || !m_slot_valid[0] || !m_slot_valid[1]));
    end
    model_step();
    window_step();
    cycle++;
  end

  // RESET SYNCHRONIZER CHECK
  // rst_n sampled low at the edge ending cycle k gives rst_early from k+2 and rst from k+3.
  logic [3:0] rst_n_history = '0;

  always @(negedge clk) begin
    #0.3;
    if (cycle > 4) begin
      if (rst_early !== !rst_n_history[1]) begin
        fail("rst_early timing");
      end
      if (rst !== !rst_n_history[2]) begin
        fail("rst timing");
      end
    end
    rst_n_history = {rst_n_history[2:0], rst_n};
  end

  // SCENARIOS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  int granted_before;

  initial begin
    model_reset();
    m_ready = 1'b0;
    for (int k = 0; k < D; k++) begin
      win_addr[k] = '0;
    end
    valid_percent = 0;
    grant_percent = 100;
    window_percent = 0;
    wait_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);

    // Latency with an empty queue and a grant as soon as the head is valid.
    single_request = 1'b1;
    wait_cycles(10);
    $display("handshake to head slot: %0d cycles", head_latency);
    if (head_latency != 3) begin
      fail($sformatf("latency to head %0d, expected 3", head_latency));
    end

    // Sustained grants, one every cycle.
    valid_percent = 100;
    wait_cycles(20);
    granted_before = grants;
    wait_cycles(200);
    $display("sustained: %0d grants in 200 cycles", grants - granted_before);
    if (grants - granted_before != 200) begin
      fail("sustained rate below one grant per cycle");
    end

    // Back-pressure: no grants until the queue holds 64 requests.
    hold_grants = 1'b1;
    wait_cycles(100);
    #0.3;
    $display("pending with grants held: %0d, ready %b", m_pending, req_ready);
    if (m_pending != 64 || req_ready !== 1'b0) begin
      fail("queue did not fill to 64");
    end
    hold_grants = 1'b0;
    grant_percent = 30;
    wait_cycles(200);

    // Random traffic with window activity.
    window_percent = 40;
    for (int run = 0; run < 8; run++) begin
      valid_percent = $urandom_range(20, 100);
      grant_percent = $urandom_range(10, 100);
      wait_cycles(2000);
      if (run == 3) begin
        core_reset(1);
      end
      if (run == 5) begin
        core_reset(5);
      end
    end

    valid_percent = 0;
    grant_percent = 100;
    wait_cycles(200);
    $display("window depth %0d: accepted %0d, granted %0d, pending %0d, cycles %0d", D, accepts, grants, m_pending, cycle);
    $display("cycles seen: head hit %0d, record hit %0d, held hit %0d, hit freed %0d, read held %0d, bypass %0d",
             seen_vec, seen_rec_hit, seen_held_hit, seen_freed, seen_rd_hold, seen_bypass);
    if (seen_vec == 0 || seen_rec_hit == 0 || seen_held_hit == 0 || seen_freed == 0 || seen_rd_hold == 0 || seen_bypass == 0) begin
      fail("a case was never reached");
    end
    if (errors != 0) begin
      $fatal(1, "engine_queue_tb FAILED with %0d errors", errors);
    end
    $display("engine_queue_tb PASSED");
    $finish;
  end

endmodule
