`timescale 1ns/1ps

// Test sequences of the metadata unit testbench
package metadata_tests_pkg;
  import metadata_model_pkg::*;
  import metadata_bench_pkg::*;

  class bench_tests;
    bench_env env;
    metadata_model model;
    random_source random;
    client_agent clients[CLIENTS];
    write_stream_agent writers[2];
    read_stream_agent readers[2];
    l2_agent l2;

    function new(bench_env e);
      env = e;
      model = e.model;
      random = e.random;
      for (int c = 0; c < CLIENTS; c++)
        clients[c] = e.clients[c];
      for (int i = 0; i < 2; i++) begin
        writers[i] = e.writers[i];
        readers[i] = e.readers[i];
      end
      l2 = e.l2;
    endfunction

    function void fail(string reason);
      if (!env.failed) begin
        env.failed = 1;
        $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, env.cycle, $realtime);
      end
      $finish;
    endfunction
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output bit aborted);
      apb_op op;
      op = new(write, addr, wdata);
      env.apb_queue.push_back(op);
      while (!op.done)
        @(env.ptick);
      rdata = op.rdata;
      err = op.err;
      aborted = op.aborted;
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] data);
      bit err;
      bit aborted;
      apb_access(0, addr, '0, data, err, aborted);
      if (aborted)
        fail($sformatf("APB read of %03h aborted", addr));
      if (err)
        fail($sformatf("APB read of %03h ended with pslverr", addr));
    endtask

    task apb_write(input logic [11:0] addr, input logic [31:0] data);
      bit err;
      bit aborted;
      logic [31:0] unused;
      apb_access(1, addr, data, unused, err, aborted);
      if (aborted)
        fail($sformatf("APB write of %03h aborted", addr));
      if (err)
        fail($sformatf("APB write of %03h ended with pslverr", addr));
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected, string name);
      logic [31:0] value;
      apb_read(addr, value);
      if (value !== expected)
        fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
    endtask

    // Counters against the model, at a quiet moment
    task check_counter(int index);
      logic [31:0] value;
      apb_read(REG_COUNTERS + 12'(4 * index), value);
      if (!model.count.accepts(index, value))
        fail($sformatf("%s counter reads %0d, expected %0d to %0d", counter_name(index), value,
                       model.count.low[index], model.count.high[index]));
      // Settle an open count on what the unit counted
      model.count.low[index] = value;
      model.count.high[index] = value;
    endtask

    task check_counters();
      for (int i = 0; i < COUNTERS; i++)
        check_counter(i);
    endtask

    task clear_counter(int index);
      apb_write(REG_COUNTERS + 12'(4 * index), $urandom);
      model.count.clear(index);
      check_counter(index);
    endtask

    task check_fault_register();
      logic [31:0] value;
      logic [31:0] expected;
      apb_read(REG_FAULT, value);
      if (value[31:9] !== '0)
        fail($sformatf("FAULT reads %08h, bits 31 to 9 must be zero", value));
      for (int b = 0; b < 8; b++) begin
        if (value[b] !== env.pin_fault_lockstep[b])
          fail($sformatf("FAULT bit %0d is %b, fault_lockstep[%0d] is %b", b, value[b], b, env.pin_fault_lockstep[b]));
      end
      if (value[8] !== env.pin_fault_uncorrectable)
        fail($sformatf("FAULT bit 8 is %b, fault_uncorrectable is %b", value[8], env.pin_fault_uncorrectable));
    endtask

    task clear_faults(logic [8:0] mask);
      logic [31:0] value;
      for (int b = 0; b < 8; b++)
        if (mask[b])
          env.lockstep_clearing[b] = 1;
      if (mask[8])
        env.unc_clearing = 1;
      apb_write(REG_FAULT, {23'h0, mask} | {$urandom, 9'h0});
      repeat (4) @(env.tick);
      for (int b = 0; b < 8; b++)
        if (mask[b]) begin
          env.lockstep_possible[b] = 0;
          env.lockstep_due[b] = -1;
          env.lockstep_seen[b] = 0;
          env.lockstep_clearing[b] = 0;
        end
      if (mask[8]) begin
        model.unc_possible = 0;
        model.unc_due = -1;
        env.unc_seen = 0;
        env.unc_clearing = 0;
      end
      apb_read(REG_FAULT, value);
      if ((value[8:0] & mask) != 0)
        fail($sformatf("FAULT reads %03h after writing %03h to clear it", value[8:0], mask));
    endtask

    task inject(int bank);
      env.lockstep_possible[bank] = 1;
      apb_write(REG_INJECT, 32'h100 | bank | ($urandom & 32'hFFFF_FE00));
      env.lockstep_due[bank] = env.cycle + 8;
    endtask

    task check_scratch();
      logic [31:0] value;
      apb_read(REG_SCRATCH, value);
      if (env.scratch_known && value !== env.scratch_value)
        fail($sformatf("SCRATCH reads %08h, expected %08h", value, env.scratch_value));
      env.scratch_value = value;
      env.scratch_known = 1;
    endtask

    task write_scratch(logic [31:0] value);
      apb_write(REG_SCRATCH, value);
      env.scratch_value = value;
      env.scratch_known = 1;
    endtask

    // Every register, with the core up and quiet
    task check_registers();
      expect_register(REG_ID, ID_VALUE, "ID");
      expect_register(REG_STATUS, 32'h1, "STATUS");
      expect_register(REG_INJECT, 32'h0, "INJECT");
      check_fault_register();
      check_scratch();
      check_counters();
    endtask

    // Sequencer tasks
    task wait_cycles(int n);
      repeat (n) @(env.tick);
    endtask

    task wait_quiet(int limit);
      int n;
      n = 0;
      while (!env.quiet()) begin
        @(env.tick);
        n++;
        if (n > limit)
          fail({"work still open:", env.open_work()});
      end
    endtask

    task wait_up(int limit);
      int n;
      n = 0;
      while (env.core_phase != PHASE_RUN) begin
        @(env.tick);
        n++;
        if (n > limit)
          fail("the unit did not come up after its reset");
      end
    endtask

    task stop_traffic();
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].generate_traffic = 0;
        clients[c].hold_valid = 0;
      end
      env.feed_writers = 0;
      env.feed_readers = 0;
    endtask

    // Resets at the pins, both asserted at any time
    task core_reset_pulse(int cycles);
      @(env.tick);
      env.set_rst_n(1'b0);
      env.core_fall_time = $realtime;
      repeat (cycles) @(env.tick);
      env.set_rst_n(1'b1);
      env.core_rise_time = $realtime;
    endtask

    // Address plan: clients own sets with set[7] low and set[1:0] = client,
    // streams own sets with set[7] high and set[1:0] = stream (w0, w1, r0, r1).
    // The two tag bases differ in every bit from 12 up, so no high tag bit
    // stays zero on the client or the work path.
    function line_t client_line(int client, int bank, int k, int variant);
      logic [7:0] set;
      set = {1'b0, 5'(k), 2'(client)};
      return make_line(3'(bank), set, 20'h61000 + 20'(variant));
    endfunction

    function line_t stream_line(int stream, int bank, int k, int variant);
      logic [7:0] set;
      set = {1'b1, 5'(k), 2'(stream)};
      return make_line(3'(bank), set, 20'h9E000 + 20'(variant));
    endfunction

    task lookup_lines(int client, line_t lines[$]);
      foreach (lines[i])
        void'(clients[client].push(OP_LOOKUP, {lines[i], 1'b0}, '0));
    endtask

    task request(int client, logic [1:0] op, tile_t tile, meta_t data, output client_request r);
      r = clients[client].push(op, tile, data);
    endtask

    task wait_answer(client_request r, int limit);
      int n;
      n = 0;
      while (!r.answered) begin
        @(env.tick);
        n++;
        if (n > limit)
          fail({r.describe(), " was never answered"});
      end
    endtask

    task do_request(int client, logic [1:0] op, tile_t tile, meta_t data, output client_request r);
      request(client, op, tile, data, r);
      wait_answer(r, 5000);
    endtask

    task read_tile(int stream, stream_tile t);
      readers[stream].in.queue.push_back(t);
    endtask

    task expect_codes(int stream, logic [1:0] codes[$], string what);
      int n;
      n = 0;
      while (readers[stream].history.size() < codes.size()) begin
        @(env.tick);
        n++;
        if (n > 20000)
          fail($sformatf("%s: %0d statuses of %0d came on decompressor%0d", what, readers[stream].history.size(),
                         codes.size(), stream));
      end
      foreach (codes[i])
        if (readers[stream].history[i] != codes[i])
          fail($sformatf("%s: status %0d on decompressor%0d is code %0d, expected %0d", what, i, stream,
                         readers[stream].history[i], codes[i]));
      readers[stream].history.delete();
    endtask

    // Power-on reset at the minimum lengths from whatever state the unit starts in
    task power_on();
      env.core_fall_time = 0.0;
      env.core_rise_time = -1.0;
      fork
        begin
          repeat (RESET_CYCLES) @(env.tick);
          env.set_rst_n(1'b1);
          env.core_rise_time = $realtime;
        end
        begin
          repeat (APB_RESET_CYCLES) @(env.ptick);
          #1;
          env.set_presetn(1'b1);
        end
      join
      wait_up(4000);
      repeat (6) @(env.ptick);
    endtask

    // Working sets
    task give_lines(int client, int per_bank, int variants);
      for (int b = 0; b < BANKS; b++) begin
        clients[client].lines[b].delete();
        clients[client].miss_lines[b].delete();
        for (int k = 0; k < per_bank; k++) begin
          clients[client].lines[b].push_back(client_line(client, b, k, 0));
          for (int v = 1; v < variants; v++)
            clients[client].miss_lines[b].push_back(client_line(client, b, k, v));
        end
      end
    endtask

    task warm_lines(int client);
      for (int b = 0; b < BANKS; b++)
        lookup_lines(client, clients[client].lines[b]);
    endtask

    task write_lines(int client);
      for (int b = 0; b < BANKS; b++)
        foreach (clients[client].lines[b][i])
          for (int odd = 0; odd < 2; odd++)
            void'(clients[client].push(OP_UPDATE, {clients[client].lines[b][i], odd[0]}, random.meta()));
    endtask

    task traffic(int client, int update, int flush, int idle, int miss);
      clients[client].update_percent = update;
      clients[client].flush_percent = flush;
      clients[client].idle_percent = idle;
      clients[client].miss_percent = miss;
      clients[client].generate_traffic = 1;
    endtask

    function string ratio(longint count, longint cycles);
      longint hundredths;
      hundredths = cycles > 0 ? (count * 100) / cycles : 0;
      return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
    endfunction

    // Bank offsets of the streams
    function int bank_offset(int stream, bit aligned);
      int position;
      if (env.step_group == 0)
        return aligned ? 0 : 2 * stream;
      position = env.step_position(stream);
      return position < env.step_group ? 0 : 2 * (position - env.step_group + 1);
    endfunction

    // Stream tiles: write streams own theirs, read tiles are recorded once by
    // the write stream of the same number so that their verifies pass. The
    // four streams start two banks apart, as independent surfaces would,
    // unless they are aligned on one bank sequence.
    task plan_write_tiles(int lines_per_stream, bit aligned = 0);
      for (int w = 0; w < 2; w++) begin
        env.write_tiles[w].delete();
        env.write_next[w] = 0;
        for (int k = 0; k < lines_per_stream; k++) begin
          line_t line;
          line = env.step_one_bank ? stream_line(w, bank_offset(w, aligned), k, 0) :
                                     stream_line(w, (k + bank_offset(w, aligned)) % BANKS, k / BANKS, 0);
          env.write_tiles[w].push_back({line, 1'b0});
          env.write_tiles[w].push_back({line, 1'b1});
        end
      end
    endtask

    task plan_stream_tiles(int lines_per_stream, bit aligned = 0, int read_lines = 0);
      plan_write_tiles(lines_per_stream, aligned);
      if (read_lines == 0)
        read_lines = lines_per_stream;
      for (int r = 0; r < 2; r++) begin
        env.read_tiles[r].delete();
        env.read_next[r] = 0;
        for (int k = 0; k < read_lines; k++) begin
          line_t line;
          line = env.step_one_bank ? stream_line(2 + r, bank_offset(2 + r, aligned), k, 0) :
                                     stream_line(2 + r, (k + bank_offset(2 + r, aligned)) % BANKS, k / BANKS, 0);
          for (int odd = 0; odd < 2; odd++) begin
            stream_tile t;
            t = env.new_tile({line, odd[0]}, (k + odd) % 2 == 0 ? env.short_sectors : env.long_sectors, 0);
            env.read_tiles[r].push_back(t);
            writers[r].in.queue.push_back(env.copy_tile(t, 0));
          end
        end
      end
    endtask

    task prime_streams();
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < env.write_tiles[w].size(); i++)
          writers[w].in.queue.push_back(env.new_tile(env.write_tiles[w][i], env.tile_length(), 0));
      wait_quiet(20000);
      for (int r = 0; r < 2; r++)
        for (int i = 0; i < env.read_tiles[r].size(); i++)
          read_tile(r, env.read_tiles[r][i]);
      wait_quiet(20000);
    endtask

    // One measuring window of the workload, drawn from its own seed. Every
    // client and stream counter starts afresh, and the lowest counts so far
    // are carried in lowest_lookups and lowest_sectors (-1 before the first).
    task measure_window(int seed, int window, inout longint lowest_lookups, inout longint lowest_sectors);
      longint sectors;
      int first_cycle;
      env.reseed(seed);
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].idle_cycles = 0;
        clients[c].blocked_cycles = 0;
      end
      for (int i = 0; i < 2; i++) begin
        writers[i].in.starved = 0;
        writers[i].in.held = 0;
        readers[i].in.starved = 0;
        readers[i].in.held = 0;
      end
      env.window_cycles = 0;
      env.window_accepted = 0;
      for (int i = 0; i < 4; i++)
        env.window_sectors[i] = 0;
      first_cycle = env.cycle + 1;
      env.measuring = 1;
      wait_cycles(window);
      env.measuring = 0;

      sectors = env.window_sectors[0];
      for (int i = 1; i < 4; i++)
        if (env.window_sectors[i] < sectors)
          sectors = env.window_sectors[i];
      if (lowest_lookups < 0 || env.window_accepted < lowest_lookups)
        lowest_lookups = env.window_accepted;
      if (lowest_sectors < 0 || sectors < lowest_sectors)
        lowest_sectors = sectors;
      $display("window of seed %0d from cycle %0d: %s lookups and %s sectors a cycle, sectors %0d %0d %0d %0d",
               seed, first_cycle, ratio(env.window_accepted, env.window_cycles), ratio(sectors, env.window_cycles),
               env.window_sectors[0], env.window_sectors[1], env.window_sectors[2], env.window_sectors[3]);
      $display("  clients without a request %0d %0d %0d %0d, with ready low %0d %0d %0d %0d cycles",
               clients[0].idle_cycles, clients[1].idle_cycles, clients[2].idle_cycles, clients[3].idle_cycles,
               clients[0].blocked_cycles, clients[1].blocked_cycles, clients[2].blocked_cycles,
               clients[3].blocked_cycles);
      $display("  compressor held %0d %0d, fabric_read held %0d %0d, streams idle %0d %0d %0d %0d cycles",
               writers[0].in.held, writers[1].in.held, readers[0].in.held, readers[1].in.held,
               writers[0].in.starved, writers[1].in.starved, readers[0].in.starved, readers[1].in.starved);
    endtask

    // Nine windows with the four streams in step on one bank sequence, the
    // write streams on the read streams' tile lengths (finding R1)
    task measure_aligned(int window);
      for (int seed = 1; seed <= WINDOW_SEEDS; seed++) begin
        env.reseed(seed);
        env.window_cycles = 0;
        env.window_accepted = 0;
        env.window_aligned = 0;
        for (int i = 0; i < 4; i++)
          env.window_sectors[i] = 0;
        env.measuring = 1;
        wait_cycles(window);
        env.measuring = 0;
        $display("aligned streams, seed %0d: %s %s %s %s sectors a cycle (w0 w1 r0 r1), sectors %0d %0d %0d %0d of %0d, %0d lookups",
                 seed, ratio(env.window_sectors[0], env.window_cycles), ratio(env.window_sectors[1], env.window_cycles),
                 ratio(env.window_sectors[2], env.window_cycles), ratio(env.window_sectors[3], env.window_cycles),
                 env.window_sectors[0], env.window_sectors[1], env.window_sectors[2], env.window_sectors[3],
                 env.window_cycles, env.window_accepted);
        check_aligned(seed, 4);
      end
    endtask

    // A window counts as aligned when the group names one bank, and the
    // other streams other banks, in at least two thirds of its cycles. A
    // stream in step starts at most half a tile (4 cycles) away from the
    // first, which leaves 8 of the 12 cycles of a line aligned.
    task check_aligned(int seed, int group);
      $display("  all %0d streams of the group on one bank in %0d of %0d cycles", group, env.window_aligned,
               env.window_cycles);
      if (env.window_aligned * 3 < env.window_cycles * 2)
        model.error($sformatf("window of seed %0d has the %0d streams of its group on one bank in only %0d of %0d cycles",
                              seed, group, env.window_aligned, env.window_cycles));
    endtask

    // Nine windows with the streams held in step by index, the first group
    // of them (w0, r0, w1, r1) on one bank sequence and the others two banks
    // apart, or each group on a single bank (finding R1)
    task measure_in_step(int group, bit one_bank, int window, int lead_in);
      longint lowest[4];
      env.feed_writers = 0;
      env.feed_readers = 0;
      for (int c = 0; c < CLIENTS; c++)
        clients[c].generate_traffic = 0;
      wait_quiet(20000);
      env.step_group = group;
      env.step_one_bank = one_bank;
      plan_stream_tiles(16, 1);
      wait_quiet(20000);
      prime_streams();
      env.step_lead = -1;
      for (int i = 0; i < 4; i++) begin
        env.step_next[i] = 0;
        lowest[i] = -1;
      end
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 25, 0, 0, 0);
      env.feed_writers = 1;
      env.feed_readers = 1;
      wait_cycles(lead_in);

      for (int seed = 1; seed <= WINDOW_SEEDS; seed++) begin
        env.reseed(seed);
        env.window_cycles = 0;
        env.window_accepted = 0;
        env.window_aligned = 0;
        for (int i = 0; i < 4; i++)
          env.window_sectors[i] = 0;
        for (int b = 0; b < BANKS; b++)
          env.window_results[b] = 0;
        for (int i = 0; i < 2; i++) begin
          writers[i].in.held = 0;
          readers[i].in.held = 0;
          writers[i].in.starved = 0;
          readers[i].in.starved = 0;
        end
        env.measuring = 1;
        wait_cycles(window);
        env.measuring = 0;
        for (int i = 0; i < 4; i++)
          if (lowest[i] < 0 || env.window_sectors[i] < lowest[i])
            lowest[i] = env.window_sectors[i];
        $display("streams in step (group of %0d), seed %0d: %s %s %s %s sectors a cycle (w0 w1 r0 r1), sectors %0d %0d %0d %0d of %0d, %0d lookups",
                 group, seed, ratio(env.window_sectors[0], env.window_cycles),
                 ratio(env.window_sectors[1], env.window_cycles), ratio(env.window_sectors[2], env.window_cycles),
                 ratio(env.window_sectors[3], env.window_cycles), env.window_sectors[0], env.window_sectors[1],
                 env.window_sectors[2], env.window_sectors[3], env.window_cycles, env.window_accepted);
        $display("  held %0d %0d %0d %0d, idle %0d %0d %0d %0d cycles", writers[0].in.held, writers[1].in.held,
                 readers[0].in.held, readers[1].in.held, writers[0].in.starved, writers[1].in.starved,
                 readers[0].in.starved, readers[1].in.starved);
        $display("  work results by bank %0d %0d %0d %0d %0d %0d %0d %0d", env.window_results[0], env.window_results[1],
                 env.window_results[2], env.window_results[3], env.window_results[4], env.window_results[5],
                 env.window_results[6], env.window_results[7]);
        check_aligned(seed, group);
      end
      $display("streams in step (group of %0d), lowest window: %s %s %s %s sectors a cycle (w0 w1 r0 r1)", group,
               ratio(lowest[0], window), ratio(lowest[1], window), ratio(lowest[2], window), ratio(lowest[3], window));

      env.feed_writers = 0;
      env.feed_readers = 0;
      for (int c = 0; c < CLIENTS; c++)
        clients[c].generate_traffic = 0;
      wait_quiet(20000);
      env.step_group = 0;
      env.step_one_bank = 0;
      env.feed_writers = 1;
      env.feed_readers = 1;
    endtask

    // Windows in which the write streams dirty clean lines (+clean_lines).
    // Each write stream gets 256 lines, all resident after one LOOKUP each
    // but never written, so its first record to every line queues a tag
    // write. At about 12 sectors a line that lasts some 3,000 cycles, which
    // covers the lead-in and two windows. A window in which a write stream
    // came round to its first line again fails the run, because it would no
    // longer measure what it claims.
    localparam int CLEAN_LINES = 256;
    localparam int CLEAN_WINDOWS = 2;

    task measure_clean_lines();
      int window;
      int lead_in;
      int started[2];
      longint lowest_lookups;
      longint lowest_sectors;
      plan_stream_tiles(CLEAN_LINES, 0, 8);
      wait_quiet(20000);
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < env.write_tiles[w].size(); i += 2)
          void'(clients[(w + i / 2) % CLIENTS].push(OP_LOOKUP, env.write_tiles[w][i], '0));
      wait_quiet(20000);
      for (int r = 0; r < 2; r++)
        foreach (env.read_tiles[r][i])
          read_tile(r, env.read_tiles[r][i]);
      wait_quiet(20000);

      // Same traffic as the normal windows
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 25, 0, 0, 0);
      env.feed_writers = 1;
      env.feed_readers = 1;
      lead_in = 200;
      void'($value$plusargs("lead_in=%d", lead_in));
      wait_cycles(lead_in);

      window = 1000;
      void'($value$plusargs("window=%d", window));
      lowest_lookups = -1;
      lowest_sectors = -1;
      for (int s = 1; s <= CLEAN_WINDOWS; s++) begin
        for (int w = 0; w < 2; w++)
          started[w] = env.write_next[w];
        measure_window(s, window, lowest_lookups, lowest_sectors);
        $display("  write tiles started on clean lines %0d %0d", env.write_next[0] - started[0],
                 env.write_next[1] - started[1]);
        for (int w = 0; w < 2; w++)
          if (env.write_next[w] <= started[w])
            model.error($sformatf("compressor%0d ran out of clean lines in clean-line window %0d", w, s));
      end
      $display("FIGURE clean_lines_lookups_per_cycle %s", ratio(lowest_lookups, window));
      $display("FIGURE clean_lines_sectors_per_cycle %s", ratio(lowest_sectors, window));
      if (lowest_lookups < 4 * window)
        model.error($sformatf("lookup rate %s a cycle in a clean-line window, below 4.00",
                              ratio(lowest_lookups, window)));
      if (lowest_sectors < window)
        model.error($sformatf("stream rate %s sectors a cycle in a clean-line window, below 1.00",
                              ratio(lowest_sectors, window)));

      // Lookups after the dones see the records
      env.feed_writers = 0;
      env.feed_readers = 0;
      stop_traffic();
      wait_quiet(20000);
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < env.write_next[w]; i++)
          void'(clients[(w + i) % CLIENTS].push(OP_LOOKUP, env.write_tiles[w][i], '0));
      wait_quiet(20000);
      check_registers();
    endtask

    // L2 reads of a read stream's lines, each line counted once although
    // both of its tiles may be in the stream
    function int read_line_fills(int stream);
      int reads;
      bit counted[line_t];
      reads = 0;
      foreach (env.read_tiles[stream][i]) begin
        line_t line;
        line = env.read_tiles[stream][i].tile[31:1];
        if (!counted.exists(line) && l2.line_reads.exists(line))
          reads += l2.line_reads[line];
        counted[line] = 1;
      end
      return reads;
    endfunction

    function int failed_reads(int stream);
      return readers[stream].codes[1] + readers[stream].codes[2] + readers[stream].codes[3];
    endfunction

    // The raw-read runs (+raw_misses, +raw_marks) share what follows.
    // UPDATEs of read tiles: one answered BUSY had no effect and is sent
    // again.
    task update_read_tiles(string what, client_request sent[$]);
      for (int round = 0; sent.size() > 0; round++) begin
        client_request busy[$];
        wait_quiet(20000);
        if (round == 20)
          fail($sformatf("%s: %0d UPDATEs of read tiles still answered BUSY after 20 rounds", what, sent.size()));
        foreach (sent[i])
          if (sent[i].observed_status == ST_BUSY)
            busy.push_back(clients[sent[i].client].push(OP_UPDATE, sent[i].tile, sent[i].data));
        sent = busy;
      end
    endtask

    // Lead-in and windows with the traffic of the normal windows. Each
    // window's sectors go to raw_sectors. A window fails when a read stream
    // came round to its first line again in it, or when it saw no L2 read of
    // a read stream's lines, so that the case was not built.
    localparam int RAW_MOST_WINDOWS = 4;
    longint raw_sectors[RAW_MOST_WINDOWS][4];

    task raw_windows(string what, string window_name, int windows, output int window, output longint lowest_lookups);
      int lead_in;
      int started[2];
      int fills[2];
      int window_fills[RAW_MOST_WINDOWS][2];
      longint lowest_sectors;
      if (windows > RAW_MOST_WINDOWS)
        fail($sformatf("%s: %0d windows, more than the %0d that raw_sectors holds", what, windows, RAW_MOST_WINDOWS));
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 25, 0, 0, 0);
      env.feed_writers = 1;
      env.feed_readers = 1;
      lead_in = 1000;
      void'($value$plusargs("lead_in=%d", lead_in));
      wait_cycles(lead_in);

      window = 1000;
      void'($value$plusargs("window=%d", window));
      lowest_lookups = -1;
      lowest_sectors = -1;
      for (int n = 0; n < windows; n++) begin
        for (int r = 0; r < 2; r++) begin
          started[r] = env.read_next[r];
          fills[r] = read_line_fills(r);
        end
        measure_window(n + 1, window, lowest_lookups, lowest_sectors);
        for (int i = 0; i < 4; i++)
          raw_sectors[n][i] = env.window_sectors[i];
        for (int r = 0; r < 2; r++) begin
          window_fills[n][r] = read_line_fills(r) - fills[r];
          if (env.read_next[r] < started[r])
            model.error($sformatf("fabric_read%0d came round to its first line again in %s window %0d", r,
                                  window_name, n + 1));
        end
        $display("  L2 reads of the read streams' lines %0d %0d", window_fills[n][0], window_fills[n][1]);
      end
      for (int n = 0; n < windows; n++)
        for (int r = 0; r < 2; r++)
          if (window_fills[n][r] == 0)
            model.error($sformatf("%s: no L2 read of fabric_read%0d's lines in window %0d, so the case was not built",
                                  what, r, n + 1));
    endtask

    // The streams stop, and every raw read since failed counted its codes
    // must have passed
    task stop_raw_reads(string what, int failed[2]);
      env.feed_writers = 0;
      env.feed_readers = 0;
      stop_traffic();
      wait_quiet(20000);
      for (int r = 0; r < 2; r++)
        if (failed_reads(r) != failed[r])
          model.error($sformatf("%s: %0d raw reads on decompressor%0d did not pass, so the case was not built",
                                what, failed_reads(r) - failed[r], r));
    endtask

    // Lookups of every stream tile, which the model checks
    task lookup_stream_tiles();
      for (int w = 0; w < 2; w++)
        foreach (env.write_tiles[w][i])
          void'(clients[(w + i) % CLIENTS].push(OP_LOOKUP, env.write_tiles[w][i], '0));
      for (int r = 0; r < 2; r++)
        foreach (env.read_tiles[r][i])
          void'(clients[(r + i) % CLIENTS].push(OP_LOOKUP, env.read_tiles[r][i].tile, '0));
      wait_quiet(20000);
      check_registers();
    endtask

    // Windows in which both read streams carry raw copies and every other
    // line they read misses (+raw_misses). A read stream reads the even tile
    // of each line, and each of its lines is followed by a line of the same
    // bank and set, which misses and evicts it. Every tile is stored as RAW
    // with its raw copy's CRC, so each verify passes and no mark-raw is
    // made. RAW_PAIRS pairs of 16 sectors outlast the lead-in and both
    // windows at full rate.
    localparam int RAW_PAIRS = 256;
    localparam int RAW_WINDOWS = 2;

    task measure_raw_misses();
      int window;
      int failed[2];
      longint lowest_lookups;
      longint lowest_read;
      string names[4] = '{"compressor0", "compressor1", "fabric_read0", "fabric_read1"};
      plan_write_tiles(8);
      for (int r = 0; r < 2; r++) begin
        env.read_tiles[r].delete();
        env.read_next[r] = 0;
        for (int k = 0; k < RAW_PAIRS; k++)
          for (int v = 0; v < 2; v++) begin
            line_t line;
            line = stream_line(2 + r, (k + bank_offset(2 + r, 0)) % BANKS, (k / BANKS) % 32,
                               2 * (k / (32 * BANKS)) + v);
            env.read_tiles[r].push_back(env.new_tile({line, 1'b0}, 8, 1));
          end
      end

      // Second lines stored first, so that the first lines evict them
      for (int v = 1; v >= 0; v--) begin
        client_request sent[$];
        for (int r = 0; r < 2; r++)
          foreach (env.read_tiles[r][i])
            if (i % 2 == v)
              sent.push_back(clients[(i / 2 + r) % CLIENTS].push(OP_UPDATE, env.read_tiles[r][i].tile,
                                                                  raw_meta(env.read_tiles[r][i].crc())));
        update_read_tiles("raw misses", sent);
      end
      for (int w = 0; w < 2; w++)
        foreach (env.write_tiles[w][i])
          writers[w].in.queue.push_back(env.new_tile(env.write_tiles[w][i], env.tile_length(), 0));
      wait_quiet(20000);
      for (int r = 0; r < 2; r++)
        foreach (env.read_tiles[r][i]) begin
          stream_tile t;
          t = env.read_tiles[r][i];
          if (model.value(t.tile) != raw_meta(t.crc()) || model.line_resident(t.tile[31:1]) != (i % 2 == 0))
            fail($sformatf("raw misses: tile %08h is not stored as RAW with its raw copy's CRC, or its line is %0s",
                           t.tile, model.line_resident(t.tile[31:1]) ? "cached" : "not cached"));
        end
      for (int r = 0; r < 2; r++)
        failed[r] = failed_reads(r);

      raw_windows("raw misses", "raw-miss", RAW_WINDOWS, window, lowest_lookups);
      lowest_read = -1;
      for (int n = 0; n < RAW_WINDOWS; n++)
        for (int r = 0; r < 2; r++)
          if (lowest_read < 0 || raw_sectors[n][2 + r] < lowest_read)
            lowest_read = raw_sectors[n][2 + r];
      $display("FIGURE raw_misses_lookups_per_cycle %s", ratio(lowest_lookups, window));
      $display("FIGURE raw_misses_sectors_per_cycle %s", ratio(lowest_read, window));
      // The fills of the streams' misses take cycles of the clients' banks,
      // so the lookup rate is printed here and held to 4.00 by the plain
      // workload only
      if (lowest_lookups < 4 * window)
        $display("raw misses: lookup rate %s a cycle in the lowest window", ratio(lowest_lookups, window));
      for (int n = 0; n < RAW_WINDOWS; n++)
        for (int i = 0; i < 4; i++)
          if (raw_sectors[n][i] < window)
            model.error($sformatf("raw misses: %s took %0d sectors in window %0d of %0d cycles, below 1.00 a cycle",
                                  names[i], raw_sectors[n][i], n + 1, window));

      // Every verify passed, and lookups see the records and the RAW tiles
      stop_raw_reads("raw misses", failed);
      lookup_stream_tiles();
    endtask

    // Windows in which both read streams carry raw copies of tiles stored in
    // a mode other than RAW, so that every verify marks (+raw_marks). Each
    // read stream walks MARK_LINES lines and then MARK_LINES lines of the
    // same banks and sets with other tags, and reads both tiles of every
    // line as eight-sector raw copies. The second group is stored last, so
    // every line misses: the first tile of a line misses and the second
    // joins it. No tile is read twice. Each write stream writes the tiles of
    // MARK_WRITE_LINES lines, so that it always has a tile whose record is
    // done: with the eight lines of the other windows the slower dones left
    // the write streams without a tile to write, and the run measured its
    // own compressors. The run prints the rates and does not hold them to
    // 1.00, since the specification gives one sector a cycle to raw tiles
    // that do not mark; it fails when the case was not built.
    localparam int MARK_LINES = 170;
    localparam int MARK_WRITE_LINES = 32;
    localparam int MARK_WINDOWS = 4;

    task measure_raw_marks();
      int window;
      int failed[2];
      longint lowest_lookups;
      longint lowest_read;
      longint lowest_write;
      plan_write_tiles(MARK_WRITE_LINES);
      for (int r = 0; r < 2; r++) begin
        env.read_tiles[r].delete();
        env.read_next[r] = 0;
        for (int g = 0; g < 2; g++)
          for (int k = 0; k < MARK_LINES; k++) begin
            line_t line;
            line = stream_line(2 + r, (k + bank_offset(2 + r, 0)) % BANKS, (k / BANKS) % 32, 4 + g);
            for (int odd = 0; odd < 2; odd++)
              env.read_tiles[r].push_back(env.new_tile({line, odd[0]}, 8, 1));
          end
      end

      // Stored in the modes of compressed tiles, the first group first, so
      // that the second evicts it
      for (int g = 0; g < 2; g++) begin
        client_request sent[$];
        for (int r = 0; r < 2; r++)
          foreach (env.read_tiles[r][i])
            if (i / (2 * MARK_LINES) == g)
              sent.push_back(clients[(i / 2 + r) % CLIENTS].push(OP_UPDATE, env.read_tiles[r][i].tile,
                                                                  stored_meta(env.read_tiles[r][i])));
        update_read_tiles("raw marks", sent);
      end
      for (int w = 0; w < 2; w++)
        foreach (env.write_tiles[w][i])
          writers[w].in.queue.push_back(env.new_tile(env.write_tiles[w][i], env.tile_length(), 0));
      wait_quiet(20000);
      for (int r = 0; r < 2; r++)
        foreach (env.read_tiles[r][i]) begin
          stream_tile t;
          t = env.read_tiles[r][i];
          if (model.value(t.tile) != stored_meta(t) || meta_mode(model.value(t.tile)) == MODE_RAW ||
              model.line_resident(t.tile[31:1]) != (i >= 2 * MARK_LINES))
            fail($sformatf("raw marks: tile %08h is not stored in its compressed mode, or its line is %0s",
                           t.tile, model.line_resident(t.tile[31:1]) ? "cached" : "not cached"));
        end
      for (int r = 0; r < 2; r++)
        failed[r] = failed_reads(r);

      raw_windows("raw marks", "raw-mark", MARK_WINDOWS, window, lowest_lookups);
      lowest_read = -1;
      lowest_write = -1;
      for (int n = 0; n < MARK_WINDOWS; n++)
        for (int i = 0; i < 4; i++) begin
          if (i < 2 && (lowest_write < 0 || raw_sectors[n][i] < lowest_write))
            lowest_write = raw_sectors[n][i];
          if (i >= 2 && (lowest_read < 0 || raw_sectors[n][i] < lowest_read))
            lowest_read = raw_sectors[n][i];
        end
      $display("FIGURE raw_marks_lookups_per_cycle %s", ratio(lowest_lookups, window));
      $display("FIGURE raw_marks_read_sectors_per_cycle %s", ratio(lowest_read, window));
      $display("FIGURE raw_marks_write_sectors_per_cycle %s", ratio(lowest_write, window));

      // Every raw read passed, every tile read was marked RAW with its raw
      // copy's CRC, every other tile keeps its compressed mode, and lookups
      // see them all
      stop_raw_reads("raw marks", failed);
      for (int r = 0; r < 2; r++) begin
        int marked;
        marked = 0;
        foreach (env.read_tiles[r][i]) begin
          stream_tile t;
          t = env.read_tiles[r][i];
          if (model.value(t.tile) == raw_meta(t.crc()))
            marked++;
          else if (i < env.read_next[r] || model.value(t.tile) != stored_meta(t))
            model.error($sformatf("raw marks: tile %08h of fabric_read%0d was %0s marked RAW", t.tile, r,
                                  i < env.read_next[r] ? "read and not" : "not read and"));
        end
        $display("raw marks: %0d tiles of fabric_read%0d marked RAW", marked, r);
        if (marked != env.read_next[r])
          model.error($sformatf("raw marks: %0d tiles of fabric_read%0d marked RAW, %0d read", marked, r,
                                env.read_next[r]));
      end
      lookup_stream_tiles();
    endtask

    // The stored metadata of a read tile of +raw_marks: its own mode, which
    // new_tile draws from the compressed modes 0 to 14, four sectors and a
    // CRC that its raw copy does not give
    function meta_t stored_meta(stream_tile t);
      return make_meta(t.mode, 4'd4, t.clear_index, ~t.crc());
    endfunction

    task run_workload();
      bit aligned_writes;
      int step_group;
      bit one_bank;
      int window;
      int lead_in;
      int resume_seed;
      longint lowest_lookups;
      longint lowest_sectors;
      l2.min_delay = 6;
      l2.max_delay = 16;
      env.short_sectors = 4;
      env.long_sectors = 8;
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 4, 2);
        warm_lines(c);
      end

      // Every line of the working set is written once before the windows.
      // The first write to a clean line queues a tag write, and with the
      // two-cycle tag wait of release 1.2 a line left clean by the random
      // lead-in cost a window eight lookups (+seed=6). +clean_lines measures
      // the opposite case.
      for (int c = 0; c < CLIENTS; c++)
        write_lines(c);
      if ($test$plusargs("clean_lines")) begin
        measure_clean_lines();
        return;
      end
      if ($test$plusargs("raw_misses")) begin
        measure_raw_misses();
        return;
      end
      if ($test$plusargs("raw_marks")) begin
        measure_raw_marks();
        return;
      end
      plan_stream_tiles(8);
      wait_quiet(20000);
      prime_streams();

      // Measuring window: distinct banks, hits, full-rate streams, all ready
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 25, 0, 0, 0);
      env.feed_writers = 1;
      env.feed_readers = 1;
      lead_in = 1000;
      void'($value$plusargs("lead_in=%d", lead_in));
      aligned_writes = $test$plusargs("aligned_writes");
      step_group = 0;
      void'($value$plusargs("streams_in_step=%d", step_group));
      one_bank = $test$plusargs("streams_one_bank");
      wait_cycles(lead_in);

      // One window for each of the seeds 1 to 9 in turn. The traffic runs on
      // between them, and each window reseeds the random draw when it opens.
      // The rest of the run goes on from a value drawn from +seed here, so
      // that it still differs from seed to seed.
      window = 1000;
      void'($value$plusargs("window=%d", window));
      resume_seed = $urandom;
      lowest_lookups = -1;
      lowest_sectors = -1;
      for (int s = 1; s <= WINDOW_SEEDS; s++)
        measure_window(s, window, lowest_lookups, lowest_sectors);
      env.reseed(resume_seed);
      $display("FIGURE lookups_per_cycle %s", ratio(lowest_lookups, window));
      $display("FIGURE stream_sectors_per_cycle %s", ratio(lowest_sectors, window));
      if (lowest_lookups < 4 * window)
        model.error($sformatf("lookup rate %s a cycle in a window, below 4.00", ratio(lowest_lookups, window)));
      if (lowest_sectors < window)
        model.error($sformatf("stream rate %s sectors a cycle in a window, below 1.00", ratio(lowest_sectors, window)));

      // Lookups after the dones see the records
      env.feed_writers = 0;
      env.feed_readers = 0;
      for (int c = 0; c < CLIENTS; c++)
        clients[c].generate_traffic = 0;
      wait_quiet(20000);
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < env.write_tiles[w].size(); i++)
          void'(clients[(w + i) % CLIENTS].push(OP_LOOKUP, env.write_tiles[w][i], '0));
      wait_quiet(20000);
      env.feed_writers = 1;
      env.feed_readers = 1;

      // The same traffic with all four streams on one bank sequence, which
      // asks one bank for more work than its free cycles take
      env.feed_writers = 0;
      env.feed_readers = 0;
      wait_quiet(20000);
      plan_stream_tiles(8, 1);
      wait_quiet(20000);
      prime_streams();
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 25, 0, 0, 0);
      env.aligned_writes = aligned_writes;
      env.feed_writers = 1;
      env.feed_readers = 1;
      wait_cycles(lead_in);
      if (aligned_writes)
        measure_aligned(window);
      env.window_cycles = 0;
      for (int i = 0; i < 4; i++)
        env.window_sectors[i] = 0;
      env.window_accepted = 0;
      env.measuring = 1;
      wait_cycles(1000);
      env.measuring = 0;
      begin
        longint lowest;
        lowest = env.window_sectors[0];
        for (int i = 1; i < 4; i++)
          if (env.window_sectors[i] < lowest)
            lowest = env.window_sectors[i];
        $display("FIGURE aligned_stream_sectors_per_cycle %s", ratio(lowest, env.window_cycles));
        $display("aligned window of %0d cycles: sectors %0d %0d %0d %0d", env.window_cycles, env.window_sectors[0],
                 env.window_sectors[1], env.window_sectors[2], env.window_sectors[3]);
      end

      env.aligned_writes = 0;
      if (step_group > 0)
        measure_in_step(step_group, one_bank, window, lead_in);

      // Busy phase with back-pressure, misses, write-backs and flushes
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 25, 2, 5, 3);
      for (int i = 0; i < 2; i++) begin
        writers[i].out.ready_percent = 85;
        readers[i].out.ready_percent = 85;
        writers[i].in.valid_percent = 90;
        readers[i].in.valid_percent = 90;
      end
      l2.req_ready_percent = 70;
      wait_cycles(2000);
      stop_traffic();
      wait_quiet(20000);
      check_registers();
    endtask

    task run_one_bank();
      client_request r[CLIENTS];
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 4, 1);
        lookup_lines(c, clients[c].lines[0]);
        lookup_lines(c, clients[c].lines[5]);
      end
      wait_quiet(20000);

      // Every client on bank 0 in every cycle
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].fixed_bank = 0;
        traffic(c, 30, 0, 0, 0);
      end
      wait_cycles(800);

      // Two banks with gaps, so that ages and ties vary
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].bank_choices.delete();
        clients[c].bank_choices.push_back(0);
        clients[c].bank_choices.push_back(5);
        traffic(c, 30, 0, 35, 0);
      end
      wait_cycles(800);
      stop_traffic();
      wait_quiet(5000);

      // Several clients on one tile in one cycle
      for (int i = 0; i < 24; i++) begin
        tile_t tile;
        tile = {clients[i % 4].lines[0][i % 4], i[0]};
        for (int c = 0; c < CLIENTS; c++) begin
          logic [1:0] op;
          op = ((i + c) % 3 == 0) ? OP_UPDATE : OP_LOOKUP;
          request(c, op, tile, random.meta(), r[c]);
        end
        wait_quiet(200);
      end
      check_registers();
    endtask

    task run_misses();
      l2.min_delay = 40;
      l2.max_delay = 240;
      l2.req_ready_percent = 60;
      for (int c = 0; c < CLIENTS; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          clients[c].lines[b].delete();
          for (int k = 0; k < 2; k++)
            for (int v = 0; v < 3; v++)
              clients[c].lines[b].push_back(client_line(c, b, k, v));
        end
        traffic(c, 40, 10, 20, 0);
      end
      wait_cycles(5000);
      stop_traffic();
      wait_quiet(20000);

      // Round-robin order at the L2 port. With the request ready low, a miss
      // in bank a and then one in bank b fill the port's output registers,
      // and misses in a bank below b and one above it wait. The one above b
      // must be taken first.
      for (int round = 0; round < 4; round++) begin
        int a;
        int b;
        int below;
        int above;
        client_request r;
        l2.req_ready_percent = 0;
        l2.min_delay = 6;
        l2.max_delay = 12;
        b = random.range(2, 5);
        a = random.range(0, b - 1);
        below = random.range(0, b - 1);
        if (below == a)
          below = (a + 1) % b;
        above = random.range(b + 1, BANKS - 1);
        request(0, OP_LOOKUP, {client_line(0, a, 20 + round, 0), 1'b0}, '0, r);
        wait_cycles(3);
        request(1, OP_LOOKUP, {client_line(1, b, 20 + round, 0), 1'b0}, '0, r);
        wait_cycles(12);
        request(2, OP_LOOKUP, {client_line(2, below, 20 + round, 0), 1'b0}, '0, r);
        request(3, OP_LOOKUP, {client_line(3, above, 20 + round, 0), 1'b0}, '0, r);
        l2.round_robin_pending[a] = 1;
        l2.round_robin_pending[b] = 1;
        l2.round_robin_pending[below] = 1;
        l2.round_robin_pending[above] = 1;
        wait_cycles(60);
        l2.round_robin_skip = 2;
        l2.round_robin_check = 1;
        l2.req_ready_percent = 100;
        wait_quiet(5000);
        l2.round_robin_check = 0;
      end

      // Everything written must come back, through write-backs and fills
      for (int c = 0; c < CLIENTS; c++)
        for (int b = 0; b < BANKS; b++)
          for (int i = 0; i < clients[c].lines[b].size(); i++) begin
            void'(clients[c].push(OP_LOOKUP, {clients[c].lines[b][i], 1'b0}, '0));
            void'(clients[c].push(OP_LOOKUP, {clients[c].lines[b][i], 1'b1}, '0));
          end
      wait_quiet(40000);
      check_registers();
    endtask

    task run_fills_under_hits();
      l2.min_delay = 8;
      l2.max_delay = 60;
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 4, 3);
        warm_lines(c);
      end
      wait_quiet(20000);
      for (int c = 0; c < CLIENTS; c++)
        traffic(c, 20, 0, 0, 8);
      wait_cycles(4000);
      stop_traffic();
      wait_quiet(20000);

      // Each client alone, with a request every cycle and few misses, gets a
      // hit response in almost every cycle, so that its own throttle has to
      // open the cycle for a late answer
      l2.min_delay = 6;
      l2.max_delay = 12;
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].late_wait_limit = LATE_WAIT_LIMIT;
        clients[c].max_late_wait = 0;
        traffic(c, 20, 0, 0, 1);
        wait_cycles(1500);
        stop_traffic();
        wait_quiet(20000);
        clients[c].late_wait_limit = 0;
        $display("client %0d alone: longest wait of a late answer after its fill %0d cycles", c,
                 clients[c].max_late_wait);
      end

      // A flood of late answers from seven banks, which drains slowly because
      // its clients have a hit response in almost every cycle, does not hold
      // back the late answer of the eighth bank for another client: the late
      // channel takes the banks in turn. Each flooding client keeps six of its
      // sixteen ids free for its hits.
      begin
        int flooders[3] = '{0, 2, 3};
        int others[7] = '{0, 1, 2, 4, 5, 6, 7};
        client_request lone;
        client_request last[3];
        client_request r;
        for (int f = 0; f < 3; f++) begin
          give_lines(flooders[f], 4, 1);
          warm_lines(flooders[f]);
        end
        wait_quiet(20000);
        l2.min_delay = 100;
        l2.max_delay = 100;
        for (int f = 0; f < 3; f++)
          clients[flooders[f]].hold_valid = 1;
        for (int j = 0; j < 5; j++) begin
          for (int f = 0; f < 3; f++) begin
            int n;
            n = 5 * f + j;
            request(flooders[f], OP_LOOKUP, {client_line(flooders[f], others[n % 7], 8 + n / 7, 7), 1'b0}, '0, r);
            request(flooders[f], OP_LOOKUP, {client_line(flooders[f], others[n % 7], 8 + n / 7, 7), 1'b1}, '0,
                    last[f]);
          end
        end
        // Sustained traffic and the lone miss start once a client's last
        // directed request is taken, so that the lone fill arrives when the
        // flood's answers have backed up.
        for (int f = 0; f < 3; f++) begin
          while (last[f].accept_cycle < 0)
            @(env.tick);
          traffic(flooders[f], 0, 0, 0, 0);
        end
        request(1, OP_LOOKUP, {client_line(1, 3, 8, 7), 1'b0}, '0, lone);
        for (int f = 0; f < 3; f++)
          clients[flooders[f]].max_late_wait = 0;
        clients[1].late_wait_limit = FLOOD_WAIT_LIMIT;
        clients[1].max_late_wait = 0;
        for (int i = 0; i < 3000 && !lone.answered; i++)
          @(env.tick);
        stop_traffic();
        wait_quiet(20000);
        clients[1].late_wait_limit = 0;
        $display("late answer of bank 3 under a flood from the other banks: %0d cycles after its fill, flood %0d %0d %0d",
                 clients[1].max_late_wait, clients[0].max_late_wait, clients[2].max_late_wait, clients[3].max_late_wait);
      end
      check_registers();
    endtask

    // Codes as a string of digits, oldest first
    task expect_code_string(int stream, string codes, string what);
      logic [1:0] list[$];
      for (int i = 0; i < codes.len(); i++)
        list.push_back(2'(codes[i] - "0"));
      expect_codes(stream, list, what);
    endtask

    function stream_tile bad_copy(stream_tile t);
      return env.new_tile(t.tile, t.sectors.size(), 0);
    endfunction

    task wait_meta(tile_t tile, meta_t expected);
      client_request r;
      for (int i = 0; i < 100; i++) begin
        do_request(0, OP_LOOKUP, tile, '0, r);
        if (r.observed_data == expected)
          return;
        wait_cycles(20);
      end
      fail($sformatf("tile %08h never showed metadata %012h", tile, expected));
    endtask

    task run_retry();
      stream_tile good[12];
      stream_tile raw_copy;
      stream_tile fresh;
      stream_tile both;
      client_request r;
      for (int k = 0; k < 12; k++) begin
        good[k] = env.new_tile({stream_line(2, k % BANKS, k / BANKS, 0), 1'b0}, k % 2 == 1 ? 8 : 4, 0);
        do_request(0, OP_UPDATE, good[k].tile, good[k].record_meta(), r);
      end

      // Lines 8 and up go back to L2, so that their verifies fill
      for (int k = 8; k < 12; k++)
        do_request(0, OP_INVALIDATE, good[k].tile, '0, r);
      wait_quiet(5000);

      read_tile(0, good[0]);
      read_tile(0, bad_copy(good[1]));
      read_tile(0, good[1]);
      expect_code_string(0, "010", "pass, and a retry that passes");

      // Second failure falls back, then the raw copy marks the tile raw
      raw_copy = env.new_tile(good[2].tile, 8, 1);
      read_tile(0, bad_copy(good[2]));
      read_tile(0, bad_copy(good[2]));
      read_tile(0, raw_copy);
      expect_code_string(0, "120", "fallback and mark-raw");
      wait_meta(good[2].tile, raw_meta(raw_copy.crc()));
      read_tile(0, raw_copy);
      read_tile(0, env.new_tile(good[2].tile, 8, 1));
      read_tile(0, env.new_tile(good[2].tile, 8, 1));
      expect_code_string(0, "013", "raw reads checked against the stored CRC");

      // A burst larger than the table
      for (int k = 3; k < 8; k++)
        read_tile(0, bad_copy(good[k]));
      expect_code_string(0, "11112", "burst of failures");
      for (int k = 3; k < 7; k++)
        read_tile(0, good[k]);
      expect_code_string(0, "0000", "re-reads free the table");

      // A failing raw read with the table full
      for (int k = 3; k < 7; k++)
        read_tile(0, bad_copy(good[k]));
      read_tile(0, env.new_tile(good[2].tile, 8, 1));
      expect_code_string(0, "11113", "raw failure with the table full");
      for (int k = 3; k < 7; k++)
        read_tile(0, good[k]);
      expect_code_string(0, "0000", "table freed again");

      // Mark-raw of two tiles at once, one on each read stream, while clients
      // keep both banks busy so that the mark-raws wait in their queue
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[5]);
        lookup_lines(c, clients[c].lines[7]);
      end
      wait_quiet(5000);
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].bank_choices.delete();
        clients[c].bank_choices.push_back(5);
        clients[c].bank_choices.push_back(7);
        traffic(c, 20, 0, 0, 0);
      end
      raw_copy = env.new_tile(good[5].tile, 8, 1);
      both = env.new_tile(good[7].tile, 8, 1);
      read_tile(0, raw_copy);
      read_tile(1, both);
      expect_code_string(0, "0", "mark-raw on stream 0");
      expect_code_string(1, "0", "mark-raw on stream 1");
      begin
        stream_tile marks[$];
        for (int i = 0; i < 6; i++) begin
          marks.push_back(env.new_tile({stream_line(2 + i % 2, i % 2 == 0 ? 5 : 7, 2 + i / 2, 0), 1'b0}, 1, 1));
          read_tile(i % 2, marks[i]);
        end
        expect_code_string(0, "000", "one-sector raw reads on stream 0");
        expect_code_string(1, "000", "one-sector raw reads on stream 1");
        stop_traffic();
        wait_quiet(5000);
        foreach (marks[i])
          wait_meta(marks[i].tile, raw_meta(marks[i].crc()));
      end
      wait_meta(good[5].tile, raw_meta(raw_copy.crc()));
      wait_meta(good[7].tile, raw_meta(both.crc()));

      // A full mark-raw queue. The first raw read misses behind a slow L2,
      // so the verdicts of the four behind it come together. The first two
      // of those mark tiles of bank 5, which only looks up for the clients,
      // so one mark-raw waits in the bank's landing register, one in the
      // queue's front and one in its back, and the last verdict must wait.
      begin
        stream_tile marks[$];
        int banks[5] = '{2, 5, 5, 4, 6};
        for (int i = 1; i < 5; i++)
          void'(clients[0].push(OP_LOOKUP, {stream_line(2, banks[i], 6 + i, 0), 1'b0}, '0));
        wait_quiet(5000);
        l2.min_delay = 300;
        l2.max_delay = 300;
        for (int c = 0; c < CLIENTS; c++) begin
          clients[c].bank_choices.delete();
          clients[c].bank_choices.push_back(5);
          traffic(c, 0, 0, 0, 0);
        end
        for (int i = 0; i < 5; i++) begin
          marks.push_back(env.new_tile({stream_line(2, banks[i], 6 + i, 0), 1'b0}, 1, 1));
          read_tile(0, marks[i]);
        end
        expect_code_string(0, "00000", "five raw reads behind a slow miss");
        stop_traffic();
        wait_quiet(5000);
        l2.min_delay = 6;
        l2.max_delay = 12;
        foreach (marks[i])
          wait_meta(marks[i].tile, raw_meta(marks[i].crc()));
      end

      // A record ends the retry of its tile
      read_tile(0, bad_copy(good[8]));
      expect_code_string(0, "1", "retry before a record");
      fresh = env.new_tile(good[8].tile, 4, 0);
      writers[0].in.queue.push_back(env.copy_tile(fresh, 0));
      wait_quiet(5000);
      read_tile(0, bad_copy(fresh));
      read_tile(0, fresh);
      expect_code_string(0, "10", "retry after the record starts afresh");

      // One tile on both read streams at once
      both = bad_copy(good[9]);
      read_tile(0, both);
      read_tile(1, env.copy_tile(both, 0));
      wait_quiet(5000);
      if (readers[0].history.size() != 1 || readers[1].history.size() != 1 ||
          readers[0].history[0] + readers[1].history[0] != 3 || readers[0].history[0] == readers[1].history[0])
        fail("one failing tile on both read streams must give RETRY on one and FALLBACK on the other");
      readers[0].history.delete();
      readers[1].history.delete();

      // Statuses in tile order on each stream
      read_tile(0, bad_copy(good[10]));
      read_tile(0, good[0]);
      read_tile(0, good[10]);
      read_tile(1, bad_copy(good[11]));
      read_tile(1, good[1]);
      read_tile(1, bad_copy(good[11]));
      read_tile(1, good[9]);
      expect_code_string(0, "100", "stream 0 in tile order");
      expect_code_string(1, "1020", "stream 1 in tile order");
      wait_quiet(5000);
      check_registers();
      for (int i = CNT_CRC_FAIL; i < COUNTERS; i++)
        clear_counter(i);
      run_mark_queue_full();
      mark_raw_records();
      run_update_after_mark();
      mark_slots();
      run_mark_retry_update();
      run_mark_land_update();
    endtask

    // Every client keeps bank 3 busy, so the mark-raw of the second bank 3
    // tile on a stream waits for the bank while the tiles behind it, on idle
    // banks, finish their verifies. Their mark-raws then fill the queue and
    // the next mark-raw verdict must wait in its register.
    task run_mark_queue_full();
      int banks[2][6] = '{'{3, 3, 0, 1, 2, 4}, '{3, 3, 5, 6, 7, 0}};
      stream_tile marks[$];
      client_request r;
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 6; i++)
          marks.push_back(env.new_tile({stream_line(2 + s, banks[s][i], 16 + i, 0), 1'b0}, 1, 1));

      // Lines resident first, so that every verify hits
      foreach (marks[i])
        do_request(1, OP_LOOKUP, marks[i].tile, '0, r);
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[3]);
      end
      wait_quiet(5000);

      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].bank_choices.delete();
        clients[c].bank_choices.push_back(3);
        traffic(c, 0, 0, 0, 0);
      end
      wait_cycles(20);
      foreach (marks[i])
        read_tile(i / 6, marks[i]);
      expect_code_string(0, "000000", "mark-raw queue full on stream 0");
      expect_code_string(1, "000000", "mark-raw queue full on stream 1");
      stop_traffic();
      wait_quiet(5000);

      foreach (marks[i])
        wait_meta(marks[i].tile, raw_meta(marks[i].crc()));
      check_registers();
    endtask

    // The mark verdicts of two raw reads on stream 0 wait behind a read of
    // bank 2 that misses under a 300-cycle L2, as in mark_raw_race. Write
    // stream 0 records the bank 6 tile and write stream 1 the bank 1 tile in
    // that wait, so each record is taken after its tile's raw verify and
    // must stand.
    task mark_raw_records();
      stream_tile slow;
      stream_tile stored[2];
      stream_tile fresh[2];
      client_request r;
      longint dones[2];
      longint statuses;
      longint posted;
      longint done_cycle;
      slow = env.new_tile({stream_line(2, 2, 28, 0), 1'b0}, 4, 0);
      stored[0] = env.new_tile({stream_line(2, 6, 28, 0), 1'b0}, 4, 0);
      stored[1] = env.new_tile({stream_line(2, 1, 28, 0), 1'b0}, 4, 0);
      do_request(0, OP_UPDATE, slow.tile, slow.record_meta(), r);
      do_request(0, OP_INVALIDATE, slow.tile, '0, r);
      foreach (stored[w])
        do_request(0, OP_UPDATE, stored[w].tile, stored[w].record_meta(), r);
      wait_quiet(5000);

      // Raw reads behind the miss
      l2.min_delay = 300;
      l2.max_delay = 300;
      statuses = readers[0].statuses;
      posted = env.cycle;
      read_tile(0, slow);
      foreach (stored[w])
        read_tile(0, env.new_tile(stored[w].tile, 1, 1));
      while (readers[0].verifies.size() < 3 && readers[0].statuses == statuses && env.cycle - posted < 2000)
        @(env.tick);
      wait_cycles(60);

      // Records in the verdicts' wait
      foreach (fresh[w]) begin
        fresh[w] = env.new_tile(stored[w].tile, 4, 0);
        dones[w] = writers[w].dones;
        writers[w].in.queue.push_back(fresh[w]);
      end
      posted = env.cycle;
      while ((writers[0].dones == dones[0] || writers[1].dones == dones[1]) && readers[0].statuses == statuses &&
             env.cycle - posted < 2000)
        @(env.tick);
      if (writers[0].dones == dones[0] || writers[1].dones == dones[1] || readers[0].statuses != statuses)
        fail("mark-raw records: a record was not done before the first status on stream 0, so the case was not built");
      done_cycle = env.cycle;
      expect_code_string(0, "000", "slow read, then two raw reads' marks");
      $display("mark-raw records: both records done at cycle %0d, the three statuses out by cycle %0d", done_cycle, env.cycle);
      l2.min_delay = 6;
      l2.max_delay = 12;
      wait_quiet(5000);

      foreach (fresh[w]) begin
        do_request(0, OP_LOOKUP, fresh[w].tile, '0, r);
        if (r.observed_data != fresh[w].record_meta())
          fail($sformatf("mark-raw records: tile %08h holds %012h, the record that write stream %0d posted during its mark verdict's wait wrote %012h",
                         fresh[w].tile, r.observed_data, w, fresh[w].record_meta()));
      end
      check_registers();
    endtask

    // Posts two one-sector records of a tile on write stream 0 and waits
    // for both dones. reached tells whether the second stood at the bank
    // while the first waited in the retry register.
    task record_pair(tile_t tile, int limit, ref stream_tile seconds[$], inout int reached);
      stream_tile first;
      stream_tile second;
      longint dones;
      longint pushed;
      int cases;
      first = env.new_tile(tile, 1, 0);
      second = env.new_tile(tile, 1, 0);
      dones = writers[0].dones;
      cases = order_overlap_cases;
      pushed = env.cycle;
      writers[0].in.queue.push_back(first);
      writers[0].in.queue.push_back(second);
      while (writers[0].dones < dones + 2 && env.cycle - pushed <= limit)
        @(env.tick);
      if (writers[0].dones < dones + 2)
        fail($sformatf("record order: tile %08h has %0d of 2 dones %0d cycles after its posts", tile,
                       writers[0].dones - dones, env.cycle - pushed));
      seconds.push_back(second);
      if (order_overlap_cases > cases)
        reached++;
    endtask

    // Two records of one tile from write stream 0, posted back to back, the
    // first of which meets BUSY and waits in the bank's retry register while
    // the second lands behind it. The BUSY comes from the four entries of
    // bank 5 held by client misses as in starved_retry, and from a set of
    // bank 3 held by a client miss under a 200-cycle L2. After both dones the
    // tile must hold the second record.
    task run_record_order();
      stream_tile seconds[$];
      int reached[2];
      int pairs[2];
      bit finished;
      reached = '{0, 0};
      pairs = '{8, 4};

      // Full miss queue
      l2.min_delay = 10;
      l2.max_delay = 14;
      begin
        line_t warm[CLIENTS][$];
        for (int c = 0; c < CLIENTS; c++)
          for (int k = 0; k < 4; k++)
            warm[c].push_back(stream_line(c, 5, 16 + k, 0));
        cache_lines(warm);
      end
      for (int c = 0; c < CLIENTS; c++)
        clients[c].hold_valid = 1;
      finished = 0;
      fork
        begin
          client_request pending[CLIENTS][$];
          int sent[CLIENTS];
          for (int c = 0; c < CLIENTS; c++)
            sent[c] = 0;
          while (!finished) begin
            for (int c = 0; c < CLIENTS; c++) begin
              while (pending[c].size() > 0 && pending[c][0].answered)
                void'(pending[c].pop_front());
              while (pending[c].size() < 12) begin
                client_request r;
                if (sent[c] % 2 == 0)
                  request(c, OP_UPDATE, {client_line(c, 5, sent[c] / 2 % 32, 1 + sent[c] / 64), 1'b0}, random.meta(), r);
                else
                  request(c, OP_UPDATE, {stream_line(c, 5, 16 + sent[c] / 2 % 4, 0), 1'b0}, random.meta(), r);
                pending[c].push_back(r);
                sent[c]++;
              end
            end
            @(env.tick);
          end
        end
        begin
          wait_cycles(200);
          for (int k = 0; k < pairs[0]; k++) begin
            record_pair({stream_line(0, 5, 1 + k, 0), k[0]}, 2 * retry_done_limit(), seconds, reached[0]);
            wait_cycles(random.range(20, 60));
          end
          finished = 1;
        end
      join
      stop_traffic();
      wait_quiet(40000);

      // Set held by a client miss
      l2.min_delay = 200;
      l2.max_delay = 200;
      for (int k = 0; k < pairs[1]; k++) begin
        client_request r;
        request(1, OP_LOOKUP, {stream_line(0, 3, 8 + k, 1), 1'b0}, '0, r);
        while (r.grant_cycle < 0)
          @(env.tick);
        wait_cycles(4);
        record_pair({stream_line(0, 3, 8 + k, 0), k[0]}, 2000, seconds, reached[1]);
      end
      l2.min_delay = 6;
      l2.max_delay = 12;
      wait_quiet(40000);

      foreach (seconds[i]) begin
        client_request r;
        do_request(0, OP_LOOKUP, seconds[i].tile, '0, r);
        if (r.observed_data != seconds[i].record_meta())
          fail($sformatf("record order: tile %08h holds %012h after both dones, the second record wrote %012h",
                         seconds[i].tile, r.observed_data, seconds[i].record_meta()));
      end
      if (probe_banks > 0) begin
        $display("record order: %0d of %0d and %0d of %0d pairs (full miss queue, held set) had the second record at the bank while the first waited in the retry register, %0d cycles, %0d update effects checked",
                 reached[0], pairs[0], reached[1], pairs[1], order_overlap_cycles, order_effects);
        if (reached[0] == 0 || reached[1] == 0)
          fail("record order: a phase had no second record at the bank while the first waited in the retry register");
      end else begin
        $display("record order: reach not measured, no probes in this build");
      end
      check_registers();
    endtask

    // A raw read of a tile of bank 6 passes with verdict mark but waits in
    // its verify entry behind a read of bank 2 that misses under a 300-cycle
    // L2. A record of the tile is posted and done in that wait, and the
    // tile must then hold the record. The passes before it post the record
    // just before the raw read and only after the mark-raw has landed.
    task run_mark_raw_race();
      stream_tile slow;
      stream_tile stored;
      stream_tile raw_copy;
      stream_tile fresh;
      client_request r;
      longint dones;
      longint statuses;
      longint posted;
      longint done_cycle;
      mark_raw_after_record();

      slow = env.new_tile({stream_line(2, 2, 20, 0), 1'b0}, 4, 0);
      stored = env.new_tile({stream_line(2, 6, 20, 0), 1'b0}, 4, 0);
      do_request(0, OP_UPDATE, slow.tile, slow.record_meta(), r);
      do_request(0, OP_INVALIDATE, slow.tile, '0, r);
      do_request(0, OP_UPDATE, stored.tile, stored.record_meta(), r);
      wait_quiet(5000);

      // Record after the mark-raw
      raw_copy = env.new_tile(stored.tile, 8, 1);
      read_tile(0, raw_copy);
      expect_code_string(0, "0", "mark-raw before the record");
      wait_meta(stored.tile, raw_meta(raw_copy.crc()));
      fresh = env.new_tile(stored.tile, 4, 0);
      writers[0].in.queue.push_back(fresh);
      wait_quiet(5000);
      do_request(0, OP_LOOKUP, stored.tile, '0, r);
      if (r.observed_data != fresh.record_meta())
        fail($sformatf("mark-raw race: tile %08h holds %012h after a record that followed its mark-raw, the record wrote %012h",
                       stored.tile, r.observed_data, fresh.record_meta()));

      // Record inside the mark verdict's wait
      l2.min_delay = 300;
      l2.max_delay = 300;
      statuses = readers[0].statuses;
      raw_copy = env.new_tile(stored.tile, 8, 1);
      read_tile(0, slow);
      read_tile(0, raw_copy);
      while (readers[0].verifies.size() < 2 && readers[0].statuses == statuses)
        @(env.tick);
      wait_cycles(60);
      fresh = env.new_tile(stored.tile, 4, 0);
      dones = writers[0].dones;
      posted = env.cycle;
      writers[0].in.queue.push_back(fresh);
      while (writers[0].dones == dones && readers[0].statuses == statuses && env.cycle - posted < 2000)
        @(env.tick);
      if (writers[0].dones == dones || readers[0].statuses != statuses)
        fail("mark-raw race: the record was not done before the raw read's status, so the case was not built");
      done_cycle = env.cycle;
      expect_code_string(0, "00", "slow read, then the raw read's mark");
      $display("mark-raw race: record done at cycle %0d, raw read's status at cycle %0d", done_cycle, env.cycle);
      l2.min_delay = 6;
      l2.max_delay = 12;
      wait_quiet(5000);
      do_request(0, OP_LOOKUP, stored.tile, '0, r);
      if (r.observed_data != fresh.record_meta()) begin
        meta_t held;
        held = r.observed_data;
        read_tile(0, env.copy_tile(fresh, 0));
        read_tile(0, env.copy_tile(fresh, 0));
        while (readers[0].history.size() < 2)
          @(env.tick);
        fail($sformatf("mark-raw race: tile %08h holds %012h after the record's done and the mark-raw, the record wrote %012h, and the next two reads of the record's copy gave codes %0d and %0d",
                       stored.tile, held, fresh.record_meta(), readers[0].history[0], readers[0].history[1]));
      end
      read_tile(0, fresh);
      expect_code_string(0, "0", "read of the record's copy");
      check_registers();
    endtask

    // A record of a bank 4 tile is done before the tile's raw read is
    // posted, so the verify reads the record and the mark-raw replaces it
    task mark_raw_after_record();
      stream_tile stored;
      stream_tile fresh;
      stream_tile raw_copy;
      client_request r;
      longint dones;
      longint posted;
      stored = env.new_tile({stream_line(2, 4, 21, 0), 1'b0}, 4, 0);
      do_request(0, OP_UPDATE, stored.tile, stored.record_meta(), r);
      wait_quiet(5000);

      fresh = env.new_tile(stored.tile, 1, 0);
      raw_copy = env.new_tile(stored.tile, 1, 1);
      dones = writers[0].dones;
      posted = env.cycle;
      writers[0].in.queue.push_back(fresh);
      while (writers[0].dones == dones && env.cycle - posted < 2000)
        @(env.tick);
      if (writers[0].dones == dones)
        fail("mark-raw after a record: the record got no done");
      read_tile(0, raw_copy);
      expect_code_string(0, "0", "raw read after a done record");
      wait_meta(stored.tile, raw_meta(raw_copy.crc()));
    endtask

    // Every client keeps bank 3 busy, as in the mark-raw queue runs. The
    // mark-raws of two bank 3 tiles hold the bank's landing register and
    // the queue front, the mark-raw of a bank 0 tile then waits in the
    // queue back and the verdict of a bank 1 tile in the verdict register.
    // Records of those two tiles are posted as soon as the bank 0 tile's
    // status is out, and both tiles must keep their records.
    // With variant 1 client 0's UPDATE of the bank 0 tile takes the place of
    // write stream 0's record. With variant 2 write stream 1 also records
    // the second bank 3 tile, whose mark-raw then lands at the bank a cycle
    // or two after the record starts there, and the record must stand.
    task run_mark_raw_queued(int variant = 0);
      int banks[4] = '{3, 3, 0, 1};
      stream_tile marks[$];
      stream_tile fresh[2];
      stream_tile second;
      client_request update;
      client_request r;
      longint statuses;
      longint posted;
      int held;
      int front;
      int back;
      for (int i = 0; i < 4; i++)
        marks.push_back(env.new_tile({stream_line(2, banks[i], 24 + i, 0), 1'b0}, 1, 1));

      // Lines resident, bank 3 busy
      foreach (marks[i])
        do_request(1, OP_LOOKUP, marks[i].tile, '0, r);
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[3]);
      end
      wait_quiet(5000);
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].bank_choices.delete();
        clients[c].bank_choices.push_back(3);
        traffic(c, 0, 0, 0, 0);
      end
      wait_cycles(20);

      // Raw reads, then the records behind the bank 0 status
      held = cancel_held;
      front = cancel_front;
      back = cancel_back;
      statuses = readers[0].statuses;
      posted = env.cycle;
      foreach (marks[i])
        read_tile(0, marks[i]);
      while (readers[0].statuses < statuses + 3 && env.cycle - posted < 3000)
        @(env.tick);
      if (readers[0].statuses < statuses + 3)
        fail("queued mark-raw: the first three raw reads got no status");
      for (int w = 0; w < 2; w++) begin
        fresh[w] = env.new_tile(marks[2 + w].tile, 1, 0);
        if (variant == 1 && w == 0)
          request(0, OP_UPDATE, fresh[w].tile, fresh[w].record_meta(), update);
        else
          writers[w].in.queue.push_back(fresh[w]);
      end
      if (variant == 2) begin
        second = env.new_tile(marks[1].tile, 1, 0);
        writers[1].in.queue.push_back(second);
      end
      expect_code_string(0, "0000", "four raw reads behind a busy bank");
      stop_traffic();
      wait_quiet(5000);

      wait_meta(marks[0].tile, raw_meta(marks[0].crc()));
      if (variant == 2) begin
        do_request(0, OP_LOOKUP, second.tile, '0, r);
        if (r.observed_data != second.record_meta())
          fail($sformatf("queued mark-raw: tile %08h holds %012h, the record that started at its bank as the mark-raw landed wrote %012h",
                         second.tile, r.observed_data, second.record_meta()));
      end else begin
        wait_meta(marks[1].tile, raw_meta(marks[1].crc()));
      end
      for (int w = 0; w < 2; w++) begin
        do_request(0, OP_LOOKUP, fresh[w].tile, '0, r);
        if (r.observed_data != fresh[w].record_meta())
          fail($sformatf("queued mark-raw: tile %08h holds %012h, the %0s taken while its mark-raw waited wrote %012h",
                         fresh[w].tile, r.observed_data, variant == 1 && w == 0 ? "client UPDATE" : "record",
                         fresh[w].record_meta()));
      end

      if (probe_banks > 0) begin
        $display("queued mark-raw: records met their mark-raw %0d times in the verdict register, %0d in the queue front and %0d in the queue back",
                 cancel_held - held, cancel_front - front, cancel_back - back);
        if (cancel_held == held || cancel_back == back)
          fail("queued mark-raw: the verdict register or the queue back never held a mark-raw when its record was taken");
      end else begin
        $display("queued mark-raw: reach not measured, no probes in this build");
      end
      check_registers();
    endtask

    // Three raw reads on stream 0, the first two missing under a 300-cycle
    // L2, so the third is sent while both are in flight and the two reads
    // behind it follow. The third tile is stored RAW with another CRC and must get
    // RETRY, and the fifth is a bad copy. A record of the first tile is
    // taken while its verify waits for the fill, so that tile keeps the
    // record and the second becomes RAW.
    task run_raw_guard_wait();
      int banks[5] = '{1, 2, 4, 5, 7};
      stream_tile stored[5];
      stream_tile reads[5];
      stream_tile fresh;
      client_request r;
      longint posted;
      int waits;
      for (int i = 0; i < 5; i++) begin
        stored[i] = env.new_tile({stream_line(2, banks[i], 22, 0), 1'b0}, 4, 0);
        if (i == 2)
          do_request(0, OP_UPDATE, stored[i].tile, raw_meta(stored[i].crc()), r);
        else
          do_request(0, OP_UPDATE, stored[i].tile, stored[i].record_meta(), r);
      end
      for (int i = 0; i < 2; i++)
        do_request(0, OP_INVALIDATE, stored[i].tile, '0, r);
      wait_quiet(5000);
      for (int i = 0; i < 3; i++)
        reads[i] = env.new_tile(stored[i].tile, 1, 1);
      reads[3] = stored[3];
      reads[4] = bad_copy(stored[4]);

      l2.min_delay = 300;
      l2.max_delay = 300;
      waits = raw_flight_cycles;
      posted = env.cycle;
      foreach (reads[i])
        read_tile(0, reads[i]);
      while (readers[0].verifies.size() < 3 && env.cycle - posted < 2000)
        @(env.tick);
      wait_cycles(20);
      fresh = env.new_tile(stored[0].tile, 1, 0);
      writers[0].in.queue.push_back(fresh);
      expect_code_string(0, "00101", "three raw reads behind slow misses");
      l2.min_delay = 6;
      l2.max_delay = 12;
      wait_quiet(5000);

      do_request(0, OP_LOOKUP, stored[0].tile, '0, r);
      if (r.observed_data != fresh.record_meta())
        fail($sformatf("raw guard wait: tile %08h holds %012h, the record taken during its raw verify wrote %012h",
                       stored[0].tile, r.observed_data, fresh.record_meta()));
      wait_meta(stored[1].tile, raw_meta(reads[1].crc()));
      do_request(0, OP_LOOKUP, stored[2].tile, '0, r);
      if (r.observed_data != raw_meta(stored[2].crc()))
        fail($sformatf("raw guard wait: tile %08h, stored RAW, holds %012h after a failing raw read", stored[2].tile,
                       r.observed_data));

      if (probe_banks > 0) begin
        $display("raw guard wait: %0d cycles with three raw verifies in flight", raw_flight_cycles - waits);
        if (raw_flight_cycles == waits)
          fail("raw guard wait: the third raw verify was never sent while the first two were in flight");
      end else begin
        $display("raw guard wait: not measured, no probes in this build");
      end
      check_registers();
    endtask

    // A mark-raw gives no notice, so the LOOKUP waits for a record's longest
    // path after the unit is quiet. The tile must hold what the UPDATE wrote,
    // and the model must allow only that.
    task expect_update_kept(string run, tile_t tile, meta_t written, meta_t raw, longint after);
      client_request r;
      wait_quiet(5000);
      wait_cycles(RECORD_DONE_LIMIT);
      request(0, OP_LOOKUP, tile, '0, r);
      r.test_checks = 1;
      wait_answer(r, 5000);
      if (r.expect_values.size() != 1 || r.expect_values[0] != written)
        fail($sformatf("%s: the model allows %0d values for tile %08h, the first %012h, and not only the UPDATE's %012h",
                       run, r.expect_values.size(), tile, r.expect_values[0], written));
      if (r.observed_data != written)
        model.error($sformatf("%s: tile %08h holds %012h%s, the UPDATE accepted %0d cycles after its raw read's status wrote %012h",
                              run, tile, r.observed_data, r.observed_data == raw ? " (the mark-raw's RAW)" : "", after, written));
    endtask

    // A raw read behind d slow reads of its stream is sent under check slot
    // d, so rounds of update_after_mark behind 0 to 7 reads that miss under
    // a 100-cycle L2, on both streams, reach the guard of every slot. Write
    // stream 1 records other tiles of the bank every eight cycles, so its
    // landing register is taken and the mark-raw waits in the queue, where
    // only the slot's guard can cancel it.
    task mark_slots();
      int bank;
      int slow_bank;
      bit feeding;
      stream_tile slow[7];
      client_request r;
      bank = 4 % BANKS;
      slow_bank = 2 % BANKS;
      foreach (slow[k]) begin
        slow[k] = env.new_tile({stream_line(1, slow_bank, k, 1), 1'b0}, 1, 0);
        do_request(0, OP_UPDATE, slow[k].tile, slow[k].record_meta(), r);
      end
      for (int c = 1; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[bank]);
      end
      wait_quiet(5000);

      for (int stream = 0; stream < 2; stream++)
        for (int depth = 0; depth < 8; depth++) begin
          stream_tile stored;
          stream_tile raw_copy;
          stream_tile fresh;
          client_request update;
          longint posted;
          longint after;
          string codes;
          stored = env.new_tile({stream_line(1, bank, 8 + depth, stream), 1'b0}, 4, 0);
          do_request(0, OP_UPDATE, stored.tile, stored.record_meta(), r);
          for (int k = 0; k < depth; k++)
            do_request(0, OP_INVALIDATE, slow[k].tile, '0, r);
          wait_quiet(5000);
          for (int c = 1; c < CLIENTS; c++) begin
            clients[c].bank_choices.delete();
            clients[c].bank_choices.push_back(bank);
            traffic(c, 0, 0, 0, 0);
          end
          wait_cycles(20);

          // Records for the bank, slow reads, then the raw read, with the
          // UPDATE held for its status
          feeding = 1;
          fork
            for (int n = 0; feeding && n < 64; n++) begin
              writers[1].in.queue.push_back(env.new_tile({stream_line(1, bank, 16 + n % 8, 4), 1'b0}, 1, 0));
              wait_cycles(8);
            end
          join_none
          l2.min_delay = 100;
          l2.max_delay = 100;
          raw_copy = env.new_tile(stored.tile, 8, 1);
          fresh = env.new_tile(stored.tile, 4, 0);
          clients[0].hold_valid = 1;
          clients[0].hold_for_status(stream, stored.tile, 1);
          request(0, OP_UPDATE, fresh.tile, fresh.record_meta(), update);
          posted = env.cycle;
          codes = "";
          for (int k = 0; k < depth; k++) begin
            read_tile(stream, slow[k]);
            codes = {codes, "0"};
          end
          read_tile(stream, raw_copy);
          while (readers[stream].status_edge <= posted && env.cycle - posted < 3000)
            @(env.tick);
          expect_code_string(stream, {codes, "0"}, "slow reads, then a raw read that marks");
          wait_answer(update, 5000);
          clients[0].hold_valid = 0;
          feeding = 0;
          l2.min_delay = 6;
          l2.max_delay = 12;
          after = update.accept_cycle - readers[stream].status_edge;
          if (after <= 0 || update.observed_status != ST_HIT)
            fail($sformatf("mark slots: the UPDATE of tile %08h was accepted %0d cycles after the raw read's status with status %0d, so the case was not built",
                           stored.tile, after, update.observed_status));

          stop_traffic();
          wait_quiet(5000);
          wait_cycles(RECORD_DONE_LIMIT);
          request(0, OP_LOOKUP, stored.tile, '0, r);
          wait_answer(r, 5000);
          if (r.observed_data != fresh.record_meta())
            model.error($sformatf("mark slots: tile %08h, read on stream %0d behind %0d slow reads, holds %012h, the UPDATE accepted %0d cycles after its status wrote %012h",
                                  stored.tile, stream, depth, r.observed_data, after, fresh.record_meta()));
        end
      $display("mark slots: 16 rounds, a raw read behind 0 to 7 slow reads on each stream");
      check_registers();
    endtask

    // Clients 1 to 3 keep bank 4 busy with lookups, so the mark-raw of a raw
    // read waits for a free bank cycle after its status. Client 0's UPDATE of
    // the tile is held until that status and put on the pins a set number
    // of cycles later. It was accepted after the verify read the row, so a
    // LOOKUP once the unit is quiet must return the UPDATE's data. Each
    // round takes a fresh tile and a longer delay. In the last round the
    // lookups go to the next bank, so the UPDATE is granted in the edge
    // after the status, before the bench has taken the status.
    task run_update_after_mark();
      int delays[10] = '{0, 1, 2, 3, 5, 8, 13, 21, 34, 0};
      int bank;
      string zeros;
      longint earliest;
      longint latest;
      stream_tile stored[10];
      stream_tile fresh[10];
      client_request r;
      bank = 4 % BANKS;
      zeros = "";
      earliest = 1 << 30;
      latest = 0;
      foreach (delays[i]) begin
        stored[i] = env.new_tile({stream_line(2, bank, 8 + i, 0), 1'b0}, 4, 0);
        do_request(0, OP_UPDATE, stored[i].tile, stored[i].record_meta(), r);
        zeros = {zeros, "0"};
      end
      for (int c = 1; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[bank]);
      end
      wait_quiet(5000);

      foreach (delays[i]) begin
        stream_tile raw_copy;
        client_request update;
        longint posted;
        longint after;
        bit busy;
        busy = i < 9;
        for (int c = 1; c < CLIENTS; c++) begin
          clients[c].bank_choices.delete();
          clients[c].bank_choices.push_back(busy ? bank : (bank + 1) % BANKS);
          traffic(c, 0, 0, 0, 0);
        end
        wait_cycles(20);

        // Raw read, with the UPDATE held for its status
        if (meta_mode(model.value(stored[i].tile)) == MODE_RAW)
          fail($sformatf("update after mark: tile %08h is stored RAW before its raw read", stored[i].tile));
        raw_copy = env.new_tile(stored[i].tile, 8, 1);
        fresh[i] = env.new_tile(stored[i].tile, 4, 0);
        clients[0].hold_valid = 1;
        clients[0].hold_for_status(0, stored[i].tile, delays[i]);
        request(0, OP_UPDATE, fresh[i].tile, fresh[i].record_meta(), update);
        posted = env.cycle;
        read_tile(0, raw_copy);
        while (readers[0].status_edge <= posted && env.cycle - posted < 3000)
          @(env.tick);
        if (readers[0].status_edge <= posted)
          fail($sformatf("update after mark: no status for the raw read of tile %08h", stored[i].tile));
        expect_code_string(0, "0", "raw read of a tile in a compressed mode");
        wait_answer(update, 5000);
        clients[0].hold_valid = 0;
        after = update.accept_cycle - readers[0].status_edge;
        $display("update after mark, round %0d: tile %08h, bank %0s, status at edge %0d, UPDATE accepted %0d cycles after it and granted at edge %0d",
                 i + 1, stored[i].tile, busy ? "busy" : "free", readers[0].status_edge, after, update.grant_cycle);
        if (after < earliest)
          earliest = after;
        if (after > latest)
          latest = after;
        if (after <= 0)
          fail($sformatf("update after mark: the UPDATE of tile %08h was accepted %0d cycles before its raw read's status, so the case was not built",
                         stored[i].tile, -after));
        if (!busy && update.grant_cycle != readers[0].status_edge + 1)
          fail($sformatf("update after mark: the UPDATE of tile %08h on a free bank was granted %0d cycles after the status, not 1, so the case was not built",
                         stored[i].tile, update.grant_cycle - readers[0].status_edge));
        if (update.observed_status != ST_HIT)
          fail($sformatf("update after mark: the UPDATE of tile %08h got status %0d, not HIT, so the case was not built",
                         stored[i].tile, update.observed_status));

        // A mark-raw gives no notice, so the LOOKUP waits for a record's
        // longest path after the unit is quiet
        stop_traffic();
        expect_update_kept("update after mark", stored[i].tile, fresh[i].record_meta(), raw_meta(raw_copy.crc()), after);
      end

      // Reads of the UPDATEs' copies pass
      foreach (fresh[i])
        read_tile(0, env.copy_tile(fresh[i], 0));
      expect_code_string(0, zeros, "reads of the UPDATEs' copies");
      $display("update after mark: %0d rounds, UPDATEs accepted %0d to %0d cycles after the status", $size(delays),
               earliest, latest);
      check_registers();
    endtask

    // Clients 1 to 3 keep bank 3 busy with lookups. On stream 0 the raw
    // copies of two bank 3 tiles mark, and the first mark-raw holds the
    // bank's landing register while the second waits in the queue front and
    // keeps check slot 1. Fifteen passing reads of other banks bring the
    // sixteen-entry ring round, so the raw copy of a bank 6 tile gets the
    // second tile's entry number and marks under slot 0. Client 0's UPDATE
    // of that tile is accepted after its status, and once the unit is quiet
    // a LOOKUP must return the UPDATE's data.
    task run_mark_slot_reuse();
      int ring_entries = 16;
      int bank;
      int free_bank;
      int others[$];
      stream_tile busy[2];
      stream_tile target;
      stream_tile passes[$];
      stream_tile reads[$];
      stream_tile fresh;
      client_request r;
      client_request update;
      client_request check;
      longint statuses;
      longint posted;
      longint after;
      int reuses;
      string zeros;
      bank = 3 % BANKS;
      free_bank = (bank + 3) % BANKS;
      for (int b = 0; b < BANKS; b++)
        if (b != bank && b != free_bank)
          others.push_back(b);
      foreach (busy[i])
        busy[i] = env.new_tile({stream_line(2, bank, 4 + i, 0), 1'b0}, 4, 0);
      target = env.new_tile({stream_line(2, free_bank, 6, 0), 1'b0}, 4, 0);
      for (int i = 0; i < ring_entries - 1; i++)
        passes.push_back(env.new_tile({stream_line(2, others[i % others.size()], 8 + i / others.size(), 0), 1'b0}, 1, 0));

      // Tiles stored in compressed modes, bank 3 busy
      foreach (busy[i])
        do_request(0, OP_UPDATE, busy[i].tile, busy[i].record_meta(), r);
      do_request(0, OP_UPDATE, target.tile, target.record_meta(), r);
      foreach (passes[i])
        do_request(0, OP_UPDATE, passes[i].tile, passes[i].record_meta(), r);
      for (int c = 1; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[bank]);
      end
      wait_quiet(5000);
      for (int c = 1; c < CLIENTS; c++) begin
        clients[c].bank_choices.delete();
        clients[c].bank_choices.push_back(bank);
        traffic(c, 0, 0, 0, 0);
      end
      wait_cycles(20);

      // Posts, with the UPDATE and a LOOKUP of the second tile held for the
      // last status
      foreach (busy[i])
        reads.push_back(env.new_tile(busy[i].tile, 1, 1));
      foreach (passes[i])
        reads.push_back(passes[i]);
      reads.push_back(env.new_tile(target.tile, 1, 1));
      zeros = "";
      foreach (reads[i])
        zeros = {zeros, "0"};
      fresh = env.new_tile(target.tile, 4, 0);
      clients[0].hold_valid = 1;
      clients[0].hold_for_status(0, target.tile, 0);
      request(0, OP_UPDATE, fresh.tile, fresh.record_meta(), update);
      request(0, OP_LOOKUP, busy[1].tile, '0, check);
      check.test_checks = 1;
      reuses = reuse_verdicts;
      statuses = readers[0].statuses;
      if (readers[0].verifies.size() != 0)
        fail("mark slot reuse: stream 0 had verifies open before the first post");
      posted = env.cycle;
      foreach (reads[i])
        read_tile(0, reads[i]);
      while (readers[0].statuses - statuses < reads.size() && env.cycle - posted < 3000)
        @(env.tick);
      if (readers[0].statuses - statuses < reads.size())
        fail($sformatf("mark slot reuse: %0d statuses of %0d came on stream 0", readers[0].statuses - statuses,
                       reads.size()));
      expect_code_string(0, zeros, "two marks on a busy bank, the passes and a mark on a free bank");
      wait_answer(update, 5000);
      wait_answer(check, 5000);
      clients[0].hold_valid = 0;
      after = update.accept_cycle - readers[0].status_edge;
      $display("mark slot reuse: tile %08h, post %0d after tile %08h, status at edge %0d, UPDATE accepted %0d cycles after it, LOOKUP of tile %08h answered at edge %0d",
               target.tile, reads.size() - 1, busy[0].tile, readers[0].status_edge, after, busy[1].tile,
               check.answer_cycle);

      // The case: the last post takes the second one's entry number while
      // its mark-raw still waits
      if (probe_banks > 0) begin
        $display("mark slot reuse: %0d marking verdicts met a held slot of their entry number, the last sent under slot %0d beside slot %0d and named slot %0d",
                 reuse_verdicts - reuses, reuse_sent_slot, reuse_held_slot, reuse_named_slot);
        if (reuse_verdicts == reuses)
          fail("mark slot reuse: no marking verdict met a held slot of its entry number, so the case was not built");
      end else begin
        $display("mark slot reuse: slots not measured, no probes in this build");
      end
      if (reads.size() - 2 != ring_entries)
        fail($sformatf("mark slot reuse: tile %08h was post %0d after tile %08h, so it did not get the second tile's entry number",
                       target.tile, reads.size() - 1, busy[0].tile));
      if (after <= 0)
        fail($sformatf("mark slot reuse: the UPDATE of tile %08h was accepted %0d cycles before its raw read's status, so the case was not built",
                       target.tile, -after));
      if (update.observed_status != ST_HIT)
        fail($sformatf("mark slot reuse: the UPDATE of tile %08h got status %0d, not HIT, so the case was not built",
                       target.tile, update.observed_status));
      if (check.observed_data == raw_meta(reads[1].crc()))
        fail($sformatf("mark slot reuse: tile %08h was RAW already after the UPDATE, so its mark-raw had left the queue and the case was not built",
                       busy[1].tile));
      if (check.observed_data != busy[1].record_meta())
        fail($sformatf("mark slot reuse: tile %08h holds %012h, neither its stored %012h nor RAW", busy[1].tile,
                       check.observed_data, busy[1].record_meta()));

      // The tile keeps the UPDATE once the mark-raws are done
      stop_traffic();
      expect_update_kept("mark slot reuse", target.tile, fresh.record_meta(), raw_meta(reads[reads.size() - 1].crc()), after);
      foreach (busy[i])
        wait_meta(busy[i].tile, raw_meta(reads[i].crc()));
      read_tile(0, env.copy_tile(fresh, 0));
      expect_code_string(0, "0", "read of the UPDATE's copy");
      check_registers();
    endtask

    // Clients 1 to 3 keep bank 4 busy with lookups, so the mark-raw of a raw
    // read waits in the landing register until the bank makes a cycle for it.
    // Client 0 flushes the tile, a dirty line, at the raw read's status, and
    // the L2 holds back the write-back's acknowledge, so the mark-raw meets
    // the set held by the write-back entry and is answered BUSY into the
    // retry register. The L2 then acknowledges, and client 0's UPDATE of the
    // tile hits before the bank has a cycle for the retry. Each round takes a
    // fresh tile and holds the acknowledge longer. Once the unit is quiet a
    // LOOKUP must return the UPDATE's data.
    task run_mark_retry_update();
      int holds[3] = '{36, 44, 52};
      int bank;
      int cases;
      int voided;
      stream_tile stored[3];
      client_request r;
      bank = 4 % BANKS;
      cases = retry_pass_cases;
      voided = retry_pass_voided;
      foreach (stored[i]) begin
        stored[i] = env.new_tile({stream_line(3, bank, 24 + i, 0), 1'b0}, 4, 0);
        do_request(0, OP_UPDATE, stored[i].tile, stored[i].record_meta(), r);
      end
      for (int c = 1; c < CLIENTS; c++) begin
        give_lines(c, 2, 1);
        lookup_lines(c, clients[c].lines[bank]);
      end
      wait_quiet(5000);

      foreach (holds[i]) begin
        client_request flush;
        client_request update;
        stream_tile raw_copy;
        stream_tile fresh;
        longint posted;
        longint status;
        longint writes;
        longint acked;
        longint after;
        for (int c = 1; c < CLIENTS; c++) begin
          clients[c].bank_choices.delete();
          clients[c].bank_choices.push_back(bank);
          traffic(c, 0, 0, 0, 0);
        end
        wait_cycles(20);

        // Raw read, with the FLUSH held for its status
        raw_copy = env.new_tile(stored[i].tile, 1, 1);
        fresh = env.new_tile(stored[i].tile, 4, 0);
        writes = l2.writes;
        l2.hold_writes = 1;
        clients[0].hold_valid = 1;
        clients[0].hold_for_status(0, stored[i].tile, 0);
        request(0, OP_FLUSH, stored[i].tile, '0, flush);
        posted = env.cycle;
        read_tile(0, raw_copy);
        while (readers[0].status_edge <= posted && env.cycle - posted < 3000)
          @(env.tick);
        if (readers[0].status_edge <= posted)
          fail($sformatf("mark retry update: no status for the raw read of tile %08h", stored[i].tile));
        status = readers[0].status_edge;
        expect_code_string(0, "0", "raw read of a tile in a compressed mode");
        wait_answer(flush, 5000);

        // Acknowledge, then the UPDATE
        while (env.cycle < status + holds[i])
          @(env.tick);
        if (flush.observed_status != ST_HIT || l2.writes != writes + 1)
          fail($sformatf("mark retry update: the FLUSH of tile %08h got status %0d with %0d L2 writes, not HIT with one write-back, so the case was not built",
                         stored[i].tile, flush.observed_status, l2.writes - writes));
        l2.hold_writes = 0;
        while (!l2.idle() && env.cycle - status < 3000)
          @(env.tick);
        acked = env.cycle;
        request(0, OP_UPDATE, fresh.tile, fresh.record_meta(), update);
        wait_answer(update, 5000);
        clients[0].hold_valid = 0;
        after = update.accept_cycle - status;
        $display("mark retry update, round %0d: tile %08h, status at edge %0d, write-back acknowledged by edge %0d, UPDATE accepted %0d cycles after the status and granted at edge %0d",
                 i + 1, stored[i].tile, status, acked, after, update.grant_cycle);
        if (after <= 0 || update.grant_cycle <= acked || update.observed_status != ST_HIT)
          fail($sformatf("mark retry update: the UPDATE of tile %08h was accepted %0d cycles after the status and granted at edge %0d, with the acknowledge by edge %0d and status %0d, so the case was not built",
                         stored[i].tile, after, update.grant_cycle, acked, update.observed_status));

        // The tile keeps the UPDATE once the retry has run
        stop_traffic();
        expect_update_kept("mark retry update", stored[i].tile, fresh.record_meta(), raw_meta(raw_copy.crc()), after);
      end
      l2.hold_writes = 0;

      if (probe_banks > 0) begin
        $display("mark retry update: %0d of %0d retries of a mark-raw passed by a client UPDATE of its tile, %0d of them run as a lookup",
                 retry_pass_cases - cases, $size(holds), retry_pass_voided - voided);
        if (retry_pass_cases == cases)
          fail("mark retry update: no client UPDATE passed a mark-raw in the retry register, so the case was not built");
      end else begin
        $display("mark retry update: retry register not measured, no probes in this build");
      end
      check_registers();
    endtask

    // A raw read of a tile of a free bank, and a one-sector record of the
    // tile posted offset cycles after it. after tells whether the record's
    // done came after the raw read's status, and the tile must then hold the
    // record.
    task land_record(int round, stream_tile stored, int offset, output bit after);
      stream_tile raw_copy;
      stream_tile fresh;
      client_request r;
      longint statuses;
      longint dones;
      longint posted;
      longint done_cycle;
      longint status;
      raw_copy = env.new_tile(stored.tile, 1, 1);
      fresh = env.new_tile(stored.tile, 1, 0);
      statuses = readers[0].statuses;
      dones = writers[0].dones;
      posted = env.cycle;
      read_tile(0, raw_copy);
      wait_cycles(offset);
      writers[0].in.queue.push_back(fresh);
      done_cycle = -1;
      while ((readers[0].statuses == statuses || writers[0].dones == dones) && env.cycle - posted < 3000) begin
        @(env.tick);
        if (done_cycle < 0 && writers[0].dones != dones)
          done_cycle = env.cycle;
      end
      if (readers[0].statuses == statuses || writers[0].dones == dones)
        fail($sformatf("mark land update: the raw read or the record of tile %08h got no status or done", stored.tile));
      status = readers[0].status_edge;
      expect_code_string(0, "0", "raw read of a tile in a compressed mode");
      after = done_cycle > status;

      wait_quiet(5000);
      wait_cycles(RECORD_DONE_LIMIT);
      request(0, OP_LOOKUP, stored.tile, '0, r);
      r.test_checks = 1;
      wait_answer(r, 5000);
      $display("mark land update, record round %0d: tile %08h, record posted %0d cycles after the raw read, status at edge %0d, done at edge %0d, tile holds the %0s",
               round, stored.tile, offset, status, done_cycle,
               r.observed_data == fresh.record_meta() ? "record" : r.observed_data == raw_meta(raw_copy.crc()) ? "RAW" : "neither");
      if (after && r.observed_data != fresh.record_meta())
        fail($sformatf("mark land update: tile %08h holds %012h%s, the record done %0d cycles after its raw read's status wrote %012h",
                       stored.tile, r.observed_data, r.observed_data == raw_meta(raw_copy.crc()) ? " (the mark-raw's RAW)" : "",
                       done_cycle - status, fresh.record_meta()));
      if (!after && r.observed_data != fresh.record_meta() && r.observed_data != raw_meta(raw_copy.crc()))
        fail($sformatf("mark land update: tile %08h holds %012h, neither the record's %012h nor RAW", stored.tile,
                       r.observed_data, fresh.record_meta()));
    endtask

    // A raw read of a tile of a free bank, with client 0's UPDATE of the tile
    // held for its status and a one-sector record of another tile of the
    // bank posted offset cycles after the raw read. The UPDATE must stand.
    task land_behind_record(int round, stream_tile stored, stream_tile other, int offset);
      stream_tile raw_copy;
      stream_tile fresh;
      stream_tile record;
      client_request update;
      client_request r;
      longint posted;
      longint after;
      raw_copy = env.new_tile(stored.tile, 1, 1);
      fresh = env.new_tile(stored.tile, 4, 0);
      record = env.new_tile(other.tile, 1, 0);
      clients[0].hold_valid = 1;
      clients[0].hold_for_status(0, stored.tile, 0);
      request(0, OP_UPDATE, fresh.tile, fresh.record_meta(), update);
      posted = env.cycle;
      read_tile(0, raw_copy);
      wait_cycles(offset);
      writers[0].in.queue.push_back(record);
      while (readers[0].status_edge <= posted && env.cycle - posted < 3000)
        @(env.tick);
      if (readers[0].status_edge <= posted)
        fail($sformatf("mark land update: no status for the raw read of tile %08h", stored.tile));
      expect_code_string(0, "0", "raw read of a tile in a compressed mode");
      wait_answer(update, 5000);
      clients[0].hold_valid = 0;
      after = update.accept_cycle - readers[0].status_edge;
      $display("mark land update, UPDATE round %0d: tile %08h, record of tile %08h posted %0d cycles after the raw read, status at edge %0d, UPDATE granted at edge %0d",
               round, stored.tile, other.tile, offset, readers[0].status_edge, update.grant_cycle);
      if (after <= 0 || update.observed_status != ST_HIT)
        fail($sformatf("mark land update: the UPDATE of tile %08h was accepted %0d cycles after the status with status %0d, so the case was not built",
                       stored.tile, after, update.observed_status));

      expect_update_kept("mark land update", stored.tile, fresh.record_meta(), raw_meta(raw_copy.crc()), after);
      do_request(0, OP_LOOKUP, other.tile, '0, r);
      if (r.observed_data != record.record_meta())
        fail($sformatf("mark land update: tile %08h holds %012h, its record wrote %012h", other.tile, r.observed_data,
                       record.record_meta()));
    endtask

    // Bank 6 is left free, so a mark-raw could issue in the cycle it lands.
    // In the first rounds write stream 0 records the raw read's tile a set
    // number of cycles after the raw read is posted, so that the record
    // starts at the bank one or two cycles before the mark-raw lands. In the
    // later rounds the record is of another tile of the bank, and its credit
    // keeps the mark-raw at the router for a cycle, so the mark-raw lands
    // just after client 0's UPDATE of the tile, presented at the status,
    // has started.
    task run_mark_land_update();
      int offsets[6] = '{5, 6, 7, 8, 9, 10};
      int bank;
      int records_after;
      int cases[2];
      bit after;
      stream_tile recorded[6];
      stream_tile updated[6];
      stream_tile others[6];
      client_request r;
      bank = 6 % BANKS;
      foreach (offsets[i]) begin
        recorded[i] = env.new_tile({stream_line(0, bank, i, 0), 1'b0}, 4, 0);
        updated[i] = env.new_tile({stream_line(0, bank, 8 + i, 0), 1'b0}, 4, 0);
        others[i] = env.new_tile({stream_line(0, bank, 16 + i, 0), 1'b0}, 4, 0);
        do_request(0, OP_UPDATE, recorded[i].tile, recorded[i].record_meta(), r);
        do_request(0, OP_UPDATE, updated[i].tile, updated[i].record_meta(), r);
        do_request(0, OP_UPDATE, others[i].tile, others[i].record_meta(), r);
      end
      wait_quiet(5000);
      cases = land_after_cases;

      records_after = 0;
      foreach (offsets[i]) begin
        land_record(i + 1, recorded[i], offsets[i], after);
        if (after)
          records_after++;
      end
      $display("mark land update: %0d of %0d records done after their raw read's status", records_after, $size(offsets));
      if (records_after == 0)
        fail("mark land update: no record was done after its raw read's status, so the case was not built");
      foreach (offsets[i])
        land_behind_record(i + 1, updated[i], others[i], offsets[i]);

      if (probe_banks > 0) begin
        $display("mark land update: %0d mark-raws landed in a free bank cycle one cycle after an update of their tile started, %0d two cycles after",
                 land_after_cases[0] - cases[0], land_after_cases[1] - cases[1]);
        if (land_after_cases[0] == cases[0] || land_after_cases[1] == cases[1])
          fail("mark land update: a mark-raw never landed in a free bank cycle one cycle, or never two cycles, after an update of its tile, so the case was not built");
      end else begin
        $display("mark land update: landing not measured, no probes in this build");
      end
      check_registers();
    endtask

    task run_lockstep();
      give_lines(0, 2, 1);
      warm_lines(0);
      wait_quiet(5000);
      for (int b = 0; b < BANKS; b++) begin
        clients[0].fixed_bank = b;
        traffic(0, 0, 0, 0, 0);
        wait_cycles(16);
        model.count.add(CNT_LOCKSTEP, 1, 1000);
        inject(b);
        wait_cycles(16);
        if (env.pin_fault_lockstep !== 8'(1 << b))
          fail($sformatf("fault_lockstep is %08b after injecting into bank %0d", env.pin_fault_lockstep, b));
        check_fault_register();
        check_counter(CNT_LOCKSTEP);
        wait_cycles(64);
        check_counter(CNT_LOCKSTEP);
        clear_faults(9'(1 << b));
        clear_counter(CNT_LOCKSTEP);
      end
      stop_traffic();
      wait_quiet(5000);
      clients[0].fixed_bank = -1;

      // The shadow must follow the primary through a victim read hold, which
      // only a victim read that waits 31 cycles raises
      victim_case(6);
      check_registers();

      // Nor may it part from the primary while a late record holds back the
      // replays that the late channel's takes would otherwise issue
      run_late_chain();
    endtask

    task run_errors();
      logic [19:0] upset_tag;
      line_t line;
      line_t tag_line;
      line_t other;
      stream_tile good;
      client_request r;
      int positions[9] = '{0, 1, 2, 3, 17, 32, 62, 63, 64 + 5};

      // Single flipped bits in fills are corrected and counted
      for (int i = 0; i < 9; i++) begin
        line = client_line(0, i % BANKS, i / BANKS, 0);
        l2.inject[line] = 128'h1 << positions[i];
        do_request(0, OP_LOOKUP, {line, positions[i] >= 64}, '0, r);
        do_request(0, OP_INVALIDATE, {line, 1'b0}, '0, r);
      end
      wait_quiet(5000);
      check_counters();
      check_fault_register();

      // Two flipped bits: ERROR, counted, sticky fault
      line = client_line(0, 3, 1, 0);
      l2.inject[line] = (128'h1 << 5) | (128'h1 << 40);
      do_request(0, OP_LOOKUP, {line, 1'b0}, '0, r);
      do_request(0, OP_LOOKUP, {line, 1'b1}, '0, r);
      do_request(0, OP_LOOKUP, {line, 1'b0}, '0, r);
      do_request(0, OP_INVALIDATE, {line, 1'b0}, '0, r);
      do_request(0, OP_LOOKUP, {line, 1'b0}, '0, r);
      wait_quiet(5000);
      if (env.pin_fault_uncorrectable !== 1'b1)
        fail("fault_uncorrectable not set by an uncorrectable row");
      check_counters();
      check_fault_register();
      clear_faults(9'h100);

      // A verify on an uncorrectable row fails
      good = env.new_tile({stream_line(2, 4, 0, 0), 1'b0}, 4, 0);
      do_request(0, OP_UPDATE, good.tile, good.record_meta(), r);
      do_request(0, OP_INVALIDATE, good.tile, '0, r);
      wait_quiet(5000);
      l2.inject[good.tile[31:1]] = (128'h1 << 9) | (128'h1 << 33);
      read_tile(0, good);
      read_tile(0, good);
      expect_code_string(0, "12", "verifies of an uncorrectable row");
      do_request(0, OP_INVALIDATE, good.tile, '0, r);
      read_tile(0, good);
      expect_code_string(0, "0", "verify after the row was refilled");
      wait_quiet(5000);
      check_counters();
      clear_faults(9'h100);

      // Tag parity, through the tag array's test hook
      if (!$value$plusargs("tag_upset=%h", upset_tag))
        fail("the errors run needs +tag_upset");
      tag_line = make_line(3'd2, {1'b0, 5'd2, 2'd0}, upset_tag);
      other = client_line(0, 2, 2, 0);
      if (set_of(tag_line) != set_of(other) || bank_of(other) != 3'd2)
        fail("bench: tag parity lines must share a set");
      do_request(0, OP_LOOKUP, {tag_line, 1'b0}, '0, r);
      do_request(0, OP_UPDATE, {tag_line, 1'b0}, random.meta(), r);
      wait_quiet(5000);
      wait_cycles(50);
      model.sets[2][set_of(tag_line)].tag_bad = 1;
      do_request(0, OP_LOOKUP, {other, 1'b0}, '0, r);
      wait_cycles(100);
      do_request(0, OP_LOOKUP, {tag_line, 1'b0}, '0, r);
      do_request(0, OP_LOOKUP, {other, 1'b1}, '0, r);
      wait_quiet(5000);
      // A record that meets a tag parity error takes effect after the row is
      // rewritten, and the earlier dirty data of the line is lost
      begin
        line_t record_line;
        line_t neighbour;
        stream_tile t;
        record_line = make_line(3'd3, {1'b1, 5'd6, 2'd0}, upset_tag);
        neighbour = stream_line(0, 3, 6, 0);
        if (set_of(record_line) != set_of(neighbour))
          fail("bench: tag parity record lines must share a set");
        do_request(0, OP_LOOKUP, {record_line, 1'b0}, '0, r);
        writers[0].in.queue.push_back(env.new_tile({record_line, 1'b0}, 4, 0));
        wait_quiet(5000);
        wait_cycles(50);
        model.sets[3][set_of(record_line)].tag_bad = 1;
        writers[0].in.queue.push_back(env.new_tile({record_line, 1'b1}, 4, 0));
        wait_quiet(5000);
        do_request(1, OP_LOOKUP, {neighbour, 1'b0}, '0, r);
        do_request(1, OP_LOOKUP, {record_line, 1'b1}, '0, r);
        do_request(1, OP_LOOKUP, {record_line, 1'b0}, '0, r);
        wait_quiet(5000);
      end
      // A record that misses on a line whose fill row is upset: the unit reads
      // the line again and the record still takes effect
      begin
        line_t replay_line;
        line_t neighbour;
        replay_line = make_line(3'd4, {1'b1, 5'd7, 2'd0}, upset_tag);
        neighbour = stream_line(0, 4, 7, 0);
        if (set_of(replay_line) != set_of(neighbour))
          fail("bench: tag parity record lines must share a set");
        writers[0].in.queue.push_back(env.new_tile({replay_line, 1'b0}, 4, 0));
        model.expect_refetch(replay_line);
        wait_quiet(5000);
        do_request(1, OP_LOOKUP, {replay_line, 1'b0}, '0, r);
        do_request(1, OP_LOOKUP, {neighbour, 1'b1}, '0, r);
        do_request(1, OP_LOOKUP, {replay_line, 1'b0}, '0, r);
        wait_quiet(5000);
      end
      // The same in every bank and in every miss entry: entries below the
      // record's are held by lookups that miss while the L2 answers slowly,
      // so that the record's miss takes entry e and that entry reopens
      l2.min_delay = 150;
      l2.max_delay = 150;
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < 4; e++) begin
          line_t replay_line;
          client_request held[$];
          replay_line = make_line(3'(b), {1'b1, 5'(24 + e), 2'd0}, {upset_tag[19:4], 4'(e)});
          for (int i = 0; i < e; i++) begin
            request(1, OP_LOOKUP, {make_line(3'(b), {1'b0, 5'(28 + i), 2'd1}, 20'h5A000 + 20'(16 * b + 4 * e + i)),
                                  1'b0}, '0, r);
            held.push_back(r);
          end
          foreach (held[i])
            while (held[i].accept_cycle < 0)
              @(env.tick);
          wait_cycles(4);
          writers[0].in.queue.push_back(env.new_tile({replay_line, 1'b0}, 4, 0));
          model.expect_refetch(replay_line);
          wait_quiet(5000);
          do_request(1, OP_LOOKUP, {replay_line, 1'b0}, '0, r);
          wait_quiet(5000);
        end
      end

      // A lookup of the line while its entry is reopened, that is after the
      // second L2 read, joins the record in that entry and is answered MISS
      // after the second fill; in every bank
      for (int b = 0; b < BANKS; b++) begin
        line_t replay_line;
        longint reads_before;
        client_request joined;
        replay_line = make_line(3'(b), {1'b1, 5'd22, 2'd0}, {upset_tag[19:4], 4'h4});
        reads_before = l2.reads;
        writers[0].in.queue.push_back(env.new_tile({replay_line, 1'b0}, 4, 0));
        model.expect_refetch(replay_line);
        for (int i = 0; i < 5000 && l2.reads < reads_before + 2; i++)
          @(env.tick);
        if (l2.reads < reads_before + 2)
          fail($sformatf("bank %0d: the record's line was not read a second time", b));
        wait_cycles(2);
        do_request(1, OP_LOOKUP, {replay_line, 1'b1}, '0, joined);
        if (joined.observed_status != ST_MISS)
          fail($sformatf("bank %0d: lookup during the reopen answered %0d, expected MISS", b,
                         joined.observed_status));
        wait_quiet(5000);
      end
      l2.min_delay = 6;
      l2.max_delay = 12;
      check_counters();
      clear_faults(9'h100);

      // A lookup granted in the cycle after a tag parity error sees the row
      // rewritten as invalid by forwarding from the tag write queue, and
      // misses instead of meeting the parity error again; in every bank
      for (int b = 0; b < BANKS; b++) begin
        line_t upset_line;
        client_request first;
        client_request second;
        upset_line = make_line(3'(b), {1'b0, 5'd20, 2'd2}, {upset_tag[19:4], 4'h8});
        do_request(2, OP_LOOKUP, {upset_line, 1'b0}, '0, r);
        do_request(2, OP_UPDATE, {upset_line, 1'b0}, random.meta(), r);
        wait_quiet(5000);
        wait_cycles(50);
        model.sets[b][set_of(upset_line)].tag_bad = 1;
        clients[2].hold_valid = 1;
        request(2, OP_LOOKUP, {make_line(3'(b), {1'b0, 5'd20, 2'd2}, 20'h5B000 + 20'(b)), 1'b0}, '0, first);
        request(2, OP_LOOKUP, {make_line(3'(b), {1'b0, 5'd20, 2'd2}, 20'h5C000 + 20'(b)), 1'b1}, '0, second);
        wait_quiet(5000);
        clients[2].hold_valid = 0;
        if (first.observed_status != ST_ERROR || second.observed_status != ST_MISS)
          fail($sformatf("bank %0d: lookups after a tag parity error answered %0d and %0d, expected ERROR and MISS",
                         b, first.observed_status, second.observed_status));
        if (second.accept_cycle != first.accept_cycle + 1)
          fail("bench: the lookups after the tag parity error were not accepted in consecutive cycles");
      end
      if (env.pin_fault_uncorrectable !== 1'b1)
        fail("fault_uncorrectable not set by a tag parity error");
      check_registers();
      clear_faults(9'h100);
      for (int i = 0; i < 3; i++)
        clear_counter(i);
    endtask

    // SCRATCH answers with pslverr during a core reset only if it sits in the core
    task probe_scratch_domain();
      logic [31:0] unused;
      bit err;
      bit aborted;
      logic [31:0] marker;
      marker = $urandom;
      write_scratch(~marker);
      fork
        core_reset_pulse(400);
        begin
          #150;
          apb_access(1, REG_SCRATCH, marker, unused, err, aborted);
          env.scratch_core = err ? 1 : 0;
          expect_register(REG_ID, ID_VALUE, "ID during a core reset");
          apb_access(0, REG_COUNTERS, '0, unused, err, aborted);
          if (!err)
            fail("counter read during a core reset did not end with pslverr");
        end
      join
      env.scratch_value = env.scratch_core == 1 ? 32'h0 : marker;
      env.scratch_known = 1;
      wait_up(5000);
      repeat (6) @(env.ptick);
      check_scratch();
      $display("SCRATCH is in the %s domain", env.scratch_core == 1 ? "core" : "APB");
    endtask

    // One request per client and one tile per stream, waiting at the ports
    task queue_first_accesses();
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].hold_valid = 1;
        void'(clients[c].push(OP_LOOKUP, {client_line(c, c, 0, 0), 1'b0}, '0));
      end
      for (int w = 0; w < 2; w++)
        writers[w].in.queue.push_back(env.new_tile({stream_line(w, 1, 1, 0), 1'b1}, 2, 0));
      for (int r = 0; r < 2; r++)
        readers[r].in.queue.push_back(env.new_tile({stream_line(2 + r, 2, 1, 0), 1'b1}, 2, 0));
    endtask

    task check_first_accesses();
      for (int c = 0; c < CLIENTS; c++) begin
        if (clients[c].last_accept != env.core_up_edge)
          fail($sformatf("client %0d request waiting at the port was taken at %0d, ready rose for edge %0d", c,
                         clients[c].last_accept, env.core_up_edge));
        clients[c].hold_valid = 0;
      end
      for (int i = 0; i < 2; i++) begin
        if (writers[i].in.first_transfer < env.core_up_edge || writers[i].in.first_transfer > env.core_up_edge + 2)
          fail($sformatf("compressor%0d sector waiting at the port was taken at %0d, up at %0d", i,
                         writers[i].in.first_transfer, env.core_up_edge));
        if (readers[i].in.first_transfer < env.core_up_edge || readers[i].in.first_transfer > env.core_up_edge + 2)
          fail($sformatf("fabric_read%0d sector waiting at the port was taken at %0d, up at %0d", i,
                         readers[i].in.first_transfer, env.core_up_edge));
      end
    endtask

    task arm_first_transfer();
      for (int i = 0; i < 2; i++) begin
        writers[i].in.first_transfer = -1;
        readers[i].in.first_transfer = -1;
      end
    endtask

    task run_core_reset();
      logic [31:0] unused;
      bit err;
      bit aborted;
      probe_scratch_domain();
      env.short_sectors = 4;
      env.long_sectors = 8;
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 4, 2);
        warm_lines(c);
      end
      plan_stream_tiles(4);
      wait_quiet(20000);
      prime_streams();
      for (int it = 0; it < 3; it++) begin
        l2.min_delay = 60;
        l2.max_delay = 320;
        for (int c = 0; c < CLIENTS; c++)
          traffic(c, 25, 2, 10, 10);
        env.feed_writers = 1;
        env.feed_readers = 1;
        wait_cycles(300 + random.range(0, 200));
        fork
          apb_access(0, REG_COUNTERS + 12'(4 * random.range(0, 8)), '0, unused, err, aborted);
          begin
            wait_cycles(random.range(4, 40));
            stop_traffic();
            core_reset_pulse(RESET_CYCLES);
          end
          begin
            while (!(env.core_phase == PHASE_RESET))
              @(env.tick);
            arm_first_transfer();
            queue_first_accesses();
          end
        join
        wait_up(5000);
        check_first_accesses();
        l2.min_delay = 6;
        l2.max_delay = 20;
        wait_quiet(20000);
        repeat (6) @(env.ptick);
        check_registers();
        for (int c = 0; c < CLIENTS; c++)
          warm_lines(c);
        wait_quiet(20000);
      end

      // A long reset with accesses in its middle, and STATUS while the tag
      // sweep runs
      fork
        core_reset_pulse(600);
        begin
          #150;
          for (int i = 0; i < COUNTERS; i += 3)
            apb_access(0, REG_COUNTERS + 12'(4 * i), '0, unused, err, aborted);
          apb_access(0, REG_STATUS, '0, unused, err, aborted);
          apb_access(1, REG_FAULT, 32'h1FF, unused, err, aborted);
          expect_register(REG_ID, ID_VALUE, "ID during a core reset");
        end
      join
      #60;
      expect_register(REG_STATUS, 32'h0, "STATUS during the tag sweep");
      if (env.core_phase != PHASE_INIT)
        fail("bench: STATUS was read after the sweep had ended");
      wait_up(5000);
      repeat (6) @(env.ptick);
      check_registers();
    endtask

    // APB reset at a chosen point of a transfer: 0 setup, 1 first access
    // cycle, 2 and up waiting for the core
    task apb_reset_at(int point);
      bit started;
      started = 0;
      forever begin
        if (point < 0 || point == 0 && env.apb_stage == 1 || point > 0 && env.apb_stage == 2 &&
            env.apb_waits >= point - 1)
          break;
        if (env.apb_stage != 0)
          started = 1;
        else if (started)
          return;
        @(env.ptick);
      end
      #1;
      if (model.trace)
        $display("%0t: presetn falls at point %0d", $realtime, point);
      env.set_presetn(1'b0);
      for (int i = 0; i < APB_RESET_CYCLES; i++) begin
        @(env.ptick);
        if (i >= 3 && env.pin_apb_pready !== 1'b0)
          fail("apb_pready high while the APB side is in reset");
      end
      #1;
      env.set_presetn(1'b1);
      repeat (4) @(env.ptick);
    endtask

    task run_apb_reset();
      logic [31:0] value;
      logic [31:0] old;
      logic [31:0] unused;
      bit err;
      bit aborted;
      stream_tile t;
      client_request r;
      probe_scratch_domain();
      give_lines(0, 2, 1);
      warm_lines(0);
      wait_quiet(5000);

      // Some counts that an APB reset must leave alone
      t = env.new_tile({stream_line(2, 3, 0, 0), 1'b0}, 4, 0);
      read_tile(0, t);
      read_tile(1, env.new_tile({stream_line(3, 4, 0, 0), 1'b1}, 4, 0));
      wait_quiet(5000);
      traffic(0, 20, 0, 30, 0);
      for (int point = 0; point < 5; point++) begin
        for (int write = 0; write < 2; write++) begin
          old = env.scratch_value;
          value = $urandom;
          fork
            apb_access(write[0], write ? REG_SCRATCH : REG_COUNTERS + 12'(4 * CNT_CRC_FAIL), value, unused, err,
                       aborted);
            apb_reset_at(point);
          join
          apb_read(REG_SCRATCH, env.scratch_value);
          if (env.scratch_value !== old && !(write && env.scratch_value === value) && !(env.scratch_core == 0 && env.scratch_value === 0))
            fail($sformatf("SCRATCH reads %08h after an APB reset, before it was %08h", env.scratch_value, old));
          expect_register(REG_ID, ID_VALUE, "ID");
          expect_register(REG_STATUS, 32'h1, "STATUS");
          check_fault_register();
          check_counters();
        end
      end
      stop_traffic();
      wait_quiet(5000);

      // Ordinary transfers afterwards
      write_scratch(32'hA5A5_5A5A);
      apb_write(12'h011, 32'h1234_5678);
      env.scratch_value = 32'h1234_5678;
      expect_register(12'h013, 32'h1234_5678, "SCRATCH through address bits 1 and 0");
      apb_access(0, 12'h014, '0, unused, err, aborted);
      apb_access(1, 12'h018, 32'hFFFF_FFFF, unused, err, aborted);
      apb_access(0, 12'h01C, '0, unused, err, aborted);
      apb_access(0, 12'h044, '0, unused, err, aborted);
      apb_access(1, 12'h100, 32'h1, unused, err, aborted);
      apb_access(0, 12'hFFC, '0, unused, err, aborted);

      // A core register access that starts in one of the first pclk cycles
      // after presetn rises is extended until the APB side has left reset,
      // and then ends normally, since the core is up
      for (int k = 0; k < 5; k++) begin
        @(env.ptick);
        #1;
        env.set_presetn(1'b0);
        repeat (APB_RESET_CYCLES) @(env.ptick);
        #1;
        env.set_presetn(1'b1);
        repeat (k) @(env.ptick);
        expect_register(REG_STATUS, 32'h1, $sformatf("STATUS read %0d pclk cycles after presetn rose", k));
      end
      check_registers();
      for (int i = 0; i < COUNTERS; i++)
        clear_counter(i);
    endtask

    task run_resets_together();
      logic [31:0] value;
      logic [31:0] old;
      logic [31:0] unused;
      bit err;
      bit aborted;
      bit core_hit;
      bit apb_hit;
      int kind;
      probe_scratch_domain();
      for (int offset = 0; offset < 72; offset++) begin
        kind = offset % 3;
        if (model.trace)
          $display("%0d: reset kind %0d at offset %0d", env.cycle, kind, offset);
        core_hit = kind != 2;
        apb_hit = kind != 1;
        old = env.scratch_value;
        value = $urandom;
        fork
          apb_access(1, REG_SCRATCH, value, unused, err, aborted);
          begin
            while (!(env.apb_stage == 1))
          @(env.ptick);
            wait_cycles(offset);
            fork
              if (core_hit)
                core_reset_pulse(RESET_CYCLES);
              if (apb_hit)
                apb_reset_at(-1);
            join
          end
          if (core_hit) begin
            while (!(env.core_phase == PHASE_RESET))
              @(env.tick);
            arm_first_transfer();
            queue_first_accesses();
          end
        join
        if (core_hit) begin
          wait_up(5000);
          check_first_accesses();
        end
        repeat (6) @(env.ptick);
        apb_read(REG_SCRATCH, env.scratch_value);
        if (env.scratch_core == 1 && core_hit) begin
          if (env.scratch_value !== 0)
            fail($sformatf("SCRATCH reads %08h after a core reset", env.scratch_value));
        end else if (!aborted && !err && !(env.scratch_core == 0 && apb_hit)) begin
          if (env.scratch_value !== value)
            fail($sformatf("SCRATCH reads %08h after a completed write of %08h", env.scratch_value, value));
        end else if (env.scratch_value !== old && env.scratch_value !== value && !(env.scratch_core == 0 && apb_hit && env.scratch_value === 0)) begin
          fail($sformatf("SCRATCH reads %08h, neither %08h before nor %08h written", env.scratch_value, old, value));
        end
        wait_quiet(20000);
        if (offset % 8 == 7)
          check_registers();
        else
          expect_register(REG_STATUS, 32'h1, "STATUS");
      end
      check_registers();
    endtask

    task run_ordering();
      line_t shared[$];
      stream_tile d1;
      stream_tile d2;
      stream_tile longer;
      client_request r;

      // One-sector tiles on all four streams at full rate
      env.short_sectors = 1;
      env.long_sectors = 1;
      plan_stream_tiles(8);
      wait_quiet(20000);
      env.feed_writers = 1;
      env.feed_readers = 1;
      wait_cycles(32);
      env.window_cycles = 0;
      for (int i = 0; i < 4; i++)
        env.window_sectors[i] = 0;
      env.window_accepted = 0;
      env.measuring = 1;
      wait_cycles(600);
      env.measuring = 0;
      begin
        longint lowest;
        lowest = env.window_sectors[0];
        for (int i = 1; i < 4; i++)
          if (env.window_sectors[i] < lowest)
            lowest = env.window_sectors[i];
        $display("FIGURE short_tile_sectors_per_cycle %s", ratio(lowest, env.window_cycles));
      end
      stop_traffic();
      wait_quiet(20000);


      // Several clients on the lines of one set, slow L2: updates before and
      // after an evicting miss, joins from two clients, flush and invalidate
      l2.min_delay = 30;
      l2.max_delay = 150;
      for (int v = 0; v < 3; v++)
        shared.push_back(client_line(0, 6, 3, v));
      for (int c = 0; c < CLIENTS; c++) begin
        for (int b = 0; b < BANKS; b++) begin
          clients[c].lines[b].delete();
          clients[c].miss_lines[b].delete();
        end
        clients[c].lines[6] = shared;
        clients[c].fixed_bank = 6;
        traffic(c, 40, 15, 40, 0);
      end
      wait_cycles(3000);
      stop_traffic();
      wait_quiet(20000);

      // Join in the fill cycle: two clients on the two tiles of a missing
      // line one cycle apart, with the fill after 0 to 4 cycles
      for (int delay = 0; delay < 5; delay++) begin
        line_t line;
        client_request first;
        client_request second;
        line = client_line(0, 2, 9, delay);
        l2.min_delay = delay;
        l2.max_delay = delay;
        clients[0].hold_valid = 1;
        clients[1].hold_valid = 1;
        request(0, OP_LOOKUP, {line, 1'b1}, '0, first);
        wait_cycles(1);
        request(1, OP_LOOKUP, {line, 1'b0}, '0, second);
        wait_quiet(5000);
        clients[0].hold_valid = 0;
        clients[1].hold_valid = 0;
      end
      l2.min_delay = 30;
      l2.max_delay = 150;

      // Forwarding while the write buffer drains: UPDATE, LOOKUP of the same
      // tile a cycle later and of the other tile a cycle after that
      for (int i = 0; i < 8; i++) begin
        tile_t tile;
        client_request r1;
        client_request r2;
        client_request r3;
        tile = {shared[i % 3], i[0]};
        if (!model.line_resident(tile[31:1]))
          do_request(0, OP_LOOKUP, tile, '0, r1);
        wait_quiet(5000);
        for (int c = 0; c < 3; c++)
          clients[c].hold_valid = 1;
        request(0, OP_UPDATE, tile, random.meta(), r1);
        wait_cycles(1);
        request(1, OP_LOOKUP, tile, '0, r2);
        wait_cycles(1);
        request(2, OP_LOOKUP, {tile[31:1], ~tile[0]}, '0, r3);
        wait_quiet(5000);
        if (r2.observed_data != r1.data)
          fail("a LOOKUP right after an UPDATE of its tile returned the old data");
        for (int c = 0; c < 3; c++)
          clients[c].hold_valid = 0;
      end

      // A verify that misses on a dirty victim, with the write acknowledge
      // held back until its status has been given
      begin
        line_t victim;
        line_t missing;
        stream_tile t;
        victim = stream_line(2, 6, 4, 0);
        missing = stream_line(2, 6, 4, 1);
        do_request(0, OP_UPDATE, {victim, 1'b0}, random.meta(), r);
        wait_quiet(5000);
        l2.hold_writes = 1;
        readers[0].history.delete();
        t = env.new_tile({missing, 1'b1}, 4, 0);
        read_tile(0, t);
        while (readers[0].history.size() == 0)
          @(env.tick);
        wait_cycles(200);
        if (readers[0].history.size() != 1)
          fail("a verify on a dirty victim gave more than one status");
        readers[0].history.delete();
        l2.hold_writes = 0;
        wait_quiet(5000);
        do_request(0, OP_LOOKUP, {victim, 1'b0}, '0, r);
      end

      // Flush and invalidate of lines that are not cached
      do_request(1, OP_FLUSH, {client_line(1, 2, 7, 5), 1'b0}, '0, r);
      do_request(1, OP_INVALIDATE, {client_line(1, 2, 7, 6), 1'b1}, '0, r);
      l2.min_delay = 6;
      l2.max_delay = 20;

      // Record against verify of one tile: either order
      d1 = env.new_tile({stream_line(2, 5, 2, 0), 1'b1}, 4, 0);
      do_request(0, OP_UPDATE, d1.tile, d1.record_meta(), r);
      wait_quiet(5000);
      d2 = env.new_tile(d1.tile, 8, 0);
      writers[0].in.queue.push_back(env.copy_tile(d2, 0));
      read_tile(0, d1);
      wait_quiet(5000);
      read_tile(0, d2);
      read_tile(1, env.copy_tile(d2, 0));
      wait_quiet(5000);
      readers[0].history.delete();
      readers[1].history.delete();

      // Tiles longer than eight sectors count as eight
      longer = env.new_tile({stream_line(0, 3, 3, 0), 1'b0}, 11, 0);
      writers[1].in.queue.push_back(longer);
      wait_quiet(5000);
      read_tile(1, env.copy_tile(longer, 0));
      expect_code_string(1, "0", "eleven-sector tile");
      do_request(2, OP_LOOKUP, longer.tile, '0, r);
      if (meta_sectors(r.observed_data) != 4'd8)
        fail("an eleven-sector tile must be recorded with sector count 8");

      stop_traffic();
      wait_quiet(20000);
      check_registers();
    endtask

    task run_streams();
      l2.min_delay = 40;
      l2.max_delay = 200;
      l2.req_ready_percent = 70;
      env.short_sectors = 1;
      env.long_sectors = 10;
      plan_stream_tiles(8);
      wait_quiet(40000);

      // Writers also walk conflicting lines of their sets, so records miss
      // and evict dirty lines
      for (int w = 0; w < 2; w++)
        for (int k = 0; k < 8; k++)
          for (int v = 1; v < 3; v++)
            env.write_tiles[w].push_back({stream_line(w, k % BANKS, k / BANKS, v), v[0]});
      for (int i = 0; i < 2; i++) begin
        writers[i].out.ready_percent = 60;
        readers[i].out.ready_percent = 60;
        writers[i].in.valid_percent = 75;
        readers[i].in.valid_percent = 75;
      end
      env.feed_writers = 1;
      env.feed_readers = 1;
      wait_cycles(2500);

      // Outputs stalled, then released
      for (int i = 0; i < 2; i++) begin
        writers[i].out.ready_percent = 0;
        readers[i].out.ready_percent = 0;
      end
      wait_cycles(120);
      for (int i = 0; i < 2; i++) begin
        writers[i].out.ready_percent = 100;
        readers[i].out.ready_percent = 100;
        writers[i].in.valid_percent = 100;
        readers[i].in.valid_percent = 100;
      end
      wait_cycles(1500);
      stop_traffic();
      wait_quiet(40000);
      $display("most verifies outstanding: %0d and %0d", readers[0].max_outstanding, readers[1].max_outstanding);
      check_registers();
    endtask

    // Every client on bank 0 sends UPDATEs of clean lines of sixteen sets
    // back to back. No cycle is left for tag writes until the throttle acts,
    // so the fifth change finds the four slots of the tag write queue taken
    // and is answered BUSY without effect. The sets are apart from those of
    // the traffic before.
    task run_tag_queue();
      client_request burst[$];
      client_request r;
      line_t fresh[CLIENTS][$];
      int busy;
      int open;

      for (int c = 0; c < CLIENTS; c++) begin
        for (int k = 0; k < 4; k++)
          fresh[c].push_back(client_line(c, 0, 24 + k, 0));
        lookup_lines(c, fresh[c]);
      end
      wait_quiet(20000);

      for (int c = 0; c < CLIENTS; c++)
        clients[c].hold_valid = 1;
      for (int k = 0; k < 4; k++)
        for (int c = 0; c < CLIENTS; c++) begin
          request(c, OP_UPDATE, {fresh[c][k], 1'b0}, random.meta(), r);
          burst.push_back(r);
        end
      wait_quiet(5000);
      stop_traffic();

      // With client traffic alone the model knows the queue exactly, so
      // every outcome of the burst must have been the only one
      busy = 0;
      open = 0;
      foreach (burst[i]) begin
        if (burst[i].observed_status == ST_BUSY)
          busy++;
        if (burst[i].alts.size() != 1)
          open++;
      end
      $display("tag queue burst: %0d UPDATEs of clean lines, %0d answered BUSY, %0d with more than one outcome",
               burst.size(), busy, open);
      if (busy == 0 || open != 0)
        fail("the UPDATE burst did not fill the tag write queue as the model predicts");

      // Updates answered BUSY left their tiles as they were
      foreach (burst[i])
        do_request(burst[i].client, OP_LOOKUP, burst[i].tile, '0, r);

      // INVALIDATE of every line: clean lines need a tag slot, dirty ones a
      // miss entry and a tag slot
      for (int c = 0; c < CLIENTS; c++)
        clients[c].hold_valid = 1;
      foreach (burst[i])
        request(burst[i].client, OP_INVALIDATE, burst[i].tile, '0, r);
      wait_quiet(5000);
      stop_traffic();

      // Sent again one at a time, every UPDATE takes effect and reaches the L2
      foreach (burst[i]) begin
        do_request(burst[i].client, OP_UPDATE, burst[i].tile, random.meta(), r);
        do_request(burst[i].client, OP_FLUSH, burst[i].tile, '0, r);
        do_request(burst[i].client, OP_INVALIDATE, burst[i].tile, '0, r);
      end
      wait_quiet(5000);
      foreach (burst[i])
        do_request(burst[i].client, OP_LOOKUP, burst[i].tile, '0, r);
      wait_quiet(5000);
      check_registers();
    endtask

    // Lookups of every line, sent again after BUSY until each is cached
    task cache_lines(line_t lines[CLIENTS][$]);
      for (int round = 0; round < 20; round++) begin
        client_request sent[CLIENTS][$];
        bit again;
        again = 0;
        for (int c = 0; c < CLIENTS; c++)
          foreach (lines[c][i]) begin
            client_request r;
            request(c, OP_LOOKUP, {lines[c][i], 1'b0}, '0, r);
            sent[c].push_back(r);
          end
        wait_quiet(40000);
        for (int c = 0; c < CLIENTS; c++) begin
          lines[c].delete();
          foreach (sent[c][i])
            if (sent[c][i].observed_status == ST_BUSY) begin
              lines[c].push_back(sent[c][i].line);
              again = 1;
            end
        end
        if (!again)
          return;
      end
      fail("lines still answered BUSY after 20 rounds of lookups");
    endtask

    // Waits until r is answered and gives its wait after its fill, or -1
    // when no answer came within limit cycles
    task late_wait(client_request r, int limit, output int waited);
      int n;
      n = 0;
      while (!r.answered && n < limit) begin
        @(env.tick);
        n++;
      end
      waited = r.answered && r.entry != null && r.entry.read_done ? int'(r.answer_cycle - r.entry.read_time) : -1;
    endtask

    // A record waits at a bank that fills every 20 cycles while all four
    // clients take every cycle of the bank. The starve count of release 1.0
    // restarts on each fill, so the record gets no cycle.
    task run_starved_record();
      int bank;
      int posted;
      int path;
      record_entry rec;
      bank = 5;
      l2.min_delay = 10;
      l2.max_delay = 14;
      begin
        line_t warm[CLIENTS][$];
        for (int c = 0; c < CLIENTS; c++) begin
          give_lines(c, 4, 1);
          warm[c] = clients[c].lines[bank];
        end
        warm[3].push_back(stream_line(0, bank, 0, 0));
        cache_lines(warm);
      end

      // Record path on a quiet bank
      writers[0].in.queue.push_back(env.new_tile({stream_line(0, bank, 0, 0), 1'b0}, 4, 0));
      while (writers[0].records.size() == 0)
        @(env.tick);
      rec = writers[0].records[0];
      wait_quiet(2000);
      path = int'(writers[0].last_done - rec.posted);
      $display("starved record: done %0d cycles after its post on a quiet bank", path);

      // Client 3 sends a miss every 20 cycles among its own random hits
      clients[3].hold_valid = 1;
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].fixed_bank = bank;
        traffic(c, 0, 0, 0, 0);
      end
      fork
        begin
          client_request r;
          for (int misses = 0; misses < 60; misses++) begin
            request(3, OP_LOOKUP, {client_line(3, bank, 8 + misses % 24, 1 + misses / 24), 1'b0}, '0, r);
            wait_cycles(20);
          end
        end
        begin
          wait_cycles(100);
          writers[0].in.queue.push_back(env.new_tile({stream_line(0, bank, 0, 0), 1'b1}, 4, 0));
          while (writers[0].records.size() == 0)
            @(env.tick);
          rec = writers[0].records[0];
          posted = int'(rec.posted);
          while (writers[0].records.size() > 0 && env.cycle - posted <= RECORD_DONE_LIMIT)
            @(env.tick);
          if (writers[0].records.size() > 0)
            model.error($sformatf("starved record: no done %0d cycles after its post, bound %0d", env.cycle - posted,
                                  RECORD_DONE_LIMIT));
          else
            $display("starved record: done %0d cycles after its post, bound %0d", writers[0].last_done - posted,
                     RECORD_DONE_LIMIT);
        end
      join
      stop_traffic();
      wait_quiet(20000);
      for (int c = 0; c < CLIENTS; c++)
        clients[c].fixed_bank = -1;
      check_registers();
    endtask

    // A miss waits for its fill to be written while every client changes the
    // tags of its bank: UPDATEs and INVALIDATEs of clean lines of all 256
    // sets, each sent again after BUSY. Release 1.0 writes a fill only into
    // an empty tag write queue.
    // One cycle of tag churn: each client keeps 12 UPDATEs (even lines) or
    // INVALIDATEs (odd lines) of its pool outstanding and puts a line back
    // after BUSY. left tells whether any client has work left.
    task automatic churn_tags(ref client_request pending[CLIENTS][$], ref line_t pool[CLIENTS][$], output bit left);
      left = 0;
      for (int c = 0; c < CLIENTS; c++) begin
          while (pending[c].size() > 0 && pending[c][0].answered) begin
            client_request r;
            r = pending[c].pop_front();
            if (r.observed_status == ST_BUSY)
              pool[c].push_back(r.line);
          end
          while (pending[c].size() < 12 && pool[c].size() > 0) begin
            client_request r;
            line_t line;
            line = pool[c].pop_front();
            request(c, line[0] ? OP_INVALIDATE : OP_UPDATE, {line, 1'b0}, random.meta(), r);
            pending[c].push_back(r);
          end
          if (pool[c].size() > 0 || pending[c].size() > 0)
            left = 1;
      end
    endtask

    task run_tag_churn();
      int bank;
      int waited;
      longint started;
      client_request miss;
      client_request pending[CLIENTS][$];
      line_t pool[CLIENTS][$];
      bank = 6;
      l2.min_delay = 20;
      l2.max_delay = 30;
      for (int c = 0; c < CLIENTS; c++)
        for (int k = 0; k < 32; k++) begin
          if (!(c == 0 && k == 31))
            pool[c].push_back(client_line(c, bank, k, 0));
          pool[c].push_back(stream_line(c, bank, k, 0));
        end
      begin
        line_t warm[CLIENTS][$];
        warm = pool;
        cache_lines(warm);
      end

      miss = null;
      started = env.cycle;
      while (miss == null || !miss.answered) begin
        bit left;
        churn_tags(pending, pool, left);
        // The miss goes out once the tag write queue has filled
        if (miss == null && env.cycle - started == 40)
          request(1, OP_LOOKUP, {client_line(0, bank, 31, 3), 1'b0}, '0, miss);
        if (!left)
          break;
        @(env.tick);
      end
      $display("tag churn: %0d cycles of tag changes from the miss on", env.cycle - started);
      late_wait(miss, BOUND_MISS + 500, waited);
      if (waited < 0)
        model.error($sformatf("tag churn: %s not answered", miss.describe()));
      else
        $display("tag churn: MISS answered %0d cycles after its fill, bound %0d", waited, BOUND_MISS);
      wait_quiet(40000);
      check_registers();
    endtask

    // A miss with a dirty victim while three clients keep the write buffer
    // of its bank busy with UPDATE hits. The victim read waits for an empty
    // buffer, which only the hold of a victim read that has waited 31
    // cycles gives.
    task victim_case(int bank);
      int waited;
      longint started;
      client_request dirty;
      client_request miss;
      client_request pending[CLIENTS][$];
      line_t pool[CLIENTS][$];
      l2.min_delay = 10;
      l2.max_delay = 20;
      for (int c = 0; c < CLIENTS; c++)
        for (int k = 0; k < 16; k++)
          pool[c].push_back(client_line(c, bank, k, 0));
      give_lines(1, 4, 1);
      begin
        line_t warm[CLIENTS][$];
        warm = pool;
        for (int b = 0; b < BANKS; b++)
          if (b != bank)
            foreach (clients[1].lines[b][i])
              warm[1].push_back(clients[1].lines[b][i]);
        cache_lines(warm);
      end

      request(1, OP_UPDATE, {client_line(1, bank, 5, 0), 1'b0}, random.meta(), dirty);
      wait_quiet(2000);

      // Client 1 sends random hits to the other banks around its miss
      clients[1].bank_choices.delete();
      for (int b = 0; b < BANKS; b++)
        if (b != bank)
          clients[1].bank_choices.push_back(b);
      traffic(1, 0, 0, 0, 0);
      miss = null;
      started = env.cycle;
      while (env.cycle - started < 600 && (miss == null || !miss.answered)) begin
        for (int c = 0; c < CLIENTS; c++) begin
          if (c == 1)
            continue;
          while (pending[c].size() > 0 && pending[c][0].answered)
            void'(pending[c].pop_front());
          while (pending[c].size() < 12) begin
            client_request r;
            line_t line;
            line = pool[c][random.range(0, pool[c].size() - 1)];
            request(c, OP_UPDATE, {line, random.chance(50) ? 1'b1 : 1'b0}, random.meta(), r);
            pending[c].push_back(r);
          end
        end
        if (miss == null && env.cycle - started == 40)
          request(1, OP_LOOKUP, {client_line(1, bank, 5, 2), 1'b0}, '0, miss);
        @(env.tick);
      end
      if (miss == null || !miss.answered) begin
        late_wait(miss, BOUND_MISS + 500, waited);
        if (waited < 0)
          model.error($sformatf("victim churn: %s not answered", miss.describe()));
      end
      $display("victim churn: bank %0d MISS answered %0d cycles after the miss was sent", bank,
               miss.answer_cycle - started - 40);
      stop_traffic();
      clients[1].bank_choices.delete();
      wait_quiet(40000);
    endtask

    // Bank 4 first, then bank 6
    task run_victim_churn();
      int banks[2] = '{4, 6};
      foreach (banks[i])
        victim_case(banks[i]);
      check_registers();
    endtask

    // The MISS answer of the last of four entries that miss together on
    // one bank, while the lower entries keep refilling with joined pairs,
    // the other clients fill the late channel and their return queues from
    // all banks and change tags. Release 1.0 replays the lowest entry first.
    task run_late_worst();
      int bank;
      int waited[2];
      client_request target[2];
      client_request r;
      bank = 3;
      l2.min_delay = 10;
      l2.max_delay = 20;
      begin
        line_t warm[CLIENTS][$];
        for (int c = 0; c < CLIENTS; c++) begin
          give_lines(c, 4, 3);
          for (int b = 0; b < BANKS; b++)
            foreach (clients[c].lines[b][i])
              warm[c].push_back(clients[c].lines[b][i]);
        end
        cache_lines(warm);
      end

      clients[1].hold_valid = 1;
      for (int e = 0; e < 3; e++) begin
        request(1, OP_LOOKUP, {client_line(1, bank, 8 + e, 1), 1'b0}, '0, r);
        request(1, OP_UPDATE, {client_line(1, bank, 8 + e, 1), 1'b1}, random.meta(), r);
      end
      request(1, OP_LOOKUP, {client_line(1, bank, 11, 1), 1'b0}, '0, target[0]);
      request(1, OP_LOOKUP, {client_line(1, bank, 11, 1), 1'b1}, '0, target[1]);

      // The other clients have a hit response in almost every cycle, so that
      // late answers leave their return queues slowly. Their misses go to
      // the other banks alone, so that the four entries of this bank are
      // client 1's.
      for (int c = 0; c < CLIENTS; c++)
        if (c != 1) begin
          clients[c].miss_lines[bank].delete();
          traffic(c, 20, 0, 0, 40);
        end

      // Client 1 fills the gaps between its pairs with hits on other banks,
      // which load its own return queue
      clients[1].bank_choices.delete();
      for (int b = 0; b < BANKS; b++)
        if (b != bank)
          clients[1].bank_choices.push_back(b);
      traffic(1, 0, 0, 0, 0);
      fork
        begin
          for (int i = 0; i < 1000 && !(target[0].answered && target[1].answered); i++) begin
            request(1, OP_LOOKUP, {client_line(1, bank, 12 + i % 20, 2 + i / 20), 1'b0}, '0, r);
            request(1, OP_LOOKUP, {client_line(1, bank, 12 + i % 20, 2 + i / 20), 1'b1}, '0, r);
            wait_cycles(2);
          end
        end
        begin
          late_wait(target[0], 3 * BOUND_MISS, waited[0]);
          late_wait(target[1], 3 * BOUND_MISS, waited[1]);
        end
      join
      for (int i = 0; i < 2; i++) begin
        if (!target[i].answered)
          model.error($sformatf("worst MISS case: %s not answered %0d cycles after its acceptance, %s", target[i].describe(),
                                env.cycle - target[i].accept_cycle,
                                target[i].entry != null && target[i].entry.read_done ? "fill arrived" : "no fill yet"));
        else if (target[i].observed_status != ST_MISS || waited[i] < 0)
          model.error($sformatf("worst MISS case: %s answered %0d, not MISS after a fill", target[i].describe(),
                                target[i].observed_status));
        else
          $display("worst MISS case: request %0d of the last entry answered %0d cycles after its fill and %0d after its acceptance, bound %0d",
                   i, waited[i], target[i].answer_cycle - target[i].accept_cycle, BOUND_MISS);
      end
      stop_traffic();
      clients[1].bank_choices.delete();
      wait_quiet(40000);
      check_registers();
    endtask

    function int retry_done_limit();
      return 31 + 2 * (RETRY_MISS_STEPS + bound_miss_max) + RECORD_DONE_LIMIT;
    endfunction

    // Records of lines that bank 5 does not hold meet BUSY there, because
    // every client keeps sending UPDATEs of new lines of the bank, which hold
    // its four entries. Each entry that frees would go to a client miss
    // before the retry gets a cycle, unless the bank reserves it. Since every
    // entry ahead of the retry replays an UPDATE, the reserve must also let
    // those replays take buffer rows. Every other client UPDATE is of one of
    // four resident lines, which needs a buffer row alone once it is dirty.
    task run_starved_retry();
      int bank;
      int longest;
      bit finished;
      bank = 5;
      l2.min_delay = 10;
      l2.max_delay = 14;
      begin
        line_t warm[CLIENTS][$];
        for (int c = 0; c < CLIENTS; c++)
          for (int k = 0; k < 4; k++)
            warm[c].push_back(stream_line(c, bank, 16 + k, 0));
        cache_lines(warm);
      end

      for (int c = 0; c < CLIENTS; c++)
        clients[c].hold_valid = 1;
      finished = 0;
      longest = 0;
      fork
        begin
          client_request pending[CLIENTS][$];
          int sent[CLIENTS];
          for (int c = 0; c < CLIENTS; c++)
            sent[c] = 0;
          while (!finished) begin
            for (int c = 0; c < CLIENTS; c++) begin
              while (pending[c].size() > 0 && pending[c][0].answered)
                void'(pending[c].pop_front());
              while (pending[c].size() < 12) begin
                client_request r;
                if (sent[c] % 2 == 0)
                  request(c, OP_UPDATE, {client_line(c, bank, sent[c] / 2 % 32, 1 + sent[c] / 64), 1'b0}, random.meta(),
                          r);
                else
                  request(c, OP_UPDATE, {stream_line(c, bank, 16 + sent[c] / 2 % 4, 0), 1'b0}, random.meta(), r);
                pending[c].push_back(r);
                sent[c]++;
              end
            end
            @(env.tick);
          end
        end
        begin
          wait_cycles(200);
          for (int k = 0; k < 8; k++) begin
            record_entry rec;
            int posted;
            writers[0].in.queue.push_back(env.new_tile({stream_line(0, bank, 1 + k, 0), 1'b0}, 4, 0));
            while (writers[0].records.size() == 0)
              @(env.tick);
            rec = writers[0].records[0];
            posted = int'(rec.posted);
            while (writers[0].records.size() > 0 && env.cycle - posted <= retry_done_limit())
              @(env.tick);
            if (writers[0].records.size() > 0) begin
              model.error($sformatf("starved retry: record %0d has no done %0d cycles after its post, bound %0d", k,
                                    env.cycle - posted, retry_done_limit()));
              break;
            end
            if (writers[0].last_done - posted > longest)
              longest = int'(writers[0].last_done - posted);
            wait_cycles(random.range(20, 60));
          end
          finished = 1;
        end
      join
      $display("starved retry: longest done %0d cycles after its post, bound %0d", longest, retry_done_limit());
      stop_traffic();
      wait_quiet(40000);

      // A record of a clean line of bank 6 needs a tag slot, while the
      // clients churn the bank's tags as in tag_churn
      bank = 6;
      l2.min_delay = 20;
      l2.max_delay = 30;
      begin
        line_t pool[CLIENTS][$];
        line_t warm[CLIENTS][$];
        client_request pending[CLIENTS][$];
        record_entry rec;
        int posted;
        longint started;
        bit left;
        for (int c = 0; c < CLIENTS; c++)
          for (int k = 0; k < 32; k++) begin
            pool[c].push_back(client_line(c, bank, k, 0));
            if (!(c == 0 && k == 0))
              pool[c].push_back(stream_line(c, bank, k, 0));
          end
        warm = pool;
        warm[0].push_back(stream_line(0, bank, 0, 0));
        cache_lines(warm);

        for (int c = 0; c < CLIENTS; c++)
          clients[c].hold_valid = 1;
        posted = -1;
        rec = null;
        started = env.cycle;
        do begin
          churn_tags(pending, pool, left);
          if (rec == null && writers[0].records.size() > 0) begin
            rec = writers[0].records[0];
            posted = int'(rec.posted);
          end
          if (env.cycle - started == 40)
            writers[0].in.queue.push_back(env.new_tile({stream_line(0, bank, 0, 0), 1'b0}, 4, 0));
          @(env.tick);
        end while (left);
        $display("starved retry: tag churn ends %0d cycles after the post", env.cycle - posted);
        while (writers[0].records.size() > 0 && env.cycle - posted <= RETRY_SLOT_LIMIT)
          @(env.tick);
        if (posted < 0 || writers[0].records.size() > 0)
          model.error($sformatf("starved retry: record of a clean line has no done %0d cycles after its post, bound %0d",
                                env.cycle - posted, RETRY_SLOT_LIMIT));
        else
          $display("starved retry: record of a clean line done %0d cycles after its post, bound %0d",
                   writers[0].last_done - posted, RETRY_SLOT_LIMIT);
      end
      stop_traffic();
      wait_quiet(40000);
      check_registers();
    endtask

    // L2 responses of other banks wait behind a response whose bank keeps
    // its fill register through a hold. One pass has the misses alone, the
    // other the same misses while clients 0, 2 and 3 change bank 6's tags in
    // every cycle, so that bank 6's first fill waits for the hold and its
    // second response waits at the head of the port's response queue.
    localparam int HELD_BANK = 6;
    localparam int HELD_OTHERS = 3;
    // First step of the MISS bound, two responses of BOUND_FILL + 1 cycles
    localparam int RESPONSE_STEP = 2 * (BOUND_FILL + 1);

    task automatic held_pass(bit churn, output int at_pins[2 + HELD_OTHERS], output int after_take[2 + HELD_OTHERS],
                             output int longest_low);
      client_request misses[2 + HELD_OTHERS];
      client_request pending[CLIENTS][$];
      line_t pool[CLIENTS][$];
      longint started;
      bit done;
      bit lined_up;
      if (churn) begin
        for (int c = 0; c < CLIENTS; c++)
          for (int k = 0; k < 32; k++) begin
            if (c != 1) begin
              pool[c].push_back(client_line(c, HELD_BANK, k, 0));
              pool[c].push_back(stream_line(c, HELD_BANK, k, 0));
            end
          end
        begin
          line_t warm[CLIENTS][$];
          warm = pool;
          cache_lines(warm);
        end
      end
      for (int i = 0; i < 2 + HELD_OTHERS; i++) begin
        misses[i] = null;
        at_pins[i] = -1;
        after_take[i] = -1;
      end
      longest_low = 0;

      // Two misses on the held bank, then one on each of banks 1, 3 and 5
      started = env.cycle;
      done = 0;
      lined_up = 0;
      while (!done) begin
        // Tag changes, three outstanding a client, until the hold comes.
        // They stop there because the model drains a queued tag slot in
        // every cycle without a grant, and a late replay of bank 6 may take
        // that cycle, so an UPDATE after the hold can meet a full queue
        // that the model does not expect.
        for (int c = 0; c < CLIENTS && churn && longest_low <= THROTTLE_READY_LIMIT; c++) begin
          while (pending[c].size() > 0 && pending[c][0].answered) begin
            client_request r;
            r = pending[c].pop_front();
            if (r.observed_status == ST_BUSY)
              pool[c].push_back(r.line);
          end
          while (pending[c].size() < 3 && pool[c].size() > 0) begin
            client_request r;
            line_t line;
            line = pool[c].pop_front();
            request(c, line[0] ? OP_INVALIDATE : OP_UPDATE, {line, 1'b0}, random.meta(), r);
            pending[c].push_back(r);
          end
        end
        if (misses[0] == null && env.cycle - started == 40) begin
          request(1, OP_LOOKUP, {client_line(1, HELD_BANK, 30, 3 + churn), 1'b0}, '0, misses[0]);
          request(1, OP_LOOKUP, {client_line(1, HELD_BANK, 31, 3 + churn), 1'b0}, '0, misses[1]);
          for (int i = 0; i < HELD_OTHERS; i++)
            request(1, OP_LOOKUP, {client_line(1, 2 * i + 1, 0, 3 + churn), 1'b0}, '0, misses[2 + i]);
        end
        @(env.tick);
        if (env.bank_throttle_run > longest_low)
          longest_low = env.bank_throttle_run;

        // The L2 gives the five reads in consecutive cycles, in request
        // order. Their responses are only put off, since the model takes
        // the due cycle as the earliest fill.
        if (misses[0] != null && !lined_up) begin
          l2_response found[2 + HELD_OTHERS];
          longint latest;
          bit all;
          all = 1;
          latest = 0;
          for (int i = 0; i < 2 + HELD_OTHERS; i++) begin
            found[i] = null;
            foreach (l2.pending[j])
              if (!l2.pending[j].write && l2.pending[j].line == misses[i].line)
                found[i] = l2.pending[j];
            if (found[i] == null)
              all = 0;
            else if (found[i].due > latest)
              latest = found[i].due;
          end
          if (all) begin
            for (int i = 0; i < 2 + HELD_OTHERS; i++) begin
              found[i].due = latest + i;
              found[i].entry.read_due = latest + i;
            end
            lined_up = 1;
          end
        end
        done = misses[0] != null;
        for (int i = 0; i < 2 + HELD_OTHERS; i++)
          if (misses[i] == null || !misses[i].answered)
            done = 0;
        if (env.cycle - started > 3 * BOUND_MISS)
          break;
      end
      if (!lined_up)
        model.error("held responses: the five L2 reads were never pending together");
      for (int i = 0; i < 2 + HELD_OTHERS; i++)
        if (misses[i] == null || !misses[i].answered || misses[i].entry == null || !misses[i].entry.read_done)
          model.error($sformatf("held responses: miss %0d not answered", i));
        else begin
          at_pins[i] = int'(misses[i].entry.read_time - misses[i].entry.read_due);
          after_take[i] = int'(misses[i].answer_cycle - misses[i].entry.read_time);
        end
      $display("held responses, %s: bank, cycles at the L2 pins after the response was due, MISS answer after the take",
               churn ? "tags churned" : "misses alone");
      for (int i = 0; i < 2 + HELD_OTHERS; i++)
        $display("  bank %0d: %0d, %0d", i < 2 ? HELD_BANK : 2 * (i - 2) + 1, at_pins[i], after_take[i]);
      $display("  longest run of every ready low %0d cycles", longest_low);

      wait_quiet(40000);
    endtask

    task run_held_responses();
      int at_pins[2][2 + HELD_OTHERS];
      int after_take[2][2 + HELD_OTHERS];
      int longest_low[2];
      l2.min_delay = 24;
      l2.max_delay = 24;
      l2.out_of_order = 0;
      for (int churn = 0; churn < 2; churn++)
        held_pass(churn[0], at_pins[churn], after_take[churn], longest_low[churn]);

      // The case is reached only when the hold came and the other banks'
      // responses waited behind bank 6's second one
      if (longest_low[1] <= THROTTLE_READY_LIMIT)
        model.error($sformatf("held responses: every ready low for at most %0d cycles, no hold", longest_low[1]));
      for (int i = 2; i < 2 + HELD_OTHERS; i++) begin
        int extra;
        extra = (after_take[1][i] + at_pins[1][i]) - (after_take[0][i] + at_pins[0][i]);
        $display("held responses: bank %0d answered %0d cycles later from the due cycle, %0d from the take, step %0d",
                 2 * (i - 2) + 1, extra, after_take[1][i] - after_take[0][i], RESPONSE_STEP);
        if (extra <= 0)
          model.error($sformatf("held responses: bank %0d did not wait behind the held bank", 2 * (i - 2) + 1));
        if (after_take[1][i] - after_take[0][i] > RESPONSE_STEP)
          model.error($sformatf("held responses: bank %0d waited %0d cycles more after the take, step %0d",
                                2 * (i - 2) + 1, after_take[1][i] - after_take[0][i], RESPONSE_STEP));
      end
      check_registers();
    endtask

    // Streams on a bank whose cycles the clients take. All four clients look
    // up lines of the bank that stream w0 presents, in every cycle, while the
    // streams run in step as in the workload's measure_in_step. The group of
    // +streams_in_step streams (one unless given) shares w0's bank, on one
    // bank with +streams_one_bank or on the bank sequence without it. With
    // +busy_bank=B the clients stay on bank B, and the streams walk the bank
    // sequence two banks apart as in the workload's windows unless
    // +streams_in_step is given.
    function int presented_bank(int stream);
      stream_input in;
      stream_tile t;
      in = env.stream_in(stream);
      t = in.current != null ? in.current : in.queue.size() > 0 ? in.queue[0] : null;
      return t != null ? int'(bank_of(t.tile[31:1])) : -1;
    endfunction

    task run_busy_bank();
      int group;
      int window;
      int fixed;
      longint lowest[4];
      longint lowest_lookups;
      l2.min_delay = 6;
      l2.max_delay = 16;
      env.short_sectors = 4;
      env.long_sectors = 8;
      for (int c = 0; c < CLIENTS; c++) begin
        give_lines(c, 4, 2);
        warm_lines(c);
      end
      window = 1000;
      void'($value$plusargs("window=%d", window));
      fixed = -1;
      void'($value$plusargs("busy_bank=%d", fixed));
      group = fixed >= 0 ? 0 : 1;
      void'($value$plusargs("streams_in_step=%d", group));
      env.step_group = group;
      env.step_one_bank = $test$plusargs("streams_one_bank");
      if (group > 0)
        plan_stream_tiles(16, 1);
      else
        plan_stream_tiles(8);
      wait_quiet(20000);
      prime_streams();
      env.step_lead = -1;
      for (int i = 0; i < 4; i++) begin
        env.step_next[i] = 0;
        lowest[i] = -1;
      end
      lowest_lookups = -1;

      // Lookup hits only, so that the clients queue no tag writes
      for (int c = 0; c < CLIENTS; c++) begin
        clients[c].fixed_bank = 0;
        traffic(c, 0, 0, 0, 0);
      end
      env.feed_writers = 1;
      env.feed_readers = 1;
      for (int seed = 0; seed <= WINDOW_SEEDS; seed++) begin
        if (seed > 0) begin
          env.reseed(seed);
          env.window_cycles = 0;
          env.window_accepted = 0;
          env.window_aligned = 0;
          for (int i = 0; i < 4; i++)
            env.window_sectors[i] = 0;
          for (int b = 0; b < BANKS; b++)
            env.window_results[b] = 0;
          for (int i = 0; i < 2; i++) begin
            writers[i].in.held = 0;
            readers[i].in.held = 0;
          end
          for (int c = 0; c < CLIENTS; c++)
            clients[c].idle_cycles = 0;
          env.measuring = 1;
        end

        // A lead-in of one window, then the measured windows
        for (int n = 0; n < window; n++) begin
          int bank;
          bank = fixed >= 0 ? fixed : presented_bank(0);
          if (bank >= 0)
            for (int c = 0; c < CLIENTS; c++)
              clients[c].fixed_bank = bank;
          @(env.tick);
        end
        env.measuring = 0;
        if (seed == 0)
          continue;
        for (int i = 0; i < 4; i++)
          if (lowest[i] < 0 || env.window_sectors[i] < lowest[i])
            lowest[i] = env.window_sectors[i];
        if (lowest_lookups < 0 || env.window_accepted < lowest_lookups)
          lowest_lookups = env.window_accepted;
        $display("busy bank %s(group of %0d), seed %0d: %s %s %s %s sectors a cycle (w0 w1 r0 r1), sectors %0d %0d %0d %0d of %0d, %0d lookups",
                 fixed >= 0 ? $sformatf("%0d ", fixed) : "", group, seed, ratio(env.window_sectors[0], env.window_cycles),
                 ratio(env.window_sectors[1], env.window_cycles), ratio(env.window_sectors[2], env.window_cycles),
                 ratio(env.window_sectors[3], env.window_cycles), env.window_sectors[0], env.window_sectors[1],
                 env.window_sectors[2], env.window_sectors[3], env.window_cycles, env.window_accepted);
        $display("  held %0d %0d %0d %0d cycles, clients without a request %0d %0d %0d %0d", writers[0].in.held,
                 writers[1].in.held, readers[0].in.held, readers[1].in.held, clients[0].idle_cycles,
                 clients[1].idle_cycles, clients[2].idle_cycles, clients[3].idle_cycles);
        $display("  work results by bank %0d %0d %0d %0d %0d %0d %0d %0d", env.window_results[0], env.window_results[1],
                 env.window_results[2], env.window_results[3], env.window_results[4], env.window_results[5],
                 env.window_results[6], env.window_results[7]);
        if (group > 0)
          check_aligned(seed, group);
      end
      $display("busy bank %s(group of %0d), lowest window: %s %s %s %s sectors a cycle (w0 w1 r0 r1), %s lookups",
               fixed >= 0 ? $sformatf("%0d ", fixed) : "", group,
               ratio(lowest[0], window), ratio(lowest[1], window), ratio(lowest[2], window), ratio(lowest[3], window),
               ratio(lowest_lookups, window));

      stop_traffic();
      wait_quiet(20000);
      for (int c = 0; c < CLIENTS; c++)
        clients[c].fixed_bank = -1;
      env.step_group = 0;
      env.step_one_bank = 0;
      check_registers();
    endtask

    // A record waits at a bank whose late answers all leave in cycles
    // without a client request. Client 1 sends a LOOKUP every three cycles,
    // the two tiles of one line in turn, and the L2 answers two cycles after
    // each read, so the bank's cycles settle into a replay, a client request
    // and a fill. Each replay issues in the cycle in which the late channel
    // takes the answer before it, so the side register is never empty at an
    // edge and late work never goes. The chain ends when the pairs stop.
    // The done must come within RECORD_DONE_LIMIT of the post, and with the
    // probes the wait at the bank within BOUND_WORK.
    task run_late_chain();
      int bank;
      int pairs;
      int step;
      int post_after;
      int load;
      int path;
      longint posted;
      longint sent_last;
      record_entry rec;
      bank = 2;
      if (!$value$plusargs("late_chain_pairs=%d", pairs))
        pairs = 60;
      if (!$value$plusargs("late_chain_step=%d", step))
        step = 3;
      if (!$value$plusargs("late_chain_post=%d", post_after))
        post_after = 60;
      if (!$value$plusargs("late_chain_load=%d", load))
        load = 0;
      if (!$value$plusargs("late_chain_delay=%d", l2.min_delay))
        l2.min_delay = 2;
      l2.max_delay = l2.min_delay;
      l2.out_of_order = 0;

      begin
        line_t warm[CLIENTS][$];
        warm[0].push_back(stream_line(0, bank, 0, 0));
        if (load > 0)
          foreach (clients[c]) begin
            if (c == 1)
              continue;
            give_lines(c, 4, 3);
            clients[c].lines[bank].delete();
            clients[c].miss_lines[bank].delete();
            for (int b = 0; b < BANKS; b++)
              foreach (clients[c].lines[b][i])
                warm[c].push_back(clients[c].lines[b][i]);
          end
        cache_lines(warm);
      end

      // Record path on a quiet bank
      writers[0].in.queue.push_back(env.new_tile({stream_line(0, bank, 0, 0), 1'b0}, 4, 0));
      while (writers[0].records.size() == 0)
        @(env.tick);
      rec = writers[0].records[0];
      wait_quiet(2000);
      path = int'(writers[0].last_done - rec.posted);
      $display("late chain: done %0d cycles after its post on a quiet bank", path);

      // Other clients load the late channel from the other banks
      if (load > 0)
        foreach (clients[c]) begin
          if (c == 1)
            continue;
          clients[c].bank_choices.delete();
          for (int b = 0; b < BANKS; b++)
            if (b != bank)
              clients[c].bank_choices.push_back(b);
          traffic(c, 0, 0, 100 - load, 30);
        end

      $display("late chain: %0d pairs on bank %0d, one request every %0d cycles, L2 delay %0d, load %0d%%", pairs,
               bank, step, l2.min_delay, load);
      clients[1].hold_valid = 1;
      sent_last = -1;
      fork
        begin
          client_request r;
          for (int i = 0; i < pairs; i++)
            for (int odd = 0; odd < 2; odd++) begin
              request(1, OP_LOOKUP, {client_line(1, bank, i % 32, 1 + i / 32), odd[0]}, '0, r);
              wait_cycles(step);
            end
          sent_last = env.cycle;
        end
        begin
          wait_cycles(post_after);
          writers[0].in.queue.push_back(env.new_tile({stream_line(0, bank, 0, 0), 1'b1}, 4, 0));
          while (writers[0].records.size() == 0)
            @(env.tick);
          rec = writers[0].records[0];
          posted = rec.posted;
          while (writers[0].records.size() > 0 && env.cycle - posted <= RECORD_DONE_LIMIT)
            @(env.tick);
          if (writers[0].records.size() > 0)
            model.error($sformatf("late chain: no done %0d cycles after its post, bound %0d", env.cycle - posted,
                                  RECORD_DONE_LIMIT));
          while (writers[0].records.size() > 0 && env.cycle - posted <= 2 * step * pairs + 2000)
            @(env.tick);
          if (writers[0].records.size() > 0)
            model.error($sformatf("late chain: no done %0d cycles after its post", env.cycle - posted));
          else
            $display("late chain: done %0d cycles after its post, bound %0d", writers[0].last_done - posted,
                     RECORD_DONE_LIMIT);
        end
      join
      if (sent_last >= 0 && writers[0].last_done > sent_last)
        $display("late chain: done %0d cycles after the last request of the chain", writers[0].last_done - sent_last);
      stop_traffic();
      for (int c = 0; c < CLIENTS; c++)
        clients[c].bank_choices.delete();
      wait_quiet(20000);
      check_registers();
    endtask

    // Largest waits against the service bounds, one line each
    function void print_bounds();
      if (probe_banks > 0) begin
        $display("bound tag: max %0d of %0d", bound_tag_max, BOUND_TAG);
        $display("bound fill: max %0d of %0d", bound_fill_max, BOUND_FILL);
        $display("bound victim: max %0d of %0d", bound_victim_max, BOUND_VICTIM);
        $display("bound work: max %0d of %0d", bound_work_max, BOUND_WORK);
      end else begin
        $display("bound tag, fill and work: not measured, no probes in this build");
      end
      $display("bound miss: max %0d of %0d", bound_miss_max, BOUND_MISS);
    endfunction

    task run(string test);
      env.lost_reset();
      power_on();
      case (test)
        "workload": run_workload();
        "one_bank": begin
          run_one_bank();
          run_tag_queue();
        end
        "misses": run_misses();
        "fills_under_hits": run_fills_under_hits();
        "retry": run_retry();
        "record_order": run_record_order();
        "mark_raw_race": run_mark_raw_race();
        "mark_raw_queued": run_mark_raw_queued();
        "queued_update": run_mark_raw_queued(1);
        "queued_second": run_mark_raw_queued(2);
        "raw_guard_wait": run_raw_guard_wait();
        "update_after_mark": run_update_after_mark();
        "mark_slot_reuse": run_mark_slot_reuse();
        "mark_retry_update": run_mark_retry_update();
        "mark_land_update": run_mark_land_update();
        "lockstep": run_lockstep();
        "errors": run_errors();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "resets_together": run_resets_together();
        "ordering": run_ordering();
        "streams": run_streams();
        "starved_record": run_starved_record();
        "victim_churn": run_victim_churn();
        "tag_churn": run_tag_churn();
        "late_worst": run_late_worst();
        "starved_retry": run_starved_retry();
        "held_responses": run_held_responses();
        "busy_bank": run_busy_bank();
        "late_chain": run_late_chain();
        default: fail({"unknown test ", test});
      endcase
      stop_traffic();
      wait_quiet(40000);
      begin
        int latency;
        latency = 0;
        for (int c = 0; c < CLIENTS; c++)
          if (clients[c].max_hit_latency > latency)
            latency = clients[c].max_hit_latency;
        $display("FIGURE hit_latency_cycles %0d", latency);
        $display("FIGURE cycles %0d", env.cycle);
        $display("requests %0d %0d %0d %0d, L2 reads %0d writes %0d, statuses %0d %0d, dones %0d %0d",
                 clients[0].accepted, clients[1].accepted, clients[2].accepted, clients[3].accepted, l2.reads,
                 l2.writes, readers[0].statuses, readers[1].statuses, writers[0].dones, writers[1].dones);
        $display("most verifies outstanding on a read stream: %0d and %0d", readers[0].max_outstanding,
                 readers[1].max_outstanding);
        $display("longest throttle of every client %0d cycles, of one client alone %0d %0d %0d %0d cycles",
                 env.max_bank_throttle_run, clients[0].max_throttle_run, clients[1].max_throttle_run,
                 clients[2].max_throttle_run, clients[3].max_throttle_run);
        $display("runs of every ready low beyond %0d cycles: %0d", THROTTLE_READY_LIMIT, env.long_throttle_runs);
        $display("longest wait of a late answer after its fill, by client: %0d %0d %0d %0d cycles",
                 clients[0].max_late_wait, clients[1].max_late_wait, clients[2].max_late_wait,
                 clients[3].max_late_wait);
        print_bounds();
      end

      // Every directed request reached the pins and was taken
      for (int c = 0; c < CLIENTS; c++)
        if (clients[c].directed_untaken() != clients[c].directed_reset)
          model.error($sformatf("client %0d: %0d of %0d directed requests were never taken", c,
                                clients[c].directed_untaken() - clients[c].directed_reset, clients[c].directed.size()));
      if (probe_errors > 0)
        fail($sformatf("%0d probe checks failed", probe_errors));
      if (model.errors > 0)
        fail($sformatf("%0d checks failed, the first: %s", model.errors, model.first_error));
      if (!env.failed)
        $display("BENCH PASS");
      $finish;
    endtask
  endclass

endpackage
