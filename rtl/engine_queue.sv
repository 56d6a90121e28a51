// Request queue of one engine, from its port to the two head slots seen by the arbiter.
module engine_queue #(
  parameter int WINDOW_DEPTH = 19
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_early,
  input  logic                    scan_en,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [63:0]             req_data,

  output logic [45:0]             cmp_addr,
  output logic                    cmp_valid,
  input  logic [WINDOW_DEPTH-1:0] cmp_match,

  input  logic                    rec_valid,
  input  logic [4:0]              rec_entry,
  input  logic [45:0]             rec_addr,
  input  logic [WINDOW_DEPTH-1:0] freeing,

  output logic                    cand_valid,
  output logic [1:0]              cand_class,
  output logic [WINDOW_DEPTH-1:0] cand_vec,
  output logic [4:0]              cand_idx,
  output logic                    cand_rec_hit,

  input  logic                    grant,

  output logic [45:0]             held_addr,
  output logic [7:0]              held_opcode,
  output logic [9:0]              held_tag,
  output logic                    held_hit,
  output logic [4:0]              held_idx
);

  function automatic logic [4:0] encode(input logic [WINDOW_DEPTH-1:0] vec);
    logic [4:0] index;
    index = '0;
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      if (vec[k]) begin
        index = index | 5'(k);
      end
    end
    return index;
  endfunction

  logic                    accept;
  logic [6:0]              pending;
  logic [6:0]              pending_plus;
  logic [6:0]              pending_minus;
  logic [6:0]              pending_next;
  logic                    ready_next;

  logic                    in_valid;
  logic [63:0]             in_data;
  logic                    in_clk;

  logic [5:0]              wptr;
  logic [5:0]              rptr;
  logic [6:0]              unread;
  logic                    unread_any;
  logic                    write_word;
  logic                    read_next;
  logic                    read_enable;
  logic [5:0]              read_addr;
  logic [5:0]              rd_addr;
  logic                    rd_valid;
  logic [63:0]             rd_data;
  logic                    rd_take;
  logic                    rd_hold;
  logic                    bypass;

  logic                    cmp_loadable;
  logic [63:0]             cmp_data;
  logic                    cmp_clk;
  logic                    cmp_rec_hit;
  logic [WINDOW_DEPTH-1:0] cmp_vec;
  logic [WINDOW_DEPTH-1:0] rec_onehot;

  logic [1:0]              slot_valid;
  logic [63:0]             slot_data [2];
  logic [WINDOW_DEPTH-1:0] slot_vec [2];
  logic [1:0]              slot_hit;
  logic [4:0]              slot_idx [2];
  logic [1:0]              slot_rec_hit;
  logic [1:0]              slot_load;
  logic                    slot_free;
  logic                    target;
  logic                    rp;            // older slot, the candidate
  logic                    held_hit_q;
  logic [4:0]              held_idx_q;

  // ACCEPTANCE
  // Both outcomes of the grant are prepared so that the grant only selects.
  assign accept = req_valid & req_ready;
  assign pending_plus = pending + {6'd0, accept};
  assign pending_minus = pending_plus - 7'd1;

  always_comb begin
    if (rst) begin
      pending_next = '0;
      ready_next = !rst_early;
    end else if (grant) begin
      pending_next = pending_minus;
      ready_next = !rst_early & (pending_minus < 7'd64);
    end else begin
      pending_next = pending_plus;
      ready_next = !rst_early & (pending_plus < 7'd64);
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
    req_ready <= ready_next;
  end

  // INPUT REGISTER
  clock_gate u_in_gate (
    .clk     (clk),
    .en      (accept | rst),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (rst) begin
      in_data <= '0;
    end else begin
      in_data <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    in_valid <= !rst & accept;
  end

  // QUEUE MEMORY
  // A word waiting in the read stage is read again at every edge, because
  // the macro's read data is only defined after a read.
  assign slot_free = !slot_valid[0] | !slot_valid[1];
  assign cmp_loadable = !cmp_valid | slot_free;
  assign unread_any = unread != 7'd0;
  assign rd_take = rd_valid & cmp_loadable;
  assign rd_hold = rd_valid & !rd_take;
  assign bypass = in_valid & !unread_any & !rd_valid & cmp_loadable;
  assign write_word = in_valid & !bypass;
  assign read_next = !rd_hold & unread_any;
  assign read_enable = rd_hold | unread_any;
  assign read_addr = rd_hold ? rd_addr : rptr;

  sram_queue u_queue (
    .clk          (clk),
    .write_enable (write_word),
    .write_addr   (wptr),
    .write_data   (in_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (rd_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wptr <= '0;
      rptr <= '0;
      unread <= '0;
      rd_addr <= '0;
      rd_valid <= 1'b0;
    end else begin
      wptr <= wptr + {5'd0, write_word};
      rptr <= rptr + {5'd0, read_next};
      unread <= unread + {6'd0, write_word} - {6'd0, read_next};
      rd_addr <= read_addr;
      rd_valid <= read_enable;
    end
  end

  // COMPARE STAGE
  clock_gate u_cmp_gate (
    .clk     (clk),
    .en      (rd_take | bypass | rst),
    .scan_en (scan_en),
    .gclk    (cmp_clk)
  );

  always_ff @(posedge cmp_clk) begin
    if (rst) begin
      cmp_data <= '0;
    end else if (bypass) begin
      cmp_data <= in_data;
    end else begin
      cmp_data <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    cmp_valid <= !rst & ((cmp_valid & !slot_free) | rd_take | bypass);
  end

  assign cmp_addr = cmp_data[63:18];

  always_comb begin
    for (int k = 0; k < WINDOW_DEPTH; k++) begin
      rec_onehot[k] = rec_entry == 5'(k);
    end
  end

  assign cmp_rec_hit = rec_valid & (rec_addr == cmp_addr);
  assign cmp_vec = cmp_match | (cmp_rec_hit ? rec_onehot : '0);

  // HEAD SLOTS
  // Every slot's vector follows the window, the granted one too, so the grant
  // stays off the vector path. The candidate's hit and index are registered
  // each cycle for use in the issue cycle after its grant.
  assign target = slot_valid[rp] ? !rp : rp;

  for (genvar s = 0; s < 2; s++) begin : head_slot
    logic                    data_clk;
    logic [63:0]             data;
    logic [WINDOW_DEPTH-1:0] vec_next;

    assign slot_load[s] = cmp_valid & slot_free & (target == 1'(s));
    assign slot_rec_hit[s] = rec_valid & (slot_data[s][63:18] == rec_addr);

    clock_gate u_data_gate (
      .clk     (clk),
      .en      (slot_load[s] | rst),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst) begin
        data <= '0;
      end else begin
        data <= cmp_data;
      end
    end

    assign slot_data[s] = data;

    always_comb begin
      if (slot_load[s]) begin
        vec_next = cmp_vec & ~freeing;
      end else begin
        vec_next = (slot_vec[s] | (slot_rec_hit[s] ? rec_onehot : '0)) & ~freeing;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_vec[s] <= '0;
        slot_hit[s] <= 1'b0;
        slot_idx[s] <= '0;
      end else begin
        slot_vec[s] <= vec_next;
        slot_hit[s] <= |vec_next;
        slot_idx[s] <= encode(vec_next);
      end
    end

    always_ff @(posedge clk) begin
      slot_valid[s] <= !rst & (slot_load[s] | (slot_valid[s] & !(grant & (rp == 1'(s)))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp <= 1'b0;
      held_hit_q <= 1'b0;
      held_idx_q <= '0;
    end else begin
      rp <= rp ^ grant;
      held_hit_q <= slot_hit[rp];
      held_idx_q <= slot_idx[rp];
    end
  end

  // CANDIDATE
  assign cand_valid = slot_valid[rp];
  assign cand_class = slot_data[rp][17:16];
  assign cand_vec = slot_vec[rp];
  assign cand_idx = slot_idx[rp];
  assign cand_rec_hit = slot_rec_hit[rp];

  // HELD SLOT
  assign held_addr = slot_data[!rp][63:18];
  assign held_opcode = slot_data[!rp][17:10];
  assign held_tag = slot_data[!rp][9:0];
  assign held_hit = held_hit_q;
  assign held_idx = held_idx_q;

endmodule
