// Core side of the APB crossing, the core registers, fault bits and counters.
// A request from the APB side is synchronized into clk, executed once on its
// rising edge, and acknowledged until the request falls again. Bank and stream
// events are registered here, set the sticky fault bits and feed the counters.
module core_registers #(
  parameter BANKS = 8
) (
  input                  clk,
  input                  reset,
  input                  up,

  input                  request,
  input      [9:0]       request_address,
  input                  request_write,
  input      [31:0]      request_data,
  output reg             acknowledge,
  output reg [31:0]      read_data,

  input  [BANKS - 1:0]   lockstep_mismatch,
  input  [BANKS - 1:0]   event_corrected,
  input  [BANKS - 1:0]   event_uncorrectable,
  input  [BANKS - 1:0]   event_tag_parity,
  input                  event_crc_fail,
  input                  event_retry,
  input                  event_fallback,
  input                  event_table_full,
  input                  event_raw_error,

  output reg [BANKS - 1:0] inject,
  output     [7:0]       fault_lockstep,
  output reg             fault_uncorrectable
);

  // Word addresses
  localparam STATUS = 10'h001;
  localparam FAULT = 10'h002;
  localparam INJECT = 10'h003;
  localparam SCRATCH = 10'h004;
  localparam CORRECTED = 10'h008;
  localparam UNCORRECTABLE = 10'h009;
  localparam TAG_PARITY = 10'h00A;
  localparam LOCKSTEP = 10'h00B;
  localparam CRC_FAIL = 10'h00C;
  localparam RETRY = 10'h00D;
  localparam FALLBACK = 10'h00E;
  localparam TABLE_FULL = 10'h00F;
  localparam RAW_ERROR = 10'h010;

  // Request from the APB side
  wire request_seen;

  sync_bit u_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_seen)
  );

  wire access = request_seen & ~acknowledge;
  wire write = access & request_write;

  always @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Event registers
  reg [BANKS - 1:0] lockstep_event;
  reg [BANKS - 1:0] corrected_event;
  reg [BANKS - 1:0] uncorrectable_event;
  reg [BANKS - 1:0] tag_parity_event;
  reg               crc_fail_event;
  reg               retry_event;
  reg               fallback_event;
  reg               table_full_event;
  reg               raw_error_event;

  always @(posedge clk) begin
    if (reset) begin
      lockstep_event <= {BANKS{1'b0}};
      corrected_event <= {BANKS{1'b0}};
      uncorrectable_event <= {BANKS{1'b0}};
      tag_parity_event <= {BANKS{1'b0}};
      crc_fail_event <= 1'b0;
      retry_event <= 1'b0;
      fallback_event <= 1'b0;
      table_full_event <= 1'b0;
      raw_error_event <= 1'b0;
    end else begin
      lockstep_event <= lockstep_mismatch;
      corrected_event <= event_corrected;
      uncorrectable_event <= event_uncorrectable;
      tag_parity_event <= event_tag_parity;
      crc_fail_event <= event_crc_fail;
      retry_event <= event_retry;
      fallback_event <= event_fallback;
      table_full_event <= event_table_full;
      raw_error_event <= event_raw_error;
    end
  end

  // Sticky faults, set ahead of a clear in the same cycle
  reg [BANKS - 1:0] lockstep_sticky;

  wire fault_write = write && request_address == FAULT;

  always @(posedge clk) begin
    if (reset) begin
      lockstep_sticky <= {BANKS{1'b0}};
      fault_uncorrectable <= 1'b0;
    end else begin
      lockstep_sticky <= (lockstep_sticky & ~({BANKS{fault_write}} & request_data[BANKS - 1:0])) | lockstep_event;
      fault_uncorrectable <= (fault_uncorrectable & ~(fault_write & request_data[8])) | (|uncorrectable_event) | (|tag_parity_event);
    end
  end

  generate
    if (BANKS == 8) begin : lockstep_full
      assign fault_lockstep = lockstep_sticky;
    end else begin : lockstep_half
      assign fault_lockstep = {{8 - BANKS{1'b0}}, lockstep_sticky};
    end
  endgenerate

  // Shadow fault injection, one cycle
  integer b;

  always @(posedge clk) begin
    if (reset) begin
      inject <= {BANKS{1'b0}};
    end else begin
      for (b = 0; b < BANKS; b = b + 1) begin
        inject[b] <= write && request_address == INJECT && request_data[8] && request_data[2:0] == b[2:0];
      end
    end
  end

  // Scratch
  reg [31:0] scratch;

  always @(posedge clk) begin
    if (reset) begin
      scratch <= 32'd0;
    end else if (write && request_address == SCRATCH) begin
      scratch <= request_data;
    end
  end

  // Counters
  wire [31:0] corrected_count;
  wire [31:0] uncorrectable_count;
  wire [31:0] tag_parity_count;
  wire [31:0] lockstep_count;
  wire [31:0] crc_fail_count;
  wire [31:0] retry_count;
  wire [31:0] fallback_count;
  wire [31:0] table_full_count;
  wire [31:0] raw_error_count;

  event_counter #(
    .EVENTS (BANKS)
  ) u_corrected (
    .clk    (clk),
    .reset  (reset),
    .events (corrected_event),
    .clear  (write && request_address == CORRECTED),
    .count  (corrected_count)
  );

  event_counter #(
    .EVENTS (BANKS)
  ) u_uncorrectable (
    .clk    (clk),
    .reset  (reset),
    .events (uncorrectable_event),
    .clear  (write && request_address == UNCORRECTABLE),
    .count  (uncorrectable_count)
  );

  event_counter #(
    .EVENTS (BANKS)
  ) u_tag_parity (
    .clk    (clk),
    .reset  (reset),
    .events (tag_parity_event),
    .clear  (write && request_address == TAG_PARITY),
    .count  (tag_parity_count)
  );

  event_counter #(
    .EVENTS (BANKS)
  ) u_lockstep (
    .clk    (clk),
    .reset  (reset),
    .events (lockstep_event),
    .clear  (write && request_address == LOCKSTEP),
    .count  (lockstep_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_crc_fail (
    .clk    (clk),
    .reset  (reset),
    .events (crc_fail_event),
    .clear  (write && request_address == CRC_FAIL),
    .count  (crc_fail_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_retry (
    .clk    (clk),
    .reset  (reset),
    .events (retry_event),
    .clear  (write && request_address == RETRY),
    .count  (retry_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_fallback (
    .clk    (clk),
    .reset  (reset),
    .events (fallback_event),
    .clear  (write && request_address == FALLBACK),
    .count  (fallback_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_table_full (
    .clk    (clk),
    .reset  (reset),
    .events (table_full_event),
    .clear  (write && request_address == TABLE_FULL),
    .count  (table_full_count)
  );

  event_counter #(
    .EVENTS (1)
  ) u_raw_error (
    .clk    (clk),
    .reset  (reset),
    .events (raw_error_event),
    .clear  (write && request_address == RAW_ERROR),
    .count  (raw_error_count)
  );

  // Read data
  // The read register has no reset. The APB side samples it for a few pclk
  // cycles after the acknowledge, which a core reset can cut short, so the
  // value must not change under it.
  reg [31:0] read_value;

  always @* begin
    case (request_address)
      STATUS:        read_value = {31'd0, up};
      FAULT:         read_value = {23'd0, fault_uncorrectable, fault_lockstep};
      SCRATCH:       read_value = scratch;
      CORRECTED:     read_value = corrected_count;
      UNCORRECTABLE: read_value = uncorrectable_count;
      TAG_PARITY:    read_value = tag_parity_count;
      LOCKSTEP:      read_value = lockstep_count;
      CRC_FAIL:      read_value = crc_fail_count;
      RETRY:         read_value = retry_count;
      FALLBACK:      read_value = fallback_count;
      TABLE_FULL:    read_value = table_full_count;
      RAW_ERROR:     read_value = raw_error_count;
      default:       read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
