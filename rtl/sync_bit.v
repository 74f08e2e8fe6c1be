// Two-flop synchronizer for one level signal
module sync_bit #(
  parameter RESET_VALUE = 1'b0
) (
  input  clk,
  input  reset,
  input  d,
  output q
);

  reg [1:0] stage;

  always @(posedge clk) begin
    if (reset) begin
      stage <= {2{RESET_VALUE}};
    end else begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule
