module trace_dump (
  input logic          clk_core,
  input longint        cycle,

  // BENCH INPUTS
  input logic          rst_core_n,
  input logic          rst_axil_n,
  input logic [15:0]   eng_req_valid,
  input logic [1023:0] eng_req_data,
  input logic [1:0]    d2h_crd_req_rtn,
  input logic [1:0]    d2h_crd_data_rtn,
  input logic          d2h_snp_data_valid,
  input logic          h2d_snp_valid,
  input logic [45:0]   h2d_snp_addr,
  input logic          h2d_rsp_valid,
  input logic [15:0]   h2d_rsp_id,
  input logic [1:0]    h2d_rsp_status,
  input logic          axil_awvalid,
  input logic [11:0]   axil_awaddr,
  input logic          axil_wvalid,
  input logic [31:0]   axil_wdata,
  input logic [3:0]    axil_wstrb,
  input logic          axil_bready,
  input logic          axil_arvalid,
  input logic [11:0]   axil_araddr,
  input logic          axil_rready,

  // DESIGN OUTPUTS
  input logic [15:0]   eng_req_ready,
  input logic [15:0]   eng_cpl_valid,
  input logic [159:0]  eng_cpl_tag,
  input logic [31:0]   eng_cpl_status,
  input logic          d2h_req_valid,
  input logic [45:0]   d2h_req_addr,
  input logic [7:0]    d2h_req_opcode,
  input logic [15:0]   d2h_req_id,
  input logic          d2h_crd_ready,
  input logic          d2h_snp_data_ready,
  input logic          h2d_snp_ready,
  input logic          h2d_rsp_ready,
  input logic          axil_awready,
  input logic          axil_wready,
  input logic          axil_bvalid,
  input logic [1:0]    axil_bresp,
  input logic          axil_arready,
  input logic          axil_rvalid,
  input logic [31:0]   axil_rdata,
  input logic [1:0]    axil_rresp,
  input logic          trace_valid,
  input logic [3:0]    trace_engine,
  input logic          trace_merge
);

  int          file = 0;
  string       path;
  longint      label = -1;                     // bench cycle of the sampled values
  logic        valid_q;
  logic [3:0]  engine_q;
  logic        merge_q;
  logic        armed_q = 1'b0;
  logic [31:0] inputs_q;
  logic [31:0] outputs_q;
  longint      priority_seen = 0;
  longint      moved_seen = 0;
  longint      priority_now;
  longint      moved_now;

  function automatic logic [31:0] fold(logic [2047:0] bits);
    logic [31:0] hash = 32'h811c_9dc5;
    for (int i = 0; i < 64; i++) begin
      hash = (hash ^ bits[32 * i +: 32]) * 32'h0100_0193;
    end
    return hash;
  endfunction

  initial begin
    if ($value$plusargs("trace_file=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "trace dump: cannot open %s", path);
      end
`ifdef TRACE_SNOOP_PRIORITY
      $fwrite(file, "revision snoop_priority\n");
`else
      $fwrite(file, "revision base\n");
`endif
    end
  end

  // SAMPLE AT THE RISING EDGE
  // The bench counts a cycle at its falling edge, so the values that this edge ends belong to cycle - 1.
  // Inputs were driven at that falling edge, after the bench had seen the outputs of the same cycle.
  // The epoch bits (h2d_rsp_id[15], d2h_req_id[15], axil_rdata[16]) are left out of the sums, because
  // the epoch flop has no reset and two netlists draw different power-up values for it.
  always @(posedge clk_core) begin
    label     = cycle - 1;
    valid_q   = trace_valid;
    engine_q  = trace_engine;
    merge_q   = trace_merge;
    inputs_q  = fold(2048'({rst_core_n, rst_axil_n, eng_req_valid, eng_req_data, d2h_crd_req_rtn, d2h_crd_data_rtn,
                            d2h_snp_data_valid, h2d_snp_valid, h2d_snp_addr, h2d_rsp_valid, h2d_rsp_id[14:0],
                            h2d_rsp_status, axil_awvalid, axil_awaddr, axil_wvalid, axil_wdata, axil_wstrb,
                            axil_bready, axil_arvalid, axil_araddr, axil_rready}));
    outputs_q = fold(2048'({eng_req_ready, eng_cpl_valid, eng_cpl_tag, eng_cpl_status, d2h_req_valid, d2h_req_addr,
                            d2h_req_opcode, d2h_req_id[14:0], d2h_crd_ready, d2h_snp_data_ready, h2d_snp_ready,
                            h2d_rsp_ready, axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready,
                            axil_rvalid, axil_rdata[31:17], axil_rdata[15:0], axil_rresp, trace_valid, trace_engine,
                            trace_merge}));
`ifdef TRACE_SNOOP_PRIORITY
    armed_q   = langur_d2h_tb.model.snoop_armed;
`endif
  end

  // WRITE AT THE FALLING EDGE
  // The model counts a priority grant with a blocking update at the rising edge that ends the grant
  // cycle, so its counters are read here, half a cycle away from that edge.
  always @(negedge clk_core) begin
    priority_now = 0;
    moved_now    = 0;
`ifdef TRACE_SNOOP_PRIORITY
    priority_now = langur_d2h_tb.model.priority_grants;
    moved_now    = langur_d2h_tb.model.priority_moved;
`endif
    if (file != 0 && label >= 0) begin
      $fwrite(file, "%0d %b %h %b %0d %0d %b %h %h\n", label, valid_q, engine_q, merge_q,
              priority_now - priority_seen, moved_now - moved_seen, armed_q, inputs_q, outputs_q);
    end
    priority_seen = priority_now;
    moved_seen    = moved_now;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d\n", label);
      $fclose(file);
    end
  end

endmodule

bind langur_d2h_tb trace_dump u_trace_dump (.*);
