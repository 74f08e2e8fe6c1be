// Reset synchronizer on both edges, with the test bypass
module reset_sync (
  input  clk,
  input  reset_n,
  input  test_mode,
  output reset
);

  // The kit's scan flops have no asynchronous clear, so assertion is
  // synchronized as well and takes effect after three cycles.
  reg [2:0] stage;

  always @(posedge clk) begin
    stage <= {stage[1:0], ~reset_n};
  end

  assign reset = test_mode ? ~reset_n : stage[2];

endmodule
