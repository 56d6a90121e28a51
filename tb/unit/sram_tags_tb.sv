// Unit test of the tag memory wrapper: allocation, masked merge, read back and read hazards.
module sram_tags_tb;

  logic        clk = 1'b0;
  logic        write_enable = 1'b0;
  logic [4:0]  write_addr = '0;
  logic [45:0] write_data = '0;
  logic [45:0] write_mask = '0;
  logic        read_enable = 1'b0;
  logic [4:0]  read_addr = '0;
  logic [45:0] read_data;
  int          errors = 0;

  always #0.5 clk = ~clk;

  sram_tags dut (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

  // Slot j of a word holds {valid, tag} at [11j+10:11j]; bits 45:44 stay 0.
  function automatic logic [45:0] slot_word(input int slot, input logic [9:0] tag);
    logic [45:0] word;
    word = '0;
    word[11*slot +: 11] = {1'b1, tag};
    return word;
  endfunction

  function automatic logic [45:0] slot_mask(input int slot);
    logic [45:0] mask;
    mask = '0;
    mask[11*slot +: 11] = '1;
    return mask;
  endfunction

  task automatic cycle(
    input logic        write_on,
    input logic [4:0]  waddr,
    input logic [45:0] wdata,
    input logic [45:0] wmask,
    input logic        read_on,
    input logic [4:0]  raddr
  );
    @(negedge clk);
    write_enable = write_on;
    write_addr = waddr;
    write_data = wdata;
    write_mask = wmask;
    read_enable = read_on;
    read_addr = raddr;
  endtask

  task automatic expect_read(input logic [45:0] expected, input string what);
    @(negedge clk);
    write_enable = 1'b0;
    read_enable = 1'b0;
    #0.1;
    if (read_data !== expected) begin
      errors++;
      $display("ERROR %s: read %h, expected %h", what, read_data, expected);
    end
  endtask

  logic [45:0] allocated;
  logic [45:0] merged;

  initial begin
    // Old contents, every bit set, in the word to be allocated.
    cycle(1'b1, 5'd7, '1, '1, 1'b0, 5'd0);
    cycle(1'b1, 5'd8, 46'h0123456789a, '1, 1'b0, 5'd0);

    // Allocation by engine 6 (slot 2) clears the other three slots.
    allocated = slot_word(2, 10'h155);
    cycle(1'b1, 5'd7, allocated, '1, 1'b0, 5'd0);

    // Merge of engine 4 (slot 0) through the mask; bits outside it are junk.
    merged = slot_word(0, 10'h0ab) | (~slot_mask(0) & 46'h2aaa_aaaa_aaaa);
    cycle(1'b1, 5'd7, merged, slot_mask(0), 1'b0, 5'd0);

    // Read back.
    cycle(1'b0, 5'd0, '0, '0, 1'b1, 5'd7);
    expect_read(allocated | slot_word(0, 10'h0ab), "word after allocation and merge");
    if (read_data[45:44] !== 2'b00) begin
      errors++;
      $display("ERROR bits 45:44 not clear");
    end

    // No read enable gives an unknown word.
    cycle(1'b0, 5'd0, '0, '0, 1'b0, 5'd7);
    expect_read({46{1'bx}}, "read without enable");

    // A read of a word written at the same edge is unknown, another word is not.
    cycle(1'b1, 5'd7, slot_word(1, 10'h3c3), slot_mask(1), 1'b1, 5'd7);
    expect_read({46{1'bx}}, "read and write of one word at one edge");
    cycle(1'b1, 5'd7, slot_word(3, 10'h001), slot_mask(3), 1'b1, 5'd8);
    expect_read(46'h0123456789a, "read of another word during a write");

    // Both late merges landed.
    cycle(1'b0, 5'd0, '0, '0, 1'b1, 5'd7);
    expect_read(allocated | slot_word(0, 10'h0ab) | slot_word(1, 10'h3c3) | slot_word(3, 10'h001), "word after three slots");

    cycle(1'b0, 5'd0, '0, '0, 1'b0, 5'd0);
    if (errors != 0) begin
      $fatal(1, "sram_tags_tb FAILED with %0d errors", errors);
    end
    $display("sram_tags_tb PASSED");
    $finish;
  end

endmodule
