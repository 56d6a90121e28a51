// Reset synchronizer giving an early and a registered synchronous reset for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // raw pin, active low
  output logic rst_early,
  output logic rst
);

  logic stage_one;
  logic stage_two;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    stage_one <= rst_n;
    stage_two <= stage_one;
  end

  assign rst_early = !stage_two;

  // DOMAIN RESET
  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

endmodule
