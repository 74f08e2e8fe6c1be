// Four-entry queue of late answers for one client, with its throttle request.
// Entries leave in cycles with no bank answer for the client. When the queue
// holds three entries or its head has waited four cycles, a one-cycle throttle
// asks the crossbar to open a free response cycle, and a hold-off then gives
// that cycle time to come round before the next request.
module return_queue #(
  parameter WIDTH = 55
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  push,
  input  [WIDTH - 1:0]   push_entry,
  input                  pop,
  output                 head_valid,
  output [WIDTH - 1:0]   head_entry,
  output                 room,
  output reg             throttle
);

  localparam OLD = 3'd4;
  localparam HOLD_OFF = 3'd4;

  wire [4 * WIDTH - 1:0] entries;
  reg  [1:0]             write_pointer;
  reg  [1:0]             read_pointer;
  reg  [2:0]             count;
  reg  [2:0]             head_wait;
  reg  [2:0]             hold_off;

  wire take = pop & head_valid;

  assign head_valid = count != 3'd0;
  assign head_entry = entries[read_pointer * WIDTH +: WIDTH];

  // One slot is kept spare, because room is registered a cycle ahead of the
  // push that it allows.
  assign room = count <= 3'd2;

  // Entry storage, one clock gate an entry
  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : storage
      reg  [WIDTH - 1:0] entry;
      wire               entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push && write_pointer == slot),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= push_entry;
      end

      assign entries[slot * WIDTH +: WIDTH] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b0, push} - {2'b0, take};
    end
  end

  // Throttle request
  wire urgent = count >= 3'd3 || head_wait >= OLD;

  always @(posedge clk) begin
    if (reset) begin
      head_wait <= 3'd0;
      hold_off <= 3'd0;
      throttle <= 1'b0;
    end else begin
      if (!head_valid || take) begin
        head_wait <= 3'd0;
      end else if (head_wait != 3'd7) begin
        head_wait <= head_wait + 3'd1;
      end
      throttle <= urgent && hold_off == 3'd0 && !throttle;
      if (throttle) begin
        hold_off <= HOLD_OFF;
      end else if (hold_off != 3'd0) begin
        hold_off <= hold_off - 3'd1;
      end
    end
  end

endmodule
