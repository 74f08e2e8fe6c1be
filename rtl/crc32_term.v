// One slice of the CRC-32 matrix product, from the reflected polynomial
module crc32_term #(
  parameter WIDTH  = 128,
  parameter OFFSET = 0
) (
  input  [WIDTH-1:0] data,
  output [31:0]      term
);

  // Row j of the 32x256 matrix of one sector. Bit i of the sector is
  // shifted in at step i, so its column is the polynomial advanced over the
  // 255 - i zero bits that follow it. The CRC state enters like bits 31 to 0.
  function [255:0] matrix_row;
    input [4:0] row;
    integer step;
    reg [31:0] column;
    begin
      column = 32'hEDB8_8320;
      matrix_row = 256'd0;
      for (step = 0; step < 256; step = step + 1) begin
        matrix_row[255 - step] = column[row];
        column = {1'b0, column[31:1]} ^ (column[0] ? 32'hEDB8_8320 : 32'd0);
      end
    end
  endfunction

  genvar j;
  generate
    for (j = 0; j < 32; j = j + 1) begin : g_row
      localparam [255:0] ROW = matrix_row(j);
      assign term[j] = ^(data & ROW[OFFSET +: WIDTH]);
    end
  endgenerate

endmodule
