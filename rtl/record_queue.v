// Record queue of one write stream.
// Each post takes a free entry of sixteen and is sent, in post order, as an
// update of the tile's metadata under one of eight slots, whose number
// travels with the request. The entry and the slot are kept until the bank's
// result comes back, which frees both and gives the done of the tile two
// cycles later.
module record_queue #(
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
  input  [3:0]           post_mode,
  input  [7:0]           post_clear_index,

  output                 work_valid,
  input                  work_ready,
  output [BANK_BITS-1:0] work_bank,
  output [2:0]           work_slot,
  output [7:0]           work_set,
  output [TAG_BITS-1:0]  work_tag,
  output                 work_odd,
  output [47:0]          work_data,

  input                  result_valid,
  input  [2:0]           result_slot,

  output                 done_valid,
  output [31:0]          done_tile
);

  // Sixteen entries, because a send waiting for a busy bank holds back the
  // records behind it, and eight slots, the requests a bank can tell apart
  localparam ENTRIES     = 16;
  localparam ENTRY_BITS  = 4;
  localparam SLOTS       = 8;
  localparam SLOT_BITS   = 3;

  // Entry choice
  reg  [ENTRIES-1:0]    busy;
  reg                   room;
  reg  [ENTRY_BITS-1:0] free_entry;
  reg  [ENTRY_BITS-1:0] slot_entry [0:SLOTS-1];
  wire [ENTRY_BITS-1:0] result_entry = slot_entry[result_slot];
  wire                  accept = post_valid & room;
  wire [ENTRIES-1:0]    taken = accept ? ({{(ENTRIES-1){1'b0}}, 1'b1} << free_entry) : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0]    freed = result_valid ? ({{(ENTRIES-1){1'b0}}, 1'b1} << result_entry) : {ENTRIES{1'b0}};
  wire [ENTRIES-1:0]    busy_next = (busy & ~freed) | taken;
  integer               f;

  always @* begin
    free_entry = {ENTRY_BITS{1'b1}};
    for (f = ENTRIES - 2; f >= 0; f = f - 1) begin
      if (!busy[f]) begin
        free_entry = f[ENTRY_BITS-1:0];
      end
    end
  end

  // A result frees a busy entry, never the one taken in its cycle, so room
  // needs no entry of the result's slot, which comes late from the router.
  always @(posedge clk) begin
    if (reset) begin
      busy <= {ENTRIES{1'b0}};
      room <= 1'b0;
    end else begin
      busy <= busy_next;
      room <= result_valid | ~&(busy | taken);
    end
  end

  assign post_ready = room;

  // Entry storage
  wire [32*ENTRIES-1:0] entry_tiles;
  wire [48*ENTRIES-1:0] entry_data;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg [31:0] tile;
      reg [47:0] data;
      wire       entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (taken[e]),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        tile <= post_tile;
        data <= {post_crc, post_clear_index, post_count, post_mode};
      end

      assign entry_tiles[32*e +: 32] = tile;
      assign entry_data[48*e +: 48]  = data;
    end
  endgenerate

  // Free slots
  reg  [SLOTS-1:0]     slot_free;
  reg  [SLOT_BITS-1:0] free_slot;
  integer              g;

  always @* begin
    free_slot = {SLOT_BITS{1'b1}};
    for (g = SLOTS - 2; g >= 0; g = g - 1) begin
      if (slot_free[g]) begin
        free_slot = g[SLOT_BITS-1:0];
      end
    end
  end

  // Send order
  reg  [ENTRY_BITS-1:0] order [0:ENTRIES-1];
  reg  [ENTRY_BITS:0]   order_head;
  reg  [ENTRY_BITS:0]   order_tail;
  reg                   send_valid;
  wire                  slot_any = |slot_free;
  wire                  send_free = (~send_valid | work_ready) & slot_any;
  wire                  waiting = order_head != order_tail;
  wire                  issue = send_free & waiting;

  // A post that finds nothing waiting and the send register free goes
  // straight into the send register, which saves a cycle of entry life.
  wire                  direct = accept & send_free & ~waiting;
  wire                  queued = accept & ~direct;
  wire [ENTRY_BITS-1:0] head_entry = order[order_head[ENTRY_BITS-1:0]];
  wire [ENTRY_BITS-1:0] issue_entry = direct ? free_entry : head_entry;
  wire                  sending = issue | direct;

  always @(posedge clk) begin
    if (queued) begin
      order[order_tail[ENTRY_BITS-1:0]] <= free_entry;
    end
  end

  always @(posedge clk) begin
    if (sending) begin
      slot_entry[free_slot] <= issue_entry;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      order_head <= {(ENTRY_BITS+1){1'b0}};
      order_tail <= {(ENTRY_BITS+1){1'b0}};
      send_valid <= 1'b0;
      slot_free  <= {SLOTS{1'b1}};
    end else begin
      order_head <= order_head + {{ENTRY_BITS{1'b0}}, issue};
      order_tail <= order_tail + {{ENTRY_BITS{1'b0}}, queued};
      send_valid <= sending | (send_valid & ~work_ready);
      slot_free  <= (slot_free & ~(sending ? {{(SLOTS-1){1'b0}}, 1'b1} << free_slot : {SLOTS{1'b0}}))
                  | (result_valid ? {{(SLOTS-1){1'b0}}, 1'b1} << result_slot : {SLOTS{1'b0}});
    end
  end

  // Tile fields of the next record
  // The oldest waiting record and the post are decoded apart, and the late
  // grant behind direct only picks between them at the send register.
  wire [31:0]          head_tile = entry_tiles[32*head_entry +: 32];
  wire [47:0]          head_data = entry_data[48*head_entry +: 48];
  wire [47:0]          post_data = {post_crc, post_clear_index, post_count, post_mode};
  wire [BANK_BITS-1:0] head_bank;
  wire [BANK_BITS-1:0] post_bank;
  wire [7:0]           head_set;
  wire [7:0]           post_set;
  wire [TAG_BITS-1:0]  head_tag;
  wire [TAG_BITS-1:0]  post_tag;

  generate
    if (BANKS > 4) begin : g_eight
      assign head_bank = head_tile[3:1] ^ head_tile[6:4] ^ head_tile[9:7];
      assign post_bank = post_tile[3:1] ^ post_tile[6:4] ^ post_tile[9:7];
      assign head_set  = head_tile[11:4];
      assign post_set  = post_tile[11:4];
      assign head_tag  = head_tile[31:12];
      assign post_tag  = post_tile[31:12];
    end else begin : g_four
      assign head_bank = head_tile[2:1] ^ head_tile[4:3] ^ head_tile[6:5];
      assign post_bank = post_tile[2:1] ^ post_tile[4:3] ^ post_tile[6:5];
      assign head_set  = head_tile[10:3];
      assign post_set  = post_tile[10:3];
      assign head_tag  = head_tile[31:11];
      assign post_tag  = post_tile[31:11];
    end
  endgenerate

  wire [BANK_BITS-1:0] issue_bank = direct ? post_bank : head_bank;
  wire [7:0]           issue_set  = direct ? post_set : head_set;
  wire [TAG_BITS-1:0]  issue_tag  = direct ? post_tag : head_tag;
  wire                 issue_odd  = direct ? post_tile[0] : head_tile[0];
  wire [47:0]          issue_data = direct ? post_data : head_data;

  // Send register
  reg [SLOT_BITS-1:0] send_slot;
  reg [BANK_BITS-1:0] send_bank;
  reg [7:0]           send_set;
  reg [TAG_BITS-1:0]  send_tag;
  reg                 send_odd;
  reg [47:0]          send_data;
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
    send_odd  <= issue_odd;
    send_data <= issue_data;
  end

  assign work_valid = send_valid;
  assign work_bank  = send_bank;
  assign work_slot  = send_slot;
  assign work_set   = send_set;
  assign work_tag   = send_tag;
  assign work_odd   = send_odd;
  assign work_data  = send_data;

  // Done two cycles after the result. An entry freed by the result can be
  // written again at the same edge as the done register reads its tile,
  // which still sees the old value.
  reg                  finished;
  reg [ENTRY_BITS-1:0] finished_entry;
  reg                  done;
  reg [31:0]           done_register;

  always @(posedge clk) begin
    if (reset) begin
      finished <= 1'b0;
      done     <= 1'b0;
    end else begin
      finished <= result_valid;
      done     <= finished;
    end
  end

  always @(posedge clk) begin
    if (result_valid) begin
      finished_entry <= result_entry;
    end
    if (finished) begin
      done_register <= entry_tiles[32*finished_entry +: 32];
    end
  end

  assign done_valid = done;
  assign done_tile  = done_register;

endmodule
