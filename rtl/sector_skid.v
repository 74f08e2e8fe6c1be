// Two-entry valid/ready buffer, registered in both directions
module sector_skid #(
  parameter WIDTH = 289,
  parameter MAIN_COMPLEMENT = 0
) (
  input              clk,
  input              reset,
  input              scan_en,
  input              up,
  input              in_valid,
  output             in_ready,
  input [WIDTH-1:0]  in_data,
  output             out_valid,
  input              out_ready,
  output [WIDTH-1:0] out_data
);

  reg             main_valid;
  reg             skid_valid;
  reg             ready;
  reg [WIDTH-1:0] skid_data;

  // Ready is low whenever the skid entry is full, so take never meets it
  wire take = in_valid & ready;
  wire main_load = skid_valid ? out_ready : take & (~main_valid | out_ready);
  wire skid_load = take & main_valid & ~out_ready;
  wire skid_next = (skid_valid & ~out_ready) | skid_load;

  always @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready      <= 1'b0;
    end else begin
      main_valid <= skid_valid | take | (main_valid & ~out_ready);
      skid_valid <= skid_next;
      ready      <= up & ~skid_next;
    end
  end

  // Data registers
  // The skid entry is read only while it is full, so it is clocked in every
  // cycle that it is empty. The main entry's gate opens in every cycle that
  // can load it, from registers alone, and the exact load, which waits on the
  // pins, selects at D between the new sector and the one held.
  wire main_open = skid_valid | ready;
  wire main_clock;
  wire skid_clock;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_open),
    .scan_en     (scan_en),
    .gated_clock (main_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid),
    .scan_en     (scan_en),
    .gated_clock (skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_data <= in_data;
  end

  // The kit's flip-flops have only an inverting output. Behind a register
  // that holds the true value, the main entry is stored as the complement, so
  // that it drives a pin without an inverter and only the direct load from
  // in_data needs one.
  generate
    if (MAIN_COMPLEMENT) begin : g_complement
      reg [WIDTH-1:0] main_data_n;

      always @(posedge main_clock) begin
        if (main_load) begin
          main_data_n <= skid_valid ? ~skid_data : ~in_data;
        end
      end

      assign out_data = ~main_data_n;
    end else begin : g_true
      reg [WIDTH-1:0] main_data;

      always @(posedge main_clock) begin
        if (main_load) begin
          main_data <= skid_valid ? skid_data : in_data;
        end
      end

      assign out_data = main_data;
    end
  endgenerate

  assign in_ready  = ready;
  assign out_valid = main_valid;

endmodule
