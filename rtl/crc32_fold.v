// 256-bit data term of the CRC-32, folded over two register stages.
// Bit 0 of the info field marks the last sector of a tile.
module crc32_fold #(
  parameter INFO = 45
) (
  input             clk,
  input             reset,
  input             scan_en,
  input             hold,
  input             in_valid,
  input [255:0]     in_data,
  input [INFO-1:0]  in_info,
  output            out_valid,
  output [31:0]     out_term,
  output [INFO-1:0] out_info
);

  // Quarters of the sector
  wire [127:0] quarter_terms;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      crc32_term #(.WIDTH(64), .OFFSET(64 * q)) u_quarter (
        .data (in_data[64*q +: 64]),
        .term (quarter_terms[32*q +: 32])
      );
    end
  endgenerate

  // The CRC state is zero at the start of a tile, so the first term also
  // carries the all-ones initial value advanced over one sector
  wire [31:0] start_term;

  crc32_term #(.WIDTH(32), .OFFSET(0)) u_start (
    .data (32'hFFFF_FFFF),
    .term (start_term)
  );

  // First stage
  reg            quarter_valid;
  reg [127:0]    quarter;
  reg [INFO-1:0] quarter_info;
  wire           quarter_load = in_valid & ~hold;
  wire           quarter_clock;

  clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (quarter_load),
    .scan_en     (scan_en),
    .gated_clock (quarter_clock)
  );

  always @(posedge quarter_clock) begin
    quarter      <= quarter_terms;
    quarter_info <= in_info;
  end

  // Second stage
  reg            term_valid;
  reg            first;
  reg [31:0]     term;
  reg [INFO-1:0] term_info;
  wire           term_load = quarter_valid & ~hold;
  wire           term_clock;

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_load),
    .scan_en     (scan_en),
    .gated_clock (term_clock)
  );

  always @(posedge term_clock) begin
    term      <= quarter[31:0] ^ quarter[63:32] ^ quarter[95:64] ^ quarter[127:96] ^ (first ? start_term : 32'd0);
    term_info <= quarter_info;
  end

  always @(posedge clk) begin
    if (reset) begin
      quarter_valid <= 1'b0;
      term_valid    <= 1'b0;
      first         <= 1'b1;
    end else if (~hold) begin
      quarter_valid <= in_valid;
      term_valid    <= quarter_valid;
      first         <= quarter_valid ? quarter_info[0] : first;
    end
  end

  assign out_valid = term_valid;
  assign out_term  = term;
  assign out_info  = term_info;

endmodule
