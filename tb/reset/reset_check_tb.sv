// Four-state start from power-up: every control output must be known once both resets are released.
module reset_check_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam time CORE_HALF = 555;
  localparam int CONTROLS = 13;

  logic          clk_core;
  logic          clk_axil;
  logic          rst_core_n;
  logic          rst_axil_n;
  logic [15:0]   eng_req_ready;
  logic [15:0]   eng_cpl_valid;
  logic          d2h_req_valid;
  logic          d2h_crd_ready;
  logic          d2h_snp_data_ready;
  logic          h2d_snp_ready;
  logic          h2d_rsp_ready;
  logic          axil_awready;
  logic          axil_wready;
  logic          axil_bvalid;
  logic          axil_arready;
  logic          axil_rvalid;
  logic          trace_valid;

  string         names [CONTROLS];
  logic [15:0]   values [CONTROLS];
  int            unknown_cycles [CONTROLS];
  int            first_unknown [CONTROLS];
  int            reset_cycles;
  int            check_cycles;
  int            failures;

  // Valid and data inputs are held at 0, and so are the readies that the block sees.
  langur_d2h dut (
    .clk_core           (clk_core),
    .clk_axil           (clk_axil),
    .rst_core_n         (rst_core_n),
    .rst_axil_n         (rst_axil_n),
    .eng_req_valid      ('0),
    .eng_req_ready      (eng_req_ready),
    .eng_req_data       ('0),
    .eng_cpl_valid      (eng_cpl_valid),
    .eng_cpl_tag        (),
    .eng_cpl_status     (),
    .d2h_req_valid      (d2h_req_valid),
    .d2h_req_addr       (),
    .d2h_req_opcode     (),
    .d2h_req_id         (),
    .d2h_crd_req_rtn    ('0),
    .d2h_crd_data_rtn   ('0),
    .d2h_crd_ready      (d2h_crd_ready),
    .d2h_snp_data_valid (1'b0),
    .d2h_snp_data_ready (d2h_snp_data_ready),
    .h2d_snp_valid      (1'b0),
    .h2d_snp_ready      (h2d_snp_ready),
    .h2d_snp_addr       ('0),
    .h2d_rsp_valid      (1'b0),
    .h2d_rsp_ready      (h2d_rsp_ready),
    .h2d_rsp_id         ('0),
    .h2d_rsp_status     ('0),
    .axil_awvalid       (1'b0),
    .axil_awready       (axil_awready),
    .axil_awaddr        ('0),
    .axil_wvalid        (1'b0),
    .axil_wready        (axil_wready),
    .axil_wdata         ('0),
    .axil_wstrb         ('0),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (1'b0),
    .axil_bresp         (),
    .axil_arvalid       (1'b0),
    .axil_arready       (axil_arready),
    .axil_araddr        ('0),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (1'b0),
    .axil_rdata         (),
    .axil_rresp         (),
    .trace_valid        (trace_valid),
    .trace_engine       (),
    .trace_merge        (),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  // CLOCKS
  // Both clocks rise together at CORE_HALF, so every second core rising edge is an AXI rising edge.
  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_axil = 1'b0;
    #CORE_HALF;
    forever begin
      clk_axil = ~clk_axil;
      #(2 * CORE_HALF);
    end
  end

  // CONTROL OUTPUTS
  task automatic sample();
    names = '{"eng_req_ready", "eng_cpl_valid", "d2h_req_valid", "d2h_crd_ready", "d2h_snp_data_ready",
              "h2d_snp_ready", "h2d_rsp_ready", "axil_awready", "axil_wready", "axil_bvalid",
              "axil_arready", "axil_rvalid", "trace_valid"};
    values = '{eng_req_ready, eng_cpl_valid, {15'd0, d2h_req_valid}, {15'd0, d2h_crd_ready},
               {15'd0, d2h_snp_data_ready}, {15'd0, h2d_snp_ready}, {15'd0, h2d_rsp_ready},
               {15'd0, axil_awready}, {15'd0, axil_wready}, {15'd0, axil_bvalid},
               {15'd0, axil_arready}, {15'd0, axil_rvalid}, {15'd0, trace_valid}};
  endtask

  // RESET AND CHECK
  // Resets are asserted from time 0 and released together at a falling edge of clk_core. Outputs are
  // sampled at the falling edges that follow.
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 200;
    end
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = 0;
    end

    repeat (reset_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;

    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk_core);
      sample();
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(values[i])) begin
          unknown_cycles[i]++;
          if (first_unknown[i] == 0) begin
            first_unknown[i] = cycle;
          end
        end
      end
    end

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] > 0) begin
        failures++;
        $error("reset check: %s is unknown in %0d of %0d cycles after release, first in cycle %0d, last %b",
               names[i], unknown_cycles[i], check_cycles, first_unknown[i], values[i]);
      end
    end
    $display("reset check: %0d control ports over %0d cycles after %0d reset cycles, %0d unknown",
             CONTROLS, check_cycles, reset_cycles, failures);
    $finish;
  end

endmodule
