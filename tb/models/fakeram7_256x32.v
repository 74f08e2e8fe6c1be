// Behavioural model of the 256x32 kit macro: registered read, old data on a write
module fakeram7_256x32
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 32;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   // Test hook: with +tag_upset=<hex tag>, the first write of a valid and
   // dirty row (bits 20 and 21) whose bits 19:0 hold that tag, or that tag
   // with another value in bits 3:0, stores bit 0 flipped. This happens once
   // for each of the sixteen tags in each array, so that a testbench can
   // raise a tag parity error on a known dirty line sixteen times a bank.
   reg                      upset_armed;
   reg    [19:0]            upset_tag;
   reg    [15:0]            upset_used;

   initial begin
      upset_tag = 20'h0;
      upset_used = 16'h0;
      upset_armed = $value$plusargs("tag_upset=%h", upset_tag);
   end

   wire                     upset = upset_armed && wd_in[21] && wd_in[20] && wd_in[19:4] == upset_tag[19:4] &&
                                    !upset_used[wd_in[3:0]];

   always @(posedge clk)
      if (ce_in && we_in && upset)
         upset_used[wd_in[3:0]] <= 1'b1;

   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= upset ? wd_in ^ 1 : wd_in;
         rd_out <= mem[addr_in];
      end
   end
endmodule
