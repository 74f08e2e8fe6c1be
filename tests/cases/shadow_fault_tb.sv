// Faults forced into each bank's shadow copy of the routed netlist
`timescale 1ns/1ps

module shadow_fault_tb;

  localparam real CLK_NS = 0.714;
  localparam real PCLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int UP_LIMIT = 400;
  localparam int SETTLE_CYCLES = 16;
  localparam int FORCE_CYCLES = 2;
  localparam int RISE_LIMIT = 8;
  localparam int WATCH_CYCLES = 32;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire client0_req_ready;
  wire [7:0] fault_lockstep;

  // Every functional input is held idle, so the forced register is the only
  // source of a difference between the copies.
  metadata_unit dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .client0_req_valid(1'b0),
    .client0_req_ready(client0_req_ready),
    .client0_req_addr(40'd0),
    .client0_req_op(2'd0),
    .client0_req_id(4'd0),
    .client0_req_data(48'd0),
    .client1_req_valid(1'b0),
    .client1_req_addr(40'd0),
    .client1_req_op(2'd0),
    .client1_req_id(4'd0),
    .client1_req_data(48'd0),
    .client2_req_valid(1'b0),
    .client2_req_addr(40'd0),
    .client2_req_op(2'd0),
    .client2_req_id(4'd0),
    .client2_req_data(48'd0),
    .client3_req_valid(1'b0),
    .client3_req_addr(40'd0),
    .client3_req_op(2'd0),
    .client3_req_id(4'd0),
    .client3_req_data(48'd0),
    .compressor0_valid(1'b0),
    .compressor0_data(256'd0),
    .compressor0_last(1'b0),
    .compressor0_tile(32'd0),
    .compressor0_mode(4'd0),
    .compressor0_clear_index(8'd0),
    .compressor1_valid(1'b0),
    .compressor1_data(256'd0),
    .compressor1_last(1'b0),
    .compressor1_tile(32'd0),
    .compressor1_mode(4'd0),
    .compressor1_clear_index(8'd0),
    .fabric_write0_ready(1'b1),
    .fabric_write1_ready(1'b1),
    .fabric_read0_valid(1'b0),
    .fabric_read0_data(256'd0),
    .fabric_read0_last(1'b0),
    .fabric_read0_tile(32'd0),
    .fabric_read0_raw(1'b0),
    .fabric_read1_valid(1'b0),
    .fabric_read1_data(256'd0),
    .fabric_read1_last(1'b0),
    .fabric_read1_tile(32'd0),
    .fabric_read1_raw(1'b0),
    .decompressor0_ready(1'b1),
    .decompressor1_ready(1'b1),
    .l2_req_ready(1'b1),
    .l2_rsp_valid(1'b0),
    .l2_rsp_write(1'b0),
    .l2_rsp_id(5'd0),
    .l2_rsp_data(128'd0),
    .l2_idle(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .fault_lockstep(fault_lockstep),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0)
  );

  shadow_sites sites ();

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("SHADOW FAIL: %s (cycle %0d)", message, cycle);
    errors++;
  endtask

  // Core reset at its minimum length, then wait for the tag sweep to end
  task automatic core_reset();
    int waited;

    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(negedge clk);
    if (fault_lockstep !== 8'd0)
      fail($sformatf("fault_lockstep %b at the end of the core reset", fault_lockstep));
    rst_n = 1'b1;

    waited = 0;
    while (client0_req_ready !== 1'b1 && waited < UP_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (client0_req_ready !== 1'b1)
      $fatal(1, "SHADOW FAIL: unit not up %0d cycles after the core reset", UP_LIMIT);
    repeat (SETTLE_CYCLES)
      @(negedge clk);
    $display("up %0d cycles after the core reset", waited);
  endtask

  initial begin
    int rise;

    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    core_reset();

    for (int site = 0; site < sites.COUNT; site++) begin
      if (fault_lockstep !== 8'd0)
        fail($sformatf("fault_lockstep %b before the fault in bank %0d", fault_lockstep, sites.bank[site]));

      // Force, then watch the sticky bits
      sites.flip(site);
      rise = -1;
      for (int k = 0; k < WATCH_CYCLES; k++) begin
        if (k == FORCE_CYCLES)
          sites.restore(site);
        @(negedge clk);
        if (rise < 0 && fault_lockstep !== 8'd0)
          rise = k + 1;
      end

      if (fault_lockstep !== 8'd1 << sites.bank[site])
        fail($sformatf("bank %0d, %s forced: fault_lockstep %b, expected %b", sites.bank[site],
                       sites.register[site], fault_lockstep, 8'd1 << sites.bank[site]));
      else if (rise > RISE_LIMIT)
        fail($sformatf("bank %0d: fault_lockstep rose %0d cycles after the force, limit %0d",
                       sites.bank[site], rise, RISE_LIMIT));
      else
        $display("bank %0d: %s forced for %0d cycles, fault_lockstep %b after %0d cycles",
                 sites.bank[site], sites.register[site], FORCE_CYCLES, fault_lockstep, rise);

      core_reset();
    end

    if (errors != 0)
      $fatal(1, "SHADOW FAIL: %0d errors", errors);
    $display("SHADOW PASS: %0d banks, %0d cycles", sites.COUNT, cycle);
    $finish;
  end

endmodule
