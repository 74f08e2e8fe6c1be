// L2 request and response port, with the drain after a core reset.
// Bank requests are offered a registered one-hot ready in round-robin order
// and move into the output register, or into a spare register behind it while
// the L2 holds the output, so the port still takes one request a cycle.
// Responses wait in a two-entry queue and go to the bank named by their id.
// After a core reset every response is taken and dropped until l2_idle has
// been seen high, and only then does the unit come up.
module l2_port #(
  parameter BANKS = 8
) (
  input                          clk,
  input                          reset,
  input                          scan_en,
  input                          banks_up,
  output reg                     up,

  input      [BANKS - 1:0]       bank_req_valid,
  output reg [BANKS - 1:0]       bank_req_ready,
  input      [BANKS - 1:0]       bank_req_write,
  input      [BANKS * 31 - 1:0]  bank_req_line,
  input      [BANKS * 2 - 1:0]   bank_req_entry,
  input      [BANKS * 128 - 1:0] bank_req_data,

  output     [BANKS - 1:0]       bank_rsp_valid,
  input      [BANKS - 1:0]       bank_rsp_ready,
  output                         bank_rsp_write,
  output     [1:0]               bank_rsp_entry,
  output     [127:0]             bank_rsp_data,

  output reg                     l2_req_valid,
  input                          l2_req_ready,
  output reg                     l2_req_write,
  output reg [30:0]              l2_req_addr,
  output reg [127:0]             l2_req_data,
  output reg [4:0]               l2_req_id,

  input                          l2_rsp_valid,
  output reg                     l2_rsp_ready,
  input                          l2_rsp_write,
  input      [4:0]               l2_rsp_id,
  input      [127:0]             l2_rsp_data,
  input                          l2_idle
);

  localparam REQUEST = 1 + 31 + 128 + 5;

  integer b;

  // Request taken from a bank this cycle
  reg         incoming;
  reg         incoming_write;
  reg [30:0]  incoming_line;
  reg [127:0] incoming_data;
  reg [1:0]   incoming_entry;
  reg [2:0]   incoming_bank;

  always @* begin
    incoming = 1'b0;
    incoming_write = 1'b0;
    incoming_line = 31'd0;
    incoming_data = 128'd0;
    incoming_entry = 2'd0;
    incoming_bank = 3'd0;
    for (b = 0; b < BANKS; b = b + 1) begin
      if (bank_req_ready[b]) begin
        incoming = incoming | bank_req_valid[b];
        incoming_write = incoming_write | bank_req_write[b];
        incoming_line = incoming_line | bank_req_line[b * 31 +: 31];
        incoming_entry = incoming_entry | bank_req_entry[b * 2 +: 2];
        incoming_data = incoming_data | bank_req_data[b * 128 +: 128];
        incoming_bank = incoming_bank | b[2:0];
      end
    end
  end

  wire [REQUEST - 1:0] incoming_request = {incoming_write, incoming_line, incoming_data, incoming_bank, incoming_entry};

  // Output and spare registers
  reg                 spare_valid;
  reg [REQUEST - 1:0] spare;

  wire l2_take = l2_req_valid & l2_req_ready;
  wire out_free = ~l2_req_valid | l2_take;
  wire spare_valid_next = out_free ? (spare_valid & incoming) : (spare_valid | incoming);
  wire [REQUEST - 1:0] out_next = spare_valid ? spare : incoming_request;

  always @(posedge clk) begin
    if (reset) begin
      l2_req_valid <= 1'b0;
      l2_req_write <= 1'b0;
      l2_req_addr <= 31'd0;
      l2_req_data <= 128'd0;
      l2_req_id <= 5'd0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        l2_req_valid <= spare_valid | incoming;
        {l2_req_write, l2_req_addr, l2_req_data, l2_req_id} <= out_next;
      end
      spare_valid <= spare_valid_next;
    end
  end

  wire spare_clock;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (incoming & (spare_valid | ~out_free)),
    .scan_en     (scan_en),
    .gated_clock (spare_clock)
  );

  always @(posedge spare_clock) begin
    spare <= incoming_request;
  end

  // Bank ready for the next cycle, only while the spare will be empty
  wire [BANKS - 1:0] request_pick;
  wire               request_offer = ~spare_valid_next;

  round_robin #(
    .WIDTH (BANKS)
  ) u_request_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (bank_req_valid & ~bank_req_ready),
    .advance (request_offer),
    .pick    (request_pick)
  );

  always @(posedge clk) begin
    if (reset) begin
      bank_req_ready <= {BANKS{1'b0}};
    end else begin
      bank_req_ready <= request_offer ? request_pick : {BANKS{1'b0}};
    end
  end

  // Drain after reset
  reg idle_seen;
  reg drained;

  always @(posedge clk) begin
    if (reset) begin
      idle_seen <= 1'b0;
      drained <= 1'b0;
      up <= 1'b0;
    end else begin
      idle_seen <= l2_idle;
      drained <= drained | idle_seen;
      up <= drained & banks_up;
    end
  end

  // Response queue
  // The id and write flag of the queue are reset, because the banks decode
  // them even while no response is valid.
  reg [5:0]   response_tag [0:1];
  wire [255:0] response_data;
  reg         response_write_pointer;
  reg         response_read_pointer;
  reg [1:0]   response_count;

  wire       response_push = l2_rsp_valid & l2_rsp_ready & drained;
  wire [5:0] head_tag = response_tag[response_read_pointer];
  wire       head_valid = response_count != 2'd0;
  wire [2:0] head_bank = head_tag[5:3];
  wire       response_pop = |(bank_rsp_valid & bank_rsp_ready);
  wire [1:0] response_count_next = response_count + {1'b0, response_push} - {1'b0, response_pop};

  genvar slot;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : response_storage
      reg  [127:0] data;
      wire         data_clock;

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (response_push && response_write_pointer == slot),
        .scan_en     (scan_en),
        .gated_clock (data_clock)
      );

      always @(posedge data_clock) begin
        data <= l2_rsp_data;
      end

      assign response_data[slot * 128 +: 128] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      response_tag[0] <= 6'd0;
      response_tag[1] <= 6'd0;
      response_write_pointer <= 1'b0;
      response_read_pointer <= 1'b0;
      response_count <= 2'd0;
      l2_rsp_ready <= 1'b0;
    end else begin
      if (response_push) begin
        response_tag[response_write_pointer] <= {l2_rsp_id[4:2], l2_rsp_write, l2_rsp_id[1:0]};
        response_write_pointer <= ~response_write_pointer;
      end
      if (response_pop) begin
        response_read_pointer <= ~response_read_pointer;
      end
      response_count <= response_count_next;
      l2_rsp_ready <= response_count_next != 2'd2;
    end
  end

  genvar bank;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : route
      assign bank_rsp_valid[bank] = head_valid && head_bank == bank[2:0];
    end
  endgenerate

  assign bank_rsp_write = head_tag[2];
  assign bank_rsp_entry = head_tag[1:0];
  assign bank_rsp_data = response_data[response_read_pointer * 128 +: 128];

endmodule
