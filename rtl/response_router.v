// Bank answers back to the client response registers.
// Every cycle each client takes the one bank answer whose source it is, and
// otherwise the head of its return queue. Late (MISS) answers come from the
// banks' late channels, one bank a cycle in round-robin order, and wait in the
// queue of their client. A queue that backs up asks the crossbar to throttle
// its client so that a response cycle comes free.
module response_router #(
  parameter BANKS = 8
) (
  input                          clk,
  input                          reset,
  input                          scan_en,

  input      [BANKS - 1:0]       answer_valid,
  input      [BANKS * 2 - 1:0]   answer_source,
  input      [BANKS * 4 - 1:0]   answer_id,
  input      [BANKS * 3 - 1:0]   answer_status,
  input      [BANKS * 48 - 1:0]  answer_data,

  input      [BANKS - 1:0]       late_valid,
  output reg [BANKS - 1:0]       late_ready,
  input      [BANKS * 2 - 1:0]   late_source,
  input      [BANKS * 4 - 1:0]   late_id,
  input      [BANKS * 3 - 1:0]   late_status,
  input      [BANKS * 48 - 1:0]  late_data,

  output reg [3:0]               rsp_valid,
  output reg [4 * 4 - 1:0]       rsp_id,
  output reg [4 * 3 - 1:0]       rsp_status,
  output reg [4 * 48 - 1:0]      rsp_data,

  output     [3:0]               throttle
);

  localparam ENTRY = 4 + 3 + 48;

  integer b;
  integer c;

  // Late channel, one bank a cycle
  // Ready is registered and offered to one bank at a time, and only while
  // every queue has room, so the answer it lets in always fits.
  reg  [1:0]         late_take_source;
  reg  [ENTRY - 1:0] late_take_entry;
  reg                late_take;
  wire [3:0]         room;
  wire [BANKS - 1:0] late_pick;

  always @* begin
    late_take = 1'b0;
    late_take_source = 2'd0;
    late_take_entry = {ENTRY{1'b0}};
    for (b = 0; b < BANKS; b = b + 1) begin
      if (late_valid[b] && late_ready[b]) begin
        late_take = 1'b1;
        late_take_source = late_take_source | late_source[b * 2 +: 2];
        late_take_entry = late_take_entry | {late_id[b * 4 +: 4], late_status[b * 3 +: 3], late_data[b * 48 +: 48]};
      end
    end
  end

  wire late_offer = &room;

  round_robin #(
    .WIDTH (BANKS)
  ) u_late_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (late_valid & ~late_ready),
    .advance (late_offer),
    .pick    (late_pick)
  );

  always @(posedge clk) begin
    if (reset) begin
      late_ready <= {BANKS{1'b0}};
    end else begin
      late_ready <= late_offer ? late_pick : {BANKS{1'b0}};
    end
  end

  // Bank answer select per client
  reg [3:0]         answer_any;
  reg [ENTRY - 1:0] answer_entry [0:3];

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      answer_any[c] = 1'b0;
      answer_entry[c] = {ENTRY{1'b0}};
      for (b = 0; b < BANKS; b = b + 1) begin
        if (answer_valid[b] && answer_source[b * 2 +: 2] == c[1:0]) begin
          answer_any[c] = 1'b1;
          answer_entry[c] = answer_entry[c] | {answer_id[b * 4 +: 4], answer_status[b * 3 +: 3], answer_data[b * 48 +: 48]};
        end
      end
    end
  end

  // Return queues and response registers
  genvar client;

  generate
    for (client = 0; client < 4; client = client + 1) begin : queue
      wire               head_valid;
      wire [ENTRY - 1:0] head_entry;
      wire [ENTRY - 1:0] next_entry = answer_any[client] ? answer_entry[client] : head_entry;

      return_queue #(
        .WIDTH (ENTRY)
      ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push       (late_take && late_take_source == client),
        .push_entry (late_take_entry),
        .pop        (!answer_any[client]),
        .head_valid (head_valid),
        .head_entry (head_entry),
        .room       (room[client]),
        .throttle   (throttle[client])
      );

      always @(posedge clk) begin
        if (reset) begin
          rsp_valid[client] <= 1'b0;
          rsp_id[client * 4 +: 4] <= 4'd0;
          rsp_status[client * 3 +: 3] <= 3'd0;
          rsp_data[client * 48 +: 48] <= 48'd0;
        end else begin
          rsp_valid[client] <= answer_any[client] | head_valid;
          if (answer_any[client] || head_valid) begin
            rsp_id[client * 4 +: 4] <= next_entry[ENTRY - 1 -: 4];
            rsp_status[client * 3 +: 3] <= next_entry[48 +: 3];
            rsp_data[client * 48 +: 48] <= next_entry[47:0];
          end
        end
      end
    end
  endgenerate

endmodule
