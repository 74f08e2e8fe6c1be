// Wrapper of the kit's integrated clock gate
module clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clock
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
