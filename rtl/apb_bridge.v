// APB slave in the pclk domain and the APB side of the core crossing.
// ID and unmapped addresses are answered here without wait states. A core
// register access raises a request with the address, write flag and data held
// and ends when the synchronized acknowledge arrives, and the next request
// waits until the acknowledge has fallen again. While the core is in reset, as
// seen through its own synchronizer, a core register access ends at once with
// an error.
module apb_bridge #(
  parameter BANKS = 8
) (
  input             clk,
  input             reset,

  input             psel,
  input             penable,
  input             pwrite,
  input      [9:0]  paddr,
  input      [31:0] pwdata,
  output reg        pready,
  output reg [31:0] prdata,
  output reg        pslverr,

  input             core_reset,
  output reg        request,
  output reg [9:0]  request_address,
  output reg        request_write,
  output reg [31:0] request_data,
  input             acknowledge,
  input      [31:0] read_data
);

  localparam [31:0] ID = 32'h4D55_0000 | BANKS;

  // Synchronizers from the core
  // The acknowledge starts high after an APB reset, so a request that was cut
  // off by that reset is seen to finish before the next one goes out.
  wire acknowledge_seen;
  wire core_in_reset;

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_bit u_core_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_reset),
    .q     (core_in_reset)
  );

  // Address decode
  wire id_address = paddr == 10'h000;
  wire core_address = (paddr >= 10'h001 && paddr <= 10'h004) || (paddr >= 10'h008 && paddr <= 10'h010);

  // A transfer that has not ended yet
  wire active = psel & ~(penable & pready);

  wire error = active & (~(id_address | core_address) | (core_address & core_in_reset));
  wire answer_id = active & id_address;
  wire finish = active & core_address & ~core_in_reset & request & acknowledge_seen;
  wire start = active & core_address & ~core_in_reset & ~request & ~acknowledge_seen;

  always @(posedge clk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      request <= 1'b0;
    end else begin
      pready <= error | answer_id | finish;
      pslverr <= error;
      if (answer_id) begin
        prdata <= ID;
      end else if (finish) begin
        prdata <= read_data;
      end else if (error) begin
        prdata <= 32'd0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen || core_in_reset) begin
        request <= 1'b0;
      end
    end
  end

  // Held request fields
  // These have no reset. They must stay stable through an APB reset while
  // the core may still be executing the request that they belong to.
  always @(posedge clk) begin
    if (start) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_data <= pwdata;
    end
  end

endmodule
