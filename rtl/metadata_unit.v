// Top level of the metadata unit: port wiring, resets and the block instances.
// Every functional port is registered inside the block it enters or leaves,
// so no input reaches an output in the same cycle.
module metadata_unit #(
  parameter BANKS = 8
) (
  input          clk,
  input          pclk,
  input          rst_n,
  input          presetn,

  input          client0_req_valid,
  output         client0_req_ready,
  input  [39:0]  client0_req_addr,
  input  [1:0]   client0_req_op,
  input  [3:0]   client0_req_id,
  input  [47:0]  client0_req_data,
  output         client0_rsp_valid,
  output [3:0]   client0_rsp_id,
  output [2:0]   client0_rsp_status,
  output [47:0]  client0_rsp_data,

  input          client1_req_valid,
  output         client1_req_ready,
  input  [39:0]  client1_req_addr,
  input  [1:0]   client1_req_op,
  input  [3:0]   client1_req_id,
  input  [47:0]  client1_req_data,
  output         client1_rsp_valid,
  output [3:0]   client1_rsp_id,
  output [2:0]   client1_rsp_status,
  output [47:0]  client1_rsp_data,

  input          client2_req_valid,
  output         client2_req_ready,
  input  [39:0]  client2_req_addr,
  input  [1:0]   client2_req_op,
  input  [3:0]   client2_req_id,
  input  [47:0]  client2_req_data,
  output         client2_rsp_valid,
  output [3:0]   client2_rsp_id,
  output [2:0]   client2_rsp_status,
  output [47:0]  client2_rsp_data,

  input          client3_req_valid,
  output         client3_req_ready,
  input  [39:0]  client3_req_addr,
  input  [1:0]   client3_req_op,
  input  [3:0]   client3_req_id,
  input  [47:0]  client3_req_data,
  output         client3_rsp_valid,
  output [3:0]   client3_rsp_id,
  output [2:0]   client3_rsp_status,
  output [47:0]  client3_rsp_data,

  input          compressor0_valid,
  output         compressor0_ready,
  input  [255:0] compressor0_data,
  input          compressor0_last,
  input  [31:0]  compressor0_tile,
  input  [3:0]   compressor0_mode,
  input  [7:0]   compressor0_clear_index,
  output         compressor0_done_valid,
  output [31:0]  compressor0_done_tile,
  output         fabric_write0_valid,
  input          fabric_write0_ready,
  output [255:0] fabric_write0_data,
  output         fabric_write0_last,
  output [31:0]  fabric_write0_tile,

  input          compressor1_valid,
  output         compressor1_ready,
  input  [255:0] compressor1_data,
  input          compressor1_last,
  input  [31:0]  compressor1_tile,
  input  [3:0]   compressor1_mode,
  input  [7:0]   compressor1_clear_index,
  output         compressor1_done_valid,
  output [31:0]  compressor1_done_tile,
  output         fabric_write1_valid,
  input          fabric_write1_ready,
  output [255:0] fabric_write1_data,
  output         fabric_write1_last,
  output [31:0]  fabric_write1_tile,

  input          fabric_read0_valid,
  output         fabric_read0_ready,
  input  [255:0] fabric_read0_data,
  input          fabric_read0_last,
  input  [31:0]  fabric_read0_tile,
  input          fabric_read0_raw,
  output         decompressor0_valid,
  input          decompressor0_ready,
  output [255:0] decompressor0_data,
  output         decompressor0_last,
  output [31:0]  decompressor0_tile,
  output         decompressor0_raw,
  output         decompressor0_status_valid,
  output [31:0]  decompressor0_status_tile,
  output [1:0]   decompressor0_status_code,

  input          fabric_read1_valid,
  output         fabric_read1_ready,
  input  [255:0] fabric_read1_data,
  input          fabric_read1_last,
  input  [31:0]  fabric_read1_tile,
  input          fabric_read1_raw,
  output         decompressor1_valid,
  input          decompressor1_ready,
  output [255:0] decompressor1_data,
  output         decompressor1_last,
  output [31:0]  decompressor1_tile,
  output         decompressor1_raw,
  output         decompressor1_status_valid,
  output [31:0]  decompressor1_status_tile,
  output [1:0]   decompressor1_status_code,

  output         l2_req_valid,
  input          l2_req_ready,
  output         l2_req_write,
  output [30:0]  l2_req_addr,
  output [127:0] l2_req_data,
  output [4:0]   l2_req_id,
  input          l2_rsp_valid,
  output         l2_rsp_ready,
  input          l2_rsp_write,
  input  [4:0]   l2_rsp_id,
  input  [127:0] l2_rsp_data,
  input          l2_idle,

  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output         apb_pready,
  output [31:0]  apb_prdata,
  output         apb_pslverr,

  output [7:0]   fault_lockstep,
  output         fault_uncorrectable,

  input          scan_en,
  input          test_mode,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  localparam BANK_BITS = (BANKS == 8) ? 3 : 2;
  localparam TAG_BITS = 23 - BANK_BITS;

  // Only four or eight banks have a hash and an address split
  generate
    if (BANKS != 4 && BANKS != 8) begin : unsupported_banks
      banks_must_be_4_or_8 u_stop ();
    end
  endgenerate

  // Resets
  wire reset;
  wire apb_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // Chains are stitched after placement, so the scan inputs have no load yet
  wire [16:0] unused_scan_in = scan_in;

  assign scan_out = 17'd0;

  wire up;

  // Client requests
  wire [3:0]          request_valid = {client3_req_valid, client2_req_valid, client1_req_valid, client0_req_valid};
  wire [3:0]          request_ready;
  wire [4 * 32 - 1:0] request_tile = {client3_req_addr[39:8], client2_req_addr[39:8], client1_req_addr[39:8], client0_req_addr[39:8]};
  wire [4 * 2 - 1:0]  request_op = {client3_req_op, client2_req_op, client1_req_op, client0_req_op};
  wire [4 * 4 - 1:0]  request_id = {client3_req_id, client2_req_id, client1_req_id, client0_req_id};
  wire [4 * 48 - 1:0] request_data = {client3_req_data, client2_req_data, client1_req_data, client0_req_data};

  // Bytes within a tile play no part
  wire [31:0] unused_byte_offset = {client3_req_addr[7:0], client2_req_addr[7:0], client1_req_addr[7:0], client0_req_addr[7:0]};

  assign client0_req_ready = request_ready[0];
  assign client1_req_ready = request_ready[1];
  assign client2_req_ready = request_ready[2];
  assign client3_req_ready = request_ready[3];

  // Bank interface buses
  wire [BANKS - 1:0]            client_valid;
  wire [BANKS * 2 - 1:0]        client_source;
  wire [BANKS * 4 - 1:0]        client_id;
  wire [BANKS * 2 - 1:0]        client_op;
  wire [BANKS * 8 - 1:0]        client_set;
  wire [BANKS * TAG_BITS - 1:0] client_tag;
  wire [BANKS - 1:0]            client_odd;
  wire [BANKS * 48 - 1:0]       client_data;

  wire [BANKS - 1:0]            answer_valid;
  wire [BANKS * 2 - 1:0]        answer_source;
  wire [BANKS * 4 - 1:0]        answer_id;
  wire [BANKS * 3 - 1:0]        answer_status;
  wire [BANKS * 48 - 1:0]       answer_data;

  wire [BANKS - 1:0]            late_valid;
  wire [BANKS - 1:0]            late_ready;
  wire [BANKS * 2 - 1:0]        late_source;
  wire [BANKS * 4 - 1:0]        late_id;
  wire [BANKS * 3 - 1:0]        late_status;
  wire [BANKS * 48 - 1:0]       late_data;

  wire [BANKS - 1:0]            work_valid;
  wire [BANKS - 1:0]            work_credit;
  wire [BANKS - 1:0]            work_kind;
  wire [BANKS * 3 - 1:0]        work_source;
  wire [BANKS * 3 - 1:0]        work_slot;
  wire [BANKS * 8 - 1:0]        work_set;
  wire [BANKS * TAG_BITS - 1:0] work_tag;
  wire [BANKS - 1:0]            work_odd;
  wire [BANKS * 48 - 1:0]       work_data;

  wire [BANKS - 1:0]            result_valid;
  wire [BANKS - 1:0]            result_ready;
  wire [BANKS * 3 - 1:0]        result_source;
  wire [BANKS - 1:0]            result_coming;
  wire [BANKS * 3 - 1:0]        coming_source;
  wire [BANKS * 3 - 1:0]        result_slot;
  wire [BANKS * 48 - 1:0]       result_data;
  wire [BANKS - 1:0]            result_error;

  wire [BANKS - 1:0]            bank_l2_req_valid;
  wire [BANKS - 1:0]            bank_l2_req_ready;
  wire [BANKS - 1:0]            bank_l2_req_write;
  wire [BANKS * 31 - 1:0]       bank_l2_req_line;
  wire [BANKS * 2 - 1:0]        bank_l2_req_entry;
  wire [BANKS * 128 - 1:0]      bank_l2_req_data;
  wire [BANKS - 1:0]            bank_l2_rsp_valid;
  wire [BANKS - 1:0]            bank_l2_rsp_ready;
  wire                          bank_l2_rsp_write;
  wire [1:0]                    bank_l2_rsp_entry;
  wire [127:0]                  bank_l2_rsp_data;

  wire [BANKS - 1:0]            need_cycle;
  wire [BANKS - 1:0]            hold;
  wire [BANKS - 1:0]            inject;
  wire [BANKS - 1:0]            lockstep_mismatch;
  wire [BANKS - 1:0]            event_corrected;
  wire [BANKS - 1:0]            event_uncorrectable;
  wire [BANKS - 1:0]            event_tag_parity;
  wire [BANKS - 1:0]            bank_up;

  wire [3:0]                    throttle;

  // Crossbar and response router
  client_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk           (clk),
    .reset         (reset),
    .up            (up),
    .req_valid     (request_valid),
    .req_ready     (request_ready),
    .req_tile      (request_tile),
    .req_op        (request_op),
    .req_id        (request_id),
    .req_data      (request_data),
    .throttle      (throttle),
    .need_cycle    (need_cycle),
    .hold          (hold),
    .client_valid  (client_valid),
    .client_source (client_source),
    .client_id     (client_id),
    .client_op     (client_op),
    .client_set    (client_set),
    .client_tag    (client_tag),
    .client_odd    (client_odd),
    .client_data   (client_data)
  );

  wire [3:0]          response_valid;
  wire [4 * 4 - 1:0]  response_id;
  wire [4 * 3 - 1:0]  response_status;
  wire [4 * 48 - 1:0] response_data;

  response_router #(
    .BANKS (BANKS)
  ) u_response_router (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .answer_valid  (answer_valid),
    .answer_source (answer_source),
    .answer_id     (answer_id),
    .answer_status (answer_status),
    .answer_data   (answer_data),
    .late_valid    (late_valid),
    .late_ready    (late_ready),
    .late_source   (late_source),
    .late_id       (late_id),
    .late_status   (late_status),
    .late_data     (late_data),
    .rsp_valid     (response_valid),
    .rsp_id        (response_id),
    .rsp_status    (response_status),
    .rsp_data      (response_data),
    .throttle      (throttle)
  );

  assign client0_rsp_valid = response_valid[0];
  assign client0_rsp_id = response_id[3:0];
  assign client0_rsp_status = response_status[2:0];
  assign client0_rsp_data = response_data[47:0];
  assign client1_rsp_valid = response_valid[1];
  assign client1_rsp_id = response_id[7:4];
  assign client1_rsp_status = response_status[5:3];
  assign client1_rsp_data = response_data[95:48];
  assign client2_rsp_valid = response_valid[2];
  assign client2_rsp_id = response_id[11:8];
  assign client2_rsp_status = response_status[8:6];
  assign client2_rsp_data = response_data[143:96];
  assign client3_rsp_valid = response_valid[3];
  assign client3_rsp_id = response_id[15:12];
  assign client3_rsp_status = response_status[11:9];
  assign client3_rsp_data = response_data[191:144];

  // Banks
  // Each bank gives the update that its H1 started in the cycle before, for
  // the guards of raw verifies
  wire [BANKS - 1:0]              update_seen;
  wire [BANKS * (TAG_BITS + 9) - 1:0] update_key;
  genvar b;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : banks
      bank #(
        .BANK_BITS  (BANK_BITS),
        .BANK_INDEX (b),
        .TAG_BITS   (TAG_BITS)
      ) u_bank (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .client_valid        (client_valid[b]),
        .client_source       (client_source[b * 2 +: 2]),
        .client_id           (client_id[b * 4 +: 4]),
        .client_op           (client_op[b * 2 +: 2]),
        .client_set          (client_set[b * 8 +: 8]),
        .client_tag          (client_tag[b * TAG_BITS +: TAG_BITS]),
        .client_odd          (client_odd[b]),
        .client_data         (client_data[b * 48 +: 48]),
        .answer_valid        (answer_valid[b]),
        .answer_source       (answer_source[b * 2 +: 2]),
        .answer_id           (answer_id[b * 4 +: 4]),
        .answer_status       (answer_status[b * 3 +: 3]),
        .answer_data         (answer_data[b * 48 +: 48]),
        .late_valid          (late_valid[b]),
        .late_ready          (late_ready[b]),
        .late_source         (late_source[b * 2 +: 2]),
        .late_id             (late_id[b * 4 +: 4]),
        .late_status         (late_status[b * 3 +: 3]),
        .late_data           (late_data[b * 48 +: 48]),
        .work_valid          (work_valid[b]),
        .work_credit         (work_credit[b]),
        .work_kind           (work_kind[b]),
        .work_source         (work_source[b * 3 +: 3]),
        .work_slot           (work_slot[b * 3 +: 3]),
        .work_set            (work_set[b * 8 +: 8]),
        .work_tag            (work_tag[b * TAG_BITS +: TAG_BITS]),
        .work_odd            (work_odd[b]),
        .work_data           (work_data[b * 48 +: 48]),
        .result_valid        (result_valid[b]),
        .result_ready        (result_ready[b]),
        .result_source       (result_source[b * 3 +: 3]),
        .result_coming       (result_coming[b]),
        .coming_source       (coming_source[b * 3 +: 3]),
        .result_slot         (result_slot[b * 3 +: 3]),
        .result_data         (result_data[b * 48 +: 48]),
        .result_error        (result_error[b]),
        .update_seen         (update_seen[b]),
        .update_key          (update_key[b * (TAG_BITS + 9) +: TAG_BITS + 9]),
        .l2_req_valid        (bank_l2_req_valid[b]),
        .l2_req_ready        (bank_l2_req_ready[b]),
        .l2_req_write        (bank_l2_req_write[b]),
        .l2_req_line         (bank_l2_req_line[b * 31 +: 31]),
        .l2_req_entry        (bank_l2_req_entry[b * 2 +: 2]),
        .l2_req_data         (bank_l2_req_data[b * 128 +: 128]),
        .l2_rsp_valid        (bank_l2_rsp_valid[b]),
        .l2_rsp_ready        (bank_l2_rsp_ready[b]),
        .l2_rsp_write        (bank_l2_rsp_write),
        .l2_rsp_entry        (bank_l2_rsp_entry),
        .l2_rsp_data         (bank_l2_rsp_data),
        .need_cycle          (need_cycle[b]),
        .hold                (hold[b]),
        .inject              (inject[b]),
        .lockstep_mismatch   (lockstep_mismatch[b]),
        .event_corrected     (event_corrected[b]),
        .event_uncorrectable (event_uncorrectable[b]),
        .event_tag_parity    (event_tag_parity[b]),
        .up                  (bank_up[b])
      );
    end
  endgenerate

  // L2 port
  l2_port #(
    .BANKS (BANKS)
  ) u_l2_port (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .banks_up       (&bank_up),
    .up             (up),
    .bank_req_valid (bank_l2_req_valid),
    .bank_req_ready (bank_l2_req_ready),
    .bank_req_write (bank_l2_req_write),
    .bank_req_line  (bank_l2_req_line),
    .bank_req_entry (bank_l2_req_entry),
    .bank_req_data  (bank_l2_req_data),
    .bank_rsp_valid (bank_l2_rsp_valid),
    .bank_rsp_ready (bank_l2_rsp_ready),
    .bank_rsp_write (bank_l2_rsp_write),
    .bank_rsp_entry (bank_l2_rsp_entry),
    .bank_rsp_data  (bank_l2_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_data    (l2_req_data),
    .l2_req_id      (l2_req_id),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_write   (l2_rsp_write),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_data    (l2_rsp_data),
    .l2_idle        (l2_idle)
  );

  // Write streams
  wire [1:0]                   record_valid;
  wire [1:0]                   record_ready;
  wire [2 * BANK_BITS - 1:0]   record_bank;
  wire [2 * 3 - 1:0]           record_slot;
  wire [2 * 8 - 1:0]           record_set;
  wire [2 * TAG_BITS - 1:0]    record_tag;
  wire [1:0]                   record_odd;
  wire [2 * 48 - 1:0]          record_data;
  wire [1:0]                   record_result_valid;
  wire [2 * 3 - 1:0]           record_result_slot;
  wire [1:0]                   done_valid;
  wire [2 * 32 - 1:0]          done_tile;

  wire        write0_post_valid;
  wire        write0_post_ready;
  wire [31:0] write0_post_tile;
  wire [31:0] write0_post_crc;
  wire [3:0]  write0_post_count;
  wire [3:0]  write0_post_mode;
  wire [7:0]  write0_post_clear_index;
  wire        unused_write0_post_raw;
  wire        unused_write0_out_raw;

  crc_stream #(
    .READ (0)
  ) u_write_stream0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .up               (up),
    .in_valid         (compressor0_valid),
    .in_ready         (compressor0_ready),
    .in_data          (compressor0_data),
    .in_last          (compressor0_last),
    .in_tile          (compressor0_tile),
    .in_mode          (compressor0_mode),
    .in_clear_index   (compressor0_clear_index),
    .in_raw           (1'b0),
    .status_valid     (1'b0),
    .out_valid        (fabric_write0_valid),
    .out_ready        (fabric_write0_ready),
    .out_data         (fabric_write0_data),
    .out_last         (fabric_write0_last),
    .out_tile         (fabric_write0_tile),
    .out_raw          (unused_write0_out_raw),
    .post_valid       (write0_post_valid),
    .post_ready       (write0_post_ready),
    .post_tile        (write0_post_tile),
    .post_crc         (write0_post_crc),
    .post_count       (write0_post_count),
    .post_mode        (write0_post_mode),
    .post_clear_index (write0_post_clear_index),
    .post_raw         (unused_write0_post_raw)
  );

  record_queue #(
    .BANKS (BANKS)
  ) u_record_queue0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .post_valid       (write0_post_valid),
    .post_ready       (write0_post_ready),
    .post_tile        (write0_post_tile),
    .post_crc         (write0_post_crc),
    .post_count       (write0_post_count),
    .post_mode        (write0_post_mode),
    .post_clear_index (write0_post_clear_index),
    .work_valid       (record_valid[0]),
    .work_ready       (record_ready[0]),
    .work_bank        (record_bank[0 * BANK_BITS +: BANK_BITS]),
    .work_slot        (record_slot[0 * 3 +: 3]),
    .work_set         (record_set[0 * 8 +: 8]),
    .work_tag         (record_tag[0 * TAG_BITS +: TAG_BITS]),
    .work_odd         (record_odd[0]),
    .work_data        (record_data[0 * 48 +: 48]),
    .result_valid     (record_result_valid[0]),
    .result_slot      (record_result_slot[0 * 3 +: 3]),
    .done_valid       (done_valid[0]),
    .done_tile        (done_tile[0 * 32 +: 32])
  );

  assign compressor0_done_valid = done_valid[0];
  assign compressor0_done_tile = done_tile[0 * 32 +: 32];

  wire        write1_post_valid;
  wire        write1_post_ready;
  wire [31:0] write1_post_tile;
  wire [31:0] write1_post_crc;
  wire [3:0]  write1_post_count;
  wire [3:0]  write1_post_mode;
  wire [7:0]  write1_post_clear_index;
  wire        unused_write1_post_raw;
  wire        unused_write1_out_raw;

  crc_stream #(
    .READ (0)
  ) u_write_stream1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .up               (up),
    .in_valid         (compressor1_valid),
    .in_ready         (compressor1_ready),
    .in_data          (compressor1_data),
    .in_last          (compressor1_last),
    .in_tile          (compressor1_tile),
    .in_mode          (compressor1_mode),
    .in_clear_index   (compressor1_clear_index),
    .in_raw           (1'b0),
    .status_valid     (1'b0),
    .out_valid        (fabric_write1_valid),
    .out_ready        (fabric_write1_ready),
    .out_data         (fabric_write1_data),
    .out_last         (fabric_write1_last),
    .out_tile         (fabric_write1_tile),
    .out_raw          (unused_write1_out_raw),
    .post_valid       (write1_post_valid),
    .post_ready       (write1_post_ready),
    .post_tile        (write1_post_tile),
    .post_crc         (write1_post_crc),
    .post_count       (write1_post_count),
    .post_mode        (write1_post_mode),
    .post_clear_index (write1_post_clear_index),
    .post_raw         (unused_write1_post_raw)
  );

  record_queue #(
    .BANKS (BANKS)
  ) u_record_queue1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .post_valid       (write1_post_valid),
    .post_ready       (write1_post_ready),
    .post_tile        (write1_post_tile),
    .post_crc         (write1_post_crc),
    .post_count       (write1_post_count),
    .post_mode        (write1_post_mode),
    .post_clear_index (write1_post_clear_index),
    .work_valid       (record_valid[1]),
    .work_ready       (record_ready[1]),
    .work_bank        (record_bank[1 * BANK_BITS +: BANK_BITS]),
    .work_slot        (record_slot[1 * 3 +: 3]),
    .work_set         (record_set[1 * 8 +: 8]),
    .work_tag         (record_tag[1 * TAG_BITS +: TAG_BITS]),
    .work_odd         (record_odd[1]),
    .work_data        (record_data[1 * 48 +: 48]),
    .result_valid     (record_result_valid[1]),
    .result_slot      (record_result_slot[1 * 3 +: 3]),
    .done_valid       (done_valid[1]),
    .done_tile        (done_tile[1 * 32 +: 32])
  );

  assign compressor1_done_valid = done_valid[1];
  assign compressor1_done_tile = done_tile[1 * 32 +: 32];

  // Read streams
  wire [1:0]                   verify_valid;
  wire [1:0]                   verify_ready;
  wire [2 * BANK_BITS - 1:0]   verify_bank;
  wire [2 * 3 - 1:0]           verify_slot;
  wire [2 * 8 - 1:0]           verify_set;
  wire [2 * TAG_BITS - 1:0]    verify_tag;
  wire [1:0]                   verify_odd;
  wire [1:0]                   verify_result_valid;
  wire [2 * 3 - 1:0]           verify_result_slot;
  wire [2 * 48 - 1:0]          verify_result_data;
  wire [1:0]                   verify_result_error;
  wire [1:0]                   verdict_valid;
  wire [1:0]                   verdict_ready;
  wire [2 * 32 - 1:0]          verdict_tile;
  wire [2 * 32 - 1:0]          verdict_crc;
  wire [1:0]                   verdict_raw;
  wire [1:0]                   verdict_pass;
  wire [1:0]                   verdict_mark;
  wire [2 * 3 - 1:0]           verdict_slot;
  wire [2 * 8 - 1:0]           slot_cancel;
  wire [1:0]                   release_valid;
  wire [2:0]                   release_slot;

  wire        read0_post_valid;
  wire        read0_post_ready;
  wire [31:0] read0_post_tile;
  wire [31:0] read0_post_crc;
  wire [3:0]  read0_post_count;
  wire        read0_post_raw;
  wire [3:0]  unused_read0_post_mode;
  wire [7:0]  unused_read0_post_clear_index;

  crc_stream #(
    .READ (1)
  ) u_read_stream0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .up               (up),
    .in_valid         (fabric_read0_valid),
    .in_ready         (fabric_read0_ready),
    .in_data          (fabric_read0_data),
    .in_last          (fabric_read0_last),
    .in_tile          (fabric_read0_tile),
    .in_mode          (4'd0),
    .in_clear_index   (8'd0),
    .in_raw           (fabric_read0_raw),
    .status_valid     (decompressor0_status_valid),
    .out_valid        (decompressor0_valid),
    .out_ready        (decompressor0_ready),
    .out_data         (decompressor0_data),
    .out_last         (decompressor0_last),
    .out_tile         (decompressor0_tile),
    .out_raw          (decompressor0_raw),
    .post_valid       (read0_post_valid),
    .post_ready       (read0_post_ready),
    .post_tile        (read0_post_tile),
    .post_crc         (read0_post_crc),
    .post_count       (read0_post_count),
    .post_mode        (unused_read0_post_mode),
    .post_clear_index (unused_read0_post_clear_index),
    .post_raw         (read0_post_raw)
  );

  verify_queue #(
    .BANKS (BANKS)
  ) u_verify_queue0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .post_valid   (read0_post_valid),
    .post_ready   (read0_post_ready),
    .post_tile    (read0_post_tile),
    .post_crc     (read0_post_crc),
    .post_count   (read0_post_count),
    .post_raw     (read0_post_raw),
    .work_valid   (verify_valid[0]),
    .work_ready   (verify_ready[0]),
    .work_bank    (verify_bank[0 * BANK_BITS +: BANK_BITS]),
    .work_slot    (verify_slot[0 * 3 +: 3]),
    .work_set     (verify_set[0 * 8 +: 8]),
    .work_tag     (verify_tag[0 * TAG_BITS +: TAG_BITS]),
    .work_odd     (verify_odd[0]),
    .result_valid (verify_result_valid[0]),
    .result_slot  (verify_result_slot[0 * 3 +: 3]),
    .result_data  (verify_result_data[0 * 48 +: 48]),
    .result_error (verify_result_error[0]),
    .update_seen  (update_seen),
    .update_key   (update_key),
    .verify_valid (verdict_valid[0]),
    .verify_ready (verdict_ready[0]),
    .verify_tile  (verdict_tile[0 * 32 +: 32]),
    .verify_crc   (verdict_crc[0 * 32 +: 32]),
    .verify_raw   (verdict_raw[0]),
    .verify_pass  (verdict_pass[0]),
    .verify_mark  (verdict_mark[0]),
    .verify_slot  (verdict_slot[0 * 3 +: 3]),
    .slot_cancel  (slot_cancel[0 * 8 +: 8]),
    .release_valid (release_valid[0]),
    .release_slot (release_slot)
  );

  wire        read1_post_valid;
  wire        read1_post_ready;
  wire [31:0] read1_post_tile;
  wire [31:0] read1_post_crc;
  wire [3:0]  read1_post_count;
  wire        read1_post_raw;
  wire [3:0]  unused_read1_post_mode;
  wire [7:0]  unused_read1_post_clear_index;

  crc_stream #(
    .READ (1)
  ) u_read_stream1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .up               (up),
    .in_valid         (fabric_read1_valid),
    .in_ready         (fabric_read1_ready),
    .in_data          (fabric_read1_data),
    .in_last          (fabric_read1_last),
    .in_tile          (fabric_read1_tile),
    .in_mode          (4'd0),
    .in_clear_index   (8'd0),
    .in_raw           (fabric_read1_raw),
    .status_valid     (decompressor1_status_valid),
    .out_valid        (decompressor1_valid),
    .out_ready        (decompressor1_ready),
    .out_data         (decompressor1_data),
    .out_last         (decompressor1_last),
    .out_tile         (decompressor1_tile),
    .out_raw          (decompressor1_raw),
    .post_valid       (read1_post_valid),
    .post_ready       (read1_post_ready),
    .post_tile        (read1_post_tile),
    .post_crc         (read1_post_crc),
    .post_count       (read1_post_count),
    .post_mode        (unused_read1_post_mode),
    .post_clear_index (unused_read1_post_clear_index),
    .post_raw         (read1_post_raw)
  );

  verify_queue #(
    .BANKS (BANKS)
  ) u_verify_queue1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .post_valid   (read1_post_valid),
    .post_ready   (read1_post_ready),
    .post_tile    (read1_post_tile),
    .post_crc     (read1_post_crc),
    .post_count   (read1_post_count),
    .post_raw     (read1_post_raw),
    .work_valid   (verify_valid[1]),
    .work_ready   (verify_ready[1]),
    .work_bank    (verify_bank[1 * BANK_BITS +: BANK_BITS]),
    .work_slot    (verify_slot[1 * 3 +: 3]),
    .work_set     (verify_set[1 * 8 +: 8]),
    .work_tag     (verify_tag[1 * TAG_BITS +: TAG_BITS]),
    .work_odd     (verify_odd[1]),
    .result_valid (verify_result_valid[1]),
    .result_slot  (verify_result_slot[1 * 3 +: 3]),
    .result_data  (verify_result_data[1 * 48 +: 48]),
    .result_error (verify_result_error[1]),
    .update_seen  (update_seen),
    .update_key   (update_key),
    .verify_valid (verdict_valid[1]),
    .verify_ready (verdict_ready[1]),
    .verify_tile  (verdict_tile[1 * 32 +: 32]),
    .verify_crc   (verdict_crc[1 * 32 +: 32]),
    .verify_raw   (verdict_raw[1]),
    .verify_pass  (verdict_pass[1]),
    .verify_mark  (verdict_mark[1]),
    .verify_slot  (verdict_slot[1 * 3 +: 3]),
    .slot_cancel  (slot_cancel[1 * 8 +: 8]),
    .release_valid (release_valid[1]),
    .release_slot (release_slot)
  );

  // Retry controller and work router
  wire                  mark_valid;
  wire                  mark_ready;
  wire [BANK_BITS - 1:0] mark_bank;
  wire [7:0]            mark_set;
  wire [TAG_BITS - 1:0] mark_tag;
  wire                  mark_odd;
  wire [47:0]           mark_data;
  wire                  event_crc_fail;
  wire                  event_retry;
  wire                  event_fallback;
  wire                  event_table_full;
  wire                  event_raw_error;

  retry_controller #(
    .BANKS (BANKS)
  ) u_retry_controller (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .verify0_valid    (verdict_valid[0]),
    .verify0_ready    (verdict_ready[0]),
    .verify0_tile     (verdict_tile[31:0]),
    .verify0_crc      (verdict_crc[31:0]),
    .verify0_raw      (verdict_raw[0]),
    .verify0_pass     (verdict_pass[0]),
    .verify0_mark     (verdict_mark[0]),
    .verify0_slot     (verdict_slot[0 * 3 +: 3]),
    .verify1_valid    (verdict_valid[1]),
    .verify1_ready    (verdict_ready[1]),
    .verify1_tile     (verdict_tile[63:32]),
    .verify1_crc      (verdict_crc[63:32]),
    .verify1_raw      (verdict_raw[1]),
    .verify1_pass     (verdict_pass[1]),
    .verify1_mark     (verdict_mark[1]),
    .verify1_slot     (verdict_slot[1 * 3 +: 3]),
    .notice0_valid    (done_valid[0]),
    .notice0_tile     (done_tile[31:0]),
    .notice1_valid    (done_valid[1]),
    .notice1_tile     (done_tile[63:32]),
    .slot_cancel0     (slot_cancel[7:0]),
    .slot_cancel1     (slot_cancel[15:8]),
    .release0_valid   (release_valid[0]),
    .release1_valid   (release_valid[1]),
    .release_slot     (release_slot),
    .status0_valid    (decompressor0_status_valid),
    .status0_tile     (decompressor0_status_tile),
    .status0_code     (decompressor0_status_code),
    .status1_valid    (decompressor1_status_valid),
    .status1_tile     (decompressor1_status_tile),
    .status1_code     (decompressor1_status_code),
    .mark_valid       (mark_valid),
    .mark_ready       (mark_ready),
    .mark_bank        (mark_bank),
    .mark_set         (mark_set),
    .mark_tag         (mark_tag),
    .mark_odd         (mark_odd),
    .mark_data        (mark_data),
    .event_crc_fail   (event_crc_fail),
    .event_retry      (event_retry),
    .event_fallback   (event_fallback),
    .event_table_full (event_table_full),
    .event_raw_error  (event_raw_error)
  );

  work_router #(
    .BANKS (BANKS)
  ) u_work_router (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .record0_valid        (record_valid[0]),
    .record0_ready        (record_ready[0]),
    .record0_bank         (record_bank[0 * BANK_BITS +: BANK_BITS]),
    .record0_slot         (record_slot[0 * 3 +: 3]),
    .record0_set          (record_set[0 * 8 +: 8]),
    .record0_tag          (record_tag[0 * TAG_BITS +: TAG_BITS]),
    .record0_odd          (record_odd[0]),
    .record0_data         (record_data[0 * 48 +: 48]),
    .record1_valid        (record_valid[1]),
    .record1_ready        (record_ready[1]),
    .record1_bank         (record_bank[1 * BANK_BITS +: BANK_BITS]),
    .record1_slot         (record_slot[1 * 3 +: 3]),
    .record1_set          (record_set[1 * 8 +: 8]),
    .record1_tag          (record_tag[1 * TAG_BITS +: TAG_BITS]),
    .record1_odd          (record_odd[1]),
    .record1_data         (record_data[1 * 48 +: 48]),
    .verify0_valid        (verify_valid[0]),
    .verify0_ready        (verify_ready[0]),
    .verify0_bank         (verify_bank[0 * BANK_BITS +: BANK_BITS]),
    .verify0_slot         (verify_slot[0 * 3 +: 3]),
    .verify0_set          (verify_set[0 * 8 +: 8]),
    .verify0_tag          (verify_tag[0 * TAG_BITS +: TAG_BITS]),
    .verify0_odd          (verify_odd[0]),
    .verify1_valid        (verify_valid[1]),
    .verify1_ready        (verify_ready[1]),
    .verify1_bank         (verify_bank[1 * BANK_BITS +: BANK_BITS]),
    .verify1_slot         (verify_slot[1 * 3 +: 3]),
    .verify1_set          (verify_set[1 * 8 +: 8]),
    .verify1_tag          (verify_tag[1 * TAG_BITS +: TAG_BITS]),
    .verify1_odd          (verify_odd[1]),
    .mark_valid           (mark_valid),
    .mark_ready           (mark_ready),
    .mark_bank            (mark_bank),
    .mark_set             (mark_set),
    .mark_tag             (mark_tag),
    .mark_odd             (mark_odd),
    .mark_data            (mark_data),
    .work_valid           (work_valid),
    .work_credit          (work_credit),
    .work_kind            (work_kind),
    .work_source          (work_source),
    .work_slot            (work_slot),
    .work_set             (work_set),
    .work_tag             (work_tag),
    .work_odd             (work_odd),
    .work_data            (work_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_source        (result_source),
    .result_coming        (result_coming),
    .coming_source        (coming_source),
    .result_slot          (result_slot),
    .result_data          (result_data),
    .result_error         (result_error),
    .record0_result_valid (record_result_valid[0]),
    .record0_result_slot  (record_result_slot[0 * 3 +: 3]),
    .record1_result_valid (record_result_valid[1]),
    .record1_result_slot  (record_result_slot[1 * 3 +: 3]),
    .verify0_result_valid (verify_result_valid[0]),
    .verify0_result_slot  (verify_result_slot[0 * 3 +: 3]),
    .verify0_result_data  (verify_result_data[0 * 48 +: 48]),
    .verify0_result_error (verify_result_error[0]),
    .verify1_result_valid (verify_result_valid[1]),
    .verify1_result_slot  (verify_result_slot[1 * 3 +: 3]),
    .verify1_result_data  (verify_result_data[1 * 48 +: 48]),
    .verify1_result_error (verify_result_error[1])
  );

  // APB and core registers
  wire        request;
  wire [9:0]  request_address;
  wire        request_write;
  wire [31:0] request_data_apb;
  wire        acknowledge;
  wire [31:0] read_data;

  // Byte lanes within a word play no part
  wire [1:0] unused_paddr_low = apb_paddr[1:0];

  apb_bridge #(
    .BANKS (BANKS)
  ) u_apb_bridge (
    .clk             (pclk),
    .reset           (apb_reset),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr[11:2]),
    .pwdata          (apb_pwdata),
    .pready          (apb_pready),
    .prdata          (apb_prdata),
    .pslverr         (apb_pslverr),
    .core_reset      (reset),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data_apb),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  core_registers #(
    .BANKS (BANKS)
  ) u_core_registers (
    .clk                 (clk),
    .reset               (reset),
    .up                  (up),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data_apb),
    .acknowledge         (acknowledge),
    .read_data           (read_data),
    .lockstep_mismatch   (lockstep_mismatch),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_tag_parity    (event_tag_parity),
    .event_crc_fail      (event_crc_fail),
    .event_retry         (event_retry),
    .event_fallback      (event_fallback),
    .event_table_full    (event_table_full),
    .event_raw_error     (event_raw_error),
    .inject              (inject),
    .fault_lockstep      (fault_lockstep),
    .fault_uncorrectable (fault_uncorrectable)
  );

endmodule
