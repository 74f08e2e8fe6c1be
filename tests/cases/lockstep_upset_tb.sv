// One-cycle upsets of the H2 occupancy registers in each bank's primary control
`timescale 1ns/1ps

module lockstep_upset_tb;

  localparam real CLK_NS = 0.714;
  localparam real PCLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 4;
  localparam int BANKS = 8;
  localparam int REGISTERS = 4;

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

  // APB access
  logic [31:0] read_data;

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
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic void fail(string reason);
    $display("LOCKSTEP FAIL: %s (%0t)", reason, $realtime);
    $fatal(1, "lockstep upset check failed");
  endfunction

  // Upsets
  // The register is flipped at a falling edge and loads again at the next
  // rising edge, so every reader sees the wrong value for one cycle. The
  // unit is idle, so the flip changes no state that a later cycle reads.
  // The registers hold the complement of the occupancy.
  int upset_bank = -1;
  int upset_register;
  logic upset_before;

  for (genvar b = 0; b < BANKS; b++) begin : upset
    always @(negedge clk)
      if (upset_bank == b) begin
        case (upset_register)
          0: begin
            upset_before = ~dut.banks[b].u_bank.u_primary.stage_full_n;
            dut.banks[b].u_bank.u_primary.stage_full_n = ~dut.banks[b].u_bank.u_primary.stage_full_n;
          end
          1: begin
            upset_before = ~dut.banks[b].u_bank.u_primary.stage_side_n;
            dut.banks[b].u_bank.u_primary.stage_side_n = ~dut.banks[b].u_bank.u_primary.stage_side_n;
          end
          2: begin
            upset_before = ~dut.banks[b].u_bank.u_primary.stage_work_n;
            dut.banks[b].u_bank.u_primary.stage_work_n = ~dut.banks[b].u_bank.u_primary.stage_work_n;
          end
          default: begin
            upset_before = ~dut.banks[b].u_bank.u_primary.stage_odd_n;
            dut.banks[b].u_bank.u_primary.stage_odd_n = ~dut.banks[b].u_bank.u_primary.stage_odd_n;
          end
        endcase
        upset_bank = -1;
      end
  end

  // Sequence
  initial begin
    wait (core_released && apb_released);

    // Tag sweep
    read_data = '0;
    for (int n = 0; n < 100 && read_data[0] !== 1'b1; n++)
      apb_access(1'b0, 12'h004, '0);
    if (read_data[0] !== 1'b1)
      fail("STATUS never showed the unit up");
    apb_access(1'b1, 12'h02C, '0);
    apb_access(1'b0, 12'h008, '0);
    if (read_data[8:0] !== '0 || fault_lockstep !== '0)
      fail($sformatf("FAULT reads %03h and fault_lockstep is %08b before any upset", read_data[8:0], fault_lockstep));

    for (int b = 0; b < BANKS; b++)
      for (int r = 0; r < REGISTERS; r++) begin
        @(negedge clk);
        upset_register = r;
        upset_bank = b;
        repeat (12) @(negedge clk);
        if (upset_before !== 1'b0)
          fail($sformatf("register %0d of bank %0d was %b before its upset, not 0", r, b, upset_before));
        if (fault_lockstep !== 8'(1 << b))
          fail($sformatf("fault_lockstep is %08b after upsetting register %0d of bank %0d", fault_lockstep, r, b));
        apb_access(1'b0, 12'h008, '0);
        if (read_data[8:0] !== 9'(1 << b))
          fail($sformatf("FAULT reads %03h after upsetting register %0d of bank %0d", read_data[8:0], r, b));
        apb_access(1'b0, 12'h02C, '0);
        if (read_data !== 32'd1)
          fail($sformatf("LOCKSTEP reads %0d after upsetting register %0d of bank %0d, not 1", read_data, r, b));
        apb_access(1'b1, 12'h02C, '0);
        apb_access(1'b1, 12'h008, 32'(1 << b));
        apb_access(1'b0, 12'h008, '0);
        if (read_data[8:0] !== '0 || fault_lockstep !== '0)
          fail($sformatf("FAULT reads %03h and fault_lockstep is %08b after the clear", read_data[8:0], fault_lockstep));
        $display("bank %0d register %0d: fault_lockstep %08b, LOCKSTEP 1, cleared", b, r, 8'(1 << b));
      end

    $display("LOCKSTEP PASS: %0d upsets", BANKS * REGISTERS);
    $finish;
  end

  initial begin
    #400us;
    fail("time-out");
  end

endmodule
