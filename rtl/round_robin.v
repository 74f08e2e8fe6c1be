// Round-robin pick of one request, starting after the last one taken
module round_robin #(
  parameter WIDTH = 8
) (
  input                  clk,
  input                  reset,
  input  [WIDTH - 1:0]   request,
  input                  advance,
  output [WIDTH - 1:0]   pick
);

  // Requests above the last pick go first
  reg [WIDTH - 1:0] above;

  wire [WIDTH - 1:0] masked = request & above;
  wire [WIDTH - 1:0] lowest_masked = masked & (~masked + 1'b1);
  wire [WIDTH - 1:0] lowest_request = request & (~request + 1'b1);

  assign pick = (|masked) ? lowest_masked : lowest_request;

  always @(posedge clk) begin
    if (reset) begin
      above <= {WIDTH{1'b1}};
    end else if (advance && |request) begin
      above <= ~(pick | (pick - 1'b1));
    end
  end

endmodule
