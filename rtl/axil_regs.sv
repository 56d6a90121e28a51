// AXI4-Lite slave and the configuration and status register file.
module axil_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [63:0] weights,
  output logic [5:0]  data_reserve,
  output logic [9:0]  starve_limit,
  output logic [3:0]  status_clear,
  input  logic [3:0]  status_sticky,
  input  logic [15:0] drop_count,
  input  logic [31:0] merge_count,
  input  logic [31:0] grant_count,
  input  logic [6:0]  req_pool,
  input  logic [6:0]  data_pool,
  input  logic        epoch
);

  localparam logic [3:0] WEIGHT_LO = 4'd0;
  localparam logic [3:0] WEIGHT_HI = 4'd1;
  localparam logic [3:0] DATA_RESERVE = 4'd2;
  localparam logic [3:0] STARVE_LIMIT = 4'd3;
  localparam logic [3:0] STATUS = 4'd4;
  localparam logic [3:0] DROP_COUNT = 4'd5;
  localparam logic [3:0] MERGE_COUNT = 4'd6;
  localparam logic [3:0] GRANT_COUNT = 4'd7;
  localparam logic [3:0] CREDITS = 4'd8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] DECERR = 2'b11;

  logic        aw_full;
  logic        w_full;
  logic        aw_take;
  logic        w_take;
  logic        aw_clk;
  logic        w_clk;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_fire;
  logic        write_error;
  logic [3:0]  write_index;
  logic        write_clk;
  logic        bvalid_q;

  logic        ar_take;
  logic        read_error;
  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic        rvalid_q;
  logic        r_clk;

  // DECODE
  function automatic logic decode_error(input logic [11:0] addr);
    return (addr[1:0] != 2'b00) || (addr[11:2] > 10'd8);
  endfunction

  // WRITE ADDRESS AND DATA
  assign axil_awready = !rst & !aw_full;
  assign axil_wready = !rst & !w_full;
  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign write_fire = aw_full & w_full & !bvalid_q;

  clock_gate u_aw_gate (
    .clk     (clk),
    .en      (aw_take | rst),
    .scan_en (scan_en),
    .gclk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (rst) begin
      write_addr <= '0;
    end else begin
      write_addr <= axil_awaddr;
    end
  end

  clock_gate u_w_gate (
    .clk     (clk),
    .en      (w_take | rst),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (rst) begin
      write_data <= '0;
      write_strb <= '0;
    end else begin
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    aw_full <= !rst & (aw_take | (aw_full & !write_fire));
    w_full <= !rst & (w_take | (w_full & !write_fire));
  end

  // REGISTER WRITE
  assign write_error = decode_error(write_addr);
  assign write_index = write_addr[5:2];

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_fire | rst),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      weights <= '0;
      data_reserve <= 6'd2;
      starve_limit <= 10'd255;
    end else if (!write_error) begin
      for (int b = 0; b < 4; b++) begin
        if (write_index == WEIGHT_LO && write_strb[b]) begin
          weights[8*b +: 8] <= write_data[8*b +: 8];
        end
        if (write_index == WEIGHT_HI && write_strb[b]) begin
          weights[32 + 8*b +: 8] <= write_data[8*b +: 8];
        end
      end
      if (write_index == DATA_RESERVE && write_strb[0]) begin
        data_reserve <= write_data[5:0];
      end
      if (write_index == STARVE_LIMIT && write_strb[0]) begin
        starve_limit[7:0] <= write_data[7:0];
      end
      if (write_index == STARVE_LIMIT && write_strb[1]) begin
        starve_limit[9:8] <= write_data[9:8];
      end
    end
  end

  // The clear mask is high for one cycle of this clock, two core cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_clear <= '0;
    end else if (write_fire && !write_error && write_index == STATUS && write_strb[0]) begin
      status_clear <= write_data[3:0];
    end else begin
      status_clear <= '0;
    end
  end

  // WRITE RESPONSE
  // Valid outputs are masked in the first reset cycle, before the flop clears.
  always_ff @(posedge clk) begin
    bvalid_q <= !rst & (write_fire | (bvalid_q & !axil_bready));
  end

  assign axil_bvalid = bvalid_q & !rst;

  always_ff @(posedge write_clk) begin
    if (rst) begin
      axil_bresp <= OKAY;
    end else if (write_error) begin
      axil_bresp <= DECERR;
    end else begin
      axil_bresp <= OKAY;
    end
  end

  // READ
  assign axil_arready = !rst & !rvalid_q;
  assign ar_take = axil_arvalid & axil_arready;
  assign read_error = decode_error(axil_araddr);
  assign read_index = axil_araddr[5:2];

  always_comb begin
    case (read_index)
      WEIGHT_LO: read_value = weights[31:0];
      WEIGHT_HI: read_value = weights[63:32];
      DATA_RESERVE: read_value = {26'd0, data_reserve};
      STARVE_LIMIT: read_value = {22'd0, starve_limit};
      STATUS: read_value = {28'd0, status_sticky};
      DROP_COUNT: read_value = {16'd0, drop_count};
      MERGE_COUNT: read_value = merge_count;
      GRANT_COUNT: read_value = grant_count;
      CREDITS: read_value = {15'd0, epoch, 1'b0, data_pool, 1'b0, req_pool};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    rvalid_q <= !rst & (ar_take | (rvalid_q & !axil_rready));
  end

  assign axil_rvalid = rvalid_q & !rst;

  clock_gate u_r_gate (
    .clk     (clk),
    .en      (ar_take | rst),
    .scan_en (scan_en),
    .gclk    (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (rst) begin
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else if (read_error) begin
      axil_rdata <= '0;
      axil_rresp <= DECERR;
    end else begin
      axil_rdata <= read_value;
      axil_rresp <= OKAY;
    end
  end

endmodule
