// Saturating 32-bit count of the events of each cycle
module event_counter #(
  parameter EVENTS = 8
) (
  input                 clk,
  input                 reset,
  input  [EVENTS - 1:0] events,
  input                 clear,
  output reg [31:0]     count
);

  localparam SUM_BITS = (EVENTS >= 8) ? 4 : (EVENTS >= 4) ? 3 : (EVENTS >= 2) ? 2 : 1;

  localparam [SUM_BITS - 1:0] ONE = 1;

  integer i;

  // Events of one cycle, summed a cycle ahead of the count
  reg [SUM_BITS - 1:0] sum;
  reg [SUM_BITS - 1:0] sum_next;

  always @* begin
    sum_next = {SUM_BITS{1'b0}};
    for (i = 0; i < EVENTS; i = i + 1) begin
      if (events[i]) begin
        sum_next = sum_next + ONE;
      end
    end
  end

  // Carry select: the upper 24 bits and their increment come from the count
  // alone, so the sum register, which the placer may pull towards the event
  // source, drives only the 8-bit add and the select.
  wire [8:0] low_total = {1'b0, count[7:0]} + {{9 - SUM_BITS{1'b0}}, sum};
  wire [24:0] high_plus = {1'b0, count[31:8]} + 25'd1;
  wire [32:0] total = low_total[8] ? {high_plus, low_total[7:0]} : {1'b0, count[31:8], low_total[7:0]};

  always @(posedge clk) begin
    if (reset) begin
      sum <= {SUM_BITS{1'b0}};
      count <= 32'd0;
    end else begin
      sum <= sum_next;
      if (clear) begin
        count <= 32'd0;
      end else if (total[32]) begin
        count <= 32'hFFFF_FFFF;
      end else begin
        count <= total[31:0];
      end
    end
  end

endmodule
