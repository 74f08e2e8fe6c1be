// Transaction-level reference model of the metadata unit
package metadata_model_pkg;

  typedef logic [47:0] meta_t;
  typedef logic [30:0] line_t;
  typedef logic [31:0] tile_t;
  typedef logic [63:0] row_t;

  localparam logic [1:0] OP_LOOKUP     = 2'd0;
  localparam logic [1:0] OP_UPDATE     = 2'd1;
  localparam logic [1:0] OP_FLUSH      = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

  localparam logic [2:0] ST_HIT   = 3'd0;
  localparam logic [2:0] ST_MISS  = 3'd1;
  localparam logic [2:0] ST_BUSY  = 3'd2;
  localparam logic [2:0] ST_ERROR = 3'd3;

  localparam logic [1:0] CODE_OK       = 2'd0;
  localparam logic [1:0] CODE_RETRY    = 2'd1;
  localparam logic [1:0] CODE_FALLBACK = 2'd2;
  localparam logic [1:0] CODE_ERROR    = 2'd3;

  localparam logic [3:0] MODE_RAW = 4'hF;

  localparam int BANKS = 8;
  localparam int SETS = 256;
  localparam int MISS_ENTRIES = 4;
  localparam int JOIN_LIMIT = 2;
  localparam int RETRY_ENTRIES = 4;
  localparam int TAG_QUEUE_SLOTS = 4;

  // A request granted at g may still see an entry change up to this many
  // cycles later, and an entry whose responses have all arrived is taken as
  // finished after WINDOW cycles.
  localparam int MARGIN = 3;
  localparam int WINDOW = 64;

  // A work request that has waited this long in its bank's retry register
  // keeps clients from taking an entry, tag slot or buffer row there, so
  // such client requests may be answered BUSY while one may be waiting
  localparam int RESERVE_AFTER = 31;
  localparam int MARK_OPEN = 2000;

  localparam int NOT_YET = 0;
  localparam int MAYBE = 1;
  localparam int DONE = 2;

  // Whether a set holds a slot of the tag write queue
  localparam int SLOT_NONE = 0;
  localparam int SLOT_MAYBE = 1;
  localparam int SLOT_CERTAIN = 2;

  // Counters in register order from 0x020
  localparam int CNT_CORRECTED     = 0;
  localparam int CNT_UNCORRECTABLE = 1;
  localparam int CNT_TAG_PARITY    = 2;
  localparam int CNT_LOCKSTEP      = 3;
  localparam int CNT_CRC_FAIL      = 4;
  localparam int CNT_RETRY         = 5;
  localparam int CNT_FALLBACK      = 6;
  localparam int CNT_TABLE_FULL    = 7;
  localparam int CNT_RAW_ERROR     = 8;
  localparam int COUNTERS          = 9;

  function automatic string counter_name(int index);
    case (index)
      CNT_CORRECTED:     return "CORRECTED";
      CNT_UNCORRECTABLE: return "UNCORRECTABLE";
      CNT_TAG_PARITY:    return "TAG_PARITY";
      CNT_LOCKSTEP:      return "LOCKSTEP";
      CNT_CRC_FAIL:      return "CRC_FAIL";
      CNT_RETRY:         return "RETRY";
      CNT_FALLBACK:      return "FALLBACK";
      CNT_TABLE_FULL:    return "TABLE_FULL";
      default:           return "RAW_ERROR";
    endcase
  endfunction

  // Address fields
  function automatic logic [2:0] bank_of(line_t line);
    return line[2:0] ^ line[5:3] ^ line[8:6];
  endfunction

  function automatic logic [7:0] set_of(line_t line);
    return line[10:3];
  endfunction

  function automatic logic [19:0] tag_of(line_t line);
    return line[30:11];
  endfunction

  function automatic line_t make_line(logic [2:0] bank, logic [7:0] set, logic [19:0] tag);
    line_t line;
    line[30:11] = tag;
    line[10:3] = set;
    line[2:0] = bank ^ set[2:0] ^ set[5:3];
    return line;
  endfunction

  function automatic tile_t make_tile(line_t line, bit odd);
    return {line, odd};
  endfunction

  function automatic logic [39:0] tile_addr(tile_t tile);
    return {tile, 8'h00};
  endfunction

  // Metadata fields
  function automatic meta_t make_meta(logic [3:0] mode, logic [3:0] sectors, logic [7:0] clear_index,
                                      logic [31:0] crc);
    return {crc, clear_index, sectors, mode};
  endfunction

  function automatic logic [3:0] meta_mode(meta_t meta);
    return meta[3:0];
  endfunction

  function automatic logic [3:0] meta_sectors(meta_t meta);
    return meta[7:4];
  endfunction

  function automatic logic [31:0] meta_crc(meta_t meta);
    return meta[47:16];
  endfunction

  function automatic meta_t raw_meta(logic [31:0] crc);
    return make_meta(MODE_RAW, 4'd8, 8'd0, crc);
  endfunction

  // Checksums and codes, kept as class methods so that Verilator does not
  // unroll their loops into every caller
  class metadata_math;
    // CRC-32 of IEEE 802.3, reflected, without the final XOR
    static function logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
      logic [31:0] next;
      next = crc ^ {24'h0, value};
      for (int i = 0; i < 8; i++)
        next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
      return next;
    endfunction

    static function logic [31:0] crc32_sector(logic [31:0] crc, logic [255:0] data);
      logic [31:0] next;
      next = crc;
      for (int i = 0; i < 32; i++)
        next = crc32_byte(next, data[8*i +: 8]);
      return next;
    endfunction

    // (64,57) SEC-DED row: Hamming positions 1 to 63, overall parity in bit 0
    static function row_t secded_encode(meta_t meta);
      logic [56:0] payload;
      row_t row;
      int data_bit;
      logic parity;
      payload = {9'h0, meta};
      row = '0;
      data_bit = 0;
      for (int p = 1; p < 64; p++) begin
        if ((p & (p - 1)) != 0) begin
          row[p] = payload[data_bit];
          data_bit++;
        end
      end
      for (int k = 0; k < 6; k++) begin
        parity = 1'b0;
        for (int p = 1; p < 64; p++)
          if (((p >> k) & 1) == 1 && p != (1 << k))
            parity ^= row[p];
        row[1 << k] = parity;
      end
      row[0] = ^row[63:1];
      return row;
    endfunction

    static function void secded_decode(row_t row, output meta_t meta, output bit corrected,
                                          output bit uncorrectable);
      logic [5:0] syndrome;
      logic overall;
      logic [56:0] payload;
      row_t fixed;
      int data_bit;
      syndrome = '0;
      for (int p = 1; p < 64; p++)
        if (row[p])
          syndrome ^= p[5:0];
      overall = ^row;
      fixed = row;
      corrected = 1'b0;
      uncorrectable = 1'b0;
      if (overall) begin
        fixed[syndrome] = ~fixed[syndrome];
        corrected = 1'b1;
      end else if (syndrome != 0) begin
        uncorrectable = 1'b1;
      end
      payload = '0;
      data_bit = 0;
      for (int p = 1; p < 64; p++) begin
        if ((p & (p - 1)) != 0) begin
          payload[data_bit] = fixed[p];
          data_bit++;
        end
      end
      meta = payload[47:0];
    endfunction

    // Integer hash for default L2 contents and bench data
    static function logic [31:0] mix32(logic [31:0] value);
      logic [31:0] h;
      h = value * 32'h9E3779B1;
      h = h ^ (h >> 15);
      h = h * 32'h85EBCA77;
      h = h ^ (h >> 13);
      h = h * 32'hC2B2AE3D;
      h = h ^ (h >> 16);
      return h;
    endfunction

    static function void check_row(meta_t meta, row_t expected, inout int faults);
      if (secded_encode(meta) != expected) begin
        $display("model self-test: encode(%012h) = %016h, expected %016h", meta, secded_encode(meta), expected);
        faults++;
      end
    endfunction

    // Known answers for the model's own functions, returning the faults found
    static function int self_test();
      int faults;
      logic [31:0] crc;
      logic [255:0] sector;
      string text;
      row_t row;
      row_t flipped;
      meta_t meta;
      meta_t decoded;
      bit corrected;
      bit uncorrectable;
      faults = 0;

      // CRC-32 check value and one zero sector
      text = "123456789";
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < text.len(); i++)
        crc = crc32_byte(crc, text[i]);
      if ((crc ^ 32'hFFFFFFFF) != 32'hCBF43926) begin
        $display("model self-test: crc32(\"123456789\") = %08h", crc ^ 32'hFFFFFFFF);
        faults++;
      end
      sector = '0;
      crc = crc32_sector(32'hFFFFFFFF, sector) ^ 32'hFFFFFFFF;
      if (crc != 32'h190A55AD) begin
        $display("model self-test: crc32 of a zero sector = %08h", crc);
        faults++;
      end

      // Byte order inside a sector: data[7:0] first
      sector = '0;
      for (int i = 0; i < 9; i++)
        sector[8*i +: 8] = text[i];
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 32; i++)
        crc = crc32_byte(crc, sector[8*i +: 8]);
      if (crc32_sector(32'hFFFFFFFF, sector) != crc) begin
        $display("model self-test: sector CRC differs from its bytes");
        faults++;
      end

      // SEC-DED known rows
      check_row(48'h0, 64'h0, faults);
      check_row(48'h1, 64'hF, faults);
      check_row(48'hFFFF_FFFF_FFFF, 64'h007F_FFFE_FFFE_FFE9, faults);
      check_row(48'h1234_5678_9ABC, 64'h0009_1A2A_9E26_56D7, faults);

      // Every single flip corrected, every double flip detected
      for (int n = 0; n < 8; n++) begin
        meta = {mix32(n), mix32(n + 100)};
        row = secded_encode(meta);
        secded_decode(row, decoded, corrected, uncorrectable);
        if (decoded != meta || corrected || uncorrectable)
          faults++;
        for (int p = 0; p < 64; p++) begin
          flipped = row;
          flipped[p] = ~flipped[p];
          secded_decode(flipped, decoded, corrected, uncorrectable);
          if (decoded != meta || !corrected || uncorrectable)
            faults++;
          flipped[(p + 1 + n) % 64] = ~flipped[(p + 1 + n) % 64];
          secded_decode(flipped, decoded, corrected, uncorrectable);
          if (corrected || !uncorrectable)
            faults++;
        end
      end
      if (faults != 0)
        $display("model self-test: %0d faults", faults);
      return faults;
    endfunction
  endclass

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    return metadata_math::crc32_byte(crc, value);
  endfunction

  function automatic logic [31:0] crc32_sector(logic [31:0] crc, logic [255:0] data);
    return metadata_math::crc32_sector(crc, data);
  endfunction

  function automatic row_t secded_encode(meta_t meta);
    return metadata_math::secded_encode(meta);
  endfunction

  function automatic void secded_decode(row_t row, output meta_t meta, output bit corrected,
                                        output bit uncorrectable);
    metadata_math::secded_decode(row, meta, corrected, uncorrectable);
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    return metadata_math::mix32(value);
  endfunction

  function automatic int self_test();
    return metadata_math::self_test();
  endfunction

  // Counter bounds. An event whose counting the specification leaves open
  // raises only the upper bound
  class counters;
    longint low[COUNTERS];
    longint high[COUNTERS];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      for (int i = 0; i < COUNTERS; i++) begin
        low[i] = 0;
        high[i] = 0;
      end
    endfunction

    function void add(int index, int certain, int possible);
      low[index] += certain;
      high[index] += certain + possible;
    endfunction

    function void clear(int index);
      low[index] = 0;
      high[index] = 0;
    endfunction

    function bit accepts(int index, logic [31:0] value);
      return value >= low[index] && value <= high[index];
    endfunction
  endclass

  // L2 contents: the two encoded rows of each line, with defaults from a hash
  class l2_store;
    logic [127:0] lines[line_t];
    logic [31:0] salt;

    function new();
      salt = 32'h5EED_0000;
    endfunction

    function meta_t default_meta(tile_t tile);
      logic [31:0] a;
      logic [31:0] b;
      logic [3:0] mode;
      a = mix32(tile ^ salt);
      b = mix32(a ^ 32'h3C6E_F372);
      mode = b[3:0];
      if (mode == MODE_RAW)
        mode = 4'h1;
      return make_meta(mode, 4'd1 + {1'b0, b[6:4]}, b[15:8], a);
    endfunction

    function logic [127:0] read(line_t line);
      if (lines.exists(line))
        return lines[line];
      return {secded_encode(default_meta({line, 1'b1})), secded_encode(default_meta({line, 1'b0}))};
    endfunction

    function void write(line_t line, logic [127:0] data);
      lines[line] = data;
    endfunction

    function meta_t tile_meta(tile_t tile);
      logic [127:0] data;
      meta_t meta;
      bit corrected;
      bit uncorrectable;
      data = read(tile[31:1]);
      secded_decode(tile[0] ? data[127:64] : data[63:0], meta, corrected, uncorrectable);
      return meta;
    endfunction
  endclass

  // Logical metadata of one tile, and the state of its cached row
  class tile_info;
    bit written;
    meta_t cur;
    meta_t alt[$];
    bit has_fill_row;
    row_t fill_row;
    bit bad;
    // Edge at which the last client UPDATE applied to the tile was
    // accepted, and the status edge and value of its last mark-raw
    longint update_accept;
    longint mark_edge;
    meta_t mark_value;
  endclass

  class miss_entry;
    int bank;
    int set;
    bit internal;
    bit writeback_only;
    bit invalidate;
    line_t line;
    bit read_needed;
    bit read_seen;
    bit read_done;
    longint read_due;
    longint read_time;
    bit wb_needed;
    bit wb_seen;
    bit wb_done;
    longint wb_due;
    longint wb_time;
    line_t wb_line;
    row_t wb_even[$];
    row_t wb_odd[$];
    int waiters;
    int answered;
    longint last_answer;
    bit written_even;
    bit written_odd;
    bit bad_even;
    bit bad_odd;
    bit single_even;
    bit single_odd;
    bit looked_even;
    bit looked_odd;
    bit verified_even;
    bit verified_odd;
    bit counted_even;
    bit counted_odd;
    bit fill_applied;
    bit freed;
    int l2_id;
    longint created;
    int serial;

    function new();
      internal = 0;
      writeback_only = 0;
      invalidate = 0;
      read_needed = 0;
      read_seen = 0;
      read_done = 0;
      read_due = 0;
      read_time = 0;
      wb_needed = 0;
      wb_seen = 0;
      wb_done = 0;
      wb_due = 0;
      wb_time = 0;
      waiters = 0;
      answered = 0;
      last_answer = 0;
      written_even = 0;
      written_odd = 0;
      bad_even = 0;
      bad_odd = 0;
      single_even = 0;
      single_odd = 0;
      looked_even = 0;
      looked_odd = 0;
      verified_even = 0;
      verified_odd = 0;
      counted_even = 0;
      counted_odd = 0;
      fill_applied = 0;
      freed = 0;
      l2_id = -1;
      created = 0;
      serial = 0;
    endfunction

    function bit all_seen();
      return (!read_needed || read_seen) && (!wb_needed || wb_seen);
    endfunction

    function bit all_done();
      return (!read_needed || read_done) && (!wb_needed || wb_done);
    endfunction

    function string describe();
      return $sformatf("entry %0d (bank %0d set %0d line %08h%s%s)", serial, bank, set, line,
                       writeback_only ? " write-back only" : "",
                       wb_needed ? $sformatf(" victim %08h", wb_line) : "");
    endfunction
  endclass

  class set_state;
    bit valid;
    line_t line;
    bit dirty;
    bit tag_bad;
    miss_entry entry;

    function new();
      valid = 0;
      line = '0;
      dirty = 0;
      tag_bad = 0;
      entry = null;
    endfunction
  endclass

  localparam int A_HIT_LOOKUP  = 0;
  localparam int A_HIT_UPDATE  = 1;
  localparam int A_FLUSH_CLEAN = 2;
  localparam int A_INVAL_CLEAN = 3;
  localparam int A_WRITEBACK   = 4;
  localparam int A_NOT_CACHED  = 5;
  localparam int A_MISS_NEW    = 6;
  localparam int A_MISS_JOIN   = 7;
  localparam int A_BUSY        = 8;
  localparam int A_ERROR_TAG   = 9;
  localparam int A_ERROR_ROW   = 10;

  class alternative;
    logic [2:0] status;
    int action;
    bit fill_first;
    bit free_first;

    function new(logic [2:0] status_value, int action_value, bit fill, bit free);
      status = status_value;
      action = action_value;
      fill_first = fill;
      free_first = free;
    endfunction
  endclass

  // Tag change that a granted request may have queued in its bank
  class tag_change;
    int set;
    int state;
  endclass

  // Bounds on the slots of one bank's tag write queue at an edge. A set is
  // named in member while it may hold a slot, and any_set stands for the slot
  // of internal work, whose set the model does not know.
  class tag_queue_view;
    int low;
    int high;
    int member[int];
    bit any_set;
    longint work_edge;
    int work_high;

    function new();
      low = 0;
      high = 0;
      any_set = 0;
      work_edge = -1;
      work_high = 0;
    endfunction

    function tag_queue_view copy();
      tag_queue_view q;
      q = new();
      q.low = low;
      q.high = high;
      q.member = member;
      q.any_set = any_set;
      q.work_edge = work_edge;
      q.work_high = work_high;
      return q;
    endfunction

    function int holds(int set);
      if (member.exists(set))
        return member[set];
      return any_set ? SLOT_MAYBE : SLOT_NONE;
    endfunction
  endclass

  class client_request;
    int client;
    logic [3:0] id;
    logic [1:0] op;
    logic [39:0] addr;
    meta_t data;
    line_t line;
    bit odd;
    tile_t tile;
    int bank;
    int set;
    longint accept_cycle;
    longint grant_cycle;
    longint answer_cycle;
    alternative alts[$];
    bit resolved;
    alternative chosen;
    bit late;
    bit answered;
    miss_entry entry;
    meta_t expect_values[$];
    bit check_data;
    // The test compares the data itself, against expect_values
    bit test_checks;
    int join_index;
    int serial;
    meta_t observed_data;
    logic [2:0] observed_status;
    tag_change tag_slot;

    function new(int client_value, logic [1:0] op_value, logic [39:0] addr_value, meta_t data_value);
      client = client_value;
      op = op_value;
      addr = addr_value;
      data = data_value;
      id = '0;
      line = addr_value[39:9];
      odd = addr_value[8];
      tile = addr_value[39:8];
      bank = bank_of(line);
      set = set_of(line);
      accept_cycle = -1;
      grant_cycle = -1;
      answer_cycle = -1;
      resolved = 0;
      chosen = null;
      late = 0;
      answered = 0;
      entry = null;
      check_data = 0;
      test_checks = 0;
      join_index = 0;
      serial = 0;
      tag_slot = null;
    endfunction

    function string describe();
      string names[4] = '{"LOOKUP", "UPDATE", "FLUSH", "INVALIDATE"};
      return $sformatf("client %0d id %0d %s tile %08h (bank %0d set %0d)", client, id, names[op],
                       tile, bank, set);
    endfunction
  endclass

  // Retry table and the status of each verify
  class retry_model;
    tile_t table_tiles[$];

    function void reset();
      table_tiles.delete();
    endfunction

    function bit holds(tile_t tile);
      foreach (table_tiles[i])
        if (table_tiles[i] == tile)
          return 1;
      return 0;
    endfunction

    function void remove(tile_t tile);
      for (int i = table_tiles.size() - 1; i >= 0; i--)
        if (table_tiles[i] == tile)
          table_tiles.delete(i);
    endfunction

    function logic [1:0] code_for(tile_t tile, bit raw, bit pass, bit stored_raw);
      if (!raw) begin
        if (pass)
          return CODE_OK;
        if (holds(tile))
          return CODE_FALLBACK;
        if (table_tiles.size() >= RETRY_ENTRIES)
          return CODE_FALLBACK;
        return CODE_RETRY;
      end
      if (!stored_raw)
        return CODE_OK;
      if (pass)
        return CODE_OK;
      if (holds(tile))
        return CODE_ERROR;
      if (table_tiles.size() >= RETRY_ENTRIES)
        return CODE_ERROR;
      return CODE_RETRY;
    endfunction

    // Applies one result and returns 1 when the tile must be marked raw
    function bit apply(tile_t tile, bit raw, bit pass, bit stored_raw, counters count);
      bit in_table;
      in_table = holds(tile);
      if (!raw || stored_raw) begin
        if (pass) begin
          remove(tile);
          return 0;
        end
        count.add(CNT_CRC_FAIL, 1, 0);
        if (in_table) begin
          remove(tile);
          count.add(raw ? CNT_RAW_ERROR : CNT_FALLBACK, 1, 0);
        end else if (table_tiles.size() >= RETRY_ENTRIES) begin
          if (raw) begin
            count.add(CNT_RAW_ERROR, 1, 0);
            count.add(CNT_TABLE_FULL, 0, 1);
          end else begin
            count.add(CNT_FALLBACK, 1, 0);
            count.add(CNT_TABLE_FULL, 1, 0);
          end
        end else begin
          table_tiles.push_back(tile);
          count.add(CNT_RETRY, 1, 0);
        end
        return 0;
      end
      if (!pass)
        count.add(CNT_CRC_FAIL, 0, 1);
      return 1;
    endfunction
  endclass

  // One verify as posted by a read stream
  class verify_record;
    int stream;
    tile_t tile;
    logic [31:0] crc;
    logic [3:0] count;
    bit raw;
    longint posted;
    meta_t values[$];
    bit bad;
  endclass

  class metadata_model;
    l2_store l2;
    tile_info tiles[tile_t];
    set_state sets[BANKS][SETS];
    miss_entry entries[BANKS][$];
    client_request unresolved[$];
    client_request deferred[$];

    // Tag write queue of each bank: the grant edges, the change each granted
    // request may queue, and a starting view from which they are replayed
    bit granted_at[BANKS][longint];
    tag_change change_at[BANKS][longint];
    tag_queue_view tag_base[BANKS];
    longint tag_base_edge[BANKS];
    bit work_seen[BANKS];

    // Records, verifies and mark-raws that may still be waiting in their
    // bank, with the cycle each was posted. A mark-raw has no done, so its
    // entry lapses after MARK_OPEN cycles.
    tile_t open_work_tile[$];
    longint open_work_posted[$];
    bit open_work_mark[$];
    retry_model retry;
    counters count;
    longint now;
    int l2_min_delay;
    int serial;
    int errors;
    string first_error;
    string last_error;
    bit trace;

    // L2 reads seen of each line whose fill row is upset
    int refetch_reads[line_t];

    // Fault flags: possible since the last clear, and the cycle by which it
    // must be set
    bit unc_possible;
    longint unc_due;

    function new();
      l2 = new();
      retry = new();
      count = new();
      for (int b = 0; b < BANKS; b++)
        for (int s = 0; s < SETS; s++)
          sets[b][s] = new();
      for (int b = 0; b < BANKS; b++)
        tag_reset(b);
      now = 0;
      l2_min_delay = 1;
      serial = 0;
      errors = 0;
      trace = 0;
      unc_possible = 0;
      unc_due = -1;
    endfunction

    function void error(string text);
      if (errors == 0)
        first_error = text;
      errors++;
      last_error = text;
      $display("BENCH ERROR at cycle %0d: %s", now, text);
    endfunction

    // A core reset loses the cache, the queues and the counters
    function void core_reset();
      open_work_tile.delete();
      open_work_posted.delete();
      open_work_mark.delete();
      tiles.delete();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++)
          sets[b][s] = new();
        entries[b].delete();
        tag_reset(b);
      end
      unresolved.delete();
      deferred.delete();
      retry.reset();
      count.clear_all();
      refetch_reads.delete();
      unc_possible = 0;
      unc_due = -1;
    endfunction

    // Tiles
    function tile_info info(tile_t tile);
      if (!tiles.exists(tile)) begin
        tile_info t;
        t = new();
        t.written = 0;
        t.has_fill_row = 0;
        t.bad = 0;
        t.update_accept = -1;
        t.mark_edge = -1;
        tiles[tile] = t;
      end
      return tiles[tile];
    endfunction

    function meta_t value(tile_t tile);
      if (tiles.exists(tile) && tiles[tile].written)
        return tiles[tile].cur;
      return l2.tile_meta(tile);
    endfunction

    function void allowed(tile_t tile, ref meta_t values[$]);
      values.delete();
      values.push_back(value(tile));
      if (tiles.exists(tile))
        for (int i = 0; i < tiles[tile].alt.size(); i++)
          values.push_back(tiles[tile].alt[i]);
    endfunction

    function bit is_allowed(tile_t tile, meta_t observed);
      meta_t values[$];
      allowed(tile, values);
      foreach (values[i])
        if (values[i] == observed)
          return 1;
      return 0;
    endfunction

    function bit in_flux(tile_t tile);
      return tiles.exists(tile) && tiles[tile].alt.size() != 0;
    endfunction

    // keep_old leaves the previous value visible until the write settles
    function void write_tile(tile_t tile, meta_t meta, bit keep_old);
      tile_info t;
      meta_t old;
      bit known;
      old = value(tile);
      t = info(tile);
      if (keep_old) begin
        known = 0;
        foreach (t.alt[i])
          if (t.alt[i] == old)
            known = 1;
        if (!known && old != meta)
          t.alt.push_back(old);
      end else begin
        t.alt.delete();
      end
      t.written = 1;
      t.cur = meta;
      t.has_fill_row = 0;
      t.bad = 0;
    endfunction

    // A client UPDATE accepted after a mark-raw status of its tile stands.
    // One accepted at or before that edge but applied after the status may
    // still be replaced, so RAW stays allowed beside its data.
    function void client_write(client_request r);
      tile_info t;
      t = info(r.tile);
      write_tile(r.tile, r.data, 0);
      if (t.mark_edge >= 0 && r.accept_cycle <= t.mark_edge)
        write_tile(r.tile, t.mark_value, 1);
      t.update_accept = r.accept_cycle;
    endfunction

    // A mark-raw whose status came at edge now. It replaces nothing when a
    // client UPDATE accepted after that edge was applied already, which
    // happens when the UPDATE is granted in the first edge after the status.
    function void mark_raw(tile_t tile, meta_t meta);
      tile_info t;
      t = info(tile);
      t.mark_edge = now;
      t.mark_value = meta;
      if (t.update_accept <= now)
        write_tile(tile, meta, 1);
    endfunction

    function void settle(tile_t tile);
      if (tiles.exists(tile))
        tiles[tile].alt.delete();
    endfunction

    function void observed(tile_t tile, meta_t meta);
      if (tiles.exists(tile) && tiles[tile].written && tiles[tile].cur == meta)
        tiles[tile].alt.delete();
    endfunction

    // The cached copy of a line is gone without a write-back
    function void drop_line(line_t line);
      for (int odd = 0; odd < 2; odd++) begin
        tile_t tile;
        tile = {line, odd[0]};
        if (tiles.exists(tile))
          tiles.delete(tile);
      end
    endfunction

    function void forget_rows(line_t line);
      for (int odd = 0; odd < 2; odd++) begin
        tile_t tile;
        tile = {line, odd[0]};
        if (tiles.exists(tile)) begin
          tiles[tile].has_fill_row = 0;
          tiles[tile].bad = 0;
        end
      end
    endfunction

    function void rows_allowed(tile_t tile, ref row_t rows[$]);
      meta_t values[$];
      rows.delete();
      allowed(tile, values);
      foreach (values[i])
        rows.push_back(secded_encode(values[i]));
      if (tiles.exists(tile) && tiles[tile].has_fill_row)
        rows.push_back(tiles[tile].fill_row);
    endfunction

    function void snapshot_writeback(miss_entry e, line_t victim);
      e.wb_needed = 1;
      e.wb_line = victim;
      rows_allowed({victim, 1'b0}, e.wb_even);
      rows_allowed({victim, 1'b1}, e.wb_odd);
    endfunction

    function miss_entry new_entry(int bank, int set, line_t line, bit internal);
      miss_entry e;
      e = new();
      serial++;
      e.serial = serial;
      e.bank = bank;
      e.set = set;
      e.line = line;
      e.internal = internal;
      e.created = now;
      entries[bank].push_back(e);
      return e;
    endfunction

    // Earliest cycle at which every response of an entry can have arrived
    function longint last_delivery(miss_entry e);
      longint t;
      longint r;
      t = 0;
      if (e.read_needed) begin
        if (e.read_done)
          r = e.read_time;
        else if (e.read_seen)
          r = (e.read_due > now + 1) ? e.read_due : now + 1;
        else
          r = now + 1 + l2_min_delay;
        if (r > t)
          t = r;
      end
      if (e.wb_needed) begin
        if (e.wb_done)
          r = e.wb_time;
        else if (e.wb_seen)
          r = (e.wb_due > now + 1) ? e.wb_due : now + 1;
        else
          r = now + 1 + l2_min_delay;
        if (r > t)
          t = r;
      end
      return t;
    endfunction

    // The unit may write a fill well after it arrived, while client traffic
    // keeps the bank busy, so a client entry counts as finished only once
    // all its waiters have been answered
    function longint settled_after(miss_entry e, longint t);
      if (!e.internal && !e.writeback_only) begin
        if (e.answered < e.waiters)
          return -1;
        if (e.last_answer > t)
          return e.last_answer;
      end
      return t;
    endfunction

    function int free_state(miss_entry e, longint g);
      longint t;
      longint settled;
      if (e == null || e.freed)
        return DONE;
      t = last_delivery(e);
      if (t > g + MARGIN)
        return NOT_YET;
      settled = settled_after(e, t);
      if (e.all_done() && settled >= 0 && g > settled + WINDOW)
        return DONE;
      return MAYBE;
    endfunction

    function int fill_state(miss_entry e, longint g);
      longint t;
      longint settled;
      if (e == null || e.freed || e.fill_applied || !e.read_needed)
        return DONE;
      if (e.read_done)
        t = e.read_time;
      else if (e.read_seen)
        t = (e.read_due > now + 1) ? e.read_due : now + 1;
      else
        t = now + 1 + l2_min_delay;
      if (t > g + MARGIN)
        return NOT_YET;
      settled = settled_after(e, t);
      if (e.read_done && settled >= 0 && g > settled + WINDOW)
        return DONE;
      return MAYBE;
    endfunction

    // Miss queue of a bank for a request granted at g
    function int queue_state(int bank, longint g, miss_entry leaving);
      int certain;
      int possible;
      int state;
      certain = 0;
      possible = 0;
      for (int i = 0; i < entries[bank].size(); i++) begin
        miss_entry e;
        e = entries[bank][i];
        if (e == leaving)
          continue;
        state = free_state(e, g);
        if (state == DONE)
          continue;
        possible++;
        if (state == NOT_YET && (!e.internal || e.read_seen || e.wb_seen))
          certain++;
      end
      foreach (unresolved[i]) begin
        alternative a;
        if (unresolved[i].bank != bank)
          continue;
        foreach (unresolved[i].alts[j])
          if (unresolved[i].alts[j].action == A_MISS_NEW || unresolved[i].alts[j].action == A_WRITEBACK)
            possible++;
      end
      if (possible < MISS_ENTRIES)
        return NOT_YET;
      if (certain >= MISS_ENTRIES)
        return DONE;
      return MAYBE;
    endfunction

    // Drops entries that are certainly finished
    function void retire();
      for (int b = 0; b < BANKS; b++) begin
        for (int i = entries[b].size() - 1; i >= 0; i--) begin
          miss_entry e;
          e = entries[b][i];
          if (!e.freed && free_state(e, now) == DONE) begin
            e.freed = 1;
            e.fill_applied = 1;
          end
          if (e.freed)
            entries[b].delete(i);
        end
      end
    endfunction

    function bit entries_idle();
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < entries[b].size(); i++)
          if (!entries[b][i].freed)
            return 0;
      return 1;
    endfunction

    function bit set_has_unresolved(int bank, int set);
      foreach (unresolved[i])
        if (unresolved[i].bank == bank && unresolved[i].set == set)
          return 1;
      foreach (deferred[i])
        if (deferred[i].bank == bank && deferred[i].set == set)
          return 1;
      return 0;
    endfunction

    // Tag write queue
    function void tag_reset(int bank);
      granted_at[bank].delete();
      change_at[bank].delete();
      tag_base[bank] = new();
      tag_base_edge[bank] = now;
      work_seen[bank] = 0;
    endfunction

    // One bank cycle c of the tag write queue, for the view of a request
    // granted at own. A cycle without a client request drains a slot. Internal
    // work issues only into an empty queue, so its slot lands two edges later
    // on a queue that holds at most the client slots written in between.
    // Grants after now are not known yet. They may take the cycle, and their
    // own changes are left out, so a look ahead of the clients assumes that
    // no other request queues a change before theirs.
    function void tag_step(int bank, tag_queue_view q, longint c, longint own);
      bit unknown;
      bit free;
      int state;
      int set;
      int held;
      unknown = c > now && c != own;
      free = c != own && !unknown && !granted_at[bank].exists(c);

      if (free || unknown) begin
        if (work_seen[bank] && q.low == 0 && q.work_edge < 0) begin
          q.work_edge = c + 2;
          q.work_high = 0;
        end
        if (q.high > 0) begin
          if (q.low > 0)
            q.low--;
          if (free)
            q.high--;
          foreach (q.member[i])
            q.member[i] = SLOT_MAYBE;
        end
      end

      // Slot written at edge c + 1 by the request granted at c - 1
      state = SLOT_NONE;
      set = -1;
      if (change_at[bank].exists(c - 1)) begin
        state = change_at[bank][c - 1].state;
        set = change_at[bank][c - 1].set;
      end
      if (state != SLOT_NONE) begin
        held = q.holds(set);
        if (held == SLOT_NONE && state == SLOT_CERTAIN) begin
          q.low++;
          q.high++;
          q.member[set] = SLOT_CERTAIN;
        end else if (held != SLOT_CERTAIN) begin
          q.high++;
          if (held == SLOT_NONE)
            q.member[set] = SLOT_MAYBE;
        end
        if (q.work_edge >= 0)
          q.work_high++;
      end

      if (q.work_edge == c + 1) begin
        if (q.work_high + 1 > q.high)
          q.high = q.work_high + 1;
        q.any_set = 1;
        q.work_edge = -1;
      end
      if (q.high > TAG_QUEUE_SLOTS)
        q.high = TAG_QUEUE_SLOTS;
      if (q.low > q.high)
        q.low = q.high;
      if (q.high == 0) begin
        q.member.delete();
        q.any_set = 0;
      end
    endfunction

    // The queue as the request granted at g finds it in its second bank
    // cycle. The starting view follows now at a distance, so that a view
    // replays only a short span.
    function tag_queue_view tag_view(int bank, longint g);
      tag_queue_view q;
      longint start;
      start = now - 64;
      if (start > tag_base_edge[bank] + 128) begin
        for (longint c = tag_base_edge[bank]; c < start; c++)
          tag_step(bank, tag_base[bank], c, -1);
        for (longint c = tag_base_edge[bank] - 1; c < start - 1; c++) begin
          if (granted_at[bank].exists(c))
            granted_at[bank].delete(c);
          if (change_at[bank].exists(c))
            change_at[bank].delete(c);
        end
        tag_base_edge[bank] = start;
      end
      q = tag_base[bank].copy();
      for (longint c = tag_base_edge[bank]; c <= g; c++)
        tag_step(bank, q, c, g);
      return q;
    endfunction

    function bit record_pending(line_t line);
      return in_flux({line, 1'b0}) || in_flux({line, 1'b1});
    endfunction

    // Whether the request may find a slot for its tag change, and whether it
    // may find the queue full
    function void tag_room(client_request r, longint g, output bit room, output bit full);
      tag_queue_view q;
      int held;
      q = tag_view(r.bank, g);
      held = q.holds(r.set);
      room = held != SLOT_NONE || q.low < TAG_QUEUE_SLOTS;
      full = held != SLOT_CERTAIN && q.high >= TAG_QUEUE_SLOTS;
    endfunction

    // Outcomes of a client request granted at g
    function void add_alt(client_request r, logic [2:0] status, int action, bit fill, bit free);
      alternative a;
      foreach (r.alts[i])
        if (r.alts[i].status == status)
          return;
      a = new(status, action, fill, free);
      r.alts.push_back(a);
    endfunction

    function void add_idle(client_request r, set_state s, longint g, bit free, miss_entry leaving);
      bit resident;
      int queue;
      bit room;
      bit full;
      resident = s.valid && s.line == r.line;
      if (resident) begin
        case (r.op)
          OP_LOOKUP: begin
            if (tiles.exists(r.tile) && tiles[r.tile].bad)
              add_alt(r, ST_ERROR, A_ERROR_ROW, 0, free);
            else
              add_alt(r, ST_HIT, A_HIT_LOOKUP, 0, free);
          end
          OP_UPDATE: begin
            // A record in flight may not have made the line dirty yet
            if (!s.dirty || record_pending(r.line)) begin
              tag_room(r, g, room, full);
              if (room)
                add_alt(r, ST_HIT, A_HIT_UPDATE, 0, free);
              if (full)
                add_alt(r, ST_BUSY, A_BUSY, 0, 0);
            end else begin
              add_alt(r, ST_HIT, A_HIT_UPDATE, 0, free);
            end
          end
          default: begin
            if (!s.dirty && r.op == OP_FLUSH) begin
              add_alt(r, ST_HIT, A_FLUSH_CLEAN, 0, free);
            end else if (!s.dirty) begin
              tag_room(r, g, room, full);
              if (room)
                add_alt(r, ST_HIT, A_INVAL_CLEAN, 0, free);
              if (full)
                add_alt(r, ST_BUSY, A_BUSY, 0, 0);
            end else begin
              queue = queue_state(r.bank, g, leaving);
              tag_room(r, g, room, full);
              if (queue != DONE && room)
                add_alt(r, ST_HIT, A_WRITEBACK, 0, free);
              if (queue != NOT_YET || full)
                add_alt(r, ST_BUSY, A_BUSY, 0, 0);
            end
          end
        endcase
        return;
      end
      if (r.op == OP_FLUSH || r.op == OP_INVALIDATE) begin
        add_alt(r, ST_MISS, A_NOT_CACHED, 0, free);
        return;
      end
      queue = queue_state(r.bank, g, leaving);
      if (queue != DONE)
        add_alt(r, ST_MISS, A_MISS_NEW, 0, free);
      if (queue != NOT_YET)
        add_alt(r, ST_BUSY, A_BUSY, 0, 0);
    endfunction

    function void work_opened(tile_t tile, longint cycle, bit mark);
      open_work_tile.push_back(tile);
      open_work_posted.push_back(cycle);
      open_work_mark.push_back(mark);
    endfunction

    function void work_closed(tile_t tile);
      foreach (open_work_tile[i])
        if (open_work_tile[i] == tile && !open_work_mark[i]) begin
          open_work_tile.delete(i);
          open_work_posted.delete(i);
          open_work_mark.delete(i);
          return;
        end
    endfunction

    function bit reserve_possible(int bank, longint g);
      for (int i = open_work_tile.size() - 1; i >= 0; i--)
        if (open_work_mark[i] && open_work_posted[i] + MARK_OPEN < now) begin
          open_work_tile.delete(i);
          open_work_posted.delete(i);
          open_work_mark.delete(i);
        end
      foreach (open_work_tile[i])
        if (bank_of(open_work_tile[i][31:1]) == bank && open_work_posted[i] + RESERVE_AFTER < g)
          return 1;
      return 0;
    endfunction

    // Requests on a free set that take nothing a reservation keeps: lookups
    // and flushes of a resident clean line, flushes and invalidates of an
    // absent line
    function bit takes_nothing(client_request r, set_state s);
      bit resident;
      resident = s.valid && s.line == r.line;
      if (resident)
        return r.op == OP_LOOKUP || (r.op == OP_FLUSH && !s.dirty);
      return r.op == OP_FLUSH || r.op == OP_INVALIDATE;
    endfunction

    function void predict(client_request r, longint g);
      set_state s;
      miss_entry e;
      int free;
      int fill;
      s = sets[r.bank][r.set];
      r.alts.delete();
      r.grant_cycle = g;
      if (s.tag_bad) begin
        add_alt(r, ST_ERROR, A_ERROR_TAG, 0, 0);
        return;
      end
      e = s.entry;
      free = free_state(e, g);
      if (free != DONE) begin
        if (e.writeback_only) begin
          add_alt(r, ST_BUSY, A_BUSY, 0, 0);
        end else if (r.line == e.line && (r.op == OP_LOOKUP || r.op == OP_UPDATE)) begin
          fill = fill_state(e, g);
          if (fill != DONE) begin
            if (e.waiters < JOIN_LIMIT)
              add_alt(r, ST_MISS, A_MISS_JOIN, 0, 0);
            else
              add_alt(r, ST_BUSY, A_BUSY, 0, 0);
          end
          if (fill != NOT_YET) begin
            add_alt(r, ST_HIT, r.op == OP_LOOKUP ? A_HIT_LOOKUP : A_HIT_UPDATE, 1, 0);
            add_alt(r, ST_BUSY, A_BUSY, 0, 0);
          end
        end else begin
          add_alt(r, ST_BUSY, A_BUSY, 0, 0);
        end
      end
      if (free != NOT_YET)
        add_idle(r, s, g, free == MAYBE, e);
      if (free != NOT_YET && reserve_possible(r.bank, g) && !takes_nothing(r, s))
        add_alt(r, ST_BUSY, A_BUSY, 0, 0);
    endfunction

    // Applies the chosen outcome of a granted request
    function void apply(client_request r, alternative a);
      set_state s;
      miss_entry e;
      s = sets[r.bank][r.set];
      r.chosen = a;
      r.resolved = 1;
      if (r.tag_slot != null) begin
        case (a.action)
          A_HIT_UPDATE:
            r.tag_slot.state = !s.dirty ? SLOT_CERTAIN : record_pending(r.line) ? SLOT_MAYBE : SLOT_NONE;
          A_INVAL_CLEAN, A_WRITEBACK:
            r.tag_slot.state = SLOT_CERTAIN;
          A_ERROR_TAG:
            r.tag_slot.state = SLOT_MAYBE;
          default:
            r.tag_slot.state = SLOT_NONE;
        endcase
      end
      r.expect_values.delete();
      r.check_data = 0;
      if (a.fill_first && s.entry != null)
        s.entry.fill_applied = 1;
      if (a.free_first && s.entry != null) begin
        s.entry.fill_applied = 1;
        s.entry.freed = 1;
      end
      case (a.action)
        A_HIT_LOOKUP: begin
          allowed(r.tile, r.expect_values);
          r.check_data = 1;
        end
        A_HIT_UPDATE: begin
          client_write(r);
          s.dirty = 1;
          r.expect_values.push_back(r.data);
          r.check_data = 1;
        end
        A_FLUSH_CLEAN: begin
        end
        A_INVAL_CLEAN: begin
          s.valid = 0;
          s.dirty = 0;
          forget_rows(r.line);
        end
        A_WRITEBACK: begin
          e = new_entry(r.bank, r.set, r.line, 0);
          e.writeback_only = 1;
          e.invalidate = (r.op == OP_INVALIDATE);
          snapshot_writeback(e, r.line);
          s.entry = e;
          s.dirty = 0;
          if (r.op == OP_INVALIDATE) begin
            s.valid = 0;
            forget_rows(r.line);
          end
        end
        A_NOT_CACHED: begin
        end
        A_MISS_NEW: begin
          e = new_entry(r.bank, r.set, r.line, 0);
          e.read_needed = 1;
          if (s.valid && s.dirty)
            snapshot_writeback(e, s.line);
          if (s.valid)
            forget_rows(s.line);
          forget_rows(r.line);
          s.entry = e;
          s.valid = 1;
          s.line = r.line;
          s.dirty = 0;
          e.waiters = 1;
          r.join_index = 0;
          r.late = 1;
          r.entry = e;
          if (r.op == OP_UPDATE) begin
            client_write(r);
            s.dirty = 1;
            if (r.odd)
              e.written_odd = 1;
            else
              e.written_even = 1;
            r.expect_values.push_back(r.data);
          end else begin
            allowed(r.tile, r.expect_values);
            mark_looked(e, r.odd);
          end
          r.check_data = 1;
        end
        A_MISS_JOIN: begin
          e = s.entry;
          r.join_index = e.waiters;
          e.waiters++;
          r.late = 1;
          r.entry = e;
          if (r.op == OP_UPDATE) begin
            client_write(r);
            s.dirty = 1;
            if (r.odd)
              e.written_odd = 1;
            else
              e.written_even = 1;
            r.expect_values.push_back(r.data);
          end else begin
            allowed(r.tile, r.expect_values);
            mark_looked(e, r.odd);
          end
          r.check_data = 1;
        end
        A_BUSY: begin
          r.expect_values.push_back('0);
          r.check_data = 1;
        end
        A_ERROR_TAG: begin
          s.tag_bad = 0;
          if (s.valid)
            drop_line(s.line);
          s.valid = 0;
          s.dirty = 0;
          count.add(CNT_TAG_PARITY, 1, 0);
          count.add(CNT_UNCORRECTABLE, 0, 1);
          flag_uncorrectable(r.grant_cycle + 8);
          r.expect_values.push_back('0);
          r.check_data = 1;
        end
        A_ERROR_ROW: begin
          count.add(CNT_UNCORRECTABLE, 1, 0);
          flag_uncorrectable(r.grant_cycle + 8);
          r.expect_values.push_back('0);
          r.check_data = 1;
        end
        default: begin
        end
      endcase
    endfunction

    function void mark_looked(miss_entry e, bit odd);
      if (odd)
        e.looked_odd = 1;
      else
        e.looked_even = 1;
    endfunction

    function void mark_verified(miss_entry e, bit odd);
      if (odd)
        e.verified_odd = 1;
      else
        e.verified_even = 1;
    endfunction

    // A client answered from a fill row with an error: the first answer
    // counts the row, later ones of the same entry may count it again
    function void count_answer(miss_entry e, bit odd);
      bit corrected;
      bit bad;
      bit first;
      corrected = odd ? e.single_odd : e.single_even;
      bad = odd ? e.bad_odd : e.bad_even;
      first = !(odd ? e.counted_odd : e.counted_even);
      if (odd)
        e.counted_odd = 1;
      else
        e.counted_even = 1;
      if (corrected)
        count.add(CNT_CORRECTED, first, !first);
      if (bad) begin
        count.add(CNT_UNCORRECTABLE, first, !first);
        flag_uncorrectable(now + 8);
      end
    endfunction

    function void flag_uncorrectable(longint due);
      unc_possible = 1;
      if (unc_due < 0 || due < unc_due)
        unc_due = due;
    endfunction

    function alternative find_alt(client_request r, logic [2:0] status);
      foreach (r.alts[i])
        if (r.alts[i].status == status)
          return r.alts[i];
      return null;
    endfunction

    function void resolve(client_request r, alternative a);
      apply(r, a);
      foreach (unresolved[i])
        if (unresolved[i] == r) begin
          unresolved.delete(i);
          break;
        end

      // Requests granted behind it on the same set can now be predicted
      for (int i = 0; i < deferred.size(); i++) begin
        client_request d;
        d = deferred[i];
        if (d.bank != r.bank || d.set != r.set)
          continue;
        if (open_on_set(d.bank, d.set))
          break;
        deferred.delete(i);
        i--;
        predict(d, d.grant_cycle);
        if (d.alts.size() == 1)
          apply(d, d.alts[0]);
        else
          unresolved.push_back(d);
      end
    endfunction

    function bit open_on_set(int bank, int set);
      foreach (unresolved[i])
        if (unresolved[i].bank == bank && unresolved[i].set == set)
          return 1;
      return 0;
    endfunction

    // Called at the grant edge, applying a single outcome at once
    function void grant(client_request r, longint g);
      r.grant_cycle = g;
      r.tag_slot = new();
      r.tag_slot.set = r.set;
      r.tag_slot.state = SLOT_MAYBE;
      granted_at[r.bank][g] = 1;
      change_at[r.bank][g] = r.tag_slot;
      if (set_has_unresolved(r.bank, r.set)) begin
        deferred.push_back(r);
        return;
      end
      predict(r, g);
      if (trace) begin
        string list;
        list = "";
        foreach (r.alts[i])
          list = {list, $sformatf(" %0d/%0d", r.alts[i].status, r.alts[i].action)};
        $display("%0d: grant %s at %0d, outcomes%s", now, r.describe(), g, list);
      end
      if (r.alts.size() == 1)
        apply(r, r.alts[0]);
      else
        unresolved.push_back(r);
    endfunction

    // Stream work, in the order each source posts it
    function void internal_access(tile_t tile, bit is_update);
      set_state s;
      miss_entry e;
      line_t line;
      int bank;
      int set;
      line = tile[31:1];
      bank = bank_of(line);
      set = set_of(line);
      s = sets[bank][set];
      work_seen[bank] = 1;

      // A record that meets a tag parity error drops the line unwritten and
      // is then taken as a miss
      if (s.tag_bad) begin
        s.tag_bad = 0;
        if (s.valid)
          drop_line(s.line);
        s.valid = 0;
        s.dirty = 0;
        count.add(CNT_TAG_PARITY, 1, 0);
        count.add(CNT_UNCORRECTABLE, 0, 1);
        unc_possible = 1;
      end
      if (s.valid && s.line == line) begin
        if (is_update)
          s.dirty = 1;
        else if (s.entry != null && !s.entry.freed && !s.entry.writeback_only && s.entry.line == line)
          mark_verified(s.entry, tile[0]);
        return;
      end
      e = new_entry(bank, set, line, 1);
      e.read_needed = 1;
      if (s.valid && s.dirty)
        snapshot_writeback(e, s.line);
      if (s.valid)
        forget_rows(s.line);
      forget_rows(line);
      s.entry = e;
      s.valid = 1;
      s.line = line;
      s.dirty = is_update;
      if (is_update) begin
        if (tile[0])
          e.written_odd = 1;
        else
          e.written_even = 1;
      end else begin
        mark_verified(e, tile[0]);
      end
    endfunction

    // A record whose fill row was upset reads its line a second time
    function void expect_refetch(line_t line);
      miss_entry e;
      e = new_entry(bank_of(line), set_of(line), line, 1);
      e.read_needed = 1;
      refetch_reads[line] = 0;
      work_seen[bank_of(line)] = 1;
      count.add(CNT_TAG_PARITY, 1, 0);
      count.add(CNT_UNCORRECTABLE, 0, 1);
      unc_possible = 1;
    endfunction

    // The second read of an upset line comes from the record's entry,
    // reopened for it, which then takes one more LOOKUP or UPDATE of the
    // line as a join
    function void note_refetch(miss_entry e, line_t line);
      set_state s;
      if (!refetch_reads.exists(line))
        return;
      refetch_reads[line]++;
      if (refetch_reads[line] < 2)
        return;
      refetch_reads.delete(line);
      s = sets[bank_of(line)][set_of(line)];
      if (s.valid && s.line == line) begin
        s.entry = e;
        e.waiters = 1;
      end
    endfunction

    function bit line_resident(line_t line);
      set_state s;
      s = sets[bank_of(line)][set_of(line)];
      return s.valid && s.line == line;
    endfunction

    // L2 requests, matched to the entries that need them
    function miss_entry find_need(bit write, line_t line);
      int bank;
      bank = bank_of(line);
      for (int i = 0; i < entries[bank].size(); i++) begin
        miss_entry e;
        e = entries[bank][i];
        if (e.freed)
          continue;
        if (!write && e.read_needed && !e.read_seen && e.line == line)
          return e;
        if (write && e.wb_needed && !e.wb_seen && e.wb_line == line)
          return e;
      end
      return null;
    endfunction

    // An open request whose MISS or write-back outcome explains an L2 request
    function bit resolve_by_l2(bit write, line_t line);
      foreach (unresolved[i]) begin
        client_request r;
        set_state s;
        alternative a;
        r = unresolved[i];
        s = sets[r.bank][r.set];
        if (bank_of(line) != r.bank)
          continue;
        if (!write) begin
          a = find_alt(r, ST_MISS);
          if (a != null && a.action == A_MISS_NEW && r.line == line) begin
            resolve(r, a);
            return 1;
          end
        end else begin
          a = find_alt(r, ST_MISS);
          if (a != null && a.action == A_MISS_NEW && s.valid && s.dirty && s.line == line) begin
            resolve(r, a);
            return 1;
          end
          a = find_alt(r, ST_HIT);
          if (a != null && a.action == A_WRITEBACK && r.line == line) begin
            resolve(r, a);
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function miss_entry l2_request(bit write, line_t line, logic [127:0] data, logic [4:0] id, longint due);
      miss_entry e;
      bit found;
      e = find_need(write, line);
      if (e == null && resolve_by_l2(write, line))
        e = find_need(write, line);
      if (e == null) begin
        error($sformatf("unexpected L2 %s of line %08h (id %02h)", write ? "write" : "read", line, id));
        return null;
      end
      if (id[4:2] != bank_of(line))
        error($sformatf("L2 request id %02h names bank %0d, line %08h is in bank %0d", id, id[4:2], line,
                        bank_of(line)));
      if (e.l2_id >= 0 && e.l2_id != id)
        error($sformatf("L2 %s of line %08h has id %02h, its entry used %02h", write ? "write" : "read",
                        line, id, e.l2_id));
      e.l2_id = id;

      // An entry is reused only after both responses of its last use arrived
      for (int i = 0; i < entries[bank_of(line)].size(); i++) begin
        miss_entry other;
        other = entries[bank_of(line)][i];
        if (other != e && other.l2_id == id && !other.all_done())
          error($sformatf("L2 id %02h used for line %08h while %s still waits for a response", id, line,
                          other.describe()));
      end
      if (!write) begin
        e.read_seen = 1;
        e.read_due = due;
        note_refetch(e, line);
        if (data != '0)
          error($sformatf("L2 read of line %08h carries data %032h", line, data));
      end else begin
        e.wb_seen = 1;
        e.wb_due = due;
        found = 0;
        foreach (e.wb_even[i])
          if (e.wb_even[i] == data[63:0])
            found = 1;
        if (!found)
          error($sformatf("write-back of line %08h: even row %016h, expected %016h", line, data[63:0],
                          e.wb_even[0]));
        found = 0;
        foreach (e.wb_odd[i])
          if (e.wb_odd[i] == data[127:64])
            found = 1;
        if (!found)
          error($sformatf("write-back of line %08h: odd row %016h, expected %016h", line, data[127:64],
                          e.wb_odd[0]));
        observed_row({line, 1'b0}, data[63:0]);
        observed_row({line, 1'b1}, data[127:64]);
      end
      return e;
    endfunction

    function void observed_row(tile_t tile, row_t row);
      meta_t meta;
      bit corrected;
      bit uncorrectable;
      secded_decode(row, meta, corrected, uncorrectable);
      if (!uncorrectable)
        observed(tile, meta);
    endfunction

    // A read response as delivered; even and odd rows may carry injected errors
    function void l2_delivered(miss_entry e, bit write, logic [127:0] data, longint at_cycle);
      if (e == null)
        return;
      if (write) begin
        e.wb_done = 1;
        e.wb_time = at_cycle;
        return;
      end
      e.read_done = 1;
      e.read_time = at_cycle;
      for (int odd = 0; odd < 2; odd++) begin
        tile_t tile;
        row_t row;
        meta_t meta;
        bit corrected;
        bit uncorrectable;
        bit written;
        tile = {e.line, odd[0]};
        row = odd ? data[127:64] : data[63:0];
        written = odd ? e.written_odd : e.written_even;
        secded_decode(row, meta, corrected, uncorrectable);
        if (uncorrectable)
          unc_possible = 1;
        if (!written) begin
          tile_info t;
          t = info(tile);
          t.has_fill_row = 1;
          t.fill_row = row;
          t.bad = uncorrectable;
        end
        if (odd) begin
          e.bad_odd = uncorrectable;
          e.single_odd = corrected;
        end else begin
          e.bad_even = uncorrectable;
          e.single_even = corrected;
        end

        // Rows that a client or a verify reads are counted with their answer;
        // the other row of the line may or may not be decoded at the fill
        if (!(odd ? e.looked_odd || e.verified_odd : e.looked_even || e.verified_even)) begin
          if (corrected)
            count.add(CNT_CORRECTED, 0, 1);
          if (uncorrectable) begin
            count.add(CNT_UNCORRECTABLE, 0, 1);
            unc_possible = 1;
          end
        end else if (corrected && (odd ? e.verified_odd : e.verified_even)) begin
          count.add(CNT_CORRECTED, 0, 1);
        end
      end
    endfunction
  endclass

endpackage
