// Agents and scoreboard of the metadata unit testbench
package metadata_bench_pkg;
  import metadata_model_pkg::*;

  localparam int CLIENTS = 4;
  localparam int RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int UP_CYCLES = 262;
  // Longest wait of a MISS answer after its fill that the interface gives
  localparam int MISS_ANSWER_LIMIT = 1531;
  // Longest run of cycles with every ready low that the interface gives,
  // for a throttle and for a bank's hold
  localparam int THROTTLE_READY_LIMIT = 6;
  localparam int HOLD_READY_LIMIT = 18;

  // Service bounds of the bank scheduling, as the interface (MISS answer
  // bound, Work requests) and the bank notes (Ages and hold) derive them.
  // Tag, fill and work are read inside the unit by tb/schedule_probes.sv, in
  // builds that bind it. The work bound holds while the retry register is
  // empty, since new work waits behind a work request held there.
  localparam int BOUND_TAG = 985;
  localparam int BOUND_FILL = 42;
  localparam int BOUND_VICTIM = 42;
  localparam int BOUND_WORK = 170;
  localparam int BOUND_MISS = MISS_ANSWER_LIMIT;
  // A record's done at the ports: its bank's work bound and the path from
  // the post through the record queue, the router and the result landing
  localparam int RECORD_PATH = 20;
  localparam int RECORD_DONE_LIMIT = BOUND_WORK + RECORD_PATH;
  // A record that meets BUSY on full miss entries takes the first entry that
  // frees once the bank reserves it, 31 cycles into the retry register, and
  // then misses itself. Each of the two misses needs a victim read
  // (BOUND_VICTIM), a write-back acknowledge and a read of at most 14 cycles
  // each in starved_retry, and its replay, for which starved_retry takes the
  // longest MISS wait after a fill of the run.
  localparam int RETRY_MISS_STEPS = BOUND_VICTIM + 2 * 14;
  // A record that meets BUSY on a full tag write queue waits for the reserve
  // and one tag slot, and then issues
  localparam int RETRY_SLOT_LIMIT = 31 + BOUND_TAG + RECORD_DONE_LIMIT;

  // Longest waits of the run
  int bound_tag_max = 0;
  int bound_fill_max = 0;
  int bound_victim_max = 0;
  int bound_work_max = 0;
  int bound_miss_max = 0;
  int probe_banks = 0;
  int probe_errors = 0;
  // Tighter bounds of the bench's own for two phases of fills_under_hits, set
  // from the longest waits seen: a late answer while its client has a hit
  // response in every cycle, and one bank's answer under a flood from seven
  // others (see the test plan)
  localparam int LATE_WAIT_LIMIT = 64;
  localparam int FLOOD_WAIT_LIMIT = 48;
  // The workload measures one window for each seed from 1 to this
  localparam int WINDOW_SEEDS = 9;
  localparam real PCLK_NS = 10.0;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_FAULT = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00C;
  localparam logic [11:0] REG_SCRATCH = 12'h010;
  localparam logic [11:0] REG_COUNTERS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4D55_0008;

  // Update work at each bank, from tb/schedule_probes.sv: effects checked
  // against the order in which their requests reached the bank, and the
  // cycles and cases in which a record of a tile stood in the landing
  // register while an older one of the same tile and source waited in the
  // retry register
  int order_effects = 0;
  int order_overlap_cycles = 0;
  int order_overlap_cases = 0;
  bit order_reported = 0;

  // Mark-raw cancels inside the unit, from tb/schedule_probes.sv: updates
  // that a bank started on a tile whose mark-raw waited in the retry
  // controller's verdict register, queue front or queue back, and cycles in
  // which a read stream had more than two raw verifies in flight
  int cancel_held = 0;
  int cancel_front = 0;
  int cancel_back = 0;
  int raw_flight_cycles = 0;

  // Mark-raw voids inside a bank, from tb/schedule_probes.sv: retries of a
  // mark-raw that a client UPDATE of its tile passed in the retry register
  // and how many of them ran as a lookup, and mark-raws that landed in a
  // cycle in which the bank could have issued them, one or two cycles after
  // an update of their tile started
  int retry_pass_cases = 0;
  int retry_pass_voided = 0;
  int land_after_cases[2] = '{0, 0};

  // Marking verdicts whose ring entry number another held check slot still
  // carries, from tb/schedule_probes.sv, with the slots of the last one
  int reuse_verdicts = 0;
  int reuse_sent_slot = -1;
  int reuse_held_slot = -1;
  int reuse_named_slot = -1;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_FALLING = 1;
  localparam int PHASE_RESET = 2;
  localparam int PHASE_INIT = 3;
  localparam int IDS = 16;
  localparam int STATUS_DEPTH = 16;

  // Shared random source, so that a run repeats from its seed
  class random_source;
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'($urandom % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'($urandom % 100) < percent;
    endfunction

    function logic [255:0] sector();
      logic [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function meta_t meta();
      return {$urandom, 16'($urandom)};
    endfunction
  endclass

  // Arbitration of the client requests, one grant a bank and edge
  class arbiter_model;
    client_request waiting[BANKS][$];
    metadata_model model;

    function void reset();
      for (int b = 0; b < BANKS; b++)
        waiting[b].delete();
    endfunction

    function bit client_waiting(int client);
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < waiting[b].size(); i++)
          if (waiting[b][i].client == client)
            return 1;
      return 0;
    endfunction

    function void arrive(client_request r);
      if (client_waiting(r.client))
        model.error($sformatf("client %0d accepted a request while an earlier one waits for its grant",
                              r.client));
      waiting[r.bank].push_back(r);
    endfunction

    // Oldest first, then the lower client, and the rest lose this edge
    function void step(longint at_cycle, ref client_request granted[$], ref bit lost[CLIENTS]);
      for (int c = 0; c < CLIENTS; c++)
        lost[c] = 0;
      granted.delete();
      for (int b = 0; b < BANKS; b++) begin
        int best;
        best = -1;
        for (int i = 0; i < waiting[b].size(); i++) begin
          if (best < 0)
            best = i;
          else if (waiting[b][i].accept_cycle < waiting[b][best].accept_cycle)
            best = i;
          else if (waiting[b][i].accept_cycle == waiting[b][best].accept_cycle &&
                   waiting[b][i].client < waiting[b][best].client)
            best = i;
        end
        if (best < 0)
          continue;
        if (at_cycle - waiting[b][best].accept_cycle > 3)
          model.error($sformatf("%s waits %0d cycles for its grant", waiting[b][best].describe(),
                                at_cycle - waiting[b][best].accept_cycle));
        granted.push_back(waiting[b][best]);
        waiting[b].delete(best);
        for (int i = 0; i < waiting[b].size(); i++)
          lost[waiting[b][i].client] = 1;
      end
    endfunction
  endclass

  // One client port: requests in order, responses checked on arrival
  class client_agent;
    int index;
    metadata_model model;
    random_source random;
    client_request queue[$];
    client_request presenting;
    bit presenting_directed;
    client_request ids[IDS];
    client_request overdue[IDS];
    int serial;
    bit enabled;
    bit hold_valid;

    // Generator for sustained traffic
    bit generate_traffic;
    line_t lines[BANKS][$];
    int target_bank;
    int fixed_bank;
    int bank_choices[$];
    longint last_accept;
    int update_percent;
    int flush_percent;
    int idle_percent;
    int miss_percent;
    line_t miss_lines[BANKS][$];

    // Figures
    longint accepted;
    longint answered;
    int max_hit_latency;
    int max_late_wait;
    int late_wait_limit;
    longint throttle_cycles;
    int throttle_run;
    int max_throttle_run;
    longint idle_cycles;
    longint blocked_cycles;
    client_request directed[$];
    int directed_reset;

    // The head of the directed queue may wait for a status of one tile on
    // a read stream and then gate_delay more cycles. gate_status keeps the
    // edge of that status.
    int gate_stream;
    tile_t gate_tile;
    int gate_delay;
    longint gate_status;

    function new(int client, metadata_model m, random_source r);
      index = client;
      model = m;
      random = r;
      presenting = null;
      presenting_directed = 0;
      for (int i = 0; i < IDS; i++)
        ids[i] = null;
      serial = 0;
      enabled = 1;
      hold_valid = 0;
      generate_traffic = 0;
      target_bank = 0;
      fixed_bank = -1;
      last_accept = -1;
      update_percent = 0;
      flush_percent = 0;
      idle_percent = 0;
      miss_percent = 0;
      accepted = 0;
      answered = 0;
      max_hit_latency = 0;
      max_late_wait = 0;
      late_wait_limit = 0;
      throttle_cycles = 0;
      throttle_run = 0;
      max_throttle_run = 0;
      idle_cycles = 0;
      blocked_cycles = 0;
      directed_reset = 0;
      gate_stream = -1;
      gate_status = -1;
    endfunction

    function void reset();
      if (presenting != null && presenting_directed)
        directed_reset++;
      presenting = null;
      presenting_directed = 0;
      for (int i = 0; i < IDS; i++)
        ids[i] = null;
    endfunction

    function int outstanding();
      int n;
      n = 0;
      for (int i = 0; i < IDS; i++)
        if (ids[i] != null)
          n++;
      return n;
    endfunction

    function int directed_untaken();
      int n;
      n = 0;
      foreach (directed[i])
        if (directed[i].accept_cycle < 0)
          n++;
      return n;
    endfunction

    function bit idle();
      return queue.size() == 0 && presenting == null && outstanding() == 0;
    endfunction

    function void hold_for_status(int stream, tile_t tile, int delay);
      gate_stream = stream;
      gate_tile = tile;
      gate_delay = delay;
      gate_status = -1;
    endfunction

    // Status pins as registered at edge n, seen before the drive for n + 1
    function void status_seen(int stream, bit valid, tile_t tile, longint n);
      if (gate_stream == stream && valid && tile == gate_tile && gate_status < 0)
        gate_status = n;
    endfunction

    function bit gate_closed(longint n);
      return gate_stream >= 0 && (gate_status < 0 || n < gate_status + gate_delay);
    endfunction

    function client_request push(logic [1:0] op, tile_t tile, meta_t data);
      client_request r;
      logic [39:0] addr;

      // Arguments of new() are computed first, because Verilator 5.046 passes
      // zero for a function result given straight to a constructor
      addr = tile_addr(tile);
      r = new(index, op, addr, data);
      serial++;
      r.serial = serial;
      queue.push_back(r);
      directed.push_back(r);
      return r;
    endfunction

    function int free_id();
      int start;
      start = random.range(0, IDS - 1);
      for (int i = 0; i < IDS; i++)
        if (ids[(start + i) % IDS] == null)
          return (start + i) % IDS;
      return -1;
    endfunction

    // A request whose outcome is fixed for any grant in the next four edges
    function bit certain(client_request r, longint n);
      logic [2:0] first;
      if (model.set_has_unresolved(r.bank, r.set))
        return 0;
      model.predict(r, n + 1);
      if (r.alts.size() != 1)
        return 0;
      first = r.alts[0].status;
      model.predict(r, n + 4);
      if (r.alts.size() != 1 || r.alts[0].status != first)
        return 0;
      r.alts.delete();
      r.grant_cycle = -1;
      return 1;
    endfunction

    function client_request make_random(longint n);
      client_request r;
      line_t line;
      logic [1:0] op;
      logic [39:0] addr;
      meta_t data;
      int pick;
      int bank;
      bank = target_bank;
      if (bank_choices.size() > 0)
        bank = bank_choices[random.range(0, bank_choices.size() - 1)];
      if (bank < 0 || lines[bank].size() == 0)
        return null;
      if (miss_percent > 0 && miss_lines[bank].size() > 0 && random.chance(miss_percent))
        line = miss_lines[bank][random.range(0, miss_lines[bank].size() - 1)];
      else
        line = lines[bank][random.range(0, lines[bank].size() - 1)];
      pick = random.range(0, 99);
      if (pick < update_percent)
        op = OP_UPDATE;
      else if (pick < update_percent + flush_percent)
        op = random.chance(50) ? OP_FLUSH : OP_INVALIDATE;
      else
        op = OP_LOOKUP;
      addr = tile_addr({line, random.chance(50)});
      data = random.meta();
      r = new(index, op, addr, data);
      serial++;
      r.serial = serial;
      if (!certain(r, n)) begin
        // Fall back on a plain lookup of a resident line
        addr = tile_addr({lines[bank][random.range(0, lines[bank].size() - 1)], random.chance(50)});
        r = new(index, OP_LOOKUP, addr, '0);
        serial++;
        r.serial = serial;
        if (!certain(r, n))
          return null;
      end
      return r;
    endfunction

    // Drives the port for edge n + 1 and returns the request taken there
    function client_request drive(longint n, bit ready, bit up, output bit valid, output logic [39:0] addr,
                                  output logic [1:0] op, output logic [3:0] id, output meta_t data);
      client_request taken;
      int slot;
      taken = null;
      valid = 0;
      addr = '0;
      op = '0;
      id = '0;
      data = '0;
      if (!enabled)
        return null;

      // A directed request goes ahead of sustained traffic and stays on the
      // pins until taken. The two picks are nested, because Verilator 5.046
      // reused the first test of presenting for a second one after the pop
      // and let a random request replace the directed one.
      if (presenting == null) begin
        if (queue.size() > 0 && !gate_closed(n)) begin
          slot = free_id();
          if (slot >= 0 && (!up || hold_valid || certain(queue[0], n))) begin
            presenting = queue.pop_front();
            presenting.id = slot[3:0];
            presenting_directed = 1;
            gate_stream = -1;
          end
        end
        if (!presenting_directed && generate_traffic && up && !random.chance(idle_percent)) begin
          slot = free_id();
          if (slot >= 0) begin
            presenting = make_random(n);
            if (presenting != null)
              presenting.id = slot[3:0];
          end
        end
      end
      if (presenting == null) begin
        if (up)
          idle_cycles++;
        return null;
      end

      // A held request may have become uncertain while ready was low
      if (up && !hold_valid && ready && !certain(presenting, n)) begin
        if (generate_traffic && queue.size() == 0 && !presenting_directed)
          presenting = null;
        return null;
      end
      valid = 1;
      addr = presenting.addr;
      op = presenting.op;
      id = presenting.id;
      data = presenting.data;
      if (ready && up) begin
        taken = presenting;
        if (ids[taken.id] != null)
          model.error($sformatf("client %0d reuses id %0d", index, taken.id));
        ids[taken.id] = taken;
        taken.accept_cycle = n + 1;
        last_accept = n + 1;
        if (model.trace)
          $display("%0d: accept %s addr %010h", n + 1, taken.describe(), taken.addr);
        accepted++;
        presenting = null;
        presenting_directed = 0;
      end else begin
        if (up)
          blocked_cycles++;
        // Sustained traffic may change a request that was not taken, but a
        // directed one stays until taken
        if (generate_traffic && queue.size() == 0 && !presenting_directed)
          presenting = null;
      end
      return taken;
    endfunction

    // Response as the client samples it at edge e, one edge after the
    // unit's response register took it
    function void observe(longint e, bit valid, logic [3:0] id, logic [2:0] status, meta_t data);
      client_request r;
      alternative a;
      bit found;
      if (valid && model.trace)
        $display("%0d: client %0d response id %0d status %0d data %012h", e, index, id, status, data);
      if (valid) begin
        r = ids[id];
        if (r == null) begin
          model.error($sformatf("client %0d response for id %0d, which is not outstanding", index, id));
        end else if (r.grant_cycle < 0) begin
          model.error($sformatf("%s answered before its grant", r.describe()));
          ids[id] = null;
        end else begin
          if (!r.resolved) begin
            a = model.find_alt(r, status);
            if (a == null) begin
              model.error($sformatf("%s: status %0d is none of the allowed outcomes", r.describe(), status));
              ids[id] = null;
              return;
            end
            model.resolve(r, a);
          end
          check_response(r, e, status, data);
          ids[id] = null;
        end
      end

      // Late answers still owed after BOUND_MISS cycles fail at once
      for (int i = 0; i < IDS; i++) begin
        r = ids[i];
        if (r == null || !r.late || r.entry == null || !r.entry.read_done || overdue[i] == r)
          continue;
        if (e - r.entry.read_time > BOUND_MISS) begin
          model.error($sformatf("%s: no MISS answer %0d cycles after its fill, bound %0d", r.describe(),
                                e - r.entry.read_time, BOUND_MISS));
          overdue[i] = r;
        end
      end

      // Requests granted four edges ago that got no answer have missed
      for (int i = 0; i < IDS; i++) begin
        r = ids[i];
        if (r == null || r.grant_cycle < 0 || r.grant_cycle + 4 != e)
          continue;
        if (valid && id == i)
          continue;
        if (!r.resolved) begin
          a = model.find_alt(r, ST_MISS);
          if (a == null || a.action != A_MISS_NEW && a.action != A_MISS_JOIN) begin
            model.error($sformatf("%s: no response four cycles after its grant", r.describe()));
            ids[i] = null;
            continue;
          end
          model.resolve(r, a);
        end else if (!r.late) begin
          model.error($sformatf("%s: expected status %0d four cycles after its grant at %0d", r.describe(),
                                r.chosen.status, r.grant_cycle));
          ids[i] = null;
        end
      end
    endfunction

    function void check_response(client_request r, longint e, logic [2:0] status, meta_t data);
      bit bad;
      bit found;
      answered++;
      r.answered = 1;
      r.answer_cycle = e;
      r.observed_data = data;
      r.observed_status = status;
      if (!r.late) begin
        if (e != r.grant_cycle + 4)
          model.error($sformatf("%s answered at %0d, granted at %0d", r.describe(), e, r.grant_cycle));
        if (status != r.chosen.status)
          model.error($sformatf("%s: status %0d, expected %0d", r.describe(), status, r.chosen.status));
        if (status == ST_HIT && e - r.accept_cycle > max_hit_latency)
          max_hit_latency = int'(e - r.accept_cycle);
        if (e - r.accept_cycle > 7)
          model.error($sformatf("%s: status %0d after %0d cycles", r.describe(), status, e - r.accept_cycle));
      end else begin
        bad = r.op == OP_LOOKUP && (r.odd ? r.entry.bad_odd : r.entry.bad_even);
        if (!r.entry.read_done || r.entry.read_time >= e)
          model.error($sformatf("%s answered MISS before its fill arrived", r.describe()));
        else begin
          if (e - r.entry.read_time > max_late_wait)
            max_late_wait = int'(e - r.entry.read_time);
          if (e - r.entry.read_time > bound_miss_max)
            bound_miss_max = int'(e - r.entry.read_time);
          if (e - r.entry.read_time > MISS_ANSWER_LIMIT)
            model.error($sformatf("%s answered %0d cycles after its fill, more than the interface's %0d", r.describe(),
                                  e - r.entry.read_time, MISS_ANSWER_LIMIT));
          if (late_wait_limit > 0 && e - r.entry.read_time > late_wait_limit)
            model.error($sformatf("%s answered %0d cycles after its fill, more than %0d", r.describe(),
                                  e - r.entry.read_time, late_wait_limit));
        end
        if (bad && status != ST_ERROR)
          model.error($sformatf("%s: fill row uncorrectable, status %0d instead of ERROR", r.describe(), status));
        if (!bad && status != ST_MISS)
          model.error($sformatf("%s: status %0d, expected MISS", r.describe(), status));
        for (int i = 0; i < IDS; i++)
          if (ids[i] != null && ids[i] != r && ids[i].entry == r.entry && ids[i].late &&
              ids[i].join_index < r.join_index)
            model.error($sformatf("%s answered before %s, which joined first", r.describe(), ids[i].describe()));
        if (bad) begin
          r.expect_values.delete();
          r.expect_values.push_back('0);
        end
        if (r.op == OP_LOOKUP)
          model.count_answer(r.entry, r.odd);
        r.entry.answered++;
        r.entry.last_answer = e;
      end
      if (r.check_data) begin
        found = 0;
        foreach (r.expect_values[i])
          if (r.expect_values[i] == data)
            found = 1;
        if (!found && !r.test_checks)
          model.error($sformatf("%s: data %012h, expected %012h", r.describe(), data, r.expect_values[0]));
        if (status == ST_HIT || status == ST_MISS)
          model.observed(r.tile, data);
      end
    endfunction
  endclass

  // One tile on a stream
  class stream_tile;
    tile_t tile;
    logic [255:0] sectors[$];
    logic [3:0] mode;
    logic [7:0] clear_index;
    bit raw;

    function logic [31:0] crc();
      logic [31:0] value;
      value = 32'hFFFFFFFF;
      foreach (sectors[i])
        value = crc32_sector(value, sectors[i]);
      return value ^ 32'hFFFFFFFF;
    endfunction

    function logic [3:0] count();
      return sectors.size() > 8 ? 4'd8 : 4'(sectors.size());
    endfunction

    function meta_t record_meta();
      return make_meta(mode, count(), clear_index, crc());
    endfunction
  endclass

  class sector_beat;
    logic [255:0] data;
    bit last;
    tile_t tile;
    bit raw;
  endclass

  class record_entry;
    tile_t tile;
    meta_t meta;
    longint posted;
    bit outlived_mark;
  endclass

  // Output side of a stream: order, contents and stability
  class stream_output;
    string name;
    metadata_model model;
    random_source random;
    sector_beat expected[$];
    int ready_percent;
    bit last_valid;
    bit last_ready;
    logic [255:0] last_data;
    bit last_last;
    tile_t last_tile;
    bit last_raw;
    longint transfers;

    function new(string n, metadata_model m, random_source r);
      name = n;
      model = m;
      random = r;
      ready_percent = 100;
      last_valid = 0;
      last_ready = 0;
      transfers = 0;
    endfunction

    function void reset();
      expected.delete();
      last_valid = 0;
      last_ready = 0;
    endfunction

    function bit drive_ready();
      return random.chance(ready_percent);
    endfunction

    // Values seen at negedge n with the ready driven for edge n + 1
    function void observe(bit valid, logic [255:0] data, bit last, tile_t tile, bit raw, bit ready);
      sector_beat beat;
      if (last_valid && !last_ready) begin
        if (!valid)
          model.error($sformatf("%s dropped valid while not ready", name));
        else if (data != last_data || last != last_last || tile != last_tile || raw != last_raw)
          model.error($sformatf("%s changed its sector while not ready", name));
      end
      if (valid && ready) begin
        if (expected.size() == 0) begin
          model.error($sformatf("%s sent a sector that was never sent in (tile %08h)", name, tile));
        end else begin
          beat = expected.pop_front();
          if (beat.data != data || beat.last != last || beat.tile != tile || beat.raw != raw)
            model.error($sformatf("%s sector differs: tile %08h last %0d raw %0d, expected tile %08h last %0d raw %0d%s",
                                  name, tile, last, raw, beat.tile, beat.last, beat.raw,
                                  beat.data != data ? ", data differs" : ""));
        end
        transfers++;
      end
      last_valid = valid;
      last_ready = ready;
      last_data = data;
      last_last = last;
      last_tile = tile;
      last_raw = raw;
    endfunction
  endclass

  // Input side of a stream
  class stream_input;
    random_source random;
    stream_tile queue[$];
    stream_tile current;
    int sector;
    int valid_percent;
    bit holding;
    longint transfers;
    longint first_transfer;
    longint starved;
    longint held;

    function new(random_source r);
      random = r;
      first_transfer = -2;
      starved = 0;
      held = 0;
      current = null;
      sector = 0;
      valid_percent = 100;
      holding = 0;
      transfers = 0;
    endfunction

    function void reset();
      current = null;
      sector = 0;
      holding = 0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction

    // Drives one sector for the next edge, names the tile on the pins and
    // returns the tile whose last sector is taken there
    function stream_tile drive(bit ready, bit up, output bit valid, output logic [255:0] data,
                               output bit last, output stream_tile on_pins, output bit transfer);
      stream_tile done;
      done = null;
      valid = 0;
      data = '0;
      last = 0;
      on_pins = null;
      transfer = 0;
      if (current == null && queue.size() > 0) begin
        current = queue.pop_front();
        sector = 0;
      end
      if (current == null) begin
        starved++;
        return null;
      end
      if (!holding && !random.chance(valid_percent))
        return null;
      holding = 1;
      valid = 1;
      if (!(ready && up))
        held++;
      data = current.sectors[sector];
      last = (sector == current.sectors.size() - 1);
      on_pins = current;
      if (ready && up) begin
        transfer = 1;
        transfers++;
        holding = 0;
        sector++;
        if (last) begin
          done = current;
          current = null;
        end
      end
      return done;
    endfunction
  endclass

  class write_stream_agent;
    int index;
    metadata_model model;
    stream_input in;
    stream_output out;
    record_entry records[$];
    longint dones;
    longint last_done;

    function new(int w, metadata_model m, random_source r);
      string name;
      index = w;
      model = m;
      in = new(r);
      name = $sformatf("fabric_write%0d", w);
      out = new(name, m, r);
      dones = 0;
    endfunction

    function void reset();
      in.reset();
      out.reset();
      records.delete();
    endfunction

    function bit idle();
      return in.idle() && out.expected.size() == 0 && records.size() == 0;
    endfunction

    function bit tile_open(tile_t tile);
      foreach (records[i])
        if (records[i].tile == tile)
          return 1;
      if (in.current != null && in.current.tile == tile)
        return 1;
      foreach (in.queue[i])
        if (in.queue[i].tile == tile)
          return 1;
      return 0;
    endfunction

    function void sent(stream_tile t, logic [255:0] data, bit last, longint at_cycle);
      sector_beat beat;
      record_entry rec;
      beat = new();
      beat.data = data;
      beat.last = last;
      beat.tile = t.tile;
      beat.raw = 0;
      out.expected.push_back(beat);
    endfunction

    function void post(stream_tile t, longint at_cycle);
      record_entry rec;
      rec = new();
      rec.tile = t.tile;
      rec.meta = t.record_meta();
      rec.posted = at_cycle;
      rec.outlived_mark = 0;
      records.push_back(rec);
      model.work_opened(t.tile, at_cycle, 0);
      model.internal_access(t.tile, 1);
      model.write_tile(t.tile, rec.meta, 1);
    endfunction

    function void done(bit valid, tile_t tile);
      if (!valid)
        return;
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].tile == tile) begin
          // A record still open at a mark-raw status of its tile was taken
          // after the raw verify, so it cancels the mark-raw and its
          // metadata stands from its done on.
          if (records[i].outlived_mark)
            model.write_tile(tile, records[i].meta, 0);
          else
            model.settle(tile);
          model.retry.remove(tile);
          model.work_closed(tile);
          records.delete(i);
          dones++;
          last_done = model.now;
          return;
        end
      end
      model.error($sformatf("compressor%0d done for tile %08h, which has no record open", index, tile));
    endfunction
  endclass

  class read_stream_agent;
    int index;
    metadata_model model;
    write_stream_agent writers[2];
    stream_input in;
    stream_output out;
    verify_record verifies[$];
    int max_outstanding;
    longint statuses;
    longint status_edge;
    int codes[4];
    logic [1:0] history[$];

    function new(int r, metadata_model m, random_source rs);
      string name;
      index = r;
      model = m;
      in = new(rs);
      name = $sformatf("decompressor%0d", r);
      out = new(name, m, rs);
      max_outstanding = 0;
      statuses = 0;
      status_edge = -1;
      for (int i = 0; i < 4; i++)
        codes[i] = 0;
    endfunction

    function void reset();
      in.reset();
      out.reset();
      verifies.delete();
    endfunction

    function bit idle();
      return in.idle() && out.expected.size() == 0 && verifies.size() == 0;
    endfunction

    function void sent(stream_tile t, logic [255:0] data, bit last, longint at_cycle);
      sector_beat beat;
      beat = new();
      beat.data = data;
      beat.last = last;
      beat.tile = t.tile;
      beat.raw = t.raw;
      out.expected.push_back(beat);
    endfunction

    function void post(stream_tile t, longint at_cycle);
      verify_record v;
      v = new();
      v.stream = index;
      v.tile = t.tile;
      v.crc = t.crc();
      v.count = t.count();
      v.raw = t.raw;
      v.posted = at_cycle;
      model.allowed(t.tile, v.values);
      v.bad = model.tiles.exists(t.tile) && model.tiles[t.tile].bad && model.line_resident(t.tile[31:1]);
      if (v.bad)
        model.unc_possible = 1;
      verifies.push_back(v);
      model.work_opened(t.tile, at_cycle, 0);
      if (verifies.size() > max_outstanding)
        max_outstanding = verifies.size();
      if (verifies.size() > STATUS_DEPTH + 3)
        model.error($sformatf("fabric_read%0d took a last sector with %0d tiles waiting for their status",
                              index, verifies.size() - 1));
      model.internal_access(t.tile, 0);
    endfunction

    // Whether the oldest open verify can end with this code now
    function bit code_possible(logic [1:0] code);
      verify_record v;
      meta_t candidates[$];
      meta_t now_values[$];
      bit readable;
      bit pass;
      bit stored_raw;
      if (verifies.size() == 0)
        return 0;
      v = verifies[0];
      readable = !v.bad && !(model.tiles.exists(v.tile) && model.tiles[v.tile].bad);
      candidates = v.values;
      model.allowed(v.tile, now_values);
      foreach (now_values[i])
        candidates.push_back(now_values[i]);
      foreach (candidates[i]) begin
        pass = readable && meta_crc(candidates[i]) == v.crc && meta_sectors(candidates[i]) == v.count;
        stored_raw = !readable || meta_mode(candidates[i]) == MODE_RAW;
        if (model.retry.code_for(v.tile, v.raw, pass, stored_raw) == code)
          return 1;
      end
      return 0;
    endfunction

    function void status(bit valid, tile_t tile, logic [1:0] code);
      verify_record v;
      meta_t candidates[$];
      meta_t now_values[$];
      bit readable;
      bit matched;
      bit pass;
      bit stored_raw;
      logic [1:0] expected_code;
      string list;
      if (!valid)
        return;
      statuses++;
      status_edge = model.now;
      codes[code]++;
      history.push_back(code);
      if (verifies.size() == 0) begin
        model.error($sformatf("decompressor%0d status for tile %08h with no verify open", index, tile));
        return;
      end
      v = verifies.pop_front();
      model.work_closed(v.tile);
      if (v.tile != tile)
        model.error($sformatf("decompressor%0d status for tile %08h, expected tile %08h", index, tile, v.tile));
      readable = !v.bad && !(model.tiles.exists(v.tile) && model.tiles[v.tile].bad);
      if (!readable) begin
        model.count.add(CNT_UNCORRECTABLE, 1, 0);
        model.flag_uncorrectable(model.now + 8);
      end
      candidates = v.values;
      model.allowed(v.tile, now_values);
      foreach (now_values[i])
        candidates.push_back(now_values[i]);
      matched = 0;
      list = "";
      foreach (candidates[i]) begin
        pass = readable && meta_crc(candidates[i]) == v.crc && meta_sectors(candidates[i]) == v.count;
        stored_raw = !readable || meta_mode(candidates[i]) == MODE_RAW;
        expected_code = model.retry.code_for(v.tile, v.raw, pass, stored_raw);
        list = {list, $sformatf(" %0d", expected_code)};
        if (expected_code == code && !matched) begin
          matched = 1;
          // Mark-raw against the records of the tile. One done before this
          // status may be read by the verify and replaced, or may cancel it,
          // so RAW and the record's metadata both stay allowed until one is
          // seen or a later write settles the tile. One still open must
          // stand at its done. A client UPDATE accepted after this status
          // keeps its data (mark_raw in the model).
          if (model.retry.apply(v.tile, v.raw, pass, stored_raw, model.count)) begin
            model.mark_raw(v.tile, raw_meta(v.crc));
            model.work_opened(v.tile, model.now, 1);
            model.internal_access(v.tile, 1);
            foreach (writers[w])
              foreach (writers[w].records[k])
                if (writers[w].records[k].tile == v.tile)
                  writers[w].records[k].outlived_mark = 1;
          end
        end
      end
      if (!matched)
        model.error($sformatf("decompressor%0d tile %08h: code %0d, expected one of%s", index, tile, code, list));
    endfunction
  endclass

  class l2_response;
    logic [4:0] id;
    bit write;
    line_t line;
    logic [127:0] data;
    longint due;
    miss_entry entry;
    bit stale;
  endclass

  // L2 behind the port: contents, response timing and the id rules
  class l2_agent;
    metadata_model model;
    random_source random;
    l2_response pending[$];
    l2_response presenting;
    int req_ready_percent;
    int min_delay;
    int max_delay;
    bit out_of_order;
    bit hold_writes;
    int last_bank;
    bit round_robin_check;
    int round_robin_skip;
    bit round_robin_pending[BANKS];
    logic [127:0] inject[line_t];
    bit out_read[32];
    bit out_write[32];
    longint reads;
    longint writes;
    int line_reads[line_t];

    function new(metadata_model m, random_source r);
      model = m;
      random = r;
      presenting = null;
      req_ready_percent = 100;
      min_delay = 6;
      max_delay = 12;
      out_of_order = 1;
      hold_writes = 0;
      last_bank = 0;
      round_robin_check = 0;
      round_robin_skip = 0;
      for (int b = 0; b < BANKS; b++)
        round_robin_pending[b] = 0;
      reads = 0;
      writes = 0;
      clear_ids();
    endfunction

    function void clear_ids();
      for (int i = 0; i < 32; i++) begin
        out_read[i] = 0;
        out_write[i] = 0;
      end
    endfunction

    // Responses from before a core reset stay queued and become stale
    function void reset();
      clear_ids();
      foreach (pending[i]) begin
        pending[i].stale = 1;
        pending[i].entry = null;
      end
      if (presenting != null) begin
        presenting.stale = 1;
        presenting.entry = null;
      end
    endfunction

    function bit idle();
      return pending.size() == 0 && presenting == null;
    endfunction

    function bit drive_req_ready();
      return random.chance(req_ready_percent);
    endfunction

    function void request(longint at_cycle, bit write, line_t line, logic [127:0] data, logic [4:0] id);
      l2_response rsp;
      miss_entry e;
      if (write ? out_write[id] : out_read[id])
        model.error($sformatf("L2 %s with id %02h while one is outstanding", write ? "write" : "read", id));
      // With every bank's request waiting, the next bank after the last one
      // served is taken first. The first two of a burst may already sit in
      // the port's output registers, so they are taken in arrival order.
      if (round_robin_check && round_robin_skip > 0) begin
        round_robin_skip--;
        round_robin_pending[bank_of(line)] = 0;
      end else if (round_robin_check) begin
        int expected;
        expected = -1;
        for (int k = 1; k <= BANKS; k++)
          if (expected < 0 && round_robin_pending[(last_bank + k) % BANKS])
            expected = (last_bank + k) % BANKS;
        if (expected >= 0 && expected != int'(bank_of(line)))
          model.error($sformatf("L2 port took bank %0d after bank %0d, round-robin order gives bank %0d",
                                bank_of(line), last_bank, expected));
        round_robin_pending[bank_of(line)] = 0;
      end
      last_bank = bank_of(line);
      if (write) begin
        out_write[id] = 1;
        writes++;
      end else begin
        out_read[id] = 1;
        reads++;
        if (line_reads.exists(line))
          line_reads[line]++;
        else
          line_reads[line] = 1;
      end
      if (model.trace)
        $display("%0d: L2 %s line %08h id %02h data %032h", at_cycle, write ? "write" : "read", line, id, data);
      rsp = new();
      rsp.id = id;
      rsp.write = write;
      rsp.line = line;
      rsp.due = at_cycle + random.range(min_delay, max_delay);
      rsp.stale = 0;
      e = model.l2_request(write, line, data, id, rsp.due);
      rsp.entry = e;
      if (write) begin
        model.l2.write(line, data);
        rsp.data = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        rsp.data = model.l2.read(line);
        if (inject.exists(line)) begin
          rsp.data ^= inject[line];
          inject.delete(line);
        end
      end
      pending.push_back(rsp);
    endfunction

    // Drives the response channel for edge n + 1
    function void drive_response(longint n, bit rsp_ready, output bit valid, output bit write,
                                 output logic [4:0] id, output logic [127:0] data);
      int pick;
      valid = 0;
      write = 0;
      id = '0;
      data = '0;
      if (presenting == null) begin
        pick = -1;
        for (int i = 0; i < pending.size(); i++) begin
          if (pending[i].due <= n + 1 && !(hold_writes && pending[i].write)) begin
            if (pick < 0 || (out_of_order && random.chance(40)))
              pick = i;
            if (!out_of_order)
              break;
          end
        end
        if (pick >= 0) begin
          presenting = pending[pick];
          pending.delete(pick);
        end
      end
      if (presenting == null)
        return;
      valid = 1;
      write = presenting.write;
      id = presenting.id;
      data = presenting.data;
    endfunction

    function void response_taken(longint at_cycle);
      if (presenting == null)
        return;
      if (model.trace)
        $display("%0d: L2 response %s id %02h line %08h%s", at_cycle, presenting.write ? "ack" : "data",
                 presenting.id, presenting.line, presenting.stale ? " (stale)" : "");
      if (!presenting.stale) begin
        if (presenting.write)
          out_write[presenting.id] = 0;
        else
          out_read[presenting.id] = 0;
        model.l2_delivered(presenting.entry, presenting.write, presenting.data, at_cycle);
      end
      presenting = null;
    endfunction
  endclass

  // One APB transfer as queued for the bench's APB master
  class apb_op;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit err;
    int waits;
    bit aborted;
    realtime started;
    bit done;

    function new(bit write_value, logic [11:0] addr_value, logic [31:0] data_value);
      write = write_value;
      addr = addr_value;
      wdata = data_value;
      rdata = '0;
      err = 0;
      waits = 0;
      aborted = 0;
      started = 0.0;
      done = 0;
    endfunction
  endclass

  // The bench's agents together, with the work that many tests share
  class bench_env;
    metadata_model model;
    random_source random;
    arbiter_model arbiter;
    client_agent clients[CLIENTS];
    write_stream_agent writers[2];
    read_stream_agent readers[2];
    l2_agent l2;

    // Stream feeding for sustained traffic
    bit feed_writers;
    bit feed_readers;
    tile_t write_tiles[2][$];
    stream_tile read_tiles[2][$];
    int write_next[2];
    int read_next[2];
    int short_sectors;
    int long_sectors;
    bit aligned_writes;

    // Streams in step: the first step_group streams in the order w0, r0,
    // w1, r1 share one bank sequence (0 when off). step_started keeps the
    // cycle in which the first stream started each of the last 64 indices.
    int step_group;
    bit step_one_bank;
    longint step_next[4];
    longint step_lead;
    longint step_started[64];

    // Time and the pins that the tests read or set
    real period_ns;
    longint cycle;
    event tick;
    event ptick;
    event pin_change;
    bit failed;
    bit rst_n_drive;
    bit presetn_drive;
    logic [7:0] pin_fault_lockstep;
    logic pin_fault_uncorrectable;
    logic pin_apb_pready;

    // Core reset tracking
    int core_phase;
    longint core_fall_edge;
    longint core_rise_edge;
    longint core_up_edge;
    realtime core_fall_time;
    realtime core_rise_time;
    bit l2_idle_since_rise;
    bit l2_busy_since_rise;
    int resets_seen;
    bit lost[CLIENTS];
    int bank_throttle_run;
    int max_bank_throttle_run;
    int long_throttle_runs;

    // APB master and reset tracking
    apb_op apb_queue[$];
    int apb_stage;
    int apb_waits;

    // Fault expectations
    bit lockstep_possible[8];
    longint lockstep_due[8];
    bit lockstep_seen[8];
    bit lockstep_clearing[8];
    bit unc_seen;
    bit unc_clearing;

    // SCRATCH sits in the core domain (1), the APB domain (0) or is not
    // known yet (-1)
    int scratch_core;
    logic [31:0] scratch_value;
    bit scratch_known;

    // Measuring window
    bit measuring;
    longint window_cycles;
    longint window_accepted;
    longint window_sectors[4];
    longint window_aligned;
    longint window_results[8];

    // New seed for the draws of the cycle loop, taken at its next cycle
    bit reseed_due;
    int reseed_value;

    function new();
      model = new();
      random = new();
      arbiter = new();
      arbiter.model = model;
      for (int c = 0; c < CLIENTS; c++)
        clients[c] = new(c, model, random);
      for (int i = 0; i < 2; i++) begin
        writers[i] = new(i, model, random);
        readers[i] = new(i, model, random);
        write_next[i] = 0;
        read_next[i] = 0;
      end
      for (int i = 0; i < 2; i++)
        readers[i].writers = writers;
      l2 = new(model, random);
      model.l2_min_delay = l2.min_delay;
      feed_writers = 0;
      feed_readers = 0;
      short_sectors = 4;
      long_sectors = 8;
      aligned_writes = 0;
      step_group = 0;
      step_one_bank = 0;
      step_lead = -1;
      for (int i = 0; i < 4; i++)
        step_next[i] = 0;
      window_aligned = 0;
      period_ns = 0.714;
      cycle = 0;
      failed = 0;
      rst_n_drive = 0;
      presetn_drive = 0;
      pin_fault_lockstep = '0;
      pin_fault_uncorrectable = 0;
      pin_apb_pready = 0;
      core_phase = PHASE_FALLING;
      core_fall_edge = 0;
      core_rise_edge = 0;
      core_up_edge = 0;
      core_fall_time = 0.0;
      core_rise_time = -1.0;
      l2_idle_since_rise = 0;
      l2_busy_since_rise = 0;
      resets_seen = 0;
      bank_throttle_run = 0;
      max_bank_throttle_run = 0;
      long_throttle_runs = 0;
      apb_stage = 0;
      apb_waits = 0;
      scratch_core = -1;
      scratch_value = '0;
      scratch_known = 0;
      measuring = 0;
      reseed_due = 0;
      reseed_value = 0;
      window_cycles = 0;
      window_accepted = 0;
      for (int i = 0; i < 4; i++)
        window_sectors[i] = 0;
      lost_reset();
      faults_reset();
    endfunction

    function void reseed(int seed);
      reseed_value = seed;
      reseed_due = 1;
    endfunction

    function void lost_reset();
      for (int c = 0; c < CLIENTS; c++)
        lost[c] = 0;
    endfunction

    function void faults_reset();
      for (int b = 0; b < 8; b++) begin
        lockstep_possible[b] = 0;
        lockstep_due[b] = -1;
        lockstep_seen[b] = 0;
        lockstep_clearing[b] = 0;
      end
      unc_seen = 0;
      unc_clearing = 0;
    endfunction

    function void set_rst_n(bit value);
      rst_n_drive = value;
      ->pin_change;
    endfunction

    function void set_presetn(bit value);
      presetn_drive = value;
      ->pin_change;
    endfunction

    function void core_reset();
      model.core_reset();
      arbiter.reset();
      for (int c = 0; c < CLIENTS; c++)
        clients[c].reset();
      for (int i = 0; i < 2; i++) begin
        writers[i].reset();
        readers[i].reset();
      end
      l2.reset();
    endfunction

    function stream_tile new_tile(tile_t tile, int sectors, bit raw);
      stream_tile t;
      t = new();
      t.tile = tile;
      for (int i = 0; i < sectors; i++)
        t.sectors.push_back(random.sector());
      t.mode = 4'(random.range(0, 14));
      t.clear_index = 8'(random.range(0, 255));
      t.raw = raw;
      return t;
    endfunction

    function stream_tile copy_tile(stream_tile t, bit raw);
      stream_tile c;
      c = new();
      c.tile = t.tile;
      c.sectors = t.sectors;
      c.mode = t.mode;
      c.clear_index = t.clear_index;
      c.raw = raw;
      return c;
    endfunction

    function int tile_length();
      return random.chance(50) ? short_sectors : long_sectors;
    endfunction

    function int step_position(int stream);
      return stream == 0 ? 0 : stream == 2 ? 1 : stream == 1 ? 2 : 3;
    endfunction

    function stream_input stream_in(int stream);
      return stream < 2 ? writers[stream].in : readers[stream - 2].in;
    endfunction

    function int step_length(longint next);
      int index;
      index = int'(next % read_tiles[0].size());
      return (index / 2 + index % 2) % 2 == 0 ? short_sectors : long_sectors;
    endfunction

    // A stream that starts a tile takes the index of the stream furthest
    // ahead when it has fallen behind, and the index after it when it would
    // start more than half a tile late, so a held stream skips a tile
    // instead of drifting onto another bank. Write tiles follow the read
    // tiles' lengths, so the k-th tile has one length on every stream.
    function void feed_in_step();
      for (int s = 0; s < 4; s++) begin
        stream_input in;
        longint next;
        int index;
        in = stream_in(s);
        if (!(s < 2 ? feed_writers : feed_readers) || in.current != null || in.queue.size() > 0)
          continue;
        next = step_next[s] > step_lead ? step_next[s] : step_lead;
        if (next == step_lead && 2 * (cycle - step_started[next % 64]) > step_length(next))
          next++;
        index = int'(next % read_tiles[0].size());
        if (s < 2) begin
          if (writers[s].tile_open(write_tiles[s][index]))
            continue;
          in.queue.push_back(new_tile(write_tiles[s][index], step_length(next), 0));
        end else begin
          in.queue.push_back(read_tiles[s - 2][index]);
        end
        step_next[s] = next + 1;
        if (next > step_lead) begin
          step_lead = next;
          step_started[next % 64] = cycle;
        end
      end
    endfunction

    // Alignment count: a cycle in which every stream of the group names one
    // bank with the tile it presents, and no other stream names that bank
    function void count_aligned(int group);
      int bank[4];
      bit same;
      for (int s = 0; s < 4; s++) begin
        stream_input in;
        stream_tile t;
        in = stream_in(s);
        t = in.current != null ? in.current : in.queue.size() > 0 ? in.queue[0] : null;
        bank[s] = t != null ? int'(bank_of(t.tile[31:1])) : -1 - s;
      end
      same = 1;
      for (int s = 1; s < 4; s++)
        if ((step_position(s) < group) != (bank[s] == bank[0]))
          same = 0;
      if (same)
        window_aligned++;
    endfunction

    // Work results (dones and statuses) of each bank in the window
    function void count_result(bit valid, tile_t tile);
      if (valid && measuring)
        window_results[bank_of(tile[31:1])]++;
    endfunction

    function void feed_streams();
      if (step_group > 0) begin
        feed_in_step();
        if (measuring)
          count_aligned(step_group);
        return;
      end
      for (int w = 0; w < 2; w++) begin
        if (!feed_writers || write_tiles[w].size() == 0)
          continue;
        // In step with the read streams: tiles in plan order, with the
        // lengths of the read tiles, waiting for a tile's record to end
        while (aligned_writes && writers[w].in.queue.size() < 2) begin
          int next;
          tile_t tile;
          next = write_next[w];
          tile = write_tiles[w][next];
          if (writers[w].tile_open(tile))
            break;
          write_next[w] = (next + 1) % write_tiles[w].size();
          writers[w].in.queue.push_back(new_tile(tile, (next / 2 + next % 2) % 2 == 0 ? short_sectors : long_sectors, 0));
        end
        while (!aligned_writes && writers[w].in.queue.size() < 2) begin
          tile_t tile;
          bit found;
          found = 0;
          for (int k = 0; k < write_tiles[w].size(); k++) begin
            tile = write_tiles[w][write_next[w]];
            write_next[w] = (write_next[w] + 1) % write_tiles[w].size();
            if (!writers[w].tile_open(tile)) begin
              found = 1;
              break;
            end
          end
          if (!found)
            break;
          writers[w].in.queue.push_back(new_tile(tile, tile_length(), 0));
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (!feed_readers || read_tiles[r].size() == 0)
          continue;
        while (readers[r].in.queue.size() < 2) begin
          readers[r].in.queue.push_back(read_tiles[r][read_next[r]]);
          read_next[r] = (read_next[r] + 1) % read_tiles[r].size();
        end
      end
      if (aligned_writes && measuring)
        count_aligned(4);
    endfunction

    // Statuses of both read streams. A pair in one cycle may have been
    // taken by the retry controller in either order
    function void statuses(bit valid0, tile_t tile0, logic [1:0] code0, bit valid1, tile_t tile1,
                           logic [1:0] code1);
      count_result(valid0, tile0);
      count_result(valid1, tile1);
      if (valid0 && valid1 && readers[0].verifies.size() > 0 && readers[1].verifies.size() > 0 &&
          !readers[0].code_possible(code0)) begin
        readers[1].status(valid1, tile1, code1);
        readers[0].status(valid0, tile0, code0);
      end else begin
        readers[0].status(valid0, tile0, code0);
        readers[1].status(valid1, tile1, code1);
      end
    endfunction

    function bit quiet();
      for (int c = 0; c < CLIENTS; c++)
        if (!clients[c].idle())
          return 0;
      for (int i = 0; i < 2; i++)
        if (!writers[i].idle() || !readers[i].idle())
          return 0;
      return l2.idle() && model.entries_idle() && model.unresolved.size() == 0 && model.deferred.size() == 0;
    endfunction

    function string open_work();
      string text;
      text = "";
      for (int c = 0; c < CLIENTS; c++)
        for (int i = 0; i < IDS; i++)
          if (clients[c].ids[i] != null)
            text = {text, " ", clients[c].ids[i].describe(), ";"};
      for (int i = 0; i < 2; i++) begin
        if (writers[i].records.size() > 0)
          text = {text, $sformatf(" compressor%0d has %0d records without done;", i, writers[i].records.size())};
        if (readers[i].verifies.size() > 0)
          text = {text, $sformatf(" decompressor%0d has %0d statuses to come;", i, readers[i].verifies.size())};
        if (writers[i].out.expected.size() > 0)
          text = {text, $sformatf(" fabric_write%0d has %0d sectors to come;", i, writers[i].out.expected.size())};
        if (readers[i].out.expected.size() > 0)
          text = {text, $sformatf(" decompressor%0d has %0d sectors to come;", i, readers[i].out.expected.size())};
      end
      for (int b = 0; b < BANKS; b++)
        for (int i = 0; i < model.entries[b].size(); i++)
          if (!model.entries[b][i].freed && !model.entries[b][i].all_seen())
            text = {text, " ", model.entries[b][i].describe(), " waits for its L2 request;"};
      if (!l2.idle())
        text = {text, " L2 responses pending;"};
      return text;
    endfunction
  endclass

endpackage
