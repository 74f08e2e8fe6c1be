// Verify queue of one read stream.
// Posts fill a ring of sixteen entries in arrival order, and each entry is sent
// in order as a metadata read of its tile under one of eight check slots, whose
// number travels with the request. A result is checked against its entry a
// cycle after it arrives and frees its slot at once, so a slow result holds one
// slot and not the whole queue. The verdicts leave to the retry controller from
// the oldest entry, which keeps the stream's order. A raw verify that marks
// keeps its slot until the retry controller releases the mark-raw, and the
// slot's guard watches for another update of the tile that its bank starts
// after the verify, which cancels the mark-raw.
module verify_queue #(
  parameter BANKS     = 8,
  parameter BANK_BITS = (BANKS > 4) ? 3 : 2,
  parameter TAG_BITS  = 23 - BANK_BITS
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input                  post_valid,
  output                 post_ready,
  input  [31:0]          post_tile,
  input  [31:0]          post_crc,
  input  [3:0]           post_count,
  input                  post_raw,

  output                 work_valid,
  input                  work_ready,
  output [BANK_BITS-1:0] work_bank,
  output [2:0]           work_slot,
  output [7:0]           work_set,
  output [TAG_BITS-1:0]  work_tag,
  output                 work_odd,

  input                  result_valid,
  input  [2:0]           result_slot,
  // The clear index of the stored row plays no part in a verify
  /* verilator lint_off UNUSEDSIGNAL */
  input  [47:0]          result_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input                  result_error,

  input  [BANKS-1:0]           update_seen,
  input  [BANKS*(TAG_BITS+9)-1:0] update_key,

  output                 verify_valid,
  input                  verify_ready,
  output [31:0]          verify_tile,
  output [31:0]          verify_crc,
  output                 verify_raw,
  output                 verify_pass,
  output                 verify_mark,
  output [2:0]           verify_slot,
  output [7:0]           slot_cancel,
  input                  release_valid,
  input  [2:0]           release_slot
);

  // Ring pointers, one bit wider than the entry number
  reg  [4:0] head;
  reg  [4:0] issue;
  reg  [4:0] tail;
  reg        send_valid;
  reg        room;
  reg  [15:0] done;
  reg  [7:0]  slot_free;
  wire       accept = post_valid & room;
  wire       send_free = ~send_valid | work_ready;
  wire       slot_any = |slot_free;
  wire       issue_raw;
  wire       sending = send_free & (issue != tail) & slot_any;
  wire       retire = verify_valid & verify_ready;

  // Room for a post: fewer than sixteen entries in use
  wire [4:0] head_next = head + {4'd0, retire};
  wire [4:0] tail_next = tail + {4'd0, accept};
  wire [4:0] issue_next = issue + {4'd0, sending};
  wire       send_next = sending | ~send_free;
  wire [4:0] used_next = tail_next - head_next;

  always @(posedge clk) begin
    if (reset) begin
      head       <= 5'd0;
      issue      <= 5'd0;
      tail       <= 5'd0;
      send_valid <= 1'b0;
      room       <= 1'b0;
    end else begin
      head       <= head_next;
      issue      <= issue_next;
      tail       <= tail_next;
      send_valid <= send_next;
      room       <= used_next < 5'd16;
    end
  end

  assign post_ready = room;

  // Entry storage
  wire [511:0] entry_tiles;
  wire [511:0] entry_crcs;
  wire [63:0]  entry_counts;
  wire [15:0]  entry_raws;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : g_entry
      reg [31:0] tile;
      reg [31:0] crc;
      reg [3:0]  count;
      reg        raw;
      wire       entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (accept & (tail[3:0] == e)),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        tile  <= post_tile;
        crc   <= post_crc;
        count <= post_count;
        raw   <= post_raw;
      end

      assign entry_tiles[32*e +: 32] = tile;
      assign entry_crcs[32*e +: 32]  = crc;
      assign entry_counts[4*e +: 4]  = count;
      assign entry_raws[e]           = raw;
    end
  endgenerate

  // Lowest free check slot
  reg [2:0] free_slot;
  integer   f;

  always @* begin
    free_slot = 3'd0;
    for (f = 7; f >= 0; f = f - 1)
      if (slot_free[f])
        free_slot = f[2:0];
  end

  // Entry of each check slot, and slot of each entry
  // A marking slot outlives its verdict, so its entry number can come round
  // again while it is held, and the verdict takes its slot from the entry.
  reg [3:0] slot_entry [0:7];
  reg [2:0] entry_slot [0:15];
  integer   k;

  always @(posedge clk) begin
    for (k = 0; k < 8; k = k + 1)
      if (sending & (free_slot == k))
        slot_entry[k] <= issue[3:0];
    if (sending)
      entry_slot[issue[3:0]] <= free_slot;
  end

  // Tile fields of the next verify
  wire [3:0]           issue_index = issue[3:0];
  wire [31:0]          issue_tile = entry_tiles[32*issue_index +: 32];
  assign issue_raw = entry_raws[issue_index];
  wire [30:0]          issue_line = issue_tile[31:1];
  wire [BANK_BITS-1:0] issue_bank;
  wire [7:0]           issue_set;
  wire [TAG_BITS-1:0]  issue_tag;

  generate
    if (BANKS > 4) begin : g_eight
      assign issue_bank = issue_line[2:0] ^ issue_line[5:3] ^ issue_line[8:6];
      assign issue_set  = issue_line[10:3];
      assign issue_tag  = issue_line[30:11];
    end else begin : g_four
      assign issue_bank = issue_line[1:0] ^ issue_line[3:2] ^ issue_line[5:4];
      assign issue_set  = issue_line[9:2];
      assign issue_tag  = issue_line[30:10];
    end
  endgenerate

  // Send register
  reg [2:0]           send_slot;
  reg [BANK_BITS-1:0] send_bank;
  reg [7:0]           send_set;
  reg [TAG_BITS-1:0]  send_tag;
  reg                 send_odd;
  reg                 send_raw;
  wire                send_clock;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (sending),
    .scan_en     (scan_en),
    .gated_clock (send_clock)
  );

  always @(posedge send_clock) begin
    send_slot <= free_slot;
    send_bank <= issue_bank;
    send_set  <= issue_set;
    send_tag  <= issue_tag;
    send_odd  <= issue_tile[0];
    send_raw  <= issue_raw;
  end

  assign work_valid = send_valid;
  assign work_bank  = send_bank;
  assign work_slot  = send_slot;
  assign work_set   = send_set;
  assign work_tag   = send_tag;
  assign work_odd   = send_odd;

  // Guards of raw verifies
  // Each check slot has a guard, armed when the router takes a raw verify
  // under it. The bank applies one tile's updates in the order it starts
  // them, so a client UPDATE or a record of the tile that the bank starts
  // after that take writes after the verify read the row, and the guard
  // sees it. A marking verify keeps its slot and guard until its mark-raw
  // leaves the retry controller's queue. The starts come from a register in
  // the bank, a cycle late, which a guard armed at the take also covers.
  reg  [7:0]  guard_armed;
  reg  [7:0]  guard_seen;
  wire [7:0]  guard_hit;
  wire        arm = send_valid & work_ready & send_raw;
  wire [7:0]  armed_now = arm ? 8'd1 << send_slot : 8'd0;
  wire [7:0]  slot_made = sending ? 8'd1 << free_slot : 8'd0;
  wire [31:0] issue_key = {issue_tag, issue_set, issue_bank, issue_tile[0]};

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_guard
      reg  [31:0]          key;
      wire                 guard_clock;
      wire [BANK_BITS-1:0] key_bank = key[BANK_BITS:1];

      clock_gate u_guard_gate (
        .clk         (clk),
        .enable      (sending & issue_raw & (free_slot == g)),
        .scan_en     (scan_en),
        .gated_clock (guard_clock)
      );

      always @(posedge guard_clock) begin
        key <= issue_key;
      end

      assign guard_hit[g] = guard_armed[g] & update_seen[key_bank] &
                            (update_key[(TAG_BITS+9)*key_bank +: TAG_BITS+9] == {key[31:BANK_BITS+1], key[0]});
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      guard_armed <= 8'd0;
      guard_seen  <= 8'd0;
    end else begin
      guard_armed <= (guard_armed | armed_now) & ~slot_made;
      guard_seen  <= (guard_seen | guard_hit) & ~slot_made;
    end
  end

  // Result register
  reg        arrived;
  reg [2:0]  arrived_slot;
  reg [3:0]  arrived_entry;
  reg [31:0] arrived_crc;
  reg [3:0]  arrived_count;
  reg [3:0]  arrived_mode;
  reg        arrived_error;
  wire       arrived_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid),
    .scan_en     (scan_en),
    .gated_clock (arrived_clock)
  );

  always @(posedge arrived_clock) begin
    arrived_slot  <= result_slot;
    arrived_entry <= slot_entry[result_slot];
    arrived_crc   <= result_data[47:16];
    arrived_count <= result_data[7:4];
    arrived_mode  <= result_data[3:0];
    arrived_error <= result_error;
  end

  // Check against the entry. A raw copy of a tile whose stored mode is not
  // RAW is not compared but marked raw; an unreadable row never is.
  wire stored_raw = arrived_mode == 4'hF;
  wire match = ~arrived_error & (arrived_crc == entry_crcs[32*arrived_entry +: 32]) & (arrived_count == entry_counts[4*arrived_entry +: 4]);
  wire mark = ~arrived_error & ~stored_raw & entry_raws[arrived_entry];

  reg [15:0] pass;
  reg [15:0] marked;
  wire [7:0] arrived_hot = arrived ? 8'd1 << arrived_slot : 8'd0;

  wire [7:0] slot_left = release_valid ? 8'd1 << release_slot : 8'd0;

  always @(posedge clk) begin
    if (reset) begin
      arrived     <= 1'b0;
      done        <= 16'd0;
      slot_free   <= 8'hFF;
    end else begin
      arrived     <= result_valid;
      done        <= (done & ~(accept ? 16'd1 << tail[3:0] : 16'd0)) | (arrived ? 16'd1 << arrived_entry : 16'd0);
      slot_free   <= (slot_free & ~slot_made) | (arrived_hot & {8{~mark}}) | slot_left;
    end
  end

  always @(posedge clk) begin
    if (arrived) begin
      pass[arrived_entry]   <= match;
      marked[arrived_entry] <= mark;
    end
  end

  // Oldest entry
  wire [3:0] head_index = head[3:0];

  assign verify_valid = (head != tail) & done[head_index];
  assign verify_tile  = entry_tiles[32*head_index +: 32];
  assign verify_crc   = entry_crcs[32*head_index +: 32];
  assign verify_raw   = entry_raws[head_index];
  assign verify_pass  = pass[head_index];
  assign verify_mark  = marked[head_index];
  assign verify_slot  = entry_slot[head_index];
  assign slot_cancel  = guard_seen;

endmodule
