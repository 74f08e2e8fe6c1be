// Retry controller shared by both read streams.
// It takes one verdict a cycle from the oldest entry of either verify queue,
// looks the tile up in a four-entry table of tiles under retry and gives the
// stream its status from that stream's own status register. Record dones
// remove their tile from the table first in the same cycle. A raw copy over a
// tile not yet stored as RAW is queued as a mark-raw update. Its verify keeps
// the check slot whose guard cancels it until the mark-raw leaves the queue.
module retry_controller #(
  parameter BANKS     = 8,
  parameter BANK_BITS = (BANKS > 4) ? 3 : 2,
  parameter TAG_BITS  = 23 - BANK_BITS
) (
  input                  clk,
  input                  reset,
  input                  scan_en,

  input                  verify0_valid,
  output                 verify0_ready,
  input  [31:0]          verify0_tile,
  input  [31:0]          verify0_crc,
  input                  verify0_raw,
  input                  verify0_pass,
  input                  verify0_mark,
  input  [2:0]           verify0_slot,

  input                  verify1_valid,
  output                 verify1_ready,
  input  [31:0]          verify1_tile,
  input  [31:0]          verify1_crc,
  input                  verify1_raw,
  input                  verify1_pass,
  input                  verify1_mark,
  input  [2:0]           verify1_slot,

  input                  notice0_valid,
  input  [31:0]          notice0_tile,
  input                  notice1_valid,
  input  [31:0]          notice1_tile,

  input  [7:0]           slot_cancel0,
  input  [7:0]           slot_cancel1,
  output                 release0_valid,
  output                 release1_valid,
  output [2:0]           release_slot,

  output                 status0_valid,
  output [31:0]          status0_tile,
  output [1:0]           status0_code,
  output                 status1_valid,
  output [31:0]          status1_tile,
  output [1:0]           status1_code,

  output                 mark_valid,
  input                  mark_ready,
  output [BANK_BITS-1:0] mark_bank,
  output [7:0]           mark_set,
  output [TAG_BITS-1:0]  mark_tag,
  output                 mark_odd,
  output [47:0]          mark_data,

  output                 event_crc_fail,
  output                 event_retry,
  output                 event_fallback,
  output                 event_table_full,
  output                 event_raw_error
);

  localparam [1:0] OK       = 2'd0;
  localparam [1:0] RETRY    = 2'd1;
  localparam [1:0] FALLBACK = 2'd2;
  localparam [1:0] ERROR    = 2'd3;

  // Verdict register, filled from the two streams in turn
  reg         held;
  reg         held_stream;
  reg  [31:0] held_tile;
  reg  [31:0] held_crc;
  reg         held_raw;
  reg         held_pass;
  reg         held_mark;
  reg  [2:0]  held_slot;
  reg         turn;
  wire        mark_room;
  wire        finish = held & (~held_mark | mark_room);
  wire        open = ~held | finish;
  wire        pick = verify1_valid & (~verify0_valid | turn);
  wire        take = open & (verify0_valid | verify1_valid);
  wire        held_clock;

  assign verify0_ready = open & ~pick;
  assign verify1_ready = open & pick;

  always @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      turn <= 1'b0;
    end else begin
      held <= take | ~open;
      turn <= take ? ~pick : turn;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take),
    .scan_en     (scan_en),
    .gated_clock (held_clock)
  );

  always @(posedge held_clock) begin
    held_stream <= pick;
    held_tile   <= pick ? verify1_tile : verify0_tile;
    held_crc    <= pick ? verify1_crc : verify0_crc;
    held_raw    <= pick ? verify1_raw : verify0_raw;
    held_pass   <= pick ? verify1_pass : verify0_pass;
    held_mark   <= pick ? verify1_mark : verify0_mark;
    held_slot   <= pick ? verify1_slot : verify0_slot;
  end

  // Table lookup. An entry removed by a done this cycle counts as free.
  reg  [3:0]   entry_valid;
  wire [127:0] entry_tiles;
  wire [3:0]   hit;
  wire [3:0]   live;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_lookup
      wire [31:0] tile = entry_tiles[32*e +: 32];
      wire        removed = (notice0_valid & (notice0_tile == tile)) | (notice1_valid & (notice1_tile == tile));

      assign live[e] = entry_valid[e] & ~removed;
      assign hit[e]  = live[e] & (held_tile == tile);
    end
  endgenerate

  wire       found = |hit;
  wire       full = &live;
  wire       failed = ~held_pass & ~held_mark;
  wire       again = failed & ~found & ~full;
  wire       given_up = failed & ~again;
  wire [1:0] code = again ? RETRY : given_up ? (held_raw ? ERROR : FALLBACK) : OK;
  wire [1:0] free_entry = ~live[0] ? 2'd0 : ~live[1] ? 2'd1 : ~live[2] ? 2'd2 : 2'd3;
  wire [3:0] made = (finish & again) ? (4'd1 << free_entry) : 4'd0;
  wire [3:0] cleared = finish ? hit : 4'd0;

  always @(posedge clk) begin
    if (reset) begin
      entry_valid <= 4'd0;
    end else begin
      entry_valid <= (live & ~cleared) | made;
    end
  end

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg [31:0] tile;
      wire       entry_clock;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (made[e]),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock) begin
        tile <= held_tile;
      end

      assign entry_tiles[32*e +: 32] = tile;
    end
  endgenerate

  // Statuses and events
  reg        status0;
  reg        status1;
  reg [31:0] status0_tile_register;
  reg [1:0]  status0_code_register;
  reg [31:0] status1_tile_register;
  reg [1:0]  status1_code_register;
  reg        crc_fail;
  reg        retried;
  reg        fell_back;
  reg        table_full;
  reg        raw_error;

  always @(posedge clk) begin
    if (reset) begin
      status0    <= 1'b0;
      status1    <= 1'b0;
      status0_code_register <= 2'd0;
      status1_code_register <= 2'd0;
      crc_fail   <= 1'b0;
      retried    <= 1'b0;
      fell_back  <= 1'b0;
      table_full <= 1'b0;
      raw_error  <= 1'b0;
    end else begin
      status0    <= finish & ~held_stream;
      status1    <= finish & held_stream;
      if (finish & ~held_stream) begin
        status0_code_register <= code;
      end
      if (finish & held_stream) begin
        status1_code_register <= code;
      end
      crc_fail   <= finish & failed;
      retried    <= finish & (code == RETRY);
      fell_back  <= finish & (code == FALLBACK);
      table_full <= finish & failed & ~found & full;
      raw_error  <= finish & (code == ERROR);
    end
  end

  // Each read stream has its own status register at its own pins, so no
  // output net is shared between the two decompressor ports.
  wire status0_clock;
  wire status1_clock;

  clock_gate u_status0_gate (
    .clk         (clk),
    .enable      (finish & ~held_stream),
    .scan_en     (scan_en),
    .gated_clock (status0_clock)
  );

  clock_gate u_status1_gate (
    .clk         (clk),
    .enable      (finish & held_stream),
    .scan_en     (scan_en),
    .gated_clock (status1_clock)
  );

  // The codes are control outputs and sit with the reset registers above, so
  // they are known from reset; the tiles are data, valid with status_valid.
  always @(posedge status0_clock) begin
    status0_tile_register <= held_tile;
  end

  always @(posedge status1_clock) begin
    status1_tile_register <= held_tile;
  end

  assign status0_valid    = status0;
  assign status0_tile     = status0_tile_register;
  assign status0_code     = status0_code_register;
  assign status1_valid    = status1;
  assign status1_tile     = status1_tile_register;
  assign status1_code     = status1_code_register;
  assign event_crc_fail   = crc_fail;
  assign event_retry      = retried;
  assign event_fallback   = fell_back;
  assign event_table_full = table_full;
  assign event_raw_error  = raw_error;

  // Tile fields of a mark-raw
  wire [30:0]          held_line = held_tile[31:1];
  wire [BANK_BITS-1:0] held_bank;
  wire [7:0]           held_set;
  wire [TAG_BITS-1:0]  held_tag;

  generate
    if (BANKS > 4) begin : g_eight
      assign held_bank = held_line[2:0] ^ held_line[5:3] ^ held_line[8:6];
      assign held_set  = held_line[10:3];
      assign held_tag  = held_line[30:11];
    end else begin : g_four
      assign held_bank = held_line[1:0] ^ held_line[3:2] ^ held_line[5:4];
      assign held_set  = held_line[9:2];
      assign held_tag  = held_line[30:10];
    end
  endgenerate

  // Mark-raw queue of two: the front drives the request, the back waits
  // Each entry names the stream and check slot of its verify, whose guard
  // holds the cancel. The slot is released when the entry leaves.
  localparam MARK = 32 + 32 + 4;

  reg             front_valid;
  reg             back_valid;
  reg  [MARK-1:0] front;
  reg  [MARK-1:0] back;
  wire [MARK-1:0] marking = {held_stream, held_slot, held_crc, held_tag, held_set, held_bank, held_tile[0]};
  wire            push = finish & held_mark;
  wire            front_stream = front[MARK-1];
  wire [2:0]      front_slot = front[MARK-2:MARK-4];
  wire            front_cancel = front_stream ? slot_cancel1[front_slot] : slot_cancel0[front_slot];
  wire            pop = front_valid & (mark_ready | front_cancel);
  wire            front_load = back_valid ? pop : push & (~front_valid | pop);
  wire            back_load = push & front_valid & ~pop;
  wire            front_clock;
  wire            back_clock;

  assign mark_room = ~back_valid;

  always @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      front_valid <= back_valid | push | (front_valid & ~pop);
      back_valid  <= (back_valid & ~pop) | back_load;
    end
  end

  // Slot release, a cycle after the entry leaves
  reg       released;
  reg       released_stream;
  reg [2:0] released_slot;

  always @(posedge clk) begin
    if (reset) begin
      released <= 1'b0;
    end else begin
      released <= pop;
    end
    released_stream <= front_stream;
    released_slot   <= front_slot;
  end

  assign release0_valid = released & ~released_stream;
  assign release1_valid = released & released_stream;
  assign release_slot   = released_slot;

  // The back entry is read only while it is full, so it is clocked in every
  // cycle that it is empty. The front entry's gate opens on registers alone,
  // and mark_ready, which comes late from the work router, selects at D.
  wire front_open = back_valid | (held & held_mark);

  clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_open),
    .scan_en     (scan_en),
    .gated_clock (front_clock)
  );

  clock_gate u_back_gate (
    .clk         (clk),
    .enable      (~back_valid),
    .scan_en     (scan_en),
    .gated_clock (back_clock)
  );

  always @(posedge front_clock) begin
    if (front_load) begin
      front <= back_valid ? back : marking;
    end
  end

  always @(posedge back_clock) begin
    back <= marking;
  end

  // A mark-raw writes mode RAW, eight sectors, clear index 0 and the CRC of
  // the raw copy
  assign mark_valid = front_valid & ~front_cancel;
  assign mark_odd   = front[0];
  assign mark_bank  = front[BANK_BITS:1];
  assign mark_set   = front[BANK_BITS+8:BANK_BITS+1];
  assign mark_tag   = front[31:BANK_BITS+9];
  assign mark_data  = {front[63:32], 8'd0, 4'd8, 4'hF};

endmodule
