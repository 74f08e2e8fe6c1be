`timescale 1ns/1ps

module metadata_unit_tb;
  import metadata_model_pkg::*;
  import metadata_bench_pkg::*;
  import metadata_tests_pkg::*;

  // Clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // Client ports
  logic client_req_valid [CLIENTS];
  logic client_req_ready [CLIENTS];
  logic [39:0] client_req_addr [CLIENTS];
  logic [1:0] client_req_op [CLIENTS];
  logic [3:0] client_req_id [CLIENTS];
  logic [47:0] client_req_data [CLIENTS];
  logic client_rsp_valid [CLIENTS];
  logic [3:0] client_rsp_id [CLIENTS];
  logic [2:0] client_rsp_status [CLIENTS];
  logic [47:0] client_rsp_data [CLIENTS];

  // Streams
  logic compressor_valid [2];
  logic compressor_ready [2];
  logic [255:0] compressor_data [2];
  logic compressor_last [2];
  logic [31:0] compressor_tile [2];
  logic [3:0] compressor_mode [2];
  logic [7:0] compressor_clear_index [2];
  logic compressor_done_valid [2];
  logic [31:0] compressor_done_tile [2];
  logic fabric_write_valid [2];
  logic fabric_write_ready [2];
  logic [255:0] fabric_write_data [2];
  logic fabric_write_last [2];
  logic [31:0] fabric_write_tile [2];
  logic fabric_read_valid [2];
  logic fabric_read_ready [2];
  logic [255:0] fabric_read_data [2];
  logic fabric_read_last [2];
  logic [31:0] fabric_read_tile [2];
  logic fabric_read_raw [2];
  logic decompressor_valid [2];
  logic decompressor_ready [2];
  logic [255:0] decompressor_data [2];
  logic decompressor_last [2];
  logic [31:0] decompressor_tile [2];
  logic decompressor_raw [2];
  logic decompressor_status_valid [2];
  logic [31:0] decompressor_status_tile [2];
  logic [1:0] decompressor_status_code [2];

  // L2 port
  logic l2_req_valid;
  logic l2_req_ready;
  logic l2_req_write;
  logic [30:0] l2_req_addr;
  logic [127:0] l2_req_data;
  logic [4:0] l2_req_id;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic l2_rsp_write;
  logic [4:0] l2_rsp_id;
  logic [127:0] l2_rsp_data;
  logic l2_idle;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

  // Faults and test
  logic [7:0] fault_lockstep;
  logic fault_uncorrectable;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  metadata_unit dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .client0_req_valid(client_req_valid[0]),
    .client0_req_ready(client_req_ready[0]),
    .client0_req_addr(client_req_addr[0]),
    .client0_req_op(client_req_op[0]),
    .client0_req_id(client_req_id[0]),
    .client0_req_data(client_req_data[0]),
    .client0_rsp_valid(client_rsp_valid[0]),
    .client0_rsp_id(client_rsp_id[0]),
    .client0_rsp_status(client_rsp_status[0]),
    .client0_rsp_data(client_rsp_data[0]),
    .client1_req_valid(client_req_valid[1]),
    .client1_req_ready(client_req_ready[1]),
    .client1_req_addr(client_req_addr[1]),
    .client1_req_op(client_req_op[1]),
    .client1_req_id(client_req_id[1]),
    .client1_req_data(client_req_data[1]),
    .client1_rsp_valid(client_rsp_valid[1]),
    .client1_rsp_id(client_rsp_id[1]),
    .client1_rsp_status(client_rsp_status[1]),
    .client1_rsp_data(client_rsp_data[1]),
    .client2_req_valid(client_req_valid[2]),
    .client2_req_ready(client_req_ready[2]),
    .client2_req_addr(client_req_addr[2]),
    .client2_req_op(client_req_op[2]),
    .client2_req_id(client_req_id[2]),
    .client2_req_data(client_req_data[2]),
    .client2_rsp_valid(client_rsp_valid[2]),
    .client2_rsp_id(client_rsp_id[2]),
    .client2_rsp_status(client_rsp_status[2]),
    .client2_rsp_data(client_rsp_data[2]),
    .client3_req_valid(client_req_valid[3]),
    .client3_req_ready(client_req_ready[3]),
    .client3_req_addr(client_req_addr[3]),
    .client3_req_op(client_req_op[3]),
    .client3_req_id(client_req_id[3]),
    .client3_req_data(client_req_data[3]),
    .client3_rsp_valid(client_rsp_valid[3]),
    .client3_rsp_id(client_rsp_id[3]),
    .client3_rsp_status(client_rsp_status[3]),
    .client3_rsp_data(client_rsp_data[3]),
    .compressor0_valid(compressor_valid[0]),
    .compressor0_ready(compressor_ready[0]),
    .compressor0_data(compressor_data[0]),
    .compressor0_last(compressor_last[0]),
    .compressor0_tile(compressor_tile[0]),
    .compressor0_mode(compressor_mode[0]),
    .compressor0_clear_index(compressor_clear_index[0]),
    .compressor0_done_valid(compressor_done_valid[0]),
    .compressor0_done_tile(compressor_done_tile[0]),
    .compressor1_valid(compressor_valid[1]),
    .compressor1_ready(compressor_ready[1]),
    .compressor1_data(compressor_data[1]),
    .compressor1_last(compressor_last[1]),
    .compressor1_tile(compressor_tile[1]),
    .compressor1_mode(compressor_mode[1]),
    .compressor1_clear_index(compressor_clear_index[1]),
    .compressor1_done_valid(compressor_done_valid[1]),
    .compressor1_done_tile(compressor_done_tile[1]),
    .fabric_write0_valid(fabric_write_valid[0]),
    .fabric_write0_ready(fabric_write_ready[0]),
    .fabric_write0_data(fabric_write_data[0]),
    .fabric_write0_last(fabric_write_last[0]),
    .fabric_write0_tile(fabric_write_tile[0]),
    .fabric_write1_valid(fabric_write_valid[1]),
    .fabric_write1_ready(fabric_write_ready[1]),
    .fabric_write1_data(fabric_write_data[1]),
    .fabric_write1_last(fabric_write_last[1]),
    .fabric_write1_tile(fabric_write_tile[1]),
    .fabric_read0_valid(fabric_read_valid[0]),
    .fabric_read0_ready(fabric_read_ready[0]),
    .fabric_read0_data(fabric_read_data[0]),
    .fabric_read0_last(fabric_read_last[0]),
    .fabric_read0_tile(fabric_read_tile[0]),
    .fabric_read0_raw(fabric_read_raw[0]),
    .fabric_read1_valid(fabric_read_valid[1]),
    .fabric_read1_ready(fabric_read_ready[1]),
    .fabric_read1_data(fabric_read_data[1]),
    .fabric_read1_last(fabric_read_last[1]),
    .fabric_read1_tile(fabric_read_tile[1]),
    .fabric_read1_raw(fabric_read_raw[1]),
    .decompressor0_valid(decompressor_valid[0]),
    .decompressor0_ready(decompressor_ready[0]),
    .decompressor0_data(decompressor_data[0]),
    .decompressor0_last(decompressor_last[0]),
    .decompressor0_tile(decompressor_tile[0]),
    .decompressor0_raw(decompressor_raw[0]),
    .decompressor0_status_valid(decompressor_status_valid[0]),
    .decompressor0_status_tile(decompressor_status_tile[0]),
    .decompressor0_status_code(decompressor_status_code[0]),
    .decompressor1_valid(decompressor_valid[1]),
    .decompressor1_ready(decompressor_ready[1]),
    .decompressor1_data(decompressor_data[1]),
    .decompressor1_last(decompressor_last[1]),
    .decompressor1_tile(decompressor_tile[1]),
    .decompressor1_raw(decompressor_raw[1]),
    .decompressor1_status_valid(decompressor_status_valid[1]),
    .decompressor1_status_tile(decompressor_status_tile[1]),
    .decompressor1_status_code(decompressor_status_code[1]),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_write(l2_req_write),
    .l2_req_addr(l2_req_addr),
    .l2_req_data(l2_req_data),
    .l2_req_id(l2_req_id),
    .l2_rsp_valid(l2_rsp_valid),
    .l2_rsp_ready(l2_rsp_ready),
    .l2_rsp_write(l2_rsp_write),
    .l2_rsp_id(l2_rsp_id),
    .l2_rsp_data(l2_rsp_data),
    .l2_idle(l2_idle),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pready(apb_pready),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .fault_lockstep(fault_lockstep),
    .fault_uncorrectable(fault_uncorrectable),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)  );

  // Bench state
  bench_env env = new();
  metadata_model model;
  random_source random;
  arbiter_model arbiter;
  client_agent clients[CLIENTS];
  write_stream_agent writers[2];
  read_stream_agent readers[2];
  l2_agent l2;

  string test;
  int seed;
  longint watchdog_cycles;
  bench_tests tests;

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    env.period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
  end

  // Failure ends the run at once
  task automatic fail(string reason);
    if (!env.failed) begin
      env.failed = 1;
      $display("BENCH FAIL: %s (cycle %0d, %0t)", reason, env.cycle, $realtime);
    end
    $finish;
  endtask

  // Test pins
  // The flow's constraints time paths from scan_en and test_mode over 14
  // core cycles, one shift period, so each level must hold that long. With
  // +test_pin_step=N the bench moves scan_en every N cycles, which this
  // check must catch.
  int test_pin_step;
  int test_pins_held = -1;
  logic [1:0] test_pins_before;

  initial begin
    test_pin_step = 0;
    void'($value$plusargs("test_pin_step=%d", test_pin_step));
  end

  always @(posedge clk) begin
    if (test_pin_step > 0 && env.cycle > 0 && env.cycle % test_pin_step == 0)
      scan_en <= ~scan_en;
    if (!$isunknown({scan_en, test_mode})) begin
      if (test_pins_held >= 0 && {scan_en, test_mode} != test_pins_before) begin
        if (test_pins_held < 14)
          fail($sformatf("scan_en or test_mode moved %0d cycles after its last change, under the 14 of the multicycle path", test_pins_held));
        test_pins_held = 0;
      end else if (test_pins_held < 1000000) begin
        test_pins_held++;
      end
      test_pins_before = {scan_en, test_mode};
    end
  end

  // Inputs at rest
  task automatic drive_idle_inputs();
    for (int c = 0; c < CLIENTS; c++) begin
      client_req_valid[c] = 1'b0;
      client_req_addr[c] = '0;
      client_req_op[c] = '0;
      client_req_id[c] = '0;
      client_req_data[c] = '0;
    end
    for (int w = 0; w < 2; w++) begin
      compressor_valid[w] = 1'b0;
      compressor_data[w] = '0;
      compressor_last[w] = 1'b0;
      compressor_tile[w] = '0;
      compressor_mode[w] = '0;
      compressor_clear_index[w] = '0;
      fabric_write_ready[w] = 1'b0;
      fabric_read_valid[w] = 1'b0;
      fabric_read_data[w] = '0;
      fabric_read_last[w] = 1'b0;
      fabric_read_tile[w] = '0;
      fabric_read_raw[w] = 1'b0;
      decompressor_ready[w] = 1'b0;
    end
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_write = 1'b0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
    l2_idle = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  function automatic bit core_up();
    return env.core_phase == PHASE_RUN;
  endfunction

  function automatic bit checking();
    return env.resets_seen > 0 && env.core_phase != PHASE_FALLING || env.core_phase == PHASE_RUN;
  endfunction

  // Everything that a core reset drops
  function automatic void core_reset_bench();
    env.core_reset();
    for (int c = 0; c < CLIENTS; c++)
      env.lost[c] = 0;
    for (int b = 0; b < 8; b++) begin
      env.lockstep_possible[b] = 0;
      env.lockstep_due[b] = -1;
      env.lockstep_seen[b] = 0;
      env.lockstep_clearing[b] = 0;
    end
    env.unc_seen = 0;
    env.unc_clearing = 0;
    if (env.scratch_core == 1) begin
      env.scratch_value = '0;
      env.scratch_known = 1;
    end else if (env.scratch_core < 0) begin
      env.scratch_known = 0;
    end
  endfunction

  // Outputs that must stay low while the core is in reset or initializing
  task automatic check_quiet_outputs();
    for (int c = 0; c < CLIENTS; c++) begin
      if (client_req_ready[c] !== 1'b0)
        fail($sformatf("client%0d_req_ready is %b while the core is in reset or initializing", c,
                       client_req_ready[c]));
      if (client_rsp_valid[c] !== 1'b0)
        fail($sformatf("client%0d_rsp_valid is %b while the core is in reset", c, client_rsp_valid[c]));
    end
    for (int i = 0; i < 2; i++) begin
      if (compressor_ready[i] !== 1'b0 || compressor_done_valid[i] !== 1'b0)
        fail($sformatf("compressor%0d ready or done_valid high while the core is in reset", i));
      if (fabric_write_valid[i] !== 1'b0)
        fail($sformatf("fabric_write%0d_valid high while the core is in reset", i));
      if (fabric_read_ready[i] !== 1'b0)
        fail($sformatf("fabric_read%0d_ready high while the core is in reset", i));
      if (decompressor_valid[i] !== 1'b0 || decompressor_status_valid[i] !== 1'b0)
        fail($sformatf("decompressor%0d valid or status_valid high while the core is in reset", i));
    end
    if (l2_req_valid !== 1'b0)
      fail("l2_req_valid high while the core is in reset");
    if (env.core_phase == PHASE_RESET && l2_rsp_ready !== 1'b0)
      fail("l2_rsp_ready high while the core is in reset");
  endtask

  // Fault outputs against what can have happened
  task automatic check_faults();
    // A core reset clears the sticky bits before the bench drops its own
    if (env.core_phase == PHASE_FALLING)
      return;
    for (int b = 0; b < 8; b++) begin
      if (fault_lockstep[b] === 1'b1) begin
        if (!env.lockstep_possible[b])
          fail($sformatf("fault_lockstep[%0d] set with no fault injected", b));
        env.lockstep_seen[b] = 1;
      end else if (fault_lockstep[b] === 1'b0) begin
        if (env.lockstep_seen[b] && !env.lockstep_clearing[b])
          fail($sformatf("fault_lockstep[%0d] fell without a clear", b));
        if (env.lockstep_due[b] >= 0 && env.cycle > env.lockstep_due[b] && !env.lockstep_clearing[b])
          fail($sformatf("fault_lockstep[%0d] not set after the injection", b));
      end else begin
        fail($sformatf("fault_lockstep[%0d] is unknown", b));
      end
    end
    if (fault_uncorrectable === 1'b1) begin
      if (!model.unc_possible)
        fail("fault_uncorrectable set with no error");
      env.unc_seen = 1;
    end else if (fault_uncorrectable === 1'b0) begin
      if (env.unc_seen && !env.unc_clearing)
        fail("fault_uncorrectable fell without a clear");
      if (model.unc_due >= 0 && env.cycle > model.unc_due && !env.unc_clearing)
        fail("fault_uncorrectable not set after an uncorrectable error");
    end else begin
      fail("fault_uncorrectable is unknown");
    end
  endtask

  // Track the core reset from the pin, as the unit's synchronizer sees it
  task automatic track_core_reset();
    if (rst_n !== 1'b1 && (env.core_phase == PHASE_RUN || env.core_phase == PHASE_INIT)) begin
      env.core_phase = PHASE_FALLING;
      env.core_fall_edge = env.cycle;
    end
    if (env.core_phase == PHASE_FALLING && env.cycle >= env.core_fall_edge + 4) begin
      env.core_phase = PHASE_RESET;
      env.resets_seen++;
      core_reset_bench();
    end
    if (env.core_phase == PHASE_RESET && rst_n === 1'b1) begin
      env.core_phase = PHASE_INIT;
      env.core_rise_edge = env.cycle;
      env.l2_idle_since_rise = 0;
      env.l2_busy_since_rise = 0;
    end
    if (env.core_phase == PHASE_INIT) begin
      if (l2_idle === 1'b1)
        env.l2_idle_since_rise = 1;
      else
        env.l2_busy_since_rise = 1;
    end
  endtask

  // Ready rising ends the initialization
  task automatic check_up();
    longint up_edge;
    bit any;
    any = 0;
    for (int c = 0; c < CLIENTS; c++)
      if (client_req_ready[c] === 1'b1)
        any = 1;
    for (int i = 0; i < 2; i++)
      if (compressor_ready[i] === 1'b1 || fabric_read_ready[i] === 1'b1)
        any = 1;
    if (!any) begin
      check_quiet_outputs();
      return;
    end
    up_edge = env.cycle + 1;
    if (!env.l2_idle_since_rise)
      fail("ports came up before l2_idle was seen high");
    if (!env.l2_busy_since_rise && (up_edge - env.core_rise_edge < UP_CYCLES - 1 || up_edge - env.core_rise_edge > UP_CYCLES + 1))
      fail($sformatf("first request can be taken %0d cycles after rst_n rose, expected %0d",
                     up_edge - env.core_rise_edge, UP_CYCLES));
    if (up_edge - env.core_rise_edge < UP_CYCLES - 1)
      fail($sformatf("ports came up %0d cycles after rst_n rose", up_edge - env.core_rise_edge));
    env.core_up_edge = up_edge;
    env.core_phase = PHASE_RUN;
  endtask
  // One clock cycle at the falling edge: outputs are those registered at the
  // edge just passed, inputs are driven for the next one
  task automatic cycle_step();
    client_request taken[CLIENTS];
    client_request granted[$];
    bit up;
    bit active;
    bit valid;
    logic [39:0] addr;
    logic [1:0] op;
    logic [3:0] id;
    meta_t data;
    bit ready;
    bit transfer;
    bit last;
    logic [255:0] sector;
    stream_tile on_pins;
    stream_tile finished;
    bit rsp_valid;
    bit rsp_write;
    logic [4:0] rsp_id;
    logic [127:0] rsp_data;
    bit idle_now;

    env.cycle++;
    model.now = env.cycle;
    if (env.reseed_due) begin
      void'($urandom(env.reseed_value));
      env.reseed_due = 0;
    end
    model.l2_min_delay = l2.min_delay;
    model.retire();
    track_core_reset();
    if (env.cycle > watchdog_cycles)
      fail("watchdog: the run did not finish");

    if (env.core_phase == PHASE_RESET)
      check_quiet_outputs();
    else if (env.core_phase == PHASE_INIT)
      check_up();
    if (checking())
      check_faults();
    up = core_up();
    active = env.core_phase == PHASE_RUN || env.core_phase == PHASE_FALLING && env.resets_seen > 0;

    // Client responses and ready
    if (active) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (client_rsp_valid[c] !== 1'b0 && client_rsp_valid[c] !== 1'b1)
          fail($sformatf("client%0d_rsp_valid is unknown", c));
        clients[c].observe(env.cycle + 1, client_rsp_valid[c] === 1'b1, client_rsp_id[c], client_rsp_status[c],
                           client_rsp_data[c]);
        if (env.lost[c] && client_req_ready[c] !== 1'b0)
          fail($sformatf("client%0d_req_ready high in the cycle after its request lost arbitration", c));
      end
      // A throttle for a bank's own work lowers every ready for at most six
      // cycles in a row, and a bank's hold for longer. One for a late answer
      // lowers only its client's ready, for at most four cycles.
      if (up) begin
        bit all_low;
        bit unexplained;
        all_low = 1;
        unexplained = 0;
        for (int c = 0; c < CLIENTS; c++) begin
          if (client_req_ready[c] !== 1'b0)
            all_low = 0;
          else if (!env.lost[c])
            unexplained = 1;
        end
        if (all_low && unexplained) begin
          env.bank_throttle_run++;
          if (env.bank_throttle_run > env.max_bank_throttle_run)
            env.max_bank_throttle_run = env.bank_throttle_run;
          if (env.bank_throttle_run == THROTTLE_READY_LIMIT + 1)
            env.long_throttle_runs++;
          if (env.bank_throttle_run == HOLD_READY_LIMIT + 1)
            model.error($sformatf("every client_req_ready low for more than %0d cycles", HOLD_READY_LIMIT));
        end else begin
          env.bank_throttle_run = 0;
        end
        for (int c = 0; c < CLIENTS; c++) begin
          if (!all_low && !env.lost[c] && client_req_ready[c] === 1'b0) begin
            clients[c].throttle_cycles++;
            clients[c].throttle_run++;
            if (clients[c].throttle_run > clients[c].max_throttle_run)
              clients[c].max_throttle_run = clients[c].throttle_run;
            if (clients[c].throttle_run == 5)
              model.error($sformatf("client%0d_req_ready alone low for more than four cycles without a lost request", c));
          end else begin
            clients[c].throttle_run = 0;
          end
        end
      end
    end

    // Client requests for the next edge. A request held for a status is
    // released by the status pins of the last edge, so it can be accepted
    // in the first edge after the status.
    if (active)
      for (int c = 0; c < CLIENTS; c++)
        for (int r = 0; r < 2; r++)
          clients[c].status_seen(r, decompressor_status_valid[r] === 1'b1, decompressor_status_tile[r], env.cycle);
    for (int c = 0; c < CLIENTS; c++) begin
      if (clients[c].generate_traffic)
        clients[c].target_bank = -1;
    end
    begin
      int order[BANKS];
      for (int b = 0; b < BANKS; b++)
        order[b] = b;
      for (int b = BANKS - 1; b > 0; b--) begin
        int j;
        int t;
        j = random.range(0, b);
        t = order[b];
        order[b] = order[j];
        order[j] = t;
      end
      for (int c = 0; c < CLIENTS; c++)
        if (clients[c].generate_traffic && clients[c].fixed_bank < 0)
          clients[c].target_bank = order[c];
        else
          clients[c].target_bank = clients[c].fixed_bank;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      ready = client_req_ready[c] === 1'b1;
      taken[c] = clients[c].drive(env.cycle, ready, up, valid, addr, op, id, data);
      client_req_valid[c] = valid;
      client_req_addr[c] = addr;
      client_req_op[c] = op;
      client_req_id[c] = id;
      client_req_data[c] = data;
      if (taken[c] != null && env.measuring)
        env.window_accepted++;
    end
    for (int c = 0; c < CLIENTS; c++)
      if (taken[c] != null)
        arbiter.arrive(taken[c]);
    arbiter.step(env.cycle + 1, granted, env.lost);
    foreach (granted[i])
      model.grant(granted[i], env.cycle + 1);

    // Write streams
    env.feed_streams();
    for (int w = 0; w < 2; w++) begin
      ready = writers[w].out.drive_ready();
      if (active)
        writers[w].out.observe(fabric_write_valid[w] === 1'b1, fabric_write_data[w], fabric_write_last[w],
                               fabric_write_tile[w], 1'b0, ready);
      fabric_write_ready[w] = ready;
      if (active)
        writers[w].done(compressor_done_valid[w] === 1'b1, compressor_done_tile[w]);
      if (active)
        env.count_result(compressor_done_valid[w] === 1'b1, compressor_done_tile[w]);
      finished = writers[w].in.drive(compressor_ready[w] === 1'b1, up, valid, sector, last, on_pins, transfer);
      compressor_valid[w] = valid;
      compressor_data[w] = sector;
      compressor_last[w] = last;
      compressor_tile[w] = on_pins != null ? on_pins.tile : '0;
      compressor_mode[w] = on_pins != null && last ? on_pins.mode : 4'($urandom);
      compressor_clear_index[w] = on_pins != null && last ? on_pins.clear_index : 8'($urandom);
      if (transfer) begin
        if (writers[w].in.first_transfer == -1)
          writers[w].in.first_transfer = env.cycle + 1;
        writers[w].sent(on_pins, sector, last, env.cycle + 1);
        if (env.measuring)
          env.window_sectors[w]++;
      end
      if (finished != null)
        writers[w].post(finished, env.cycle + 1);
    end

    // Read streams
    for (int r = 0; r < 2; r++) begin
      ready = readers[r].out.drive_ready();
      if (active)
        readers[r].out.observe(decompressor_valid[r] === 1'b1, decompressor_data[r], decompressor_last[r],
                               decompressor_tile[r], decompressor_raw[r], ready);
      decompressor_ready[r] = ready;
    end
    if (active)
      env.statuses(decompressor_status_valid[0] === 1'b1, decompressor_status_tile[0], decompressor_status_code[0],
               decompressor_status_valid[1] === 1'b1, decompressor_status_tile[1], decompressor_status_code[1]);
    for (int r = 0; r < 2; r++) begin
      finished = readers[r].in.drive(fabric_read_ready[r] === 1'b1, up, valid, sector, last, on_pins, transfer);
      fabric_read_valid[r] = valid;
      fabric_read_data[r] = sector;
      fabric_read_last[r] = last;
      fabric_read_tile[r] = on_pins != null ? on_pins.tile : '0;
      fabric_read_raw[r] = on_pins != null ? on_pins.raw : 1'b0;
      if (transfer) begin
        if (readers[r].in.first_transfer == -1)
          readers[r].in.first_transfer = env.cycle + 1;
        readers[r].sent(on_pins, sector, last, env.cycle + 1);
        if (env.measuring)
          env.window_sectors[2 + r]++;
      end
      if (finished != null)
        readers[r].post(finished, env.cycle + 1);
    end

    // L2 requests and responses
    idle_now = l2.idle();
    ready = l2.drive_req_ready();
    if (active && l2_req_valid === 1'b1 && ready)
      l2.request(env.cycle + 1, l2_req_write, l2_req_addr, l2_req_data, l2_req_id);
    l2_req_ready = ready;
    l2.drive_response(env.cycle, l2_rsp_ready === 1'b1, rsp_valid, rsp_write, rsp_id, rsp_data);
    l2_rsp_valid = rsp_valid;
    l2_rsp_write = rsp_write;
    l2_rsp_id = rsp_id;
    l2_rsp_data = rsp_data;
    l2_idle = idle_now;
    if (rsp_valid && l2_rsp_ready === 1'b1 && (env.resets_seen > 0 || env.core_phase == PHASE_RUN))
      l2.response_taken(env.cycle + 1);

    if (env.measuring)
      env.window_cycles++;
    if (model.errors > 0 && !$test$plusargs("keep_going"))
      fail(model.last_error);
  endtask

  // Main loop
  initial begin
    env.cycle = 0;
    forever begin
      @(negedge clk);
      env.pin_fault_lockstep = fault_lockstep;
      env.pin_fault_uncorrectable = fault_uncorrectable;
      cycle_step();
      ->env.tick;
    end
  end

  // APB master, one queued transfer at a time
  apb_op apb_current;

  initial begin
    apb_current = null;
    forever begin
      @(negedge pclk);
      env.pin_apb_pready = apb_pready;
      apb_step();
      ->env.ptick;
    end
  end

  task automatic apb_step();
    if (model.trace && (env.apb_stage != 0 || env.apb_queue.size() > 0))
      $display("%0t: APB stage %0d queue %0d presetn %b pready %b", $realtime, env.apb_stage, env.apb_queue.size(),
               presetn, apb_pready);
    if (presetn !== 1'b1) begin
      if (apb_current != null) begin
        apb_current.aborted = 1;
        apb_current.done = 1;
        apb_current = null;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      env.apb_stage = 0;
      return;
    end
    case (env.apb_stage)
      0: begin
        if (env.apb_queue.size() > 0) begin
          apb_current = env.apb_queue.pop_front();
          apb_current.started = $realtime;
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = apb_current.write;
          apb_paddr = apb_current.addr;
          apb_pwdata = apb_current.wdata;
          env.apb_stage = 1;
          env.apb_waits = 0;
        end
      end
      1, 2: begin
        if (env.apb_stage == 1) begin
          apb_penable = 1'b1;
          env.apb_stage = 2;
        end
        if (apb_pready === 1'b1) begin
          apb_current.rdata = apb_prdata;
          if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
            fail("apb_pslverr is unknown with pready");
          apb_current.err = apb_pslverr;
          apb_current.waits = env.apb_waits;
          env.apb_stage = 3;
        end else if (apb_pready !== 1'b0) begin
          fail("apb_pready is unknown in an access phase");
        end else begin
          env.apb_waits++;
          if (env.apb_waits > 400)
            fail($sformatf("APB transfer to %03h never ended", apb_current.addr));
        end
      end
      default: begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        env.apb_stage = 0;
        if (model.trace)
          $display("%0t: APB %s %03h data %08h pslverr %0d after %0d wait states", $realtime,
                   apb_current.write ? "write" : "read", apb_current.addr,
                   apb_current.write ? apb_current.wdata : apb_current.rdata, apb_current.err, apb_current.waits);
        apb_check(apb_current);
        apb_current.done = 1;
        apb_current = null;
      end
    endcase
  endtask

  // 2: the core is in reset for the whole access, 1: out of reset, 0: either
  function automatic int core_view(realtime started);
    realtime now;
    now = $realtime;
    if (env.core_fall_time > env.core_rise_time) begin
      if (started >= env.core_fall_time + 3.0 * period_ns + 4.0 * PCLK_NS + 1.0)
        return 2;
      return 0;
    end
    if (started >= env.core_rise_time + 3.0 * period_ns + 5.0 * PCLK_NS)
      return 1;
    return 0;
  endfunction

  function automatic bit core_register(logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    return a == REG_STATUS || a == REG_FAULT || a == REG_INJECT || a >= REG_COUNTERS && a <= 12'h040 ||
           a == REG_SCRATCH && env.scratch_core != 0;
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    return a <= REG_SCRATCH || a >= REG_COUNTERS && a <= 12'h040;
  endfunction

  // The checks that hold for every access
  task automatic apb_check(apb_op op);
    int view;
    view = core_view(op.started);
    if (!mapped(op.addr)) begin
      if (!op.err || op.waits != 0)
        fail($sformatf("APB access to unmapped %03h: pslverr %0d after %0d wait states", op.addr, op.err,
                       op.waits));
      return;
    end
    if (core_register(op.addr) && view == 2 && (!op.err || op.waits != 0))
      fail($sformatf("APB access to %03h during a core reset: pslverr %0d after %0d wait states", op.addr,
                     op.err, op.waits));
    if (view == 1 && op.err)
      fail($sformatf("APB access to %03h ended with pslverr while the core was up", op.addr));
    if (!core_register(op.addr) && {op.addr[11:2], 2'b00} != REG_SCRATCH && op.err)
      fail($sformatf("APB access to %03h in the APB domain ended with pslverr", op.addr));
  endtask


  // Reset pins as the tests set them
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    forever begin
      @(env.pin_change);
      rst_n = env.rst_n_drive;
      presetn = env.presetn_drive;
    end
  end

  // Run selection
  initial begin
    drive_idle_inputs();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (self_test() != 0)
      fail("reference model self-test");
    model = env.model;
    random = env.random;
    arbiter = env.arbiter;
    for (int c = 0; c < CLIENTS; c++)
      clients[c] = env.clients[c];
    for (int i = 0; i < 2; i++) begin
      writers[i] = env.writers[i];
      readers[i] = env.readers[i];
    end
    l2 = env.l2;
    env.model.trace = $test$plusargs("trace");
    tests = new(env);
    tests.run(test);
  end

endmodule
