// One 256-bit sector stream with its CRC-32 and the post of each tile.
// Sectors pass an entry buffer at the input edge, a middle register and an
// exit buffer at the output edge, unchanged and in order. Every sector that
// leaves the entry buffer is folded into the CRC, and the last sector of a
// tile posts tile, CRC, count and side fields to the stream's queue.
module crc_stream #(
  parameter READ = 0
) (
  input          clk,
  input          reset,
  input          scan_en,
  input          up,

  input          in_valid,
  output         in_ready,
  input  [255:0] in_data,
  input          in_last,
  input  [31:0]  in_tile,
  // Write streams leave the raw flag unused, read streams mode and clear index
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]   in_mode,
  input  [7:0]   in_clear_index,
  input          in_raw,
  input          status_valid,
  /* verilator lint_on UNUSEDSIGNAL */

  output         out_valid,
  input          out_ready,
  output [255:0] out_data,
  output         out_last,
  output [31:0]  out_tile,
  output         out_raw,

  output         post_valid,
  input          post_ready,
  output [31:0]  post_tile,
  output [31:0]  post_crc,
  output [3:0]   post_count,
  output [3:0]   post_mode,
  output [7:0]   post_clear_index,
  output         post_raw
);

  // Side fields are the raw flag on read streams, mode and clear index on
  // write streams. Only the raw flag travels on to the output.
  localparam SIDE  = READ ? 1 : 12;
  localparam PASS  = 289 + READ;
  localparam ENTRY = 289 + SIDE;
  localparam INFO  = 33 + SIDE;

  wire [SIDE-1:0] in_side;
  wire            hold;
  wire            tiles_room;

  // Entry buffer at the input edge
  wire             entry_valid;
  wire             entry_ready;
  wire [ENTRY-1:0] entry_data;

  sector_skid #(.WIDTH(ENTRY)) u_entry (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .up        (up & tiles_room),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_side, in_tile, in_last, in_data}),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry_data)
  );

  // Middle register, stored as the complement. The entry and exit buffers
  // keep their main entries in the other polarity, so that every stage is
  // fed straight from the inverting output of the one before.
  reg            middle_valid;
  reg [PASS-1:0] middle_data_n;
  wire           exit_ready;
  wire           middle_ready = ~middle_valid | exit_ready;
  wire           tap = entry_valid & entry_ready;
  wire           middle_clock;

  assign entry_ready = middle_ready & ~hold;

  always @(posedge clk) begin
    if (reset) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= tap | (middle_valid & ~exit_ready);
    end
  end

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (tap),
    .scan_en     (scan_en),
    .gated_clock (middle_clock)
  );

  always @(posedge middle_clock) begin
    middle_data_n <= ~entry_data[PASS-1:0];
  end

  // Exit buffer at the output edge
  wire [PASS-1:0] exit_data;

  sector_skid #(.WIDTH(PASS), .MAIN_COMPLEMENT(1)) u_exit (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .up        (1'b1),
    .in_valid  (middle_valid),
    .in_ready  (exit_ready),
    .in_data   (~middle_data_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (exit_data)
  );

  assign out_data = exit_data[255:0];
  assign out_last = exit_data[256];
  assign out_tile = exit_data[288:257];

  // Data term of each tapped sector
  wire            term_valid;
  wire [31:0]     term;
  wire [INFO-1:0] term_info;

  crc32_fold #(.INFO(INFO)) u_fold (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .hold      (hold),
    .in_valid  (tap),
    .in_data   (entry_data[255:0]),
    .in_info   (entry_data[ENTRY-1:256]),
    .out_valid (term_valid),
    .out_term  (term),
    .out_info  (term_info)
  );

  // CRC feedback. The state restarts at zero after each last sector and the
  // fold adds the initial value to the first term. The state register is
  // gated, so the loop holds only the matrix product, the term and the clear.
  reg  [31:0] state;
  reg  [3:0]  count;
  wire [31:0] advanced;
  wire [31:0] state_next = advanced ^ term;
  wire        term_last = term_info[0];
  wire        step = term_valid & ~hold;
  wire        restart = reset | term_last;
  wire [3:0]  sectors = count[3] ? count : count + 4'd1;
  wire        state_clock;

  crc32_term #(.WIDTH(32), .OFFSET(0)) u_advance (
    .data (state),
    .term (advanced)
  );

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (step | reset),
    .scan_en     (scan_en),
    .gated_clock (state_clock)
  );

  always @(posedge state_clock) begin
    state <= restart ? 32'd0 : state_next;
    count <= restart ? 4'd0 : sectors;
  end

  // Post register
  reg            posted;
  reg [31:0]     posted_tile;
  reg [31:0]     posted_crc;
  reg [3:0]      posted_count;
  reg [SIDE-1:0] posted_side;
  wire           post_load = step & term_last;
  wire           post_clock;

  // A post that is not taken stops the fold, the feedback and the entry
  // buffer together, so sectors already past the tap keep their order.
  assign hold = posted & ~post_ready;

  always @(posedge clk) begin
    if (reset) begin
      posted <= 1'b0;
    end else begin
      posted <= post_load | hold;
    end
  end

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (post_load),
    .scan_en     (scan_en),
    .gated_clock (post_clock)
  );

  always @(posedge post_clock) begin
    posted_tile  <= term_info[32:1];
    posted_crc   <= ~state_next;
    posted_count <= sectors;
    posted_side  <= term_info[INFO-1:33];
  end

  assign post_valid = posted;
  assign post_tile  = posted_tile;
  assign post_crc   = posted_crc;
  assign post_count = posted_count;

  // Open tiles of a read stream
  // A read stream counts its tiles from the last sector taken at the pin to
  // the status, and lowers ready while one more last sector would make more
  // than nineteen: sixteen verifies, the post that waits and two sectors
  // behind it. The queue's room alone would let the fold and the entry buffer
  // take two more, because the post register sits three stages from the pin.
  generate
    if (READ) begin : g_open
      reg  [4:0] open_tiles;
      wire       last_taken = in_valid & in_ready & in_last;
      wire [4:0] open_kept = open_tiles - {4'd0, status_valid};
      wire [4:0] open_more = open_kept + 5'd1;

      always @(posedge clk) begin
        if (reset) begin
          open_tiles <= 5'd0;
        end else begin
          open_tiles <= last_taken ? open_more : open_kept;
        end
      end

      // The room is taken from registers alone, as if a last sector came in
      // this cycle, so fabric_read valid reaches the entry's ready register
      // only through the skid buffer. An adder behind the pins missed setup
      // there by 9 ps, and a select behind them by 38 ps.
      assign tiles_room = open_more < 5'd19;
    end else begin : g_no_open
      assign tiles_room = 1'b1;
    end
  endgenerate

  // Stream kind
  generate
    if (READ) begin : g_read
      assign in_side          = in_raw;
      assign out_raw          = exit_data[289];
      assign post_raw         = posted_side[0];
      assign post_mode        = 4'd0;
      assign post_clear_index = 8'd0;
    end else begin : g_write
      assign in_side          = {in_mode, in_clear_index};
      assign out_raw          = 1'b0;
      assign post_raw         = 1'b0;
      assign post_mode        = posted_side[11:8];
      assign post_clear_index = posted_side[7:0];
    end
  endgenerate

endmodule
