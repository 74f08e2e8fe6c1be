// Client port registers, bank arbitration and the request crossbar.
// Each client's request is hashed onto a bank as it arrives and arbitrated in
// the same cycle against the requests that already wait, oldest first and ties
// to the lower client, so a request waits at most three cycles. The port
// register holds the request with its grant, and in the next cycle the
// registered one-hot grant selects the fields that drive each bank. Ready
// is low in every cycle in which a client's request waits, so a client that
// lost holds its request until it is granted.
module client_crossbar #(
  parameter BANKS = 8,
  parameter BANK_BITS = (BANKS == 8) ? 3 : 2,
  parameter TAG_BITS = 23 - BANK_BITS
) (
  input                          clk,
  input                          reset,
  input                          up,

  input      [3:0]               req_valid,
  output     [3:0]               req_ready,
  input      [4 * 32 - 1:0]      req_tile,
  input      [4 * 2 - 1:0]       req_op,
  input      [4 * 4 - 1:0]       req_id,
  input      [4 * 48 - 1:0]      req_data,

  input      [3:0]               throttle,
  input      [BANKS - 1:0]       need_cycle,
  input      [BANKS - 1:0]       hold,

  output     [BANKS - 1:0]       client_valid,
  output     [BANKS * 2 - 1:0]   client_source,
  output     [BANKS * 4 - 1:0]   client_id,
  output     [BANKS * 2 - 1:0]   client_op,
  output     [BANKS * 8 - 1:0]   client_set,
  output     [BANKS * TAG_BITS - 1:0] client_tag,
  output     [BANKS - 1:0]       client_odd,
  output     [BANKS * 48 - 1:0]  client_data
);

  integer c;
  integer d;
  integer b;

  // Port registers
  // A request waits after losing as it arrived or after losing again. The
  // two halves load apart, so the late arrival result needs no select.
  reg [3:0]             waiting_new;
  reg [3:0]             waiting_again;
  wire [3:0]            waiting = waiting_new | waiting_again;
  reg [3:0]             ready_open;
  reg [1:0]             age [0:3];
  reg [BANK_BITS - 1:0] port_bank [0:3];
  reg [BANKS - 1:0]     grant [0:3];
  reg [3:0]             starve;
  reg [3:0]             port_id [0:3];
  reg [1:0]             port_op [0:3];
  reg [7:0]             port_set [0:3];
  reg [TAG_BITS - 1:0]  port_tag [0:3];
  reg [3:0]             port_odd;
  reg [47:0]            port_data [0:3];

  // Bank hash of the arriving requests
  reg [30:0]            line [0:3];
  reg [BANK_BITS - 1:0] arrive_bank [0:3];

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      line[c] = req_tile[c * 32 + 1 +: 31];
      arrive_bank[c] = line[c][BANK_BITS - 1:0] ^ line[c][BANK_BITS +: BANK_BITS] ^ line[c][2 * BANK_BITS +: BANK_BITS];
    end
  end

  // Arriving requests and their banks as one-hot vectors
  reg [3:0]         arriving;
  reg [BANKS - 1:0] arrive_hot [0:3];
  reg [BANKS - 1:0] port_hot [0:3];

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      arriving[c] = req_valid[c] & req_ready[c];
      for (b = 0; b < BANKS; b = b + 1) begin
        arrive_hot[c][b] = arriving[c] && arrive_bank[c] == b[BANK_BITS - 1:0];
        port_hot[c][b] = port_bank[c] == b[BANK_BITS - 1:0];
      end
    end
  end

  // Waiting requests against each other. A waiting request loses only to an
  // older one on its bank, or to a lower client of the same age, and only
  // registers feed this, so it settles early in the cycle.
  reg [3:0] lost_waiting;

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      lost_waiting[c] = 1'b0;
      for (d = 0; d < 4; d = d + 1) begin
        if (d != c && waiting[d] && port_bank[d] == port_bank[c] && (age[d] > age[c] || (age[d] == age[c] && d < c))) begin
          lost_waiting[c] = 1'b1;
        end
      end
    end
  end

  // Arriving requests. One loses to every waiting request on its bank and to
  // an arriving one of a lower client. Each test compares the hash bits
  // straight from the pins, so no multiplexer stands between the address and
  // the compare.
  reg [3:0] lost_arriving;

  always @* begin
    for (c = 0; c < 4; c = c + 1) begin
      lost_arriving[c] = 1'b0;
      for (d = 0; d < 4; d = d + 1) begin
        if (d != c && waiting[d] && port_bank[d] == arrive_bank[c]) begin
          lost_arriving[c] = arriving[c];
        end
        if (d < c && !waiting[d] && arriving[d] && arrive_bank[d] == arrive_bank[c]) begin
          lost_arriving[c] = arriving[c];
        end
      end
    end
  end

  // Grants, bank by bank. The banks held by waiting requests come from
  // registers, so an arriving request's grant waits only on its own bank and
  // on those of the lower clients arriving with it.
  reg [BANKS - 1:0] waiting_banks;
  reg [BANKS - 1:0] banks_below [0:3];
  reg [BANKS - 1:0] grant_next [0:3];

  always @* begin
    waiting_banks = {BANKS{1'b0}};
    for (c = 0; c < 4; c = c + 1) begin
      if (waiting[c]) begin
        waiting_banks = waiting_banks | port_hot[c];
      end
    end

    for (c = 0; c < 4; c = c + 1) begin
      banks_below[c] = {BANKS{1'b0}};
      for (d = 0; d < c; d = d + 1) begin
        if (!waiting[d]) begin
          banks_below[c] = banks_below[c] | arrive_hot[d];
        end
      end
      if (waiting[c]) begin
        grant_next[c] = lost_waiting[c] ? {BANKS{1'b0}} : port_hot[c];
      end else begin
        grant_next[c] = arrive_hot[c] & ~waiting_banks & ~banks_below[c];
      end
    end
  end

  // Throttling
  // A bank that needs a cycle while it serves a client request lowers every
  // ready for the next cycle. Grants are never withheld, because that could
  // push a waiting request past three cycles; with no new requests the bank's
  // waiting requests drain and it sees a cycle without client_valid.
  reg [BANKS - 1:0] bank_busy;

  always @* begin
    for (b = 0; b < BANKS; b = b + 1) begin
      bank_busy[b] = 1'b0;
      for (c = 0; c < 4; c = c + 1) begin
        bank_busy[b] = bank_busy[b] | grant[c][b];
      end
    end
  end

  wire work_throttle = |(need_cycle & bank_busy);

  // A bank whose work has waited too long holds every ready low, busy or
  // not, until that work has issued.

  // A throttle from the response router holds ready low until a cycle in
  // which the client has no candidate, which leaves its response slot free
  // three cycles later.
  wire [3:0] starve_next = (throttle | starve) & ~(~req_ready & ~waiting);

  // Port register update
  always @(posedge clk) begin
    for (c = 0; c < 4; c = c + 1) begin
      if (!waiting[c]) begin
        port_bank[c] <= arrive_bank[c];
        port_id[c] <= req_id[c * 4 +: 4];
        port_op[c] <= req_op[c * 2 +: 2];
        port_set[c] <= line[c][BANK_BITS +: 8];
        port_tag[c] <= line[c][30 -: TAG_BITS];
        port_odd[c] <= req_tile[c * 32];
        port_data[c] <= req_data[c * 48 +: 48];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      waiting_new <= 4'b0;
      waiting_again <= 4'b0;
      ready_open <= 4'b0;
      starve <= 4'b0;
      for (c = 0; c < 4; c = c + 1) begin
        age[c] <= 2'd0;
        grant[c] <= {BANKS{1'b0}};
      end
    end else begin
      waiting_new <= ~waiting & lost_arriving;
      waiting_again <= waiting & lost_waiting;
      ready_open <= {4{up & ~work_throttle & ~|hold}} & ~starve_next;
      starve <= starve_next;
      // The age is read only while the request waits, so it counts without
      // the arbitration result
      for (c = 0; c < 4; c = c + 1) begin
        if (waiting[c]) begin
          age[c] <= age[c] + 2'd1;
        end else begin
          age[c] <= 2'd1;
        end
        grant[c] <= grant_next[c];
      end
    end
  end

  assign req_ready = ready_open & ~waiting;

  // Request crossbar
  reg [BANKS - 1:0]            valid_out;
  reg [BANKS * 2 - 1:0]        source_out;
  reg [BANKS * 4 - 1:0]        id_out;
  reg [BANKS * 2 - 1:0]        op_out;
  reg [BANKS * 8 - 1:0]        set_out;
  reg [BANKS * TAG_BITS - 1:0] tag_out;
  reg [BANKS - 1:0]            odd_out;
  reg [BANKS * 48 - 1:0]       data_out;

  always @* begin
    valid_out = {BANKS{1'b0}};
    source_out = {BANKS * 2{1'b0}};
    id_out = {BANKS * 4{1'b0}};
    op_out = {BANKS * 2{1'b0}};
    set_out = {BANKS * 8{1'b0}};
    tag_out = {BANKS * TAG_BITS{1'b0}};
    odd_out = {BANKS{1'b0}};
    data_out = {BANKS * 48{1'b0}};
    for (b = 0; b < BANKS; b = b + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        if (grant[c][b]) begin
          valid_out[b] = 1'b1;
          source_out[b * 2 +: 2] = source_out[b * 2 +: 2] | c[1:0];
          id_out[b * 4 +: 4] = id_out[b * 4 +: 4] | port_id[c];
          op_out[b * 2 +: 2] = op_out[b * 2 +: 2] | port_op[c];
          set_out[b * 8 +: 8] = set_out[b * 8 +: 8] | port_set[c];
          tag_out[b * TAG_BITS +: TAG_BITS] = tag_out[b * TAG_BITS +: TAG_BITS] | port_tag[c];
          odd_out[b] = odd_out[b] | port_odd[c];
          data_out[b * 48 +: 48] = data_out[b * 48 +: 48] | port_data[c];
        end
      end
    end
  end

  assign client_valid = valid_out;
  assign client_source = source_out;
  assign client_id = id_out;
  assign client_op = op_out;
  assign client_set = set_out;
  assign client_tag = tag_out;
  assign client_odd = odd_out;
  assign client_data = data_out;

endmodule
