`define SMOKE_CHECK(what, got, want) expect_eq(what, 64'(got), 64'(want))

module model_smoke_tb;
  timeunit 1ps;
  timeprecision 1ps;

  logic          clk_core;
  logic          clk_axil;
  logic          rst_core_n;
  logic          rst_axil_n;
  logic [15:0]   eng_req_valid;
  logic [15:0]   eng_req_ready;
  logic [1023:0] eng_req_data;
  logic [15:0]   eng_cpl_valid;
  logic [159:0]  eng_cpl_tag;
  logic [31:0]   eng_cpl_status;
  logic          d2h_req_valid;
  logic [45:0]   d2h_req_addr;
  logic [7:0]    d2h_req_opcode;
  logic [15:0]   d2h_req_id;
  logic [1:0]    d2h_crd_req_rtn;
  logic [1:0]    d2h_crd_data_rtn;
  logic          d2h_crd_ready;
  logic          d2h_snp_data_valid;
  logic          d2h_snp_data_ready;
  logic          h2d_snp_valid;
  logic          h2d_snp_ready;
  logic [45:0]   h2d_snp_addr;
  logic          h2d_rsp_valid;
  logic          h2d_rsp_ready;
  logic [15:0]   h2d_rsp_id;
  logic [1:0]    h2d_rsp_status;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [11:0]   axil_awaddr;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [1:0]    axil_bresp;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [11:0]   axil_araddr;
  logic          axil_rvalid;
  logic          axil_rready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          trace_valid;
  logic [3:0]    trace_engine;
  logic          trace_merge;
  logic          epoch_init_valid;
  logic          epoch_init;

  langur_d2h_model model (.*);

  // CLOCKS
  // Both clocks change in one process so that every aligned edge falls in the same time step.
  initial begin
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #556;
      clk_core = 1'b1;
      clk_axil = !clk_axil;
      #556;
      clk_core = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // EPOCH
  // Stands in for a design whose epoch came up as 0: the model adopts it from the first request.
  logic epoch_known = 1'b0;

  assign epoch_init_valid = d2h_req_valid && !epoch_known;
  assign epoch_init       = 1'b0;

  always @(posedge clk_core) begin
    if (d2h_req_valid) begin
      epoch_known <= 1'b1;
    end
  end

  // CHECKS
  int checks = 0;
  int errors = 0;

  task automatic expect_eq(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("FAIL cycle %0d %s: got %h, expected %h", cycle, what, got, want);
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge clk_core);
    end
  endtask

  task automatic next_cycle();
    @(negedge clk_core);
  endtask

  // One step lands in the middle of the high phase of clk_axil.
  task automatic axil_step();
    do begin
      @(negedge clk_core);
    end while (!clk_axil);
  endtask

  function automatic logic [63:0] request_word(input logic [45:0] addr, input logic [7:0] opcode,
                                               input logic [9:0] tag);
    return {addr, opcode, tag};
  endfunction

  task automatic send_request(input int engine, input logic [63:0] word);
    `SMOKE_CHECK($sformatf("eng_req_ready[%0d]", engine), eng_req_ready[engine], 1'b1);
    eng_req_valid[engine]          = 1'b1;
    eng_req_data[64*engine +: 64]  = word;
  endtask

  task automatic send_response(input logic [15:0] id, input logic [1:0] status);
    `SMOKE_CHECK("h2d_rsp_ready", h2d_rsp_ready, 1'b1);
    h2d_rsp_valid  = 1'b1;
    h2d_rsp_id     = id;
    h2d_rsp_status = status;
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input logic [1:0] want_resp);
    axil_step();
    `SMOKE_CHECK("axil_awready", axil_awready, 1'b1);
    `SMOKE_CHECK("axil_wready", axil_wready, 1'b1);
    axil_awvalid = 1'b1;
    axil_awaddr  = addr;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = strb;
    axil_bready  = 1'b1;
    axil_step();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    `SMOKE_CHECK("axil_bvalid before write", axil_bvalid, 1'b0);
    axil_step();
    `SMOKE_CHECK("axil_bvalid", axil_bvalid, 1'b1);
    `SMOKE_CHECK($sformatf("axil_bresp %h", addr), axil_bresp, want_resp);
    axil_step();
    `SMOKE_CHECK("axil_bvalid after bready", axil_bvalid, 1'b0);
  endtask

  task automatic axil_read(input logic [11:0] addr, input logic [31:0] want_data, input logic [1:0] want_resp,
                           input logic [31:0] compare_mask = '1);
    axil_step();
    `SMOKE_CHECK("axil_arready", axil_arready, 1'b1);
    axil_arvalid = 1'b1;
    axil_araddr  = addr;
    axil_rready  = 1'b1;
    axil_step();
    axil_arvalid = 1'b0;
    `SMOKE_CHECK("axil_rvalid", axil_rvalid, 1'b1);
    `SMOKE_CHECK($sformatf("axil_rdata %h", addr), axil_rdata & compare_mask, want_data);
    `SMOKE_CHECK($sformatf("axil_rresp %h", addr), axil_rresp, want_resp);
    axil_step();
    `SMOKE_CHECK("axil_rvalid after rready", axil_rvalid, 1'b0);
  endtask

  // SEQUENCE
  localparam logic [45:0] LINE_A = 46'h0000_1234_5678;
  localparam logic [45:0] LINE_B = 46'h0000_0abc_def0;

  int release_cycle;
  int credit_cycle;
  int h;
  int r;
  int write_cycle;

  initial begin
    rst_core_n         = 1'b0;
    rst_axil_n         = 1'b0;
    eng_req_valid      = '0;
    eng_req_data       = '0;
    d2h_crd_req_rtn    = '0;
    d2h_crd_data_rtn   = '0;
    d2h_snp_data_valid = 1'b0;
    h2d_snp_valid      = 1'b0;
    h2d_snp_addr       = '0;
    h2d_rsp_valid      = 1'b0;
    h2d_rsp_id         = '0;
    h2d_rsp_status     = '0;
    axil_awvalid       = 1'b0;
    axil_awaddr        = '0;
    axil_wvalid        = 1'b0;
    axil_wdata         = '0;
    axil_wstrb         = '0;
    axil_bready        = 1'b0;
    axil_arvalid       = 1'b0;
    axil_araddr        = '0;
    axil_rready        = 1'b0;

    // Reset release
    wait_cycle(10);
    `SMOKE_CHECK("eng_req_ready in reset", eng_req_ready, 16'h0000);
    `SMOKE_CHECK("trace_valid in reset", trace_valid, 1'b0);
    release_cycle = cycle;
    rst_core_n    = 1'b1;
    rst_axil_n    = 1'b1;
    for (int i = 1; i <= 2; i++) begin
      next_cycle();
      `SMOKE_CHECK("eng_req_ready before release", eng_req_ready, 16'h0000);
      `SMOKE_CHECK("h2d_rsp_ready before release", h2d_rsp_ready, 1'b0);
      `SMOKE_CHECK("d2h_crd_ready before release", d2h_crd_ready, 1'b0);
    end
    next_cycle();
    `SMOKE_CHECK("first cycle out of reset", cycle, release_cycle + 3);
    `SMOKE_CHECK("eng_req_ready after release", eng_req_ready, 16'hffff);
    `SMOKE_CHECK("h2d_rsp_ready after release", h2d_rsp_ready, 1'b1);
    `SMOKE_CHECK("h2d_snp_ready after release", h2d_snp_ready, 1'b1);
    `SMOKE_CHECK("d2h_crd_ready after release", d2h_crd_ready, 1'b1);
    `SMOKE_CHECK("d2h_snp_data_ready with empty pool", d2h_snp_data_ready, 1'b0);

    // Credits: 12 of each kind over four cycles
    next_cycle();
    credit_cycle = cycle;
    for (int i = 0; i < 4; i++) begin
      `SMOKE_CHECK("d2h_crd_ready", d2h_crd_ready, 1'b1);
      `SMOKE_CHECK($sformatf("d2h_snp_data_ready %0d cycles after the first return", i), d2h_snp_data_ready, i >= 3);
      d2h_crd_req_rtn  = 2'd3;
      d2h_crd_data_rtn = 2'd3;
      next_cycle();
    end
    d2h_crd_req_rtn  = 2'd0;
    d2h_crd_data_rtn = 2'd0;

    // Two reservations are always in flight, so 12 data credits show as 10. The epoch bit is
    // left out because the model has not seen a request yet.
    wait_cycle(credit_cycle + 10);
    axil_read(12'h020, 32'h0000_0a0c, 2'b00, 32'hfffe_ffff);

    // One read through an empty queue, an untracked read and a merge
    next_cycle();
    h = cycle;
    send_request(3, request_word(LINE_A, 8'h00, 10'h005));
    next_cycle();
    eng_req_valid = '0;
    send_request(9, request_word(LINE_A, 8'h01, 10'h077));
    next_cycle();
    eng_req_valid = '0;
    send_request(7, request_word(LINE_A, 8'h02, 10'h009));
    next_cycle();
    eng_req_valid = '0;
    wait_cycle(h + 4);
    `SMOKE_CHECK("d2h_req_valid one cycle early", d2h_req_valid, 1'b0);
    `SMOKE_CHECK("trace_valid one cycle early", trace_valid, 1'b0);
    wait_cycle(h + 5);
    `SMOKE_CHECK("d2h_req_valid at latency 5", d2h_req_valid, 1'b1);
    `SMOKE_CHECK("d2h_req_addr allocating read", d2h_req_addr, LINE_A);
    `SMOKE_CHECK("d2h_req_opcode allocating read", d2h_req_opcode, 8'h00);
    `SMOKE_CHECK("d2h_req_id allocating read", d2h_req_id, 16'h0000);
    `SMOKE_CHECK("trace_valid engine 3", trace_valid, 1'b1);
    `SMOKE_CHECK("trace_engine engine 3", trace_engine, 4'd3);
    `SMOKE_CHECK("trace_merge engine 3", trace_merge, 1'b0);
    wait_cycle(h + 6);
    `SMOKE_CHECK("d2h_req_valid untracked read", d2h_req_valid, 1'b1);
    `SMOKE_CHECK("d2h_req_opcode untracked read", d2h_req_opcode, 8'h01);
    `SMOKE_CHECK("d2h_req_id untracked read", d2h_req_id, 16'h6477);
    `SMOKE_CHECK("trace_engine engine 9", trace_engine, 4'd9);
    `SMOKE_CHECK("trace_merge engine 9", trace_merge, 1'b0);
    wait_cycle(h + 7);
    `SMOKE_CHECK("d2h_req_valid on merge", d2h_req_valid, 1'b0);
    `SMOKE_CHECK("d2h_req_id holds", d2h_req_id, 16'h6477);
    `SMOKE_CHECK("trace_valid merge", trace_valid, 1'b1);
    `SMOKE_CHECK("trace_engine merge", trace_engine, 4'd7);
    `SMOKE_CHECK("trace_merge merge", trace_merge, 1'b1);
    wait_cycle(h + 8);
    `SMOKE_CHECK("trace_valid after burst", trace_valid, 1'b0);
    `SMOKE_CHECK("trace_engine holds", trace_engine, 4'd7);

    // Response for entry 0 fans out to engines 3 and 7
    wait_cycle(h + 10);
    r = cycle;
    send_response(16'h0000, 2'b01);
    next_cycle();
    send_response(16'h6477, 2'b10);
    next_cycle();
    send_response(16'he477, 2'b11);
    next_cycle();
    h2d_rsp_valid = 1'b0;
    wait_cycle(r + 3);
    `SMOKE_CHECK("eng_cpl_valid one cycle early", eng_cpl_valid, 16'h0000);
    wait_cycle(r + 4);
    `SMOKE_CHECK("eng_cpl_valid fan-out", eng_cpl_valid, 16'h0088);
    `SMOKE_CHECK("eng_cpl_tag engine 3", eng_cpl_tag[30 +: 10], 10'h005);
    `SMOKE_CHECK("eng_cpl_tag engine 7", eng_cpl_tag[70 +: 10], 10'h009);
    `SMOKE_CHECK("eng_cpl_status engine 3", eng_cpl_status[6 +: 2], 2'b01);
    `SMOKE_CHECK("eng_cpl_status engine 7", eng_cpl_status[14 +: 2], 2'b01);
    wait_cycle(r + 5);
    `SMOKE_CHECK("eng_cpl_valid untracked", eng_cpl_valid, 16'h0200);
    `SMOKE_CHECK("eng_cpl_tag engine 9", eng_cpl_tag[90 +: 10], 10'h077);
    `SMOKE_CHECK("eng_cpl_status engine 9", eng_cpl_status[18 +: 2], 2'b10);
    `SMOKE_CHECK("eng_cpl_tag engine 3 holds", eng_cpl_tag[30 +: 10], 10'h005);
    wait_cycle(r + 6);
    `SMOKE_CHECK("eng_cpl_valid for a stale epoch", eng_cpl_valid, 16'h0000);

    // A write takes a request and a data credit
    next_cycle();
    write_cycle = cycle;
    send_request(12, request_word(LINE_B, 8'h80, 10'h3ff));
    next_cycle();
    eng_req_valid = '0;
    wait_cycle(write_cycle + 5);
    `SMOKE_CHECK("d2h_req_valid write", d2h_req_valid, 1'b1);
    `SMOKE_CHECK("d2h_req_addr write", d2h_req_addr, LINE_B);
    `SMOKE_CHECK("d2h_req_opcode write", d2h_req_opcode, 8'h80);
    `SMOKE_CHECK("d2h_req_id write", d2h_req_id, 16'h73ff);

    // A snoop response takes a reserved data credit
    next_cycle();
    `SMOKE_CHECK("d2h_snp_data_ready", d2h_snp_data_ready, 1'b1);
    d2h_snp_data_valid = 1'b1;
    next_cycle();
    d2h_snp_data_valid = 1'b0;
    repeat (6) next_cycle();

    // Registers
    axil_write(12'h000, 32'h0000_00f0, 4'b0001, 2'b00);
    axil_read(12'h000, 32'h0000_00f0, 2'b00);
    axil_write(12'h000, 32'hffff_ffff, 4'b0010, 2'b00);
    axil_read(12'h000, 32'h0000_fff0, 2'b00);
    axil_read(12'h008, 32'h0000_0002, 2'b00);
    axil_read(12'h00c, 32'h0000_00ff, 2'b00);
    axil_read(12'h024, 32'h0000_0000, 2'b11);
    axil_write(12'h044, 32'h0000_0001, 4'b1111, 2'b11);
    axil_read(12'h014, 32'h0000_0001, 2'b00);
    axil_read(12'h018, 32'h0000_0001, 2'b00);
    axil_read(12'h01c, 32'h0000_0004, 2'b00);
    axil_read(12'h020, 32'h0000_0809, 2'b00);
    axil_read(12'h010, 32'h0000_0001, 2'b00);
    axil_write(12'h010, 32'h0000_0001, 4'b0001, 2'b00);
    axil_read(12'h010, 32'h0000_0000, 2'b00);

    if (errors != 0) begin
      $display("model smoke: %0d passed, %0d failed", checks - errors, errors);
      $fatal(1, "model smoke test failed");
    end
    $display("model smoke: %0d passed, %0d failed", checks, errors);
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "model smoke test timed out");
  end

endmodule
