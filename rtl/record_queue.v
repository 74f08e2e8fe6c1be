// Record queue of one write stream.
// Each post takes a free slot and is sent, in post order, as an update of
// the tile's metadata. The slot is kept until the bank's result comes back,
// which frees it and gives the done of the tile one cycle later.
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

  // Eight slots rather than four, because a record holds its slot for
  // eight or more cycles and two streams can name one bank for a while
  localparam SLOTS     = 8;
  localparam SLOT_BITS = 3;

  // Slot choice
  reg  [SLOTS-1:0]     busy;
  reg                  room;
  reg  [SLOT_BITS-1:0] free_slot;
  wire                 accept = post_valid & room;
  wire [SLOTS-1:0]     taken = accept ? ({{(SLOTS-1){1'b0}}, 1'b1} << free_slot) : {SLOTS{1'b0}};
  wire [SLOTS-1:0]     freed = result_valid ? ({{(SLOTS-1){1'b0}}, 1'b1} << result_slot) : {SLOTS{1'b0}};
  wire [SLOTS-1:0]     busy_next = (busy & ~freed) | taken;
  integer              f;

  always @* begin
    free_slot = {SLOT_BITS{1'b1}};
    for (f = SLOTS - 2; f >= 0; f = f - 1) begin
      if (!busy[f]) begin
        free_slot = f[SLOT_BITS-1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      busy <= {SLOTS{1'b0}};
      room <= 1'b0;
    end else begin
      busy <= busy_next;
      room <= ~&busy_next;
    end
  end

  assign post_ready = room;

  // Slot storage
  wire [32*SLOTS-1:0] slot_tiles;
  wire [48*SLOTS-1:0] slot_data;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      reg [31:0] tile;
      reg [47:0] data;
      wire       slot_clock;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (taken[s]),
        .scan_en     (scan_en),
        .gated_clock (slot_clock)
      );

      always @(posedge slot_clock) begin
        tile <= post_tile;
        data <= {post_crc, post_clear_index, post_count, post_mode};
      end

      assign slot_tiles[32*s +: 32] = tile;
      assign slot_data[48*s +: 48]  = data;
    end
  endgenerate

  // Send order
  reg  [SLOT_BITS-1:0] order [0:SLOTS-1];
  reg  [SLOT_BITS:0]   order_head;
  reg  [SLOT_BITS:0]   order_tail;
  reg                  send_valid;
  wire                 send_free = ~send_valid | work_ready;
  wire                 waiting = order_head != order_tail;
  wire                 issue = send_free & waiting;

  // A post that finds nothing waiting and the send register free goes
  // straight into the send register, which saves a cycle of slot life.
  wire                 direct = accept & send_free & ~waiting;
  wire                 queued = accept & ~direct;
  wire [SLOT_BITS-1:0] issue_slot = direct ? free_slot : order[order_head[SLOT_BITS-1:0]];

  always @(posedge clk) begin
    if (queued) begin
      order[order_tail[SLOT_BITS-1:0]] <= free_slot;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      order_head <= {(SLOT_BITS+1){1'b0}};
      order_tail <= {(SLOT_BITS+1){1'b0}};
      send_valid <= 1'b0;
    end else begin
      order_head <= order_head + {{SLOT_BITS{1'b0}}, issue};
      order_tail <= order_tail + {{SLOT_BITS{1'b0}}, queued};
      send_valid <= issue | direct | ~send_free;
    end
  end

  // Tile fields of the next record
  wire [31:0]          issue_tile = direct ? post_tile : slot_tiles[32*issue_slot +: 32];
  wire [47:0]          issue_data = direct ? {post_crc, post_clear_index, post_count, post_mode} : slot_data[48*issue_slot +: 48];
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
  reg [SLOT_BITS-1:0] send_slot;
  reg [BANK_BITS-1:0] send_bank;
  reg [7:0]           send_set;
  reg [TAG_BITS-1:0]  send_tag;
  reg                 send_odd;
  reg [47:0]          send_data;
  wire                send_clock;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (issue | direct),
    .scan_en     (scan_en),
    .gated_clock (send_clock)
  );

  always @(posedge send_clock) begin
    send_slot <= issue_slot;
    send_bank <= issue_bank;
    send_set  <= issue_set;
    send_tag  <= issue_tag;
    send_odd  <= issue_tile[0];
    send_data <= issue_data;
  end

  assign work_valid = send_valid;
  assign work_bank  = send_bank;
  assign work_slot  = send_slot;
  assign work_set   = send_set;
  assign work_tag   = send_tag;
  assign work_odd   = send_odd;
  assign work_data  = send_data;

  // Done one cycle after the result. A slot freed by the result can be
  // written again at the same edge as the done register reads its tile,
  // which still sees the old value.
  reg        finished;
  reg [SLOT_BITS-1:0] finished_slot;
  reg        done;
  reg [31:0] done_register;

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
      finished_slot <= result_slot;
    end
    if (finished) begin
      done_register <= slot_tiles[32*finished_slot +: 32];
    end
  end

  assign done_valid = done;
  assign done_tile  = done_register;

endmodule
