// Router of internal work between the five sources and the banks.
// Every bank grants one of the sources whose oldest request names it, in
// round-robin order, and the request passes while the router holds the bank's
// credit. The bank lands it in a register and returns the credit when it has
// used it. Results go back by result_source through a registered ready,
// offered for each queue to one bank at a time in round-robin order, and land
// in a register per queue. Mark-raw results carry nothing and are taken at
// once.
module work_router #(
  parameter BANKS     = 8,
  parameter BANK_BITS = (BANKS > 4) ? 3 : 2,
  parameter TAG_BITS  = 23 - BANK_BITS
) (
  input                       clk,
  input                       reset,
  input                       scan_en,

  input                       record0_valid,
  output                      record0_ready,
  input  [BANK_BITS-1:0]      record0_bank,
  input  [2:0]                record0_slot,
  input  [7:0]                record0_set,
  input  [TAG_BITS-1:0]       record0_tag,
  input                       record0_odd,
  input  [47:0]               record0_data,

  input                       record1_valid,
  output                      record1_ready,
  input  [BANK_BITS-1:0]      record1_bank,
  input  [2:0]                record1_slot,
  input  [7:0]                record1_set,
  input  [TAG_BITS-1:0]       record1_tag,
  input                       record1_odd,
  input  [47:0]               record1_data,

  input                       verify0_valid,
  output                      verify0_ready,
  input  [BANK_BITS-1:0]      verify0_bank,
  input  [2:0]                verify0_slot,
  input  [7:0]                verify0_set,
  input  [TAG_BITS-1:0]       verify0_tag,
  input                       verify0_odd,

  input                       verify1_valid,
  output                      verify1_ready,
  input  [BANK_BITS-1:0]      verify1_bank,
  input  [2:0]                verify1_slot,
  input  [7:0]                verify1_set,
  input  [TAG_BITS-1:0]       verify1_tag,
  input                       verify1_odd,

  input                       mark_valid,
  output                      mark_ready,
  input  [BANK_BITS-1:0]      mark_bank,
  input  [7:0]                mark_set,
  input  [TAG_BITS-1:0]       mark_tag,
  input                       mark_odd,
  input  [47:0]               mark_data,

  output [BANKS-1:0]          work_valid,
  input  [BANKS-1:0]          work_credit,
  output [BANKS-1:0]          work_kind,
  output [3*BANKS-1:0]        work_source,
  output [3*BANKS-1:0]        work_slot,
  output [8*BANKS-1:0]        work_set,
  output [TAG_BITS*BANKS-1:0] work_tag,
  output [BANKS-1:0]          work_odd,
  output [48*BANKS-1:0]       work_data,

  input  [BANKS-1:0]          result_valid,
  output reg [BANKS-1:0]      result_ready,
  input  [3*BANKS-1:0]        result_source,
  input  [BANKS-1:0]          result_coming,
  input  [3*BANKS-1:0]        coming_source,
  input  [3*BANKS-1:0]        result_slot,
  input  [48*BANKS-1:0]       result_data,
  input  [BANKS-1:0]          result_error,

  output                      record0_result_valid,
  output [2:0]                record0_result_slot,
  output                      record1_result_valid,
  output [2:0]                record1_result_slot,
  output                      verify0_result_valid,
  output [2:0]                verify0_result_slot,
  output [47:0]               verify0_result_data,
  output                      verify0_result_error,
  output                      verify1_result_valid,
  output [2:0]                verify1_result_slot,
  output [47:0]               verify1_result_data,
  output                      verify1_result_error
);

  // Sources in the order of their source number
  wire [4:0] source_valid = {mark_valid, verify1_valid, verify0_valid, record1_valid, record0_valid};
  wire [5*BANK_BITS-1:0] source_bank = {mark_bank, verify1_bank, verify0_bank, record1_bank, record0_bank};
  wire [11:0] source_slot = {verify1_slot, verify0_slot, record1_slot, record0_slot};
  wire [39:0] source_set = {mark_set, verify1_set, verify0_set, record1_set, record0_set};
  wire [5*TAG_BITS-1:0] source_tag = {mark_tag, verify1_tag, verify0_tag, record1_tag, record0_tag};
  wire [4:0] source_odd = {mark_odd, verify1_odd, verify0_odd, record1_odd, record0_odd};
  wire [5*BANKS-1:0] granted;

  // One credit a bank, for its landing register. A credit that comes back
  // is used in the same cycle, which refills the register a cycle sooner.
  reg [BANKS-1:0] credit;
  wire [BANKS-1:0] credit_now = credit | work_credit;

  always @(posedge clk) begin
    if (reset) begin
      credit <= {BANKS{1'b1}};
    end else begin
      credit <= credit_now & ~work_valid;
    end
  end

  // Requests to each bank
  genvar b;
  genvar s;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      wire [4:0] request;
      reg  [4:0] above;

      for (s = 0; s < 5; s = s + 1) begin : g_source
        assign request[s] = source_valid[s] & (source_bank[BANK_BITS*s +: BANK_BITS] == b);
      end

      // Round robin: the lowest request above the last grant, else the lowest
      wire [4:0] upper = request & above;
      wire [4:0] pool = (|upper) ? upper : request;
      wire [4:0] grant = pool & (~pool + 5'd1);
      wire       moved = work_valid[b];

      always @(posedge clk) begin
        if (reset) begin
          above <= 5'd0;
        end else if (moved) begin
          above <= ~((grant << 1) - 5'd1);
        end
      end

      assign granted[5*b +: 5] = grant;
      assign work_valid[b] = |request & credit_now[b];
      assign work_kind[b] = grant[2] | grant[3];
      assign work_source[3*b +: 3] = {grant[4], grant[2] | grant[3], grant[1] | grant[3]};
      assign work_slot[3*b +: 3] = ({3{grant[0]}} & source_slot[2:0]) | ({3{grant[1]}} & source_slot[5:3]) | ({3{grant[2]}} & source_slot[8:6]) | ({3{grant[3]}} & source_slot[11:9]);
      assign work_set[8*b +: 8] = ({8{grant[0]}} & source_set[7:0]) | ({8{grant[1]}} & source_set[15:8]) | ({8{grant[2]}} & source_set[23:16]) | ({8{grant[3]}} & source_set[31:24]) | ({8{grant[4]}} & source_set[39:32]);
      assign work_tag[TAG_BITS*b +: TAG_BITS] = ({TAG_BITS{grant[0]}} & source_tag[0 +: TAG_BITS]) | ({TAG_BITS{grant[1]}} & source_tag[TAG_BITS +: TAG_BITS]) | ({TAG_BITS{grant[2]}} & source_tag[2*TAG_BITS +: TAG_BITS]) | ({TAG_BITS{grant[3]}} & source_tag[3*TAG_BITS +: TAG_BITS]) | ({TAG_BITS{grant[4]}} & source_tag[4*TAG_BITS +: TAG_BITS]);
      assign work_odd[b] = |(grant & source_odd);
      assign work_data[48*b +: 48] = ({48{grant[0]}} & record0_data) | ({48{grant[1]}} & record1_data) | ({48{grant[4]}} & mark_data);
    end
  endgenerate

  // A source names one bank, so at most one bank grants it
  wire [4:0] source_ready;

  generate
    for (s = 0; s < 5; s = s + 1) begin : g_ready
      wire [BANKS-1:0] taken;

      for (b = 0; b < BANKS; b = b + 1) begin : g_bank
        assign taken[b] = granted[5*b + s] & credit_now[b];
      end

      assign source_ready[s] = |taken;
    end
  endgenerate

  assign record0_ready = source_ready[0];
  assign record1_ready = source_ready[1];
  assign verify0_ready = source_ready[2];
  assign verify1_ready = source_ready[3];
  assign mark_ready    = source_ready[4];

  // Result offers to the four queues. A bank keeps its result until it is
  // taken, so the bank offered in one cycle still holds it in the next. The
  // bank being taken now is left out of the next offer. A bank whose H2
  // holds a work request is offered ahead of its result, so the result can
  // be taken in its first cycle in the side register.
  reg [4*BANKS-1:0] offer;
  wire [4*BANKS-1:0] offer_next;

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_result
      wire [BANKS-1:0] request;
      reg  [BANKS-1:0] above;

      for (b = 0; b < BANKS; b = b + 1) begin : g_bank
        assign request[b] = (result_valid[b] & ~result_ready[b] & (result_source[3*b +: 3] == s)) | (result_coming[b] & (coming_source[3*b +: 3] == s));
      end

      // Each bit sees the requests below it through its own OR tree, where a
      // carry chain would grow with the bank count. The pick above the last
      // grant and the pick from all requests are made side by side.
      wire [BANKS-1:0] upper = request & above;
      reg  [BANKS-1:0] upper_first;
      reg  [BANKS-1:0] request_first;
      integer          n;

      always @* begin
        for (n = 0; n < BANKS; n = n + 1) begin
          upper_first[n]   = upper[n] & ~|(upper & ((1 << n) - 1));
          request_first[n] = request[n] & ~|(request & ((1 << n) - 1));
        end
      end

      wire [BANKS-1:0] grant = (|upper) ? upper_first : request_first;

      always @(posedge clk) begin
        if (reset) begin
          above <= {BANKS{1'b0}};
        end else if (|request) begin
          above <= ~((grant << 1) - 1'b1);
        end
      end

      assign offer_next[BANKS*s +: BANKS] = grant;
    end
  endgenerate

  // Mark-raw results are offered to every bank that holds one
  wire [BANKS-1:0] mark_next;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_mark
      assign mark_next[b] = (result_valid[b] & ~result_ready[b] & (result_source[3*b +: 3] == 3'd4)) | (result_coming[b] & (coming_source[3*b +: 3] == 3'd4));
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      offer <= {4*BANKS{1'b0}};
      result_ready <= {BANKS{1'b0}};
    end else begin
      offer <= offer_next;
      result_ready <= mark_next | offer_next[0 +: BANKS] | offer_next[BANKS +: BANKS] | offer_next[2*BANKS +: BANKS] | offer_next[3*BANKS +: BANKS];
    end
  end

  // Payload of the offered bank
  wire [3:0]  delivered;
  wire [11:0] delivered_slot;
  wire [95:0] delivered_data;
  wire [1:0]  delivered_error;

  genvar k;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slot
      assign delivered[s] = |(offer[BANKS*s +: BANKS] & result_valid);

      for (k = 0; k < 3; k = k + 1) begin : g_bit
        wire [BANKS-1:0] bits;

        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
          assign bits[b] = offer[BANKS*s + b] & result_slot[3*b + k];
        end

        assign delivered_slot[3*s + k] = |bits;
      end
    end

    for (s = 0; s < 2; s = s + 1) begin : g_verify
      wire [BANKS-1:0] error_bits;

      for (k = 0; k < 48; k = k + 1) begin : g_bit
        wire [BANKS-1:0] bits;

        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
          assign bits[b] = offer[BANKS*(s + 2) + b] & result_data[48*b + k];
        end

        assign delivered_data[48*s + k] = |bits;
      end

      for (b = 0; b < BANKS; b = b + 1) begin : g_error
        assign error_bits[b] = offer[BANKS*(s + 2) + b] & result_error[b];
      end

      assign delivered_error[s] = |error_bits;
    end
  endgenerate

  // Landing registers, one a queue. The record slots load in every cycle
  // because the valid qualifies them.
  reg [3:0]  landed;
  reg [5:0]  record_slots;
  reg [5:0]  verify_slots;
  reg [95:0] verify_data;
  reg [1:0]  verify_errors;

  always @(posedge clk) begin
    if (reset) begin
      landed <= 4'd0;
    end else begin
      landed <= delivered;
    end
    record_slots <= delivered_slot[5:0];
  end

  generate
    for (s = 0; s < 2; s = s + 1) begin : g_landing
      wire landing_clock;

      clock_gate u_landing_gate (
        .clk         (clk),
        .enable      (delivered[s + 2]),
        .scan_en     (scan_en),
        .gated_clock (landing_clock)
      );

      always @(posedge landing_clock) begin
        verify_slots[3*s +: 3]  <= delivered_slot[6 + 3*s +: 3];
        verify_data[48*s +: 48] <= delivered_data[48*s +: 48];
        verify_errors[s]        <= delivered_error[s];
      end
    end
  endgenerate

  assign record0_result_valid = landed[0];
  assign record0_result_slot  = record_slots[2:0];
  assign record1_result_valid = landed[1];
  assign record1_result_slot  = record_slots[5:3];
  assign verify0_result_valid = landed[2];
  assign verify0_result_slot  = verify_slots[2:0];
  assign verify0_result_data  = verify_data[47:0];
  assign verify0_result_error = verify_errors[0];
  assign verify1_result_valid = landed[3];
  assign verify1_result_slot  = verify_slots[5:3];
  assign verify1_result_data  = verify_data[95:48];
  assign verify1_result_error = verify_errors[1];

endmodule
