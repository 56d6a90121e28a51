// Unit test of the snoop-priority level, with a core reset while the priority is armed.
module snoop_priority_tb;

  parameter int D = 19;
  localparam int ENGINES = 16;
  localparam int NONE = -1;                  // head line in no window entry
  localparam int LOWER = -1;                 // no priority, req is the lower level's request
  localparam logic [4:0] RECORD_DECOY = 5'd1; // record entry while the record does not match

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;

  logic                   snoop_hit;
  logic [D-1:0]           snoop_match;
  logic                   rec_snooped;
  logic [4:0]             rec_entry;
  logic [15:0]            cand_valid;
  logic [15:0][1:0]       cand_class;
  logic [15:0][4:0]       cand_idx;
  logic [15:0]            cand_first;
  logic [6:0]             req_pool = 7'd20;
  logic [15:0]            req_lower;
  logic                   starve_any;
  logic [15:0]            req;

  // Head state behind the eligibility, as the grant loop forms it
  logic [15:0]            merge_ok;
  logic [15:0]            starving;
  logic                   write_ok = 1'b1;
  logic [15:0]            elig;
  logic [15:0]            starve_req;

  // Registers as the note defines them
  logic                   model_known = 1'b0;
  logic                   model_armed;
  logic [4:0]             model_entry;

  int                     errors = 0;

  always #1 clk = ~clk;

  snoop_priority #(
    .WINDOW_DEPTH (D)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .snoop_hit   (snoop_hit),
    .snoop_match (snoop_match),
    .rec_snooped (rec_snooped),
    .rec_entry   (rec_entry),
    .cand_valid  (cand_valid),
    .cand_class  (cand_class),
    .cand_idx    (cand_idx),
    .cand_first  (cand_first),
    .req_pool    (req_pool),
    .req_lower   (req_lower),
    .starve_any  (starve_any),
    .req         (req)
  );

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // STIMULUS
  task automatic clear_heads();
    cand_valid = '0;
    cand_class = '0;
    cand_idx = '0;
    cand_first = '0;
    merge_ok = '0;
    starving = '0;
  endtask

  task automatic clear_snoop();
    snoop_hit = 1'b0;
    snoop_match = '0;
    rec_snooped = 1'b0;
    rec_entry = RECORD_DECOY;
  endtask

  // An index of 0 stands for no match as well, so only the vector's bit 0 tells entry 0 apart.
  task automatic head(input int engine, input logic [1:0] class_code, input int entry);
    cand_valid[engine] = 1'b1;
    cand_class[engine] = class_code;
    cand_idx[engine] = (entry == NONE) ? 5'd0 : 5'(entry);
    cand_first[engine] = entry == 0;
  endtask

  task automatic snoop_window(input int entry);
    snoop_hit = 1'b1;
    snoop_match = '0;
    snoop_match[entry] = 1'b1;
  endtask

  task automatic snoop_record(input int entry);
    snoop_hit = 1'b1;
    rec_snooped = 1'b1;
    rec_entry = 5'(entry);
  endtask

  // Lower levels as the grant loop builds them, so that the inputs stay consistent
  task automatic derive();
    for (int e = 0; e < ENGINES; e++) begin
      elig[e] = cand_valid[e] & (merge_ok[e] | ((req_pool != 7'd0) & ((cand_class[e] != 2'b10) | write_ok)));
    end
    starve_req = elig & starving;
    starve_any = |starve_req;
    req_lower = starve_any ? starve_req : elig;
  endtask

  // MODEL
  function automatic logic [15:0] model_req();
    logic [15:0] reads;
    reads = '0;
    for (int e = 0; e < ENGINES; e++) begin
      reads[e] = model_armed & cand_valid[e] & (cand_class[e] == 2'b00) & (cand_idx[e] == model_entry)
        & ((model_entry != 5'd0) | cand_first[e]);
    end
    if (reads == '0 || req_pool == 7'd0 || starve_any) begin
      return req_lower;
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (reads[e]) begin
        return 16'(1) << e;
      end
    end
    return req_lower;
  endfunction

  function automatic logic [4:0] hit_entry();
    if (rec_snooped) begin
      return rec_entry;
    end
    for (int k = 0; k < D; k++) begin
      if (snoop_match[k]) begin
        return 5'(k);
      end
    end
    return 5'd0;
  endfunction

  // ONE CYCLE
  // Inputs are set after the falling edge and checked just before the rising edge. The winner is an
  // engine number, or LOWER where the note gives no priority in that cycle.
  task automatic cycle(input string what, input int winner);
    logic [15:0] expected;
    logic [15:0] predicted;
    logic        granted;

    derive();
    #0.8;
    expected = (winner == LOWER) ? req_lower : 16'(1) << winner;
    predicted = model_req();
    if (model_known && !rst) begin
      if (predicted !== expected) begin
        fail($sformatf("%s: bench model gives %h, case expects %h", what, predicted, expected));
      end
      if (req !== expected) begin
        fail($sformatf("%s: req %h, expected %h (lower %h)", what, req, expected, req_lower));
      end
    end
    if (model_known) begin
      if (dut.snoop_armed !== model_armed || dut.armed_entry !== model_entry) begin
        fail($sformatf("%s: registers armed %b entry %0d, expected armed %b entry %0d", what,
          dut.snoop_armed, dut.armed_entry, model_armed, model_entry));
      end
    end

    granted = |expected;
    @(posedge clk);
    if (rst) begin
      model_known = 1'b1;
      model_armed = 1'b0;
      model_entry = 5'd0;
    end else if (snoop_hit) begin
      model_armed = 1'b1;
      model_entry = hit_entry();
    end else if (granted) begin
      model_armed = 1'b0;
    end
    @(negedge clk);
    clear_snoop();
  endtask

  task automatic expect_registers(input logic armed, input logic [4:0] entry, input string what);
    #0.1;
    if (dut.snoop_armed !== armed || dut.armed_entry !== entry) begin
      fail($sformatf("%s: registers armed %b entry %0d, expected armed %b entry %0d", what,
        dut.snoop_armed, dut.armed_entry, armed, entry));
    end
  endtask

  initial begin
    clear_heads();
    clear_snoop();
    @(negedge clk);
    cycle("reset", LOWER);
    cycle("reset", LOWER);
    rst = 1'b0;

    // IDLE
    head(2, 2'b00, 0);
    head(4, 2'b01, 3);
    head(9, 2'b00, NONE);
    head(12, 2'b10, 1);
    cycle("idle", LOWER);
    cycle("idle", LOWER);
    expect_registers(1'b0, 5'd0, "idle");

    // WINDOW HIT, GRANTED ONCE IN S2
    // The grant in s1 is made before the hit arms the priority, so it must not disarm it.
    clear_heads();
    head(3, 2'b00, NONE);
    snoop_window(5);
    cycle("s1 of a hit on entry 5 with a grant", LOWER);
    expect_registers(1'b1, 5'd5, "armed by the hit on entry 5");
    clear_heads();
    head(0, 2'b00, RECORD_DECOY);
    head(1, 2'b00, 2);
    head(2, 2'b01, 5);
    head(3, 2'b10, 5);
    head(6, 2'b00, 5);
    head(11, 2'b00, 5);
    cycle("s2 lowest class 00 reader of entry 5", 6);
    cycle("priority used up", LOWER);
    cycle("priority used up", LOWER);

    // CYCLES WITHOUT A GRANT
    clear_heads();
    snoop_window(D - 1);
    cycle("hit on the last entry", LOWER);
    repeat (5) begin
      cycle("armed without a grant", LOWER);
    end
    req_pool = 7'd0;
    head(7, 2'b00, D - 1);
    cycle("reader without credit and no grant", LOWER);
    req_pool = 7'd20;
    head(1, 2'b01, NONE);
    head(12, 2'b00, D - 1);
    head(13, 2'b00, D - 1);
    head(15, 2'b00, D - 1);
    cycle("lowest reader after waiting", 7);
    cycle("priority used up", LOWER);

    // CLASS
    clear_heads();
    snoop_window(3);
    cycle("hit on entry 3", LOWER);
    head(1, 2'b01, 3);
    head(2, 2'b11, 3);
    head(4, 2'b10, 3);
    head(8, 2'b00, 3);
    head(14, 2'b00, 3);
    cycle("only class 00 reads the line", 8);

    clear_heads();
    snoop_window(3);
    cycle("hit on entry 3", LOWER);
    head(1, 2'b01, 3);
    head(2, 2'b11, 3);
    head(4, 2'b10, 3);
    head(5, 2'b00, 6);
    cycle("no class 00 reader, age order", LOWER);
    head(9, 2'b00, 3);
    cycle("disarmed by the age-order grant", LOWER);

    // ENTRY 0
    clear_heads();
    snoop_window(0);
    cycle("hit on entry 0", LOWER);
    head(1, 2'b00, NONE);
    head(3, 2'b00, NONE);
    head(5, 2'b00, 0);
    head(10, 2'b00, 0);
    cycle("entry 0 needs bit 0 of the vector", 5);

    clear_heads();
    snoop_window(0);
    cycle("hit on entry 0", LOWER);
    head(1, 2'b00, NONE);
    head(2, 2'b00, NONE);
    cycle("no match is not entry 0", LOWER);

    // RECORD HIT
    clear_heads();
    head(6, 2'b00, NONE);
    snoop_record(12);
    cycle("hit on the record's entry 12", LOWER);
    clear_heads();
    head(0, 2'b00, 2);
    head(4, 2'b10, 12);
    head(10, 2'b00, 12);
    head(15, 2'b00, 12);
    cycle("reader of the record's entry", 10);

    clear_heads();
    snoop_record(0);
    cycle("hit on the record's entry 0", LOWER);
    head(3, 2'b00, NONE);
    head(0, 2'b00, 0);
    cycle("engine 0 reads the record's entry 0", 0);

    // FIND-FIRST
    clear_heads();
    snoop_window(D - 2);
    cycle("hit on entry D-2", LOWER);
    head(15, 2'b00, D - 2);
    head(9, 2'b00, D - 2);
    head(14, 2'b00, D - 2);
    cycle("lowest of three readers", 9);

    // STARVATION
    clear_heads();
    snoop_window(4);
    cycle("hit on entry 4", LOWER);
    head(2, 2'b00, 4);
    head(10, 2'b01, NONE);
    starving[10] = 1'b1;
    cycle("eligible starving engine stays on top", LOWER);
    starving = '0;
    cycle("priority spent on the starvation grant", LOWER);

    clear_heads();
    snoop_window(4);
    cycle("hit on entry 4", LOWER);
    head(2, 2'b00, 4);
    head(10, 2'b01, NONE);
    starving[11] = 1'b1;
    cycle("starving engine without a head", 2);

    // NO CREDIT OR NO READER
    clear_heads();
    snoop_window(6);
    cycle("hit on entry 6", LOWER);
    req_pool = 7'd0;
    head(3, 2'b00, 6);
    head(8, 2'b00, 2);
    merge_ok[8] = 1'b1;
    cycle("no credit, merge by age order", LOWER);
    req_pool = 7'd1;
    cycle("disarmed by the merge grant", LOWER);

    clear_heads();
    snoop_window(6);
    cycle("hit on entry 6", LOWER);
    head(3, 2'b00, 2);
    head(5, 2'b01, NONE);
    cycle("no reader, age order", LOWER);
    head(9, 2'b00, 6);
    cycle("disarmed by the age-order grant", LOWER);
    req_pool = 7'd20;

    // SECOND SNOOP
    clear_heads();
    snoop_window(5);
    cycle("first hit on entry 5", LOWER);
    snoop_window(9);
    cycle("second hit on entry 9", LOWER);
    head(1, 2'b00, 5);
    head(6, 2'b00, 9);
    cycle("second line wins", 6);
    cycle("one grant for two hits", LOWER);

    clear_heads();
    snoop_window(9);
    cycle("hit on entry 9", LOWER);
    head(1, 2'b00, 13);
    head(6, 2'b00, 9);
    snoop_record(13);
    cycle("hit on the record's entry 13 in g", 6);
    cycle("armed again with entry 13", 1);
    cycle("priority used up", LOWER);

    // CORE RESET WHILE ARMED
    // Entry 0 is offered right after the reset, because a priority that survived with its entry
    // cleared would pick engine 5 there.
    clear_heads();
    snoop_window(7);
    cycle("hit on entry 7 before the reset", LOWER);
    cycle("armed, no grant", LOWER);
    rst = 1'b1;
    cycle("reset", LOWER);
    cycle("reset", LOWER);
    rst = 1'b0;
    expect_registers(1'b0, 5'd0, "after the reset from entry 7");
    head(2, 2'b00, 7);
    head(5, 2'b00, 0);
    head(9, 2'b01, NONE);
    cycle("first cycle after the reset", LOWER);
    cycle("second cycle after the reset", LOWER);

    clear_heads();
    snoop_window(0);
    cycle("hit on entry 0 before the reset", LOWER);
    snoop_window(11);
    rst = 1'b1;
    cycle("reset with a hit on entry 11", LOWER);
    rst = 1'b0;
    expect_registers(1'b0, 5'd0, "after the reset with a hit");
    head(5, 2'b00, 0);
    head(7, 2'b00, 11);
    cycle("first cycle after the reset with a hit", LOWER);

    // AFTER THE RESETS
    clear_heads();
    snoop_window(11);
    cycle("hit on entry 11 after the resets", LOWER);
    head(5, 2'b00, 0);
    head(7, 2'b00, 11);
    cycle("priority works after the resets", 7);
    cycle("priority used up", LOWER);

    if (errors != 0) begin
      $fatal(1, "snoop_priority_tb FAILED with %0d errors", errors);
    end
    $display("snoop_priority_tb PASSED");
    $finish;
  end

endmodule
