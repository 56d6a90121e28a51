// Cache port registers, the reset epoch and the status counters.
module cache_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  // D2H REQUEST
  output logic         d2h_req_valid,
  output logic [45:0]  d2h_req_addr,
  output logic [7:0]   d2h_req_opcode,
  output logic [15:0]  d2h_req_id,

  // D2H CREDITS
  input  logic [1:0]   d2h_crd_req_rtn,
  input  logic [1:0]   d2h_crd_data_rtn,
  output logic         d2h_crd_ready,
  input  logic         d2h_snp_data_valid,
  output logic         d2h_snp_data_ready,

  // H2D SNOOP AND RESPONSE
  input  logic         h2d_snp_valid,
  output logic         h2d_snp_ready,
  input  logic [45:0]  h2d_snp_addr,
  input  logic         h2d_rsp_valid,
  output logic         h2d_rsp_ready,
  input  logic [15:0]  h2d_rsp_id,
  input  logic [1:0]   h2d_rsp_status,

  // ISSUE STAGE
  input  logic         d2h_load,
  input  logic [45:0]  d2h_addr,
  input  logic [7:0]   d2h_opcode,
  input  logic [15:0]  d2h_id,

  // CREDIT LOOP
  input  logic         snp_take,
  output logic [1:0]   crd_req_rtn_q,
  output logic [1:0]   crd_data_rtn_q,
  output logic         snp_credit_unused,

  // PORT REGISTERS
  output logic         snp_q_valid,
  output logic [45:0]  snp_q_addr,
  output logic         rsp_q_valid,
  output logic [15:0]  rsp_q_id,
  output logic [1:0]   rsp_q_status,
  output logic         epoch,

  // STATUS
  input  logic         drop_event,
  input  logic         starve_event,
  input  logic         window_full_event,
  input  logic         snoop_hit_event,
  input  logic         grant_event,
  input  logic         merge_event,
  input  logic [3:0]   status_clear,
  output logic [3:0]   status_sticky,
  output logic [15:0]  drop_count,
  output logic [31:0]  merge_count,
  output logic [31:0]  grant_count
);

  logic d2h_clk;
  logic snp_data_ready_q;
  logic snp_data_taken_q;
  logic [3:0] status_clear_q;                    // the clear mask one core cycle late

  // READY OUTPUTS
  // A ready register follows rst_early, so it is low in every cycle with rst high and can be
  // high in the first cycle after it.
  always_ff @(posedge clk) begin
    d2h_crd_ready <= ~rst_early;
    h2d_snp_ready <= ~rst_early;
    h2d_rsp_ready <= ~rst_early;
    d2h_snp_data_ready <= ~rst_early & ~rst & snp_take;
  end

  // D2H REQUEST REGISTER
  // Valid registers are also held low by rst, so that a grant made in the cycle before a
  // one-cycle reset is not issued after it.
  always_ff @(posedge clk) begin
    d2h_req_valid <= ~rst_early & ~rst & d2h_load;
  end

  clock_gate u_d2h_gate (
    .clk     (clk),
    .en      (d2h_load | rst),
    .scan_en (scan_en),
    .gclk    (d2h_clk)
  );

  always_ff @(posedge d2h_clk) begin
    if (rst) begin
      d2h_req_addr <= '0;
      d2h_req_opcode <= '0;
      d2h_req_id <= '0;
    end else begin
      d2h_req_addr <= d2h_addr;
      d2h_req_opcode <= d2h_opcode;
      d2h_req_id <= d2h_id;
    end
  end

  // INPUT REGISTERS
  // The ready registers are low through reset, so the handshake terms also clear the valid
  // registers. Data registers are cleared by rst instead, to keep loads off the ready outputs.
  always_ff @(posedge clk) begin
    crd_req_rtn_q <= {2{d2h_crd_ready}} & d2h_crd_req_rtn;
    crd_data_rtn_q <= {2{d2h_crd_ready}} & d2h_crd_data_rtn;
    snp_data_ready_q <= d2h_snp_data_ready;
    snp_data_taken_q <= d2h_snp_data_valid & d2h_snp_data_ready;
    snp_q_valid <= h2d_snp_valid & h2d_snp_ready;
    snp_q_addr <= {46{~rst}} & h2d_snp_addr;
    rsp_q_valid <= h2d_rsp_valid & h2d_rsp_ready;
    rsp_q_id <= {16{~rst}} & h2d_rsp_id;
    rsp_q_status <= {2{~rst}} & h2d_rsp_status;
  end

  // A reserved data credit that the device cache did not take goes back to the pool.
  assign snp_credit_unused = snp_data_ready_q & ~snp_data_taken_q;

  // EPOCH
  // The epoch has no reset and flips at the end of the last reset cycle, so a response to a
  // request issued before the reset is dropped.
  always_ff @(posedge clk) begin
    epoch <= epoch ^ (rst & ~rst_early);
  end

  // STATUS
  // The clear mask is a clk_axil register, high for two core cycles. It clears only in the first of
  // them, so an event in either cycle leaves its bit set.
  always_ff @(posedge clk) begin
    status_clear_q <= status_clear;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= '0;
      drop_count <= '0;
      merge_count <= '0;
      grant_count <= '0;
    end else begin
      status_sticky <= (status_sticky & ~(status_clear & ~status_clear_q)) | {snoop_hit_event, window_full_event, starve_event, drop_event};
      if (drop_event && drop_count != 16'hffff)
        drop_count <= drop_count + 16'd1;
      if (merge_event)
        merge_count <= merge_count + 32'd1;
      if (grant_event)
        grant_count <= grant_count + 32'd1;
    end
  end

endmodule
