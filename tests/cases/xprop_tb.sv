// Control outputs of the RTL after reset from an unknown start
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 0.714;
  localparam real PCLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES = 400;
  localparam int IDLE_CYCLES = 3000;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic client_req_valid [4];
  logic client_req_ready [4];
  logic [39:0] client_req_addr [4];
  logic [1:0] client_req_op [4];
  logic [3:0] client_req_id [4];
  logic [47:0] client_req_data [4];
  logic client_rsp_valid [4];
  logic [3:0] client_rsp_id [4];
  logic [2:0] client_rsp_status [4];
  logic [47:0] client_rsp_data [4];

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

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic apb_pready;
  logic [31:0] apb_prdata;
  logic apb_pslverr;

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
    .fabric_write0_valid(fabric_write_valid[0]),
    .fabric_write0_ready(fabric_write_ready[0]),
    .fabric_write0_data(fabric_write_data[0]),
    .fabric_write0_last(fabric_write_last[0]),
    .fabric_write0_tile(fabric_write_tile[0]),
    .compressor1_valid(compressor_valid[1]),
    .compressor1_ready(compressor_ready[1]),
    .compressor1_data(compressor_data[1]),
    .compressor1_last(compressor_last[1]),
    .compressor1_tile(compressor_tile[1]),
    .compressor1_mode(compressor_mode[1]),
    .compressor1_clear_index(compressor_clear_index[1]),
    .compressor1_done_valid(compressor_done_valid[1]),
    .compressor1_done_tile(compressor_done_tile[1]),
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
    .decompressor0_valid(decompressor_valid[0]),
    .decompressor0_ready(decompressor_ready[0]),
    .decompressor0_data(decompressor_data[0]),
    .decompressor0_last(decompressor_last[0]),
    .decompressor0_tile(decompressor_tile[0]),
    .decompressor0_raw(decompressor_raw[0]),
    .decompressor0_status_valid(decompressor_status_valid[0]),
    .decompressor0_status_tile(decompressor_status_tile[0]),
    .decompressor0_status_code(decompressor_status_code[0]),
    .fabric_read1_valid(fabric_read_valid[1]),
    .fabric_read1_ready(fabric_read_ready[1]),
    .fabric_read1_data(fabric_read_data[1]),
    .fabric_read1_last(fabric_read_last[1]),
    .fabric_read1_tile(fabric_read_tile[1]),
    .fabric_read1_raw(fabric_read_raw[1]),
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
    .scan_out(scan_out)
  );

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // Inputs at rest
  initial begin
    for (int c = 0; c < 4; c++) begin
      client_req_valid[c] = 1'b0;
      client_req_addr[c] = '0;
      client_req_op[c] = '0;
      client_req_id[c] = '0;
      client_req_data[c] = '0;
    end
    for (int s = 0; s < 2; s++) begin
      compressor_valid[s] = 1'b0;
      compressor_data[s] = '0;
      compressor_last[s] = 1'b0;
      compressor_tile[s] = '0;
      compressor_mode[s] = '0;
      compressor_clear_index[s] = '0;
      fabric_write_ready[s] = 1'b1;
      fabric_read_valid[s] = 1'b0;
      fabric_read_data[s] = '0;
      fabric_read_last[s] = 1'b0;
      fabric_read_tile[s] = '0;
      fabric_read_raw[s] = 1'b0;
      decompressor_ready[s] = 1'b1;
    end
    l2_req_ready = 1'b1;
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
  end

  // Resets at their minimum lengths, from time zero
  bit core_released;
  bit apb_released;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // Control outputs
  // Checked in the middle of every clk cycle, from the first cycle after
  // both resets have been released. Every output that is unknown in the
  // failing cycle is named before the run stops.
  bit checking;
  longint cycle;
  int unknown_count;

  `define XPROP_KNOWN(NAME, SIGNAL) \
    if ($isunknown(SIGNAL)) begin \
      $display("XPROP FAIL: %s is %b at cycle %0d after reset (%0t)", NAME, SIGNAL, cycle, $realtime); \
      unknown_count++; \
    end

  always @(negedge clk) begin
    if (checking) begin
      unknown_count = 0;
      for (int c = 0; c < 4; c++) begin
        `XPROP_KNOWN($sformatf("client%0d_req_ready", c), client_req_ready[c])
        `XPROP_KNOWN($sformatf("client%0d_rsp_valid", c), client_rsp_valid[c])
        `XPROP_KNOWN($sformatf("client%0d_rsp_status", c), client_rsp_status[c])
      end
      for (int s = 0; s < 2; s++) begin
        `XPROP_KNOWN($sformatf("compressor%0d_ready", s), compressor_ready[s])
        `XPROP_KNOWN($sformatf("compressor%0d_done_valid", s), compressor_done_valid[s])
        `XPROP_KNOWN($sformatf("fabric_write%0d_valid", s), fabric_write_valid[s])
        `XPROP_KNOWN($sformatf("fabric_read%0d_ready", s), fabric_read_ready[s])
        `XPROP_KNOWN($sformatf("decompressor%0d_valid", s), decompressor_valid[s])
        `XPROP_KNOWN($sformatf("decompressor%0d_status_valid", s), decompressor_status_valid[s])
        `XPROP_KNOWN($sformatf("decompressor%0d_status_code", s), decompressor_status_code[s])
      end
      `XPROP_KNOWN("l2_req_valid", l2_req_valid)
      `XPROP_KNOWN("l2_rsp_ready", l2_rsp_ready)
      `XPROP_KNOWN("apb_pready", apb_pready)
      `XPROP_KNOWN("apb_pslverr", apb_pslverr)
      `XPROP_KNOWN("fault_lockstep", fault_lockstep)
      `XPROP_KNOWN("fault_uncorrectable", fault_uncorrectable)
      if (unknown_count > 0)
        $fatal(1, "%0d control outputs unknown", unknown_count);
      cycle++;
    end
  end

  `undef XPROP_KNOWN

  // Traffic seen
  int responses;
  int dones;
  int statuses;
  int l2_reads;
  int l2_writes;

  always @(negedge clk) begin
    for (int c = 0; c < 4; c++)
      responses += client_rsp_valid[c] === 1'b1;
    for (int s = 0; s < 2; s++) begin
      dones += compressor_done_valid[s] === 1'b1;
      statuses += decompressor_status_valid[s] === 1'b1;
    end
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      l2_reads += !l2_req_write;
      l2_writes += l2_req_write;
    end
  end

  // L2 model
  // Reads return all-zero lines, which are valid code words, and writes are
  // acknowledged. Each response follows its request after a few cycles.
  typedef struct {
    bit write;
    logic [4:0] id;
    longint due;
  } l2_request;

  l2_request l2_pending [$];
  longint clk_count;

  always @(posedge clk)
    clk_count++;

  always @(negedge clk) begin
    l2_request request;

    if (l2_rsp_valid && l2_rsp_ready) begin
      void'(l2_pending.pop_front());
      l2_rsp_valid = 1'b0;
    end
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      request.write = l2_req_write;
      request.id = l2_req_id;
      request.due = clk_count + 6 + $urandom_range(10, 0);
      l2_pending.push_back(request);
    end
    if (!l2_rsp_valid && l2_pending.size() > 0 && l2_pending[0].due <= clk_count) begin
      l2_rsp_valid = 1'b1;
      l2_rsp_write = l2_pending[0].write;
      l2_rsp_id = l2_pending[0].id;
      l2_rsp_data = '0;
    end
    l2_idle = l2_pending.size() == 0 && !l2_rsp_valid;
  end

  // Client requests
  task automatic client_request(int c, logic [1:0] op, logic [39:0] addr, logic [47:0] data);
    bit taken;

    @(negedge clk);
    client_req_valid[c] = 1'b1;
    client_req_op[c] = op;
    client_req_addr[c] = addr;
    client_req_id[c] = 4'($urandom);
    client_req_data[c] = data;
    do begin
      taken = client_req_ready[c] === 1'b1;
      @(negedge clk);
    end while (!taken);
    client_req_valid[c] = 1'b0;
  endtask

  // One tile on a write stream, then the same sectors on a read stream
  logic [255:0] tile_sectors [2][3];

  task automatic write_tile(int s, logic [31:0] tile, int sectors);
    bit taken;

    for (int k = 0; k < sectors; k++) begin
      @(negedge clk);
      compressor_valid[s] = 1'b1;
      compressor_data[s] = tile_sectors[s][k];
      compressor_last[s] = k == sectors - 1;
      compressor_tile[s] = tile;
      compressor_mode[s] = 4'h2;
      compressor_clear_index[s] = 8'(k + 1);
      do begin
        taken = compressor_ready[s] === 1'b1;
        if (!taken)
          @(negedge clk);
      end while (!taken);
    end
    @(negedge clk);
    compressor_valid[s] = 1'b0;
    compressor_last[s] = 1'b0;
  endtask

  task automatic read_tile(int s, logic [31:0] tile, int sectors, bit raw);
    bit taken;

    for (int k = 0; k < sectors; k++) begin
      @(negedge clk);
      fabric_read_valid[s] = 1'b1;
      fabric_read_data[s] = tile_sectors[s][k];
      fabric_read_last[s] = k == sectors - 1;
      fabric_read_tile[s] = tile;
      fabric_read_raw[s] = raw;
      do begin
        taken = fabric_read_ready[s] === 1'b1;
        if (!taken)
          @(negedge clk);
      end while (!taken);
    end
    @(negedge clk);
    fabric_read_valid[s] = 1'b0;
    fabric_read_last[s] = 1'b0;
  endtask

  // APB access
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1)
      @(negedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Sequence
  initial begin
    wait (core_released && apb_released);
    @(negedge clk);
    checking = 1'b1;

    // Tag sweep and idle
    repeat (SWEEP_CYCLES) @(negedge clk);

    foreach (tile_sectors[s, k])
      tile_sectors[s][k] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};

    fork
      // Lookup, update, flush and invalidate of a few lines per client
      for (int c = 0; c < 4; c++) begin
        automatic int client = c;
        fork
          for (int n = 0; n < 24; n++) begin
            automatic logic [39:0] addr = 40'((client * 64 + n / 4) << 9) | 40'((n % 2) << 8);
            client_request(client, 2'(n % 4), addr, {$urandom, 16'(n)});
            for (int wait_cycles = 0; wait_cycles < 100 && client_rsp_valid[client] !== 1'b1; wait_cycles++)
              @(negedge clk);
          end
        join_none
      end

      // Records, then verifies that pass and fail
      for (int s = 0; s < 2; s++) begin
        automatic int stream = s;
        fork
          begin
            write_tile(stream, 32'h100 + stream, 3);
            repeat (40) @(negedge clk);
            read_tile(stream, 32'h100 + stream, 3, 1'b0);
            tile_sectors[stream][1] = ~tile_sectors[stream][1];
            read_tile(stream, 32'h100 + stream, 3, 1'b0);
            read_tile(stream, 32'h100 + stream, 3, 1'b0);
            read_tile(stream, 32'h100 + stream, 3, 1'b1);
            read_tile(stream, 32'h200 + stream, 2, 1'b0);
          end
        join_none
      end

      // Registers, a fault injection and an unmapped address
      begin
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h004, '0);
        apb_access(1'b1, 12'h010, 32'h1234_5678);
        apb_access(1'b0, 12'h010, '0);
        apb_access(1'b1, 12'h00C, 32'h0000_0103);
        apb_access(1'b0, 12'h008, '0);
        apb_access(1'b0, 12'h030, '0);
        apb_access(1'b0, 12'h7F0, '0);
        apb_access(1'b1, 12'h008, 32'h0000_01FF);
      end
    join
    wait fork;

    // Idle after traffic
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("traffic: %0d responses, %0d dones, %0d statuses, %0d L2 reads, %0d L2 writes",
             responses, dones, statuses, l2_reads, l2_writes);
    if (responses == 0 || dones == 0 || statuses == 0 || l2_reads == 0 || l2_writes == 0) begin
      $display("XPROP FAIL: the traffic did not reach every interface");
      $fatal(1, "no traffic");
    end
    $display("XPROP PASS: %0d cycles checked after reset", cycle);
    $finish;
  end

  initial begin
    #200us;
    $display("XPROP FAIL: time-out");
    $fatal(1, "time-out");
  end

endmodule
