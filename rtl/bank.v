// One metadata bank: the tag array, the even and odd data arrays, the row
// datapath and two copies of bank_control. The primary copy steers the
// datapath; the shadow copy sees every control input two cycles late and its
// outputs are compared with the primary's, delayed by the same two cycles.
// Internal work lands in a register here before it is used, and each request
// taken from it returns a credit to the router.
module bank #(
    parameter BANK_BITS = 3,
    parameter BANK_INDEX = 0,
    parameter TAG_BITS = 23 - BANK_BITS
) (
    input clk,
    input reset,
    input scan_en,

    input client_valid,
    input [1:0] client_source,
    input [3:0] client_id,
    input [1:0] client_op,
    input [7:0] client_set,
    input [TAG_BITS-1:0] client_tag,
    input client_odd,
    input [47:0] client_data,

    output answer_valid,
    output [1:0] answer_source,
    output [3:0] answer_id,
    output [2:0] answer_status,
    output [47:0] answer_data,

    output late_valid,
    input late_ready,
    output [1:0] late_source,
    output [3:0] late_id,
    output [2:0] late_status,
    output [47:0] late_data,

    input work_valid,
    output reg work_credit,
    input work_kind,
    input [2:0] work_source,
    input [2:0] work_slot,
    input [7:0] work_set,
    input [TAG_BITS-1:0] work_tag,
    input work_odd,
    input [47:0] work_data,

    output result_valid,
    input result_ready,
    output [2:0] result_source,
    output result_coming,
    output [2:0] coming_source,
    output [2:0] result_slot,
    output [47:0] result_data,
    output result_error,

    output reg update_seen,
    output [T+8:0] update_key,

    output l2_req_valid,
    input l2_req_ready,
    output l2_req_write,
    output [30:0] l2_req_line,
    output [1:0] l2_req_entry,
    output [127:0] l2_req_data,
    input l2_rsp_valid,
    output l2_rsp_ready,
    input l2_rsp_write,
    input [1:0] l2_rsp_entry,
    input [127:0] l2_rsp_data,

    output need_cycle,
    output hold,
    input inject,
    output reg lockstep_mismatch,
    output event_corrected,
    output event_uncorrectable,
    output event_tag_parity,
    output up
);

    localparam T = TAG_BITS;
    localparam [BANK_BITS-1:0] BANK = BANK_INDEX;
    localparam INPUTS = 3 * T + 37;
    localparam OUTPUTS = 2 * T + 99;
    localparam QUALIFIED = 8 + (T + 3) + 8 + 8 + 8 + T;
    localparam REST_GROUPS = (OUTPUTS - QUALIFIED + 7) / 8;
    localparam GROUPS = 10 + REST_GROUPS;

    // Work landing register. The router sends only with a credit in hand,
    // so the register is always empty when a request arrives. It holds the
    // complement, so that the control and the shadow's first delay stage
    // take it from the flip-flops' inverting outputs.
    wire work_ready;
    reg work_held;
    reg work_kind_n;
    reg [2:0] work_source_n;
    reg [2:0] work_slot_n;
    reg [7:0] work_set_n;
    reg [T-1:0] work_tag_n;
    reg work_odd_n;
    reg [47:0] work_data_n;

    always @(posedge clk) begin
        if (reset) begin
            work_held <= 1'b0;
            work_credit <= 1'b0;
        end else begin
            work_held <= work_valid | (work_held & ~work_ready);
            work_credit <= work_ready;
        end
    end

    wire work_clock;
    clock_gate u_work_gate (
        .clk(clk),
        .enable(work_valid),
        .scan_en(scan_en),
        .gated_clock(work_clock)
    );

    always @(posedge work_clock) begin
        work_kind_n <= ~work_kind;
        work_source_n <= ~work_source;
        work_slot_n <= ~work_slot;
        work_set_n <= ~work_set;
        work_tag_n <= ~work_tag;
        work_odd_n <= ~work_odd;
        work_data_n <= ~work_data;
    end

    wire held_kind = ~work_kind_n;
    wire [2:0] held_source = ~work_source_n;
    wire [2:0] held_slot = ~work_slot_n;
    wire [7:0] held_set = ~work_set_n;
    wire [T-1:0] held_tag = ~work_tag_n;
    wire held_odd = ~work_odd_n;
    wire [47:0] held_data = ~work_data_n;

    // Updates started in H1
    // A client UPDATE or a record that H1 starts is named for two cycles,
    // first by the control's H2 request fields and then by a register here.
    // The first goes to the verify queues, whose guards cancel a mark-raw of
    // the tile; both cancel a mark-raw that lands here while they were still
    // on their way there.
    localparam [2:0] MARK_SOURCE = 3'd4;
    wire client_update = client_valid & (client_op == 2'd1);
    wire record_start = work_ready & ~held_kind & ~held_source[2];
    wire [T+8:0] stage_key;
    reg update_seen_2;
    reg [T+8:0] update_key_2;
    wire update_clock_2;

    clock_gate u_update_gate_2 (
        .clk(clk),
        .enable(update_seen),
        .scan_en(scan_en),
        .gated_clock(update_clock_2)
    );

    always @(posedge clk) begin
        if (reset) begin
            update_seen <= 1'b0;
            update_seen_2 <= 1'b0;
        end else begin
            update_seen <= up & (client_update | record_start);
            update_seen_2 <= update_seen;
        end
    end

    always @(posedge update_clock_2) begin
        update_key_2 <= stage_key;
    end

    assign update_key = stage_key;

    // Mark-raw in the landing register
    // A client UPDATE of the tile that H1 starts while the mark-raw waits
    // here, or that was started in the two cycles before it landed, voids
    // it, and the control then runs it as a lookup whose result the router
    // drops. A mark-raw waits its first cycle here, so that the void bit is
    // a register when the control may issue it.
    wire [T+8:0] held_key = {held_tag, held_set, held_odd};
    wire held_mark = work_held & ~held_kind & (held_source == MARK_SOURCE);
    reg work_waited;
    reg work_void;
    wire work_fresh = work_held & ~work_waited;
    wire client_on_held = client_update & ({client_tag, client_set, client_odd} == held_key);
    wire earlier_on_held = (update_seen & (stage_key == held_key)) | (update_seen_2 & (update_key_2 == held_key));
    wire work_void_next = held_mark & (work_void | client_on_held | (work_fresh & earlier_on_held));
    wire control_work_valid = work_held & ~(work_fresh & held_mark);
    wire control_work_kind = held_kind | work_void;
    wire stage_mark;

    always @(posedge clk) begin
        if (reset) begin
            work_waited <= 1'b0;
            work_void <= 1'b0;
        end else begin
            work_waited <= work_held & ~work_ready;
            work_void <= work_void_next & ~work_ready;
        end
    end

    // Control outputs
    wire tag_enable;
    wire tag_write;
    wire [7:0] tag_address;
    wire [T+2:0] tag_write_row;
    wire [1:0] queue_drain;
    wire even_enable;
    wire even_write;
    wire [7:0] even_address;
    wire odd_enable;
    wire odd_write;
    wire [7:0] odd_address;
    wire write_fill;
    wire [1:0] drain_index;
    wire pipe_load;
    wire [1:0] pipe_select;
    wire [2:0] pipe_slot;
    wire read_odd;
    wire read_forward;
    wire [1:0] forward_index;
    wire [1:0] data_select;
    wire buffer_write;
    wire [1:0] buffer_index;
    wire slot_write;
    wire [2:0] slot_index;
    wire queue_load;
    wire [1:0] queue_index;
    wire retry_write;
    wire victim_load;
    wire fill_load;
    wire answer_load;
    wire side_load;
    wire fill_free;
    wire [7:0] slot_held;
    wire stage_full;
    wire stage_side;
    wire stage_work;
    wire stage_odd;
    wire [7:0] l2_req_set;
    wire [T-1:0] l2_read_tag;

    // SRAM read data and row check
    wire [31:0] tag_read;
    wire [63:0] even_read;
    wire [63:0] odd_read;
    wire row_corrected;
    wire row_uncorrectable;

    // The unused upper tag bits are written zero, so they join the parity
    wire [T+2:0] tag_check = {^tag_read[31:T+2], tag_read[T+1:0]};

    // ---------------------------------------------------------------
    // Primary control
    // ---------------------------------------------------------------

    (* keep *) (* keep_hierarchy *)
    bank_control #(
        .BANK_BITS(BANK_BITS),
        .TAG_BITS(TAG_BITS)
    ) u_primary (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .client_valid(client_valid),
        .client_op(client_op),
        .client_set(client_set),
        .client_tag(client_tag),
        .client_odd(client_odd),
        .work_valid(control_work_valid),
        .work_kind(control_work_kind),
        .work_set(held_set),
        .work_tag(held_tag),
        .work_odd(held_odd),
        .work_ready(work_ready),
        .stage_mark(stage_mark),
        .late_ready(late_ready),
        .result_ready(result_ready),
        .l2_req_ready(l2_req_ready),
        .l2_rsp_valid(l2_rsp_valid),
        .l2_rsp_write(l2_rsp_write),
        .l2_rsp_entry(l2_rsp_entry),
        .l2_rsp_ready(l2_rsp_ready),
        .tag_read_data(tag_check),
        .row_corrected(row_corrected),
        .row_uncorrectable(row_uncorrectable),
        .tag_enable(tag_enable),
        .tag_write(tag_write),
        .tag_address(tag_address),
        .tag_write_row(tag_write_row),
        .queue_drain(queue_drain),
        .even_enable(even_enable),
        .even_write(even_write),
        .even_address(even_address),
        .odd_enable(odd_enable),
        .odd_write(odd_write),
        .odd_address(odd_address),
        .write_fill(write_fill),
        .drain_index(drain_index),
        .pipe_load(pipe_load),
        .pipe_select(pipe_select),
        .pipe_slot(pipe_slot),
        .read_odd(read_odd),
        .read_forward(read_forward),
        .forward_index(forward_index),
        .data_select(data_select),
        .buffer_write(buffer_write),
        .buffer_index(buffer_index),
        .slot_write(slot_write),
        .slot_index(slot_index),
        .queue_load(queue_load),
        .queue_index(queue_index),
        .retry_write(retry_write),
        .victim_load(victim_load),
        .fill_load(fill_load),
        .answer_load(answer_load),
        .side_load(side_load),
        .fill_free(fill_free),
        .slot_held(slot_held),
        .stage_full(stage_full),
        .stage_side(stage_side),
        .stage_work(stage_work),
        .stage_odd(stage_odd),
        .stage_key(stage_key),
        .answer_valid(answer_valid),
        .answer_status(answer_status),
        .late_valid(late_valid),
        .late_status(late_status),
        .result_valid(result_valid),
        .result_error(result_error),
        .l2_req_valid(l2_req_valid),
        .l2_req_write(l2_req_write),
        .l2_req_set(l2_req_set),
        .l2_read_tag(l2_read_tag),
        .l2_req_entry(l2_req_entry),
        .need_cycle(need_cycle),
        .hold(hold),
        .event_corrected(event_corrected),
        .event_uncorrectable(event_uncorrectable),
        .event_tag_parity(event_tag_parity),
        .up(up)
    );

    // ---------------------------------------------------------------
    // SRAMs
    // ---------------------------------------------------------------

    // Tag bits of the queued tag rows, taken from the array when queued,
    // with their parity. A row is queued valid only after it passed its
    // check, so the parity of its tag bits is that of the other three bits.
    wire [T:0] queue_tag [0:3];
    wire [T:0] drain_tag = queue_tag[queue_drain];
    wire drain_tagged = tag_write_row[T] & ~write_fill;
    wire [T+2:0] tag_row = tag_write_row ^ {drain_tagged & drain_tag[T], 2'b00, drain_tag[T-1:0] & {T{drain_tagged}}};

    sram_256x32 u_tag (
        .clk(clk),
        .chip_enable(tag_enable),
        .write_enable(tag_write),
        .address(tag_address),
        .write_data({{(29-T){1'b0}}, tag_row}),
        .read_data(tag_read)
    );

    // Write buffer rows are encoded on their way into the buffer, so that
    // the array write data is only a select
    wire [47:0] buffer_data [0:3];
    wire [63:0] buffer_row [0:3];
    wire [63:0] drain_row = buffer_row[drain_index];
    reg [127:0] fill_line;

    sram_256x64 u_even (
        .clk(clk),
        .chip_enable(even_enable),
        .write_enable(even_write),
        .address(even_address),
        .write_data(write_fill ? fill_line[63:0] : drain_row),
        .read_data(even_read)
    );

    sram_256x64 u_odd (
        .clk(clk),
        .chip_enable(odd_enable),
        .write_enable(odd_write),
        .address(odd_address),
        .write_data(write_fill ? fill_line[127:64] : drain_row),
        .read_data(odd_read)
    );

    // ---------------------------------------------------------------
    // H2 datapath
    // ---------------------------------------------------------------

    // Request source and id ({client, id} or {work source, slot}) and data
    reg [5:0] pipe_tag;
    reg [47:0] pipe_data;
    reg [5:0] retry_tag_n;
    reg [47:0] retry_data_n;
    wire [5:0] slot_tag [0:7];
    wire [47:0] slot_data [0:7];

    reg [5:0] request_tag;
    reg [47:0] request_data;
    always @* begin
        case (pipe_select)
            2'd0: begin
                request_tag = {client_source, client_id};
                request_data = client_data;
            end
            2'd1: begin
                request_tag = {held_source, held_slot};
                request_data = held_data;
            end
            2'd2: begin
                request_tag = ~retry_tag_n;
                request_data = ~retry_data_n;
            end
            default: begin
                request_tag = slot_tag[pipe_slot];
                request_data = slot_data[pipe_slot];
            end
        endcase
    end

    wire pipe_clock;
    clock_gate u_pipe_gate (
        .clk(clk),
        .enable(pipe_load),
        .scan_en(scan_en),
        .gated_clock(pipe_clock)
    );

    always @(posedge pipe_clock) begin
        pipe_tag <= request_tag;
        pipe_data <= request_data;
    end

    // A client's source and id share these bits, so H2 must hold work
    assign stage_mark = stage_work & (pipe_tag[5:3] == MARK_SOURCE);

    // The H2 registers are gated by what stands in H2, which the control
    // gives from registers, and its late decision either selects their data
    // or is not needed. The answer register is read only in the cycle after
    // its load, the side register is empty whenever a work request or replay
    // reaches H2, and the retry register is free whenever a work request does.

    // Row check of the array this request read
    wire [47:0] checked_data;
    secded_decode u_decode (
        .row(stage_odd ? odd_read : even_read),
        .data(checked_data),
        .corrected(row_corrected),
        .uncorrectable(row_uncorrectable)
    );

    wire [47:0] clean_data = checked_data & {48{~row_uncorrectable}};
    wire [47:0] read_data = read_forward ? buffer_data[forward_index] : clean_data;
    // The word is chosen by the operation alone, and a kept bit loaded beside
    // it clears it at the output unless the request hit or updated. That
    // keeps the tag parity and compare off the 48 selects, which the tag
    // read of bank 5 missed by 5 ps after the ECO of the first 1.2 layout.
    wire [47:0] answer_value = data_select[1] ? read_data : pipe_data;

    // Answer and side (late answer or work result) registers. Registers
    // that drive a port or load straight from another register hold the
    // complement, because the kit's flip-flops have only an inverting output.
    reg [5:0] answer_tag_n;
    reg [47:0] answer_word_n;
    reg answer_keep_n;
    reg [5:0] side_tag_n;
    reg [47:0] side_word_n;
    reg side_keep_n;

    wire answer_clock;
    clock_gate u_answer_gate (
        .clk(clk),
        .enable(stage_full),
        .scan_en(scan_en),
        .gated_clock(answer_clock)
    );

    always @(posedge answer_clock) begin
        answer_tag_n <= ~pipe_tag;
        answer_word_n <= ~answer_value;
        answer_keep_n <= ~data_select[0];
    end

    wire side_clock;
    clock_gate u_side_gate (
        .clk(clk),
        .enable(stage_side),
        .scan_en(scan_en),
        .gated_clock(side_clock)
    );

    always @(posedge side_clock) begin
        side_tag_n <= ~pipe_tag;
        side_word_n <= ~answer_value;
        side_keep_n <= ~data_select[0];
    end

    assign answer_source = ~answer_tag_n[5:4];
    assign answer_id = ~answer_tag_n[3:0];
    assign answer_data = ~answer_word_n & {48{~answer_keep_n}};
    assign late_source = ~side_tag_n[5:4];
    assign late_id = ~side_tag_n[3:0];
    assign late_data = ~side_word_n & {48{~side_keep_n}};
    assign result_source = ~side_tag_n[5:3];

    // A work request in H2 reaches the side register at the next edge. The
    // router is told now, so that its registered ready can meet the result
    // in its first cycle there and the control can issue work again a cycle
    // sooner.
    assign result_coming = stage_work;
    assign coming_source = pipe_tag[5:3];
    assign result_slot = ~side_tag_n[2:0];
    assign result_data = ~side_word_n & {48{~side_keep_n}};

    // Retry register
    wire retry_clock;
    clock_gate u_retry_gate (
        .clk(clk),
        .enable(stage_work),
        .scan_en(scan_en),
        .gated_clock(retry_clock)
    );

    always @(posedge retry_clock) begin
        retry_tag_n <= ~pipe_tag;
        retry_data_n <= ~pipe_data;
    end

    // Encoded update for the write buffer
    wire [63:0] update_row;
    secded_encode u_encode (
        .data(pipe_data),
        .row(update_row)
    );

    // Requests waiting in the miss queue. Slot 0 of an entry is loaded when
    // the entry is made, so it also takes the victim tag from the tag row.
    wire [T-1:0] victim_tag [0:3];

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : slot
            // A slot loads whenever it holds no waiting request
            wire slot_clock;
            clock_gate u_gate (
                .clk(clk),
                .enable(stage_full & ~slot_held[index]),
                .scan_en(scan_en),
                .gated_clock(slot_clock)
            );

            reg [5:0] tag_n;
            reg [47:0] data_n;
            always @(posedge slot_clock) begin
                tag_n <= ~pipe_tag;
                data_n <= ~pipe_data;
            end
            assign slot_tag[index] = ~tag_n;
            assign slot_data[index] = ~data_n;

            if (index % 2 == 0) begin : first_slot
                reg [T-1:0] stored_victim;
                always @(posedge slot_clock) begin
                    stored_victim <= tag_read[T-1:0];
                end
                assign victim_tag[index / 2] = stored_victim;
            end
        end

        for (index = 0; index < 4; index = index + 1) begin : buffer
            wire buffer_load = buffer_write & (buffer_index == index);
            wire buffer_clock;
            clock_gate u_gate (
                .clk(clk),
                .enable(stage_full),
                .scan_en(scan_en),
                .gated_clock(buffer_clock)
            );

            // Bits 63 to 55 of a row are always zero
            reg [54:0] row_n;
            always @(posedge buffer_clock) begin
                row_n <= buffer_load ? ~update_row[54:0] : row_n;
            end
            wire [54:0] row = ~row_n;
            assign buffer_row[index] = {9'd0, row};
            assign buffer_data[index] = {row[54:33], row[31:17], row[15:9], row[7:5], row[3]};
        end

        for (index = 0; index < 4; index = index + 1) begin : queue
            wire queue_row_load = queue_load & (queue_index == index);
            wire queue_clock;
            clock_gate u_gate (
                .clk(clk),
                .enable(stage_full),
                .scan_en(scan_en),
                .gated_clock(queue_clock)
            );

            reg [T:0] stored_tag;
            always @(posedge queue_clock) begin
                if (queue_row_load)
                    stored_tag <= {^tag_read[T+2:T], tag_read[T-1:0]};
            end
            assign queue_tag[index] = stored_tag;
        end
    endgenerate

    // Victim rows as stored, and the fill line from L2
    reg [127:0] victim_line;

    wire victim_clock;
    clock_gate u_victim_gate (
        .clk(clk),
        .enable(victim_load),
        .scan_en(scan_en),
        .gated_clock(victim_clock)
    );

    always @(posedge victim_clock) begin
        victim_line <= {odd_read, even_read};
    end

    // The fill line is read only while the control holds a fill, so it
    // follows the L2 data whenever the control holds none.
    wire fill_clock;
    clock_gate u_fill_gate (
        .clk(clk),
        .enable(fill_free),
        .scan_en(scan_en),
        .gated_clock(fill_clock)
    );

    always @(posedge fill_clock) begin
        fill_line <= l2_rsp_data;
    end

    // L2 line: the control gives the set and the tag of a read, and a
    // write-back takes the victim tag of its entry
    wire [T-1:0] line_tag = l2_req_write ? victim_tag[l2_req_entry] : l2_read_tag;
    wire [BANK_BITS-1:0] line_bank = BANK ^ l2_req_set[BANK_BITS-1:0] ^ l2_req_set[2*BANK_BITS-1:BANK_BITS];
    assign l2_req_line = {line_tag, l2_req_set, line_bank};
    assign l2_req_data = victim_line & {128{l2_req_write}};

    // ---------------------------------------------------------------
    // Lockstep shadow
    // ---------------------------------------------------------------

    wire [INPUTS-1:0] control_inputs = {
        reset,
        client_valid,
        client_op,
        client_set,
        client_tag,
        client_odd,
        control_work_valid,
        control_work_kind,
        held_set,
        held_tag,
        held_odd,
        late_ready,
        result_ready,
        l2_req_ready,
        l2_rsp_valid,
        l2_rsp_write,
        l2_rsp_entry,
        tag_check,
        row_corrected,
        row_uncorrectable,
        stage_mark
    };

    wire [OUTPUTS-1:0] primary_outputs = {
        work_ready, l2_rsp_ready,
        tag_write, queue_drain,
        even_write, odd_write,
        write_fill, drain_index,
        pipe_load, pipe_select, pipe_slot,
        read_odd, read_forward, forward_index, data_select,
        buffer_write, buffer_index, slot_write, slot_index, queue_load, queue_index,
        retry_write, victim_load, fill_load, answer_load, side_load,
        stage_full, stage_side, stage_work, stage_odd,
        answer_valid, answer_status,
        late_valid, late_status,
        result_valid, result_error,
        l2_req_write, l2_req_entry,
        need_cycle, hold, event_corrected, event_uncorrectable, event_tag_parity, up,
        tag_enable, even_enable, odd_enable, l2_req_valid,
        tag_address, tag_write_row, even_address, odd_address, l2_req_set, l2_read_tag
    };

    // The injected fault flips the shadow's request valid. The second stage
    // of each delay line holds the complement, so that no inverter sits
    // between the stages.
    wire [INPUTS-1:0] inject_mask = {1'b0, inject, {(INPUTS-2){1'b0}}};

    reg [INPUTS-1:0] input_delay_1;
    reg [INPUTS-1:0] input_delay_2;
    reg [OUTPUTS-1:0] output_delay_1;
    reg [OUTPUTS-1:0] output_delay_2;

    always @(posedge clk) begin
        input_delay_1 <= control_inputs ^ inject_mask;
        input_delay_2 <= ~input_delay_1;
        output_delay_1 <= primary_outputs;
        output_delay_2 <= ~output_delay_1;
    end

    wire shadow_reset;
    wire shadow_client_valid;
    wire [1:0] shadow_client_op;
    wire [7:0] shadow_client_set;
    wire [T-1:0] shadow_client_tag;
    wire shadow_client_odd;
    wire shadow_work_valid;
    wire shadow_work_kind;
    wire [7:0] shadow_work_set;
    wire [T-1:0] shadow_work_tag;
    wire shadow_work_odd;
    wire shadow_late_ready;
    wire shadow_result_ready;
    wire shadow_l2_req_ready;
    wire shadow_l2_rsp_valid;
    wire shadow_l2_rsp_write;
    wire [1:0] shadow_l2_rsp_entry;
    wire [T+2:0] shadow_tag_read;
    wire shadow_row_corrected;
    wire shadow_row_uncorrectable;
    wire shadow_stage_mark;

    assign {
        shadow_reset,
        shadow_client_valid,
        shadow_client_op,
        shadow_client_set,
        shadow_client_tag,
        shadow_client_odd,
        shadow_work_valid,
        shadow_work_kind,
        shadow_work_set,
        shadow_work_tag,
        shadow_work_odd,
        shadow_late_ready,
        shadow_result_ready,
        shadow_l2_req_ready,
        shadow_l2_rsp_valid,
        shadow_l2_rsp_write,
        shadow_l2_rsp_entry,
        shadow_tag_read,
        shadow_row_corrected,
        shadow_row_uncorrectable,
        shadow_stage_mark
    } = ~input_delay_2;

    wire shadow_work_ready;
    wire shadow_l2_rsp_ready;
    wire shadow_tag_enable;
    wire shadow_tag_write;
    wire [7:0] shadow_tag_address;
    wire [T+2:0] shadow_tag_write_row;
    wire [1:0] shadow_queue_drain;
    wire shadow_even_enable;
    wire shadow_even_write;
    wire [7:0] shadow_even_address;
    wire shadow_odd_enable;
    wire shadow_odd_write;
    wire [7:0] shadow_odd_address;
    wire shadow_write_fill;
    wire [1:0] shadow_drain_index;
    wire shadow_pipe_load;
    wire [1:0] shadow_pipe_select;
    wire [2:0] shadow_pipe_slot;
    wire shadow_read_odd;
    wire shadow_read_forward;
    wire [1:0] shadow_forward_index;
    wire [1:0] shadow_data_select;
    wire shadow_buffer_write;
    wire [1:0] shadow_buffer_index;
    wire shadow_slot_write;
    wire [2:0] shadow_slot_index;
    wire shadow_queue_load;
    wire [1:0] shadow_queue_index;
    wire shadow_retry_write;
    wire shadow_victim_load;
    wire shadow_fill_load;
    wire shadow_answer_load;
    wire shadow_side_load;
    wire shadow_stage_full;
    wire shadow_stage_side;
    wire shadow_stage_work;
    wire shadow_stage_odd;
    wire shadow_answer_valid;
    wire [2:0] shadow_answer_status;
    wire shadow_late_valid;
    wire [2:0] shadow_late_status;
    wire shadow_result_valid;
    wire shadow_result_error;
    wire shadow_l2_req_valid;
    wire shadow_l2_req_write;
    wire [7:0] shadow_l2_req_set;
    wire [T-1:0] shadow_l2_read_tag;
    wire [1:0] shadow_l2_req_entry;
    wire shadow_need_cycle;
    wire shadow_hold;
    wire shadow_event_corrected;
    wire shadow_event_uncorrectable;
    wire shadow_event_tag_parity;
    wire shadow_up;
    (* keep *) (* keep_hierarchy *)
    bank_control #(
        .BANK_BITS(BANK_BITS),
        .TAG_BITS(TAG_BITS)
    ) u_shadow (
        .clk(clk),
        .reset(shadow_reset),
        .scan_en(scan_en),
        .client_valid(shadow_client_valid),
        .client_op(shadow_client_op),
        .client_set(shadow_client_set),
        .client_tag(shadow_client_tag),
        .client_odd(shadow_client_odd),
        .work_valid(shadow_work_valid),
        .work_kind(shadow_work_kind),
        .work_set(shadow_work_set),
        .work_tag(shadow_work_tag),
        .work_odd(shadow_work_odd),
        .stage_mark(shadow_stage_mark),
        .late_ready(shadow_late_ready),
        .result_ready(shadow_result_ready),
        .l2_req_ready(shadow_l2_req_ready),
        .l2_rsp_valid(shadow_l2_rsp_valid),
        .l2_rsp_write(shadow_l2_rsp_write),
        .l2_rsp_entry(shadow_l2_rsp_entry),
        .tag_read_data(shadow_tag_read),
        .row_corrected(shadow_row_corrected),
        .row_uncorrectable(shadow_row_uncorrectable),
        .work_ready(shadow_work_ready),
        .l2_rsp_ready(shadow_l2_rsp_ready),
        .tag_enable(shadow_tag_enable),
        .tag_write(shadow_tag_write),
        .tag_address(shadow_tag_address),
        .tag_write_row(shadow_tag_write_row),
        .queue_drain(shadow_queue_drain),
        .even_enable(shadow_even_enable),
        .even_write(shadow_even_write),
        .even_address(shadow_even_address),
        .odd_enable(shadow_odd_enable),
        .odd_write(shadow_odd_write),
        .odd_address(shadow_odd_address),
        .write_fill(shadow_write_fill),
        .drain_index(shadow_drain_index),
        .pipe_load(shadow_pipe_load),
        .pipe_select(shadow_pipe_select),
        .pipe_slot(shadow_pipe_slot),
        .read_odd(shadow_read_odd),
        .read_forward(shadow_read_forward),
        .forward_index(shadow_forward_index),
        .data_select(shadow_data_select),
        .buffer_write(shadow_buffer_write),
        .buffer_index(shadow_buffer_index),
        .slot_write(shadow_slot_write),
        .slot_index(shadow_slot_index),
        .queue_load(shadow_queue_load),
        .queue_index(shadow_queue_index),
        .retry_write(shadow_retry_write),
        .victim_load(shadow_victim_load),
        .fill_load(shadow_fill_load),
        .answer_load(shadow_answer_load),
        .side_load(shadow_side_load),
        .fill_free(),
        .slot_held(),
        .stage_full(shadow_stage_full),
        .stage_side(shadow_stage_side),
        .stage_work(shadow_stage_work),
        .stage_odd(shadow_stage_odd),
        .stage_key(),
        .answer_valid(shadow_answer_valid),
        .answer_status(shadow_answer_status),
        .late_valid(shadow_late_valid),
        .late_status(shadow_late_status),
        .result_valid(shadow_result_valid),
        .result_error(shadow_result_error),
        .l2_req_valid(shadow_l2_req_valid),
        .l2_req_write(shadow_l2_req_write),
        .l2_req_set(shadow_l2_req_set),
        .l2_read_tag(shadow_l2_read_tag),
        .l2_req_entry(shadow_l2_req_entry),
        .need_cycle(shadow_need_cycle),
        .hold(shadow_hold),
        .event_corrected(shadow_event_corrected),
        .event_uncorrectable(shadow_event_uncorrectable),
        .event_tag_parity(shadow_event_tag_parity),
        .up(shadow_up)    );

    wire [OUTPUTS-1:0] shadow_outputs = {
        shadow_work_ready, shadow_l2_rsp_ready,
        shadow_tag_write, shadow_queue_drain,
        shadow_even_write, shadow_odd_write,
        shadow_write_fill, shadow_drain_index,
        shadow_pipe_load, shadow_pipe_select, shadow_pipe_slot,
        shadow_read_odd, shadow_read_forward, shadow_forward_index, shadow_data_select,
        shadow_buffer_write, shadow_buffer_index, shadow_slot_write, shadow_slot_index, shadow_queue_load, shadow_queue_index,
        shadow_retry_write, shadow_victim_load, shadow_fill_load, shadow_answer_load, shadow_side_load,
        shadow_stage_full, shadow_stage_side, shadow_stage_work, shadow_stage_odd,
        shadow_answer_valid, shadow_answer_status,
        shadow_late_valid, shadow_late_status,
        shadow_result_valid, shadow_result_error,
        shadow_l2_req_write, shadow_l2_req_entry,
        shadow_need_cycle, shadow_hold, shadow_event_corrected, shadow_event_uncorrectable, shadow_event_tag_parity, shadow_up,
        shadow_tag_enable, shadow_even_enable, shadow_odd_enable, shadow_l2_req_valid,
        shadow_tag_address, shadow_tag_write_row, shadow_even_address, shadow_odd_address, shadow_l2_req_set, shadow_l2_read_tag
    };

    // Comparator, quiet while either copy is in reset. The compare is split
    // over two cycles, eight output bits to a group, because the shadow's
    // late outputs left no room for the whole tree. An injection still
    // reaches fault_lockstep six cycles after the inject register is set.
    //
    // Addresses, the tag row and the L2 line fields come from registers
    // without a reset, so their groups count only in cycles where the
    // primary's enable, write or request valid says they are used. A
    // difference in that qualifier is caught by its own bit. Each of these
    // fields starts a group of its own, so one gate a group does the masking.
    wire [OUTPUTS-1:0] primary_delayed = ~output_delay_2;
    wire [OUTPUTS-1:0] raw_difference = primary_delayed ^ shadow_outputs;
    wire delayed_tag_enable = primary_delayed[QUALIFIED + 3];
    wire delayed_even_enable = primary_delayed[QUALIFIED + 2];
    wire delayed_odd_enable = primary_delayed[QUALIFIED + 1];
    wire delayed_l2_valid = primary_delayed[QUALIFIED];
    wire delayed_tag_write = primary_delayed[OUTPUTS - 3];

    wire [31:0] line_difference = {{(24 - T){1'b0}}, raw_difference[T+7:0]};
    wire [7:0] odd_difference = raw_difference[T+15:T+8];
    wire [7:0] even_difference = raw_difference[T+23:T+16];
    wire [23:0] row_difference = {{(21 - T){1'b0}}, raw_difference[2*T+26:T+24]};
    wire [7:0] address_difference = raw_difference[2*T+34:2*T+27];
    wire [8*REST_GROUPS-1:0] rest_difference = {{(8*REST_GROUPS-OUTPUTS+QUALIFIED){1'b0}}, raw_difference[OUTPUTS-1:QUALIFIED]};

    wire [8*GROUPS-1:0] difference = {rest_difference, address_difference, row_difference, even_difference, odd_difference, line_difference};
    wire [GROUPS-1:0] group_used = {{REST_GROUPS{1'b1}}, delayed_tag_enable, {3{delayed_tag_write}}, delayed_even_enable, delayed_odd_enable, {4{delayed_l2_valid}}};
    wire [GROUPS-1:0] group_differs;
    reg [GROUPS-1:0] group_differed;
    reg compare_quiet;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : compare
            assign group_differs[group] = group_used[group] & |difference[8*group +: 8];
        end
    endgenerate

    always @(posedge clk) begin
        compare_quiet <= reset | shadow_reset;
        group_differed <= group_differs;
        if (reset)
            lockstep_mismatch <= 1'b0;
        else
            lockstep_mismatch <= ~compare_quiet & |group_differed;
    end

endmodule
