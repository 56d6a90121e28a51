// Simulation model of the two-port 32x46 register file macro.
module fakeregfile_32x46 (
  output wire [45:0] rdata_out,
  input  wire [4:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [45:0] wdata_in,
  input  wire [4:0]  waddr_in,
  input  wire        wen_in,
  input  wire [45:0] wmask_in,
  input  wire        wclk
);

  localparam WORDS = 32;
  localparam BITS = 46;
  localparam ADDR_BITS = 5;

  reg [BITS-1:0]      memory [0:WORDS-1];
  reg [BITS-1:0]      read_word;
  reg                 read_on;
  reg [ADDR_BITS-1:0] read_addr;
  reg                 write_on;
  reg [ADDR_BITS-1:0] write_addr;
  realtime            read_time;
  realtime            write_time;
  wire                clash;
  integer             i;

  initial begin
    read_time = -1.0;
    write_time = -2.0;
  end

  function [BITS-1:0] merged;
    input [BITS-1:0] old_word;
    input [BITS-1:0] new_word;
    input [BITS-1:0] mask;
    integer b;
    begin
      for (b = 0; b < BITS; b = b + 1) begin
        if (mask[b] === 1'b1) begin
          merged[b] = new_word[b];
        end else if (mask[b] === 1'b0) begin
          merged[b] = old_word[b];
        end else begin
          merged[b] = 1'bx;
        end
      end
    end
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin
    write_time <= $realtime;
    write_on <= (wen_in !== 1'b0);
    write_addr <= waddr_in;
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= merged(memory[waddr_in], wdata_in, wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < WORDS; i = i + 1) begin
        memory[i] <= {BITS{1'bx}};
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    read_time <= $realtime;
    read_on <= (ren_in !== 1'b0);
    read_addr <= raddr_in;
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      read_word <= memory[raddr_in];
    end else begin
      read_word <= {BITS{1'bx}};
    end
  end

  // SAME EDGE CLASH
  // Edges are matched by time, so with separate read and write clocks the X
  // lasts only until the next write edge.
  assign clash = read_on && write_on && read_time == write_time && (^write_addr === 1'bx || write_addr == read_addr);
  assign rdata_out = clash ? {BITS{1'bx}} : read_word;

endmodule
