// Smoke test: one request through empty queues, one merge and one completion to two engines.
module langur_d2h_smoke_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam time CORE_HALF = 500;
  localparam logic [45:0] LINE = 46'h0123_4567_89a;
  localparam logic [7:0] READ_SHARED = 8'h00;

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
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  int            cycle;
  int            failures;
  logic          epoch;
  logic [15:0]   tracked_id;

  langur_d2h u_dut (.*);

  // CLOCKS
  // Both clocks start high, so every second core rising edge is an AXI rising edge.
  initial begin
    clk_core = 1'b1;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_axil = 1'b1;
    forever #(2 * CORE_HALF) clk_axil = ~clk_axil;
  end

  // Inputs are driven and outputs are sampled at the falling edge, in the middle of a cycle.
  task automatic step();
    @(negedge clk_core);
    cycle++;
  endtask

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      failures++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [63:0] request(input logic [45:0] line, input logic [7:0] opcode, input logic [9:0] tag);
    return {line, opcode, tag};
  endfunction

  // The design's checks wait for the reset, because registers may start from random values.
  initial begin
    $assertoff;
    cycle = 0;
    failures = 0;
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    eng_req_valid = '0;
    eng_req_data = '0;
    d2h_crd_req_rtn = '0;
    d2h_crd_data_rtn = '0;
    d2h_snp_data_valid = 1'b0;
    h2d_snp_valid = 1'b0;
    h2d_snp_addr = '0;
    h2d_rsp_valid = 1'b0;
    h2d_rsp_id = '0;
    h2d_rsp_status = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // RESET
    repeat (8) step();
    $asserton;
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    while (d2h_crd_ready !== 1'b1) step();
    check(eng_req_ready == 16'hffff, "engines ready after reset");
    check(h2d_rsp_ready && h2d_snp_ready, "host ports ready after reset");

    // CREDITS
    repeat (4) begin
      d2h_crd_req_rtn = 2'd3;
      d2h_crd_data_rtn = 2'd3;
      step();
    end
    d2h_crd_req_rtn = 2'd0;
    d2h_crd_data_rtn = 2'd0;
    repeat (4) step();

    // LATENCY
    // Handshake in cycle 0, the request at the cache port in cycle 5.
    check(eng_req_ready[0], "engine 0 ready");
    eng_req_valid[0] = 1'b1;
    eng_req_data[0 +: 64] = request(LINE, READ_SHARED, 10'd5);
    for (int n = 0; n < 5; n++) begin
      check(!d2h_req_valid && !trace_valid, $sformatf("nothing issued %0d cycles after the handshake", n));
      step();
      eng_req_valid[0] = 1'b0;
    end
    check(d2h_req_valid, "d2h_req_valid in cycle 5");
    check(d2h_req_addr == LINE && d2h_req_opcode == READ_SHARED, "request line and opcode");
    check(d2h_req_id[14:0] == 15'd0, "read allocates entry 0");
    check(trace_valid && trace_engine == 4'd0 && !trace_merge, "trace of the first grant");
    epoch = d2h_req_id[15];
    tracked_id = d2h_req_id;
    step();
    check(!d2h_req_valid && !trace_valid, "one request only");

    // MERGE
    eng_req_valid[1] = 1'b1;
    eng_req_data[64 +: 64] = request(LINE, READ_SHARED, 10'd7);
    check(eng_req_ready[1], "engine 1 ready");
    for (int n = 0; n < 5; n++) begin
      check(!d2h_req_valid && !trace_valid, $sformatf("merge not traced %0d cycles after its handshake", n));
      step();
      eng_req_valid[1] = 1'b0;
    end
    check(trace_valid && trace_engine == 4'd1 && trace_merge, "merge traced in cycle 5");
    check(!d2h_req_valid, "a merge issues no request");
    repeat (3) begin
      step();
      check(!d2h_req_valid && !trace_valid, "quiet after the merge");
    end

    // COMPLETION
    // The response fans out to both engines in one cycle, four cycles after its handshake.
    check(h2d_rsp_ready, "response port ready");
    h2d_rsp_valid = 1'b1;
    h2d_rsp_id = tracked_id;
    h2d_rsp_status = 2'b10;
    for (int n = 0; n < 4; n++) begin
      check(eng_cpl_valid == '0, $sformatf("no completion %0d cycles after the response", n));
      step();
      h2d_rsp_valid = 1'b0;
    end
    check(eng_cpl_valid == 16'h0003, "completions to engines 0 and 1 in cycle 4");
    check(eng_cpl_tag[0 +: 10] == 10'd5 && eng_cpl_tag[10 +: 10] == 10'd7, "completion tags");
    check(eng_cpl_status[1:0] == 2'b10 && eng_cpl_status[3:2] == 2'b10, "completion status");
    step();
    check(eng_cpl_valid == '0, "one completion each");

    // STALE EPOCH
    // A response from the other epoch is dropped without a completion.
    h2d_rsp_valid = 1'b1;
    h2d_rsp_id = {~epoch, 1'b1, 4'd2, 10'd9};
    step();
    h2d_rsp_valid = 1'b0;
    repeat (6) begin
      check(eng_cpl_valid == '0, "stale response dropped");
      step();
    end

    if (failures != 0)
      $fatal(1, "smoke test failed with %0d errors", failures);
    $display("smoke test passed in %0d cycles, epoch %0d", cycle, epoch);
    $finish;
  end

  initial begin
    #(4000 * CORE_HALF);
    $fatal(1, "smoke test timed out");
  end

endmodule
