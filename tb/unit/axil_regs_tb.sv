// Unit test of the AXI4-Lite register file: map, strobes, errors, channel order, clear pulse and reset.
module axil_regs_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_early;
  logic        rst;

  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = '0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  logic [63:0] weights;
  logic [5:0]  data_reserve;
  logic [9:0]  starve_limit;
  logic [3:0]  status_clear;

  localparam logic [3:0]  STICKY = 4'b0101;
  localparam logic [15:0] DROPS = 16'h1234;
  localparam logic [31:0] MERGES = 32'hdeadbeef;
  localparam logic [31:0] GRANTS = 32'h01020304;
  localparam logic [6:0]  REQ_POOL = 7'h45;
  localparam logic [6:0]  DATA_POOL = 7'h3a;

  always #1 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  axil_regs dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .weights       (weights),
    .data_reserve  (data_reserve),
    .starve_limit  (starve_limit),
    .status_clear  (status_clear),
    .status_sticky (STICKY),
    .drop_count    (DROPS),
    .merge_count   (MERGES),
    .grant_count   (GRANTS),
    .req_pool      (REQ_POOL),
    .data_pool     (DATA_POOL),
    .epoch         (1'b1)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // MONITOR
  // No handshake signal may be high in a reset cycle.
  int         clear_cycles = 0;
  logic [3:0] clear_seen = '0;
  logic       checking = 1'b0;

  always @(negedge clk) begin
    #0.2;
    if (rst === 1'b1) begin
      checking = 1'b1;
    end
    if (checking && rst !== 1'b0) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid) begin
        fail("handshake signal high during reset");
      end
    end
    if (checking && status_clear != 4'd0) begin
      clear_cycles++;
      clear_seen = status_clear;
    end
  end

  // BUS TASKS
  // The handshake happens at the rising edge after valid and ready are seen together.
  task automatic write_reg(
    input  logic [11:0] addr,
    input  logic [31:0] data,
    input  logic [3:0]  strb,
    input  int          w_delay,
    output logic [1:0]  resp
  );
    int   aw_at;
    int   w_at;
    logic aw_done;
    logic w_done;
    aw_at = (w_delay < 0) ? -w_delay : 0;
    w_at = (w_delay > 0) ? w_delay : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    for (int n = 0; !(aw_done && w_done); n++) begin
      @(negedge clk);
      axil_awvalid = !aw_done && n >= aw_at;
      axil_awaddr = addr;
      axil_wvalid = !w_done && n >= w_at;
      axil_wdata = data;
      axil_wstrb = strb;
      #0.1;
      aw_done = aw_done || (axil_awvalid && axil_awready);
      w_done = w_done || (axil_wvalid && axil_wready);
    end
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b1;
    #0.1;
    while (!axil_bvalid) begin
      @(negedge clk);
      #0.1;
    end
    resp = axil_bresp;
    @(negedge clk);
    axil_bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge clk);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    #0.1;
    while (!axil_arready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    #0.1;
    while (!axil_rvalid) begin
      @(negedge clk);
      #0.1;
    end
    data = axil_rdata;
    resp = axil_rresp;
    @(negedge clk);
    axil_rready = 1'b0;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    read_reg(addr, data, resp);
    if (data !== value || resp !== expected_resp) begin
      fail($sformatf("read %h: %h/%0d, expected %h/%0d", addr, data, resp, value, expected_resp));
    end
  endtask

  task automatic expect_write(
    input logic [11:0] addr,
    input logic [31:0] data,
    input logic [3:0]  strb,
    input int          w_delay,
    input logic [1:0]  expected_resp
  );
    logic [1:0] resp;
    write_reg(addr, data, strb, w_delay, resp);
    if (resp !== expected_resp) begin
      fail($sformatf("write %h: response %0d, expected %0d", addr, resp, expected_resp));
    end
  endtask

  task automatic reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_defaults();
    expect_reg(12'h000, 32'h0, 2'b00);
    expect_reg(12'h004, 32'h0, 2'b00);
    expect_reg(12'h008, 32'd2, 2'b00);
    expect_reg(12'h00c, 32'd255, 2'b00);
    if (weights !== 64'd0 || data_reserve !== 6'd2 || starve_limit !== 10'd255) begin
      fail("core outputs not at defaults");
    end
  endtask

  logic [31:0] value;
  logic [1:0]  resp;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Access in the first cycle after reset.
    while (rst !== 1'b0) begin
      @(negedge clk);
      #0.1;
    end
    if (axil_arready !== 1'b1 || axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      fail("not ready in the first cycle after reset");
    end
    expect_defaults();

    // Read-only registers and the credit word.
    expect_reg(12'h010, {28'd0, STICKY}, 2'b00);
    expect_reg(12'h014, {16'd0, DROPS}, 2'b00);
    expect_reg(12'h018, MERGES, 2'b00);
    expect_reg(12'h01c, GRANTS, 2'b00);
    expect_reg(12'h020, 32'h00013a45, 2'b00);

    // Full and partial strobes.
    expect_write(12'h000, 32'h76543210, 4'b1111, 0, 2'b00);
    expect_reg(12'h000, 32'h76543210, 2'b00);
    expect_write(12'h004, 32'hfedcba98, 4'b0101, 0, 2'b00);
    expect_reg(12'h004, 32'h00dc0098, 2'b00);
    if (weights !== 64'h00dc0098_76543210) begin
      fail("weights output");
    end
    expect_write(12'h00c, 32'h00000155, 4'b0001, 0, 2'b00);
    expect_write(12'h00c, 32'h00000300, 4'b0010, 0, 2'b00);
    expect_reg(12'h00c, 32'h355, 2'b00);
    expect_write(12'h008, 32'hffffffff, 4'b1111, 0, 2'b00);
    expect_reg(12'h008, 32'h3f, 2'b00);
    if (starve_limit !== 10'h355 || data_reserve !== 6'h3f) begin
      fail("limit or reserve output");
    end

    // Channel order: data before address and address before data.
    expect_write(12'h000, 32'h11111111, 4'b1111, -3, 2'b00);
    expect_write(12'h000, 32'h22222222, 4'b1111, 4, 2'b00);
    expect_reg(12'h000, 32'h22222222, 2'b00);

    // Decode errors and read-only writes.
    expect_write(12'h024, 32'hffffffff, 4'b1111, 0, 2'b11);
    expect_write(12'h002, 32'hffffffff, 4'b1111, 0, 2'b11);
    expect_write(12'h800, 32'hffffffff, 4'b1111, 0, 2'b11);
    expect_write(12'h014, 32'hffffffff, 4'b1111, 0, 2'b00);
    expect_reg(12'h000, 32'h22222222, 2'b00);
    expect_reg(12'h024, 32'h0, 2'b11);
    expect_reg(12'h001, 32'h0, 2'b11);
    expect_reg(12'h840, 32'h0, 2'b11);

    // Status clear pulse, one cycle, only with byte 0 enabled.
    clear_cycles = 0;
    expect_write(12'h010, 32'h0000000a, 4'b0001, 0, 2'b00);
    repeat (3) @(negedge clk);
    if (clear_cycles != 1 || clear_seen !== 4'b1010) begin
      fail($sformatf("clear pulse %0d cycles, mask %b", clear_cycles, clear_seen));
    end
    clear_cycles = 0;
    expect_write(12'h010, 32'h0000000f, 4'b1110, 0, 2'b00);
    repeat (3) @(negedge clk);
    if (clear_cycles != 0) begin
      fail("clear pulse without byte 0");
    end

    // A write waits for the previous response; a read at the write's edge sees the old value.
    @(negedge clk);
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h004;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h0000_00aa;
    axil_wstrb = 4'b1111;
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b1;
    axil_araddr = 12'h004;
    #0.1;
    if (weights[63:32] !== 32'h00dc0098 || !axil_arready) begin
      fail("write performed early or read not ready");
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    #0.1;
    if (weights[63:32] !== 32'h000000aa || !axil_bvalid || !axil_rvalid || axil_rdata !== 32'h00dc0098) begin
      fail("write timing or read of the old value");
    end
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h004;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h0000_00bb;
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    repeat (3) @(negedge clk);
    #0.1;
    if (weights[63:32] !== 32'h000000aa || axil_awready || axil_wready) begin
      fail("second write performed while the response waits");
    end
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    @(negedge clk);
    axil_bready = 1'b0;
    axil_rready = 1'b0;
    #0.1;
    if (weights[63:32] !== 32'h000000aa) begin
      fail("second write performed at the response handshake");
    end
    @(negedge clk);
    #0.1;
    if (weights[63:32] !== 32'h000000bb || !axil_bvalid) begin
      fail("second write not performed after the response");
    end
    axil_bready = 1'b1;
    @(negedge clk);
    axil_bready = 1'b0;

    // Reset with both responses waiting and a write half captured.
    @(negedge clk);
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h008;
    axil_wvalid = 1'b1;
    axil_wdata = 32'h5;
    axil_arvalid = 1'b1;
    axil_araddr = 12'h000;
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    @(negedge clk);
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h000;
    @(negedge clk);
    axil_awvalid = 1'b0;
    #0.1;
    if (!axil_bvalid || !axil_rvalid || axil_awready || data_reserve !== 6'd5) begin
      fail("state before the reset");
    end
    reset_pulse(1);
    while (rst !== 1'b1) begin
      @(negedge clk);
    end
    while (rst !== 1'b0) begin
      @(negedge clk);
      #0.1;
    end
    if (axil_rvalid || axil_bvalid) begin
      fail("response survived the reset");
    end
    @(negedge clk);
    axil_wvalid = 1'b1;
    axil_wdata = 32'h33333333;
    axil_wstrb = 4'b1111;
    @(negedge clk);
    axil_wvalid = 1'b0;
    repeat (3) @(negedge clk);
    #0.1;
    if (axil_bvalid || weights !== 64'd0) begin
      fail("address captured before the reset was used");
    end
    axil_awvalid = 1'b1;
    axil_awaddr = 12'h000;
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_bready = 1'b1;
    #0.1;
    while (!axil_bvalid) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    axil_bready = 1'b0;
    expect_reg(12'h000, 32'h33333333, 2'b00);

    // Longer reset: registers back at their defaults.
    reset_pulse(6);
    while (rst !== 1'b1) begin
      @(negedge clk);
    end
    while (rst !== 1'b0) begin
      @(negedge clk);
      #0.1;
    end
    expect_defaults();

    repeat (4) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "axil_regs_tb FAILED with %0d errors", errors);
    end
    $display("axil_regs_tb PASSED");
    $finish;
  end

endmodule
