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

  // The bypass is a kit AND-OR cell because synthesis builds a plain mux
  // hazard-free, with a term from the pin that no case analysis on
  // test_mode removes, and rst_n would then reach every register untimed.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (~reset_n),
    .B1 (~test_mode),
    .B2 (stage[2]),
    .Y  (reset)
  );

endmodule
