// L2 request and response port, with the drain after a core reset.
// Bank requests are offered a registered one-hot ready in round-robin order
// and pass a two-entry queue into the output register, so the port still
// takes one request a cycle while l2_req_ready drives only the output stage.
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
  output                         l2_req_write,
  output     [30:0]              l2_req_addr,
  output     [127:0]             l2_req_data,
  output     [4:0]               l2_req_id,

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

  // Request queue of two entries behind the output register. Every request
  // taken from a bank is written here, and the output register loads the
  // oldest one that has not moved on yet, or the incoming one directly.
  // A request that moved to the output register leaves the queue one cycle
  // later (moved), so that l2_req_ready only reaches the output register's
  // clock gate, its valid and the moved register.
  reg                 write_pointer;
  reg                 read_pointer;
  reg [1:0]           count;
  reg                 moved;
  wire [2 * REQUEST - 1:0] queue_entries;

  wire                 read_next = read_pointer ^ moved;
  wire [1:0]           count_next = count - {1'b0, moved};
  wire                 waiting = count_next != 2'd0;
  wire                 available = waiting | incoming;
  wire [REQUEST - 1:0] out_next = waiting ? queue_entries[read_next * REQUEST +: REQUEST] : incoming_request;
  wire                 out_load = ~l2_req_valid | l2_req_ready;
  wire                 offered = |bank_req_ready;

  genvar slot;

  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : request_storage
      reg  [REQUEST - 1:0] entry;
      wire                 entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (incoming && write_pointer == slot),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= incoming_request;
      end

      assign queue_entries[slot * REQUEST +: REQUEST] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      moved <= 1'b0;
      l2_req_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ incoming;
      read_pointer <= read_next;
      count <= count_next + {1'b0, incoming};
      moved <= out_load & available;
      l2_req_valid <= (l2_req_valid & ~l2_req_ready) | available;
    end
  end

  // Output register, also cleared by reset
  // The slices' gates open on registers alone, whenever a request waits or
  // a bank is offered the port, and a hold multiplexer at D takes the exact
  // load. l2_req_ready arrives late from the pins, and as the gates' enable
  // it met their check by 0.2 ps after the ECO of the second 1.2 layout. A
  // bank that holds a ready always has a request, so the offer stands for
  // the incoming one. The register is loaded through slices of at most 28
  // flops, each with its own gate, so that every gate sits near the end of
  // the clock tree.
  localparam SLICE = 28;
  localparam SLICES = (REQUEST + SLICE - 1) / SLICE;

  wire [REQUEST - 1:0] out_request;

  genvar part;

  generate
    for (part = 0; part < SLICES; part = part + 1) begin : out_slice
      localparam LOW = part * SLICE;
      localparam WIDTH = (REQUEST - LOW < SLICE) ? REQUEST - LOW : SLICE;

      reg  [WIDTH - 1:0] bits;
      wire               slice_clock;

      clock_gate u_out_gate (
        .clk         (clk),
        .enable      (waiting | offered | reset),
        .scan_en     (scan_en),
        .gated_clock (slice_clock)
      );

      always @(posedge slice_clock) begin
        bits <= reset ? {WIDTH{1'b0}} : out_load ? out_next[LOW +: WIDTH] : bits;
      end

      assign out_request[LOW +: WIDTH] = bits;
    end
  endgenerate

  assign {l2_req_write, l2_req_addr, l2_req_data, l2_req_id} = out_request;

  // Bank ready for the next cycle. It is offered only while the queue can
  // take a request in the next cycle even if nothing moves on in this one,
  // so it depends on registers alone. A bank that holds a ready always has a
  // request, because the banks keep theirs until it is taken.
  wire [BANKS - 1:0] request_pick;
  wire               request_offer = count_next == 2'd0 || (count_next == 2'd1 && !offered);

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
  // Both counts are formed from registers, so l2_rsp_valid only selects
  // one. The adder behind the pin missed setup at the count by 15.5 ps.
  wire [1:0] count_kept = response_count - {1'b0, response_pop};
  wire [1:0] count_more = count_kept + 2'd1;
  wire [1:0] response_count_next = response_push ? count_more : count_kept;
  wire       room_kept = count_kept != 2'd2;
  wire       room_more = count_more != 2'd2;

  // While l2_rsp_ready is high the slot at the write pointer is empty, and
  // the head is read only while the queue holds a response, so that slot is
  // clocked in every such cycle without waiting for l2_rsp_valid.
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : response_storage
      reg  [127:0] data;
      wire         data_clock;

      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (l2_rsp_ready && response_write_pointer == slot),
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
      l2_rsp_ready <= response_push ? room_more : room_kept;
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
