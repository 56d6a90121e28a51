// Scan shift through every chain, recording the chain outputs and the scan flops in each cycle.
module scan_flush_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam time SHIFT_HALF = 5000;   // 100 MHz
  localparam int MAX_CYCLES = 65536;

  logic       clk_core;
  logic       clk_axil;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] stream [0:MAX_CYCLES-1];

  string      stream_file;
  string      trace_file;
  int         cycles;
  int         record_from;
  int         trace;

  langur_d2h dut (
    .clk_core           (clk_core),
    .clk_axil           (clk_axil),
    .rst_core_n         (1'b1),
    .rst_axil_n         (1'b1),
    .eng_req_valid      ('0),
    .eng_req_ready      (),
    .eng_req_data       ('0),
    .eng_cpl_valid      (),
    .eng_cpl_tag        (),
    .eng_cpl_status     (),
    .d2h_req_valid      (),
    .d2h_req_addr       (),
    .d2h_req_opcode     (),
    .d2h_req_id         (),
    .d2h_crd_req_rtn    ('0),
    .d2h_crd_data_rtn   ('0),
    .d2h_crd_ready      (),
    .d2h_snp_data_valid (1'b0),
    .d2h_snp_data_ready (),
    .h2d_snp_valid      (1'b0),
    .h2d_snp_ready      (),
    .h2d_snp_addr       ('0),
    .h2d_rsp_valid      (1'b0),
    .h2d_rsp_ready      (),
    .h2d_rsp_id         ('0),
    .h2d_rsp_status     ('0),
    .axil_awvalid       (1'b0),
    .axil_awready       (),
    .axil_awaddr        ('0),
    .axil_wvalid        (1'b0),
    .axil_wready        (),
    .axil_wdata         ('0),
    .axil_wstrb         ('0),
    .axil_bvalid        (),
    .axil_bready        (1'b0),
    .axil_bresp         (),
    .axil_arvalid       (1'b0),
    .axil_arready       (),
    .axil_araddr        ('0),
    .axil_rvalid        (),
    .axil_rready        (1'b0),
    .axil_rdata         (),
    .axil_rresp         (),
    .trace_valid        (),
    .trace_engine       (),
    .trace_merge        (),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Task record_flops, generated from the chain file, writes every scan flop's output in chain order
  `include "scan_flops.svh"

  // CLOCKS
  // Both clocks run at the shift rate and in phase, rising in the middle of each 10 ns cycle.
  initial begin
    clk_core = 1'b0;
    forever #SHIFT_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_axil = 1'b0;
    forever #SHIFT_HALF clk_axil = ~clk_axil;
  end

  // SHIFT
  // scan_in changes and scan_out is recorded at the falling edge, so line k of the trace holds the
  // outputs after k rising edges.
  initial begin
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("record_from=%d", record_from)) begin
      $fatal(1, "scan flush: +stream, +trace, +cycles and +record_from are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan flush: %0d cycles is out of range", cycles);
    end
    $readmemb(stream_file, stream, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $fatal(1, "scan flush: cannot write %s", trace_file);
    end

    scan_in = stream[0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk_core);
      $fwrite(trace, "out %0d %b\n", k, scan_out);
      if (k >= record_from) begin
        record_flops(trace, k);
      end
      if (k < cycles) begin
        scan_in = stream[k];
      end
    end
    $fwrite(trace, "end %0d\n", cycles);
    $fclose(trace);
    $finish;
  end

endmodule
