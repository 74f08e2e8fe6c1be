// Decision logic of one bank. In H1 it picks the client request or one
// internal operation and drives the SRAM commands; in H2 it checks the tag,
// decides hit, miss, join, busy or error and updates the miss queue, the write
// buffer, the tag write queue and the retry register. Tags, rows and request
// data that are only carried stay in the bank datapath, which this module
// steers through load enables, indices and selects.
module bank_control #(
    parameter BANK_BITS = 3,
    parameter TAG_BITS = 23 - BANK_BITS
) (
    input clk,
    input reset,
    input scan_en,

    input client_valid,
    input [1:0] client_op,
    input [7:0] client_set,
    input [TAG_BITS-1:0] client_tag,
    input client_odd,

    input work_valid,
    input work_kind,
    input [7:0] work_set,
    input [TAG_BITS-1:0] work_tag,
    input work_odd,
    output work_ready,
    input stage_mark,

    input late_ready,
    input result_ready,
    input l2_req_ready,
    input l2_rsp_valid,
    input l2_rsp_write,
    input [1:0] l2_rsp_entry,
    output l2_rsp_ready,

    input [TAG_BITS+2:0] tag_read_data,
    input row_corrected,
    input row_uncorrectable,

    output tag_enable,
    output tag_write,
    output [7:0] tag_address,
    output [TAG_BITS+2:0] tag_write_row,
    output [1:0] queue_drain,
    output even_enable,
    output even_write,
    output [7:0] even_address,
    output odd_enable,
    output odd_write,
    output [7:0] odd_address,
    output write_fill,
    output [1:0] drain_index,

    output pipe_load,
    output [1:0] pipe_select,
    output [2:0] pipe_slot,
    output read_odd,
    output read_forward,
    output [1:0] forward_index,
    output [1:0] data_select,
    output buffer_write,
    output [1:0] buffer_index,
    output slot_write,
    output [2:0] slot_index,
    output queue_load,
    output [1:0] queue_index,
    output retry_write,
    output victim_load,
    output fill_load,
    output answer_load,
    output side_load,
    output fill_free,
    output [7:0] slot_held,
    output stage_full,
    output stage_side,
    output stage_work,
    output stage_odd,
    output [TAG_BITS+8:0] stage_key,

    output reg answer_valid,
    output reg [2:0] answer_status,
    output late_valid,
    output [2:0] late_status,
    output result_valid,
    output result_error,

    output l2_req_valid,
    output l2_req_write,
    output [7:0] l2_req_set,
    output [TAG_BITS-1:0] l2_read_tag,
    output [1:0] l2_req_entry,

    output reg need_cycle,
    output reg hold,
    output reg event_corrected,
    output reg event_uncorrectable,
    output reg event_tag_parity,
    output up
);

    localparam T = TAG_BITS;
    localparam [1:0] LOOKUP = 2'd0;
    localparam [1:0] UPDATE = 2'd1;
    localparam [1:0] FLUSH = 2'd2;
    localparam [1:0] INVALIDATE = 2'd3;
    localparam [2:0] HIT = 3'd0;
    localparam [2:0] MISS = 3'd1;
    localparam [2:0] BUSY = 3'd2;
    localparam [2:0] ERROR = 3'd3;
    localparam [1:0] FROM_CLIENT = 2'd0;
    localparam [1:0] FROM_WORK = 2'd1;
    localparam [1:0] FROM_RETRY = 2'd2;
    localparam [1:0] FROM_SLOT = 2'd3;

    function [1:0] first;
        input [2:0] vector;
        begin
            if (vector[0])
                first = 2'd0;
            else if (vector[1])
                first = 2'd1;
            else if (vector[2])
                first = 2'd2;
            else
                first = 2'd3;
        end
    endfunction

    function [2:0] count;
        input [3:0] vector;
        begin
            count = {2'd0, vector[0]} + {2'd0, vector[1]} + {2'd0, vector[2]} + {2'd0, vector[3]};
        end
    endfunction

    function [3:0] one_hot;
        input [1:0] index;
        begin
            one_hot = 4'd1 << index;
        end
    endfunction

    // Oldest wanted entry by allocation order. Bit {i, j} of the order
    // (i < j) is set while entry i was allocated before entry j.
    function [1:0] oldest;
        input [3:0] wanted;
        input [5:0] order;
        reg pick0, pick1, pick2;
        begin
            pick0 = wanted[0] & (~wanted[1] | order[0]) & (~wanted[2] | order[1]) & (~wanted[3] | order[2]);
            pick1 = wanted[1] & (~wanted[0] | ~order[0]) & (~wanted[2] | order[3]) & (~wanted[3] | order[4]);
            pick2 = wanted[2] & (~wanted[0] | ~order[1]) & (~wanted[1] | ~order[3]) & (~wanted[3] | order[5]);
            oldest = pick0 ? 2'd0 : pick1 ? 2'd1 : pick2 ? 2'd2 : 2'd3;
        end
    endfunction

    // The order with one member made the youngest
    function [5:0] youngest;
        input [5:0] order;
        input [1:0] index;
        begin
            case (index)
                2'd0: youngest = {order[5:3], 3'b000};
                2'd1: youngest = {order[5], 2'b00, order[2:1], 1'b1};
                2'd2: youngest = {1'b0, order[4], 1'b1, order[2], 1'b1, order[0]};
                default: youngest = {2'b11, order[3], 1'b1, order[1:0]};
            endcase
        end
    endfunction

    // Sweep
    reg [8:0] sweep_count;
    assign up = sweep_count[8];

    // Miss queue entries
    reg [3:0] entry_valid;
    reg [3:0] entry_miss;
    reg [3:0] entry_victim;
    reg [3:0] entry_victim_read;
    reg [3:0] entry_read_sent;
    reg [3:0] entry_fill;
    reg [3:0] entry_writeback_sent;
    reg [3:0] entry_ack;
    reg [3:0] entry_two;
    reg [3:0] entry_update;
    reg [1:0] entry_replayed [0:3];
    wire [7:0] entry_set [0:3];
    wire [T-1:0] entry_tag [0:3];
    wire [3:0] entry_tag_parity;
    reg [5:0] entry_order;

    // Requests held in the entries, indexed {entry, slot}
    reg [7:0] slot_update;
    reg [7:0] slot_odd;
    reg [7:0] slot_work;
    reg [7:0] slot_error;
    reg [7:0] slot_again;

    // Write buffer
    reg [3:0] buffer_valid;
    wire [7:0] buffer_set [0:3];
    wire [3:0] buffer_odd;

    // Tag write queue, {dirty, valid} by set; the tag bits wait in the datapath
    reg [3:0] queue_valid;
    reg [5:0] queue_order;
    wire [7:0] queue_set [0:3];
    wire [1:0] queue_state [0:3];

    // Retry register for work that could not complete
    reg retry_valid;
    reg retry_blocked;
    reg retry_update;
    reg [7:0] retry_set_n;
    reg [T-1:0] retry_tag_n;
    reg retry_odd_n;
    reg retry_error;
    reg retry_mark;
    reg retry_void;
    wire [7:0] retry_set = ~retry_set_n;
    wire [T-1:0] retry_tag = ~retry_tag_n;
    wire retry_odd = ~retry_odd_n;

    // Victim and fill buffer ownership
    reg victim_valid;
    reg [1:0] victim_owner;
    reg fill_valid;
    reg [1:0] fill_owner;

    // Late answer or work result waiting at the outputs
    reg side_valid;
    reg side_result;
    reg side_error;

    reg [4:0] starve;

    // Ages of the waiting internal operations, and the hold they raise
    reg [4:0] fill_age;
    reg [4:0] victim_age;
    reg [4:0] replay_age;
    reg [4:0] work_age;
    reg work_late;
    reg replay_late;
    reg replay_held;
    reg [4:0] retry_age;
    reg reserve;

    // H2 pipeline register
    reg h2_valid;
    reg h2_work;
    reg h2_retry;
    reg h2_replay;
    reg [1:0] h2_entry;
    reg [1:0] h2_op;
    reg [7:0] h2_set;
    reg [T-1:0] h2_tag;
    reg h2_odd;
    reg h2_error;
    reg h2_victim;
    reg [1:0] h2_victim_entry;
    reg h2_buffer_match;
    reg [1:0] h2_buffer_index;
    reg h2_queue_match;
    reg [1:0] h2_queue_index;
    reg [3:0] h2_entry_set;
    reg [3:0] h2_entry_tag;
    reg h2_prev_set;
    reg h2_prev_tag;
    reg h2_prev_odd;

    // What the previous H2 request did, for the request behind it
    reg prev_buffer_write;
    reg [1:0] prev_buffer_index;
    reg prev_queue_write;
    reg [1:0] prev_queue_index;
    reg prev_allocate;
    reg [1:0] prev_entry;

    // ---------------------------------------------------------------
    // Internal work candidates
    // ---------------------------------------------------------------

    wire queue_any = |queue_valid;
    wire buffer_any = |buffer_valid;
    wire [1:0] queue_free = first(~queue_valid[2:0]);
    wire [1:0] buffer_free = first(~buffer_valid[2:0]);
    wire [1:0] entry_free = first(~entry_valid[2:0]);
    // The oldest slot is picked a cycle ahead among the slots that stay, as
    // the write buffer's drain row is, so the pick adds no logic in front of
    // the tag array's write row. A slot queued in this cycle waits for the
    // next pick.
    reg queue_pick_valid;
    reg [1:0] queue_pick;
    assign queue_drain = queue_pick;

    // An operation that ends in the side register issues only while that
    // register is empty or is being taken in this cycle. Counting the pop
    // puts late_ready and result_ready, which come from across the die,
    // in front of the operation select and so of the SRAM address. Both are
    // registers at their source, so the path is a long wire and a few gates.
    wire h2_side = h2_valid & (h2_work | h2_replay);
    wire side_pop = side_valid & (side_result ? result_ready : late_ready);
    wire side_credit = ~h2_side & (~side_valid | side_pop);

    // The oldest entry that wants a victim read or a replay is picked a
    // cycle ahead, so the pick adds no logic in front of the array addresses
    // and the H1 compare. A pick that no longer wants skips one cycle.
    reg [1:0] victim_pick;
    reg [1:0] replay_pick;
    wire [3:0] victim_wanted = entry_valid & entry_victim & ~entry_victim_read;
    wire [1:0] victim_entry = victim_pick;
    wire victim_ready = victim_wanted[victim_pick] & ~victim_valid & ~h2_victim & ~buffer_any;

    wire fill_ready = fill_valid & ~queue_any & ~buffer_any;

    reg [3:0] replay_wanted;
    integer e;
    always @* begin
        for (e = 0; e < 4; e = e + 1)
            replay_wanted[e] = entry_valid[e] & entry_miss[e] & entry_fill[e] & (entry_replayed[e] == 2'd0 | (entry_replayed[e] == 2'd1 & entry_two[e]));
    end
    wire [1:0] replay_entry = replay_pick;
    wire replay_slot = entry_replayed[replay_entry][0];
    wire [2:0] replay_index = {replay_entry, replay_slot};
    wire replay_ready = replay_wanted[replay_pick] & side_credit;

    always @(posedge clk) begin
        victim_pick <= oldest(victim_wanted, entry_order);
        replay_pick <= oldest(replay_wanted, entry_order);
    end

    wire retry_ready = retry_valid & ~retry_blocked & side_credit;
    wire work_go = work_valid & ~retry_valid & side_credit;

    // ---------------------------------------------------------------
    // H1: operation select
    // ---------------------------------------------------------------

    // The internal operation is chosen from registers alone, as if no client
    // request came, and the late client request is muxed in last.
    wire sweeping = ~up & ~reset;
    wire request_client = client_valid & up;
    // Work or a replay that has waited long goes ahead of every other
    // internal operation. It needs the side register empty at the edge, so
    // the far ready signals stay off this select.
    wire side_free = ~h2_side & ~side_valid;
    wire late_work = work_late & ~hold & side_free & (retry_valid ? ~retry_blocked : work_valid);
    wire late_replay = replay_late & ~hold & side_free & replay_wanted[replay_pick] & ~late_work;
    wire late_go = late_work | late_replay;

    wire internal_tag = up & ~late_go & queue_pick_valid;
    wire internal_fill = up & ~late_go & ~queue_any & fill_ready;
    wire internal_victim = up & ~late_go & ~queue_any & ~fill_ready & victim_ready;
    wire internal_free = up & ~late_go & ~queue_any & ~fill_ready & ~victim_ready;
    // A replay that is not late stands back while work is late, as in a
    // hold. Otherwise each take of the side register can issue the next
    // replay at once, the register is never empty at an edge, and the late
    // work never goes. Both conditions come from one register, so the
    // select keeps its depth.
    wire replay_go = replay_ready & ~replay_held;
    wire retry_go = retry_ready & ~hold;
    wire new_work_go = work_go & ~hold;
    wire internal_replay = (up & late_replay) | (internal_free & replay_go);
    wire internal_retry = (up & late_work & retry_valid) | (internal_free & ~replay_go & retry_go);
    wire internal_work = (up & late_work & ~retry_valid) | (internal_free & ~replay_go & ~retry_go & new_work_go);
    wire internal_request = internal_replay | internal_retry | internal_work;

    wire op_tag = ~client_valid & internal_tag;
    wire op_fill = ~client_valid & internal_fill;
    wire op_victim = ~client_valid & internal_victim;
    wire op_replay = ~client_valid & internal_replay;
    wire op_retry = ~client_valid & internal_retry;
    wire op_work = ~client_valid & internal_work;
    assign work_ready = op_work;

    reg [1:0] internal_op;
    reg [7:0] internal_set;
    reg [T-1:0] internal_tag_bits;
    reg internal_odd;
    always @* begin
        if (internal_work) begin
            internal_op = {1'b0, ~work_kind};
            internal_set = work_set;
            internal_tag_bits = work_tag;
            internal_odd = work_odd;
        end else if (internal_retry) begin
            internal_op = {1'b0, retry_update & ~retry_void};
            internal_set = retry_set;
            internal_tag_bits = retry_tag;
            internal_odd = retry_odd;
        end else begin
            internal_op = {1'b0, slot_update[replay_index]};
            internal_set = entry_set[replay_entry];
            internal_tag_bits = entry_tag[replay_entry];
            internal_odd = slot_odd[replay_index];
        end
    end

    wire request_valid = request_client | (~client_valid & internal_request);
    wire [1:0] request_op = request_client ? client_op : internal_op;
    wire [7:0] request_set = request_client ? client_set : internal_set;
    wire [T-1:0] request_tag = request_client ? client_tag : internal_tag_bits;
    wire request_odd = request_client ? client_odd : internal_odd;

    assign pipe_load = request_valid;
    assign pipe_select = request_client ? FROM_CLIENT : op_work ? FROM_WORK : op_retry ? FROM_RETRY : FROM_SLOT;
    assign pipe_slot = replay_index;

    // Tag array. A drained row gets its tag bits and their parity from the
    // datapath. The parity of each candidate row is formed before the late
    // operation select, so that no parity tree follows it. The row depends on
    // state alone, because it only matters in a cycle that writes.
    wire [1:0] drain_state = queue_state[queue_drain];
    wire [T+1:0] fill_row = {entry_update[fill_owner], 1'b1, entry_tag[fill_owner]};
    wire fill_parity = ~(entry_update[fill_owner] ^ entry_tag_parity[fill_owner]);
    wire drain_parity = ^drain_state;
    wire [T+2:0] tag_row = queue_any ? {drain_parity, drain_state, {T{1'b0}}} : {fill_parity, fill_row};
    assign tag_enable = sweeping | request_client | (~client_valid & (internal_tag | internal_fill | internal_request));
    assign tag_write = sweeping | op_tag | op_fill;
    wire [7:0] internal_tag_set = ~up ? sweep_count[7:0] : late_go ? internal_set : queue_any ? queue_set[queue_drain] : fill_ready ? entry_set[fill_owner] : internal_set;
    assign tag_address = request_client ? client_set : internal_tag_set;
    assign tag_write_row = tag_row & {(T+3){up}};

    // Data arrays. A buffer row drains when no one reads its array. The row
    // is picked one cycle ahead, among the rows that stay in the buffer, so
    // that its encode starts at the edge; a row written in this cycle waits
    // for the next pick. The fill and the drain never meet, so the array
    // write data is selected by fill_ready.
    reg drain_ready;
    reg [1:0] drain_pick;
    wire client_reads = request_client & (client_op == LOOKUP);
    wire internal_reads = internal_request & (internal_op == LOOKUP);
    wire internal_both = internal_victim | internal_fill;
    wire internal_even_busy = (internal_reads & ~internal_odd) | internal_both;
    wire internal_odd_busy = (internal_reads & internal_odd) | internal_both;
    wire even_busy = client_valid ? client_reads & ~client_odd : internal_even_busy;
    wire odd_busy = client_valid ? client_reads & client_odd : internal_odd_busy;
    assign drain_index = drain_pick;
    wire drain_odd = buffer_odd[drain_index];
    wire [7:0] drain_set = buffer_set[drain_index];
    wire drain_go = up & drain_ready & ~(drain_odd ? odd_busy : even_busy);
    wire [7:0] entry_address = internal_fill ? entry_set[fill_owner] : entry_set[victim_entry];
    assign write_fill = fill_ready;
    assign even_enable = even_busy | (drain_go & ~drain_odd);
    assign even_write = op_fill | (drain_go & ~drain_odd);
    wire [7:0] internal_even_set = internal_both ? entry_address : internal_even_busy ? internal_set : drain_set;
    assign even_address = client_valid ? (client_reads & ~client_odd ? client_set : drain_set) : internal_even_set;
    assign odd_enable = odd_busy | (drain_go & drain_odd);
    assign odd_write = op_fill | (drain_go & drain_odd);
    wire [7:0] internal_odd_set = internal_both ? entry_address : internal_odd_busy ? internal_set : drain_set;
    assign odd_address = client_valid ? (client_reads & client_odd ? client_set : drain_set) : internal_odd_set;

    // Forward compares, registered for H2
    reg [3:0] buffer_hit;
    reg [3:0] queue_hit;
    reg [3:0] entry_set_hit;
    reg [3:0] entry_tag_hit;
    integer s;
    always @* begin
        for (s = 0; s < 4; s = s + 1) begin
            // A row that drains now may be refilled by the UPDATE in H2
            buffer_hit[s] = buffer_valid[s] & ~(drain_go & drain_index == s[1:0]) & (buffer_set[s] == request_set) & (buffer_odd[s] == request_odd);
            queue_hit[s] = queue_valid[s] & (queue_set[s] == request_set);
            entry_set_hit[s] = entry_valid[s] & (entry_set[s] == request_set);
            entry_tag_hit[s] = entry_tag[s] == request_tag;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            h2_valid <= 1'b0;
            h2_victim <= 1'b0;
        end else begin
            h2_valid <= request_valid;
            h2_victim <= op_victim;
        end
        h2_work <= op_work | op_retry | (op_replay & slot_work[replay_index]);
        h2_retry <= op_retry;
        h2_replay <= op_replay;
        h2_entry <= replay_entry;
        h2_op <= request_op;
        h2_set <= request_set;
        h2_tag <= request_tag;
        h2_odd <= request_odd;
        h2_error <= (op_retry & retry_error) | (op_replay & slot_error[replay_index]);
        h2_victim_entry <= victim_entry;
        h2_buffer_match <= |buffer_hit;
        h2_buffer_index <= first(buffer_hit[2:0]);
        h2_queue_match <= |queue_hit;
        h2_queue_index <= first(queue_hit[2:0]);
        h2_entry_set <= entry_set_hit;
        h2_entry_tag <= entry_tag_hit;
        h2_prev_set <= h2_valid & (h2_set == request_set);
        h2_prev_tag <= h2_tag == request_tag;
        h2_prev_odd <= h2_odd == request_odd;
    end

    // ---------------------------------------------------------------
    // H2: tag check and decision
    // ---------------------------------------------------------------

    // A queued row that is valid always carries the tag that the array
    // holds, because only hits queue valid rows and a fill waits for an
    // empty queue. The array tag is therefore compared in both cases, and
    // its parity is checked unless a queued invalid row replaces it.
    wire queue_bypass = h2_prev_set & prev_queue_write;
    wire queue_forward = queue_bypass | h2_queue_match;
    wire [1:0] forward_queue = queue_bypass ? prev_queue_index : h2_queue_index;
    wire [1:0] forward_state = queue_state[forward_queue];
    wire array_valid = tag_read_data[T];
    wire array_dirty = tag_read_data[T+1];
    wire tag_match = tag_read_data[T-1:0] == h2_tag;
    wire line_valid = queue_forward ? forward_state[0] : array_valid;
    wire line_dirty = line_valid & (queue_forward ? forward_state[1] : array_dirty);
    wire line_hit = line_valid & tag_match;
    wire parity_bad = (~queue_forward | forward_state[0]) & (^tag_read_data);

    // Sets held by the miss queue; the entry made just before is bypassed
    wire [3:0] own = {4{h2_replay}} & one_hot(h2_entry);
    wire [3:0] new_entry = {4{prev_allocate}} & one_hot(prev_entry);
    wire [3:0] set_held = ((h2_entry_set & entry_valid) | (new_entry & {4{h2_prev_set}})) & ~own;
    wire [3:0] tag_same = (new_entry & {4{h2_prev_tag}}) | (~new_entry & h2_entry_tag);
    wire [3:0] same_line = set_held & entry_miss & tag_same;
    reg [3:0] entry_again;
    always @* begin
        for (e = 0; e < 4; e = e + 1)
            entry_again[e] = slot_again[2 * e] | slot_again[2 * e + 1];
    end
    wire [3:0] join_room = same_line & ~entry_two & ~entry_again;
    wire [1:0] join_entry = first(same_line[2:0]);

    // Write buffer row for this tile; the write just before is bypassed
    wire buffer_bypass = h2_prev_set & h2_prev_odd & prev_buffer_write;
    wire buffer_forward = buffer_bypass | h2_buffer_match;
    wire [1:0] forward_row = buffer_bypass ? prev_buffer_index : h2_buffer_index;
    assign read_odd = h2_odd & h2_valid;

    wire read_op = h2_op == LOOKUP;
    wire update_op = h2_op == UPDATE;
    wire flush_op = h2_op == FLUSH;
    wire invalidate_op = h2_op == INVALIDATE;

    wire held = |set_held;
    wire joins = h2_valid & held & (read_op | update_op) & |join_room;
    wire busy_held = h2_valid & held & ~joins;
    wire active = h2_valid & ~held;
    wire tag_error = active & parity_bad;
    wire hit = active & ~parity_bad & line_hit;
    wire miss = active & ~parity_bad & ~line_hit;

    // A full buffer takes an UPDATE in a cycle where a row drains, into the
    // row that leaves, so a burst of lookups and updates is not made BUSY.
    // A work request that has waited 31 cycles in the retry register keeps
    // clients from taking a new entry, tag slot or buffer row, which it may
    // need (see Ages and hold). Joins take none of them.
    wire reserve_client = reserve & h2_valid & ~h2_work & ~h2_replay;
    wire buffer_full = &buffer_valid;
    wire buffer_room = buffer_forward | ((~buffer_full | drain_go) & ~reserve_client);
    wire queue_free_room = queue_forward | ~&queue_valid;
    wire queue_room = queue_forward | (~&queue_valid & ~reserve_client);
    wire entry_room = ~&entry_valid & ~reserve_client;
    wire row_bad = read_op & ~buffer_forward & row_uncorrectable;
    wire row_fixed = read_op & ~buffer_forward & row_corrected & ~row_uncorrectable;

    wire update_hit = hit & update_op;
    wire update_done = update_hit & buffer_room & (line_dirty | queue_room);
    wire mark_dirty = update_done & ~line_dirty;
    wire writeback_wanted = hit & (flush_op | invalidate_op) & line_dirty;
    wire writeback_entry = writeback_wanted & entry_room & queue_room;
    wire clear_wanted = hit & invalidate_op & ~line_dirty;
    wire clear_done = clear_wanted & queue_room;
    wire miss_fetch = miss & (read_op | update_op) & ~h2_replay;
    wire allocate_miss = miss_fetch & entry_room;
    wire rewrite = tag_error & queue_free_room;
    wire allocate = allocate_miss | writeback_entry;

    // A replay that finds its line gone, or a replayed work update that
    // meets a tag error, runs again after its entry fetches the line anew.
    // Without this a work update could be lost after a parity error.
    wire replay_again = h2_valid & h2_replay & (miss | (tag_error & update_op & h2_work));

    wire busy = busy_held | (update_hit & ~update_done) | (writeback_wanted & ~writeback_entry) | (clear_wanted & ~clear_done) | (miss_fetch & ~entry_room);
    wire read_error = hit & row_bad;
    wire error = tag_error | read_error;
    wire queued = allocate_miss | joins;
    wire not_cached = miss & (flush_op | invalidate_op);

    // Datapath loads; a write-back entry also loads slot 0 so that the
    // datapath takes the victim tag with it. An uncorrectable row is zeroed
    // in the datapath, which keeps the decoder out of the select.
    // The first bit picks the row read over the update data, and the second
    // keeps the word (see the answer registers of bank.v).
    assign data_select = {h2_valid & read_op, (hit & read_op) | update_done};
    assign buffer_write = update_done;
    wire [1:0] buffer_row = buffer_forward ? forward_row : buffer_full ? drain_index : buffer_free;

    // Indices leave at zero when unused. The compare and index registers
    // behind them load in every cycle, also from the unset request fields
    // of an empty stage, and the lockstep comparator sees these outputs.
    assign read_forward = buffer_forward & h2_valid;
    assign forward_index = forward_row & {2{read_forward}};
    assign buffer_index = buffer_row & {2{update_done}};
    assign slot_write = queued | writeback_entry;
    assign slot_index = joins ? {join_entry, 1'b1} : {entry_free, 1'b0};

    wire work_request = h2_valid & h2_work & ~h2_replay;
    wire work_again = work_request & (busy | (tag_error & update_op));
    assign retry_write = work_again;
    wire replay_wait = h2_replay & update_hit & ~update_done;
    wire replay_done = h2_valid & h2_replay & ~replay_wait;
    wire side_take = (replay_done & ~replay_again) | (work_request & ~work_again & ~queued);
    assign side_load = side_take;
    assign answer_load = h2_valid & ~h2_work & ~h2_replay & ~queued;
    assign victim_load = h2_victim;
    assign fill_free = ~fill_valid;
    assign slot_held = {
        entry_valid[3] & entry_two[3], entry_valid[3],
        entry_valid[2] & entry_two[2], entry_valid[2],
        entry_valid[1] & entry_two[1], entry_valid[1],
        entry_valid[0] & entry_two[0], entry_valid[0]
    };

    // H2 occupancy for the datapath. These repeat h2_valid and the work and
    // replay flags in registers of their own, so that the datapath's gate
    // enables and the decoder select add no load to the H2 decision. They
    // are outputs, so the lockstep comparator sees them, and hold the
    // complement so that the flip-flop's inverting output drives the port.
    reg stage_full_n;
    reg stage_side_n;
    reg stage_work_n;
    reg stage_odd_n;

    always @(posedge clk) begin
        if (reset) begin
            stage_full_n <= 1'b1;
            stage_side_n <= 1'b1;
            stage_work_n <= 1'b1;
        end else begin
            stage_full_n <= ~request_valid;
            stage_side_n <= ~(request_valid & ~request_client);
            stage_work_n <= ~(op_work | op_retry);
        end
        stage_odd_n <= ~(request_odd & request_valid);
    end

    assign stage_full = ~stage_full_n;
    assign stage_side = ~stage_side_n;
    assign stage_work = ~stage_work_n;
    assign stage_odd = ~stage_odd_n;
    assign stage_key = {h2_tag, h2_set, h2_odd};

    // Tag write queue input
    wire queue_write = mark_dirty | writeback_entry | clear_done | rewrite;
    wire [1:0] queue_write_index = queue_forward ? forward_queue : queue_free;
    wire [1:0] queue_write_state = {mark_dirty, mark_dirty | (writeback_entry & flush_op)};
    assign queue_load = queue_write;
    assign queue_index = queue_write_index & {2{queue_write}};

    // ---------------------------------------------------------------
    // L2 requests and responses
    // ---------------------------------------------------------------

    wire [3:0] read_wanted = entry_valid & entry_miss & ~entry_read_sent & entry_victim_read;
    wire read_any = |read_wanted;
    wire [1:0] read_entry = oldest(read_wanted, entry_order);

    // The request waits in a register until the port takes it, so the long
    // wires to the port start at flip-flops. The victim register stays owned
    // until its write-back has been taken, because its rows are the data.
    reg l2_pending;
    reg l2_pending_write;
    reg [1:0] l2_pending_entry;
    wire l2_taken = l2_pending & l2_req_ready;
    wire l2_read_sent = ~l2_pending & read_any;
    wire l2_write_sent = ~l2_pending & ~read_any & victim_valid;
    wire l2_write_taken = l2_taken & l2_pending_write;

    // The request fields are compared by the lockstep checker, so they are
    // reset like the valid.
    always @(posedge clk) begin
        if (reset) begin
            l2_pending <= 1'b0;
            l2_pending_write <= 1'b0;
            l2_pending_entry <= 2'd0;
        end else if (l2_read_sent | l2_write_sent) begin
            l2_pending <= 1'b1;
            l2_pending_write <= l2_write_sent;
            l2_pending_entry <= l2_read_sent ? read_entry : victim_owner;
        end else if (l2_taken) begin
            l2_pending <= 1'b0;
        end
    end

    assign l2_req_valid = l2_pending;
    assign l2_req_write = l2_pending_write;
    assign l2_req_entry = l2_pending_entry;
    assign l2_req_set = entry_set[l2_pending_entry];
    assign l2_read_tag = entry_tag[l2_pending_entry];

    wire [3:0] fill_expected = entry_valid & entry_miss & entry_read_sent & ~entry_fill & ~({4{fill_valid}} & one_hot(fill_owner));
    wire [3:0] ack_expected = entry_valid & entry_writeback_sent & ~entry_ack;
    wire response_expected = fill_expected[l2_rsp_entry];
    assign l2_rsp_ready = l2_rsp_write | ~fill_valid | ~response_expected;
    assign fill_load = l2_rsp_valid & ~l2_rsp_write & response_expected & ~fill_valid;
    wire ack_take = l2_rsp_valid & l2_rsp_write & ack_expected[l2_rsp_entry];

    // ---------------------------------------------------------------
    // State updates
    // ---------------------------------------------------------------

    wire [3:0] allocate_hot = {4{allocate}} & one_hot(entry_free);
    wire [3:0] join_hot = {4{joins}} & one_hot(join_entry);
    wire [3:0] victim_hot = {4{h2_victim}} & one_hot(h2_victim_entry);
    wire [3:0] read_hot = {4{l2_read_sent}} & one_hot(read_entry);
    wire [3:0] write_hot = {4{l2_write_sent}} & one_hot(victim_owner);
    wire [3:0] fill_hot = {4{op_fill}} & one_hot(fill_owner);
    wire [3:0] ack_hot = {4{ack_take}} & one_hot(l2_rsp_entry);
    wire [3:0] replay_hot = {4{replay_done}} & one_hot(h2_entry);
    wire [3:0] buffer_write_hot = {4{update_done}} & one_hot(buffer_row);
    wire [3:0] drain_hot = {4{drain_go}} & one_hot(drain_index);
    wire [3:0] queue_write_hot = {4{queue_write}} & one_hot(queue_write_index);
    wire [3:0] queue_drain_hot = {4{op_tag}} & one_hot(queue_drain);

    // Entry completion: fill written and replayed, write-back acknowledged.
    // An entry with requests to run again is opened anew for them instead.
    reg [3:0] entry_done;
    reg [3:0] entry_free_now;
    reg [3:0] entry_reopen;
    always @* begin
        for (e = 0; e < 4; e = e + 1) begin
            entry_done[e] = entry_valid[e] & entry_victim_read[e] & (~entry_miss[e] | (entry_fill[e] & entry_replayed[e] == {entry_two[e], ~entry_two[e]})) & (~entry_victim[e] | entry_ack[e]) & ~join_hot[e];
            entry_reopen[e] = entry_done[e] & entry_again[e];
            entry_free_now[e] = entry_done[e] & ~entry_again[e];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            entry_valid <= 4'd0;
            for (e = 0; e < 4; e = e + 1)
                entry_replayed[e] <= 2'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1) begin
                // The progress flags of a free entry are cleared in every
                // cycle, so the late allocation decision loads only the
                // flags that take its values.
                if (~entry_valid[e]) begin
                    entry_read_sent[e] <= 1'b0;
                    entry_fill[e] <= 1'b0;
                    entry_writeback_sent[e] <= 1'b0;
                    entry_ack[e] <= 1'b0;
                    entry_replayed[e] <= 2'd0;
                end
                if (allocate_hot[e]) begin
                    entry_valid[e] <= 1'b1;
                    entry_miss[e] <= allocate_miss;
                    entry_victim[e] <= ~allocate_miss | line_dirty;
                    entry_victim_read[e] <= allocate_miss & ~line_dirty;
                    entry_two[e] <= 1'b0;
                    entry_update[e] <= update_op;
                end else if (entry_reopen[e]) begin
                    entry_victim[e] <= 1'b0;
                    entry_read_sent[e] <= 1'b0;
                    entry_fill[e] <= 1'b0;
                    entry_writeback_sent[e] <= 1'b0;
                    entry_ack[e] <= 1'b0;
                    entry_two[e] <= slot_again[2 * e + 1];
                    entry_update[e] <= (slot_again[2 * e] & slot_update[2 * e]) | (slot_again[2 * e + 1] & slot_update[2 * e + 1]);
                    entry_replayed[e] <= {1'b0, ~slot_again[2 * e]};
                end else begin
                    if (entry_free_now[e])
                        entry_valid[e] <= 1'b0;
                    if (join_hot[e]) begin
                        entry_two[e] <= 1'b1;
                        entry_update[e] <= entry_update[e] | update_op;
                    end
                    if (victim_hot[e])
                        entry_victim_read[e] <= 1'b1;
                    if (read_hot[e])
                        entry_read_sent[e] <= 1'b1;
                    if (write_hot[e])
                        entry_writeback_sent[e] <= 1'b1;
                    if (fill_hot[e])
                        entry_fill[e] <= 1'b1;
                    if (ack_hot[e])
                        entry_ack[e] <= 1'b1;
                    if (replay_hot[e])
                        entry_replayed[e] <= entry_replayed[e] + 2'd1;
                end
            end
        end
    end

    // Allocation order
    always @(posedge clk) begin
        if (reset)
            entry_order <= 6'd0;
        else if (allocate)
            entry_order <= youngest(entry_order, entry_free);
    end

    // Entry set and tag, loaded at allocation. Registers that load straight
    // from another register hold the complement, because the kit's
    // flip-flops have only an inverting output.
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : entry
            wire entry_clock;
            clock_gate u_gate (
                .clk(clk),
                .enable(allocate_hot[index]),
                .scan_en(scan_en),
                .gated_clock(entry_clock)
            );

            reg [7:0] set_n;
            reg [T-1:0] tag_n;
            reg tag_parity;
            always @(posedge entry_clock) begin
                set_n <= ~h2_set;
                tag_n <= ~h2_tag;
                tag_parity <= ^h2_tag;
            end
            assign entry_set[index] = ~set_n;
            assign entry_tag[index] = ~tag_n;
            assign entry_tag_parity[index] = tag_parity;
        end
    endgenerate

    // Slot flags. Every replay rewrites its own slot's flags, so that the
    // late decision only reaches their data. A slot to run again keeps its
    // place until its entry reopens.
    always @(posedge clk) begin
        if (reset) begin
            slot_again <= 8'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1) begin
                if (entry_reopen[e]) begin
                    slot_again[2 * e] <= 1'b0;
                    slot_again[2 * e + 1] <= 1'b0;
                end
            end
            if (queued)
                slot_again[slot_index] <= 1'b0;
            if (h2_valid & h2_replay)
                slot_again[{h2_entry, entry_replayed[h2_entry][0]}] <= replay_again;
        end
    end

    always @(posedge clk) begin
        if (queued) begin
            slot_update[slot_index] <= update_op;
            slot_odd[slot_index] <= h2_odd;
            slot_work[slot_index] <= h2_work;
            slot_error[slot_index] <= h2_error;
        end
        if (h2_valid & h2_replay)
            slot_error[{h2_entry, entry_replayed[h2_entry][0]}] <= h2_error | tag_error;
    end

    // Write buffer and the drain pick for the next cycle
    wire [3:0] buffer_staying = buffer_valid & ~drain_hot;

    always @(posedge clk) begin
        if (reset) begin
            drain_ready <= 1'b0;
            drain_pick <= 2'd0;
        end else begin
            drain_ready <= |buffer_staying;
            drain_pick <= first(buffer_staying[2:0]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            buffer_valid <= 4'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (buffer_write_hot[s])
                    buffer_valid[s] <= 1'b1;
                else if (drain_hot[s])
                    buffer_valid[s] <= 1'b0;
            end
        end
    end

    // Tag write queue, drained oldest slot first
    always @(posedge clk) begin
        if (reset)
            queue_order <= 6'd0;
        else if (queue_write & ~queue_forward)
            queue_order <= youngest(queue_order, queue_write_index);
    end

    wire [3:0] queue_staying = queue_valid & ~queue_drain_hot;
    always @(posedge clk) begin
        if (reset)
            queue_pick_valid <= 1'b0;
        else
            queue_pick_valid <= |queue_staying;
        queue_pick <= oldest(queue_staying, queue_order);
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_valid <= 4'd0;
        end else begin
            for (s = 0; s < 4; s = s + 1) begin
                if (queue_write_hot[s])
                    queue_valid[s] <= 1'b1;
                else if (queue_drain_hot[s])
                    queue_valid[s] <= 1'b0;
            end
        end
    end

    // Set and tile of each buffer row, set and state of each queue slot
    generate
        for (index = 0; index < 4; index = index + 1) begin : slot
            wire buffer_clock;
            clock_gate u_buffer_gate (
                .clk(clk),
                .enable(buffer_write_hot[index]),
                .scan_en(scan_en),
                .gated_clock(buffer_clock)
            );

            reg [7:0] buffer_set_n;
            reg buffer_odd_n;
            always @(posedge buffer_clock) begin
                buffer_set_n <= ~h2_set;
                buffer_odd_n <= ~h2_odd;
            end
            assign buffer_set[index] = ~buffer_set_n;
            assign buffer_odd[index] = ~buffer_odd_n;

            wire queue_clock;
            clock_gate u_queue_gate (
                .clk(clk),
                .enable(queue_write_hot[index]),
                .scan_en(scan_en),
                .gated_clock(queue_clock)
            );

            reg [7:0] queue_set_n;
            reg [1:0] queue_state_stored;
            always @(posedge queue_clock) begin
                queue_set_n <= ~h2_set;
                queue_state_stored <= queue_write_state;
            end
            assign queue_set[index] = ~queue_set_n;
            assign queue_state[index] = queue_state_stored;
        end
    endgenerate

    // Retry register
    wire retry_release = |entry_done | op_tag | drain_go;
    always @(posedge clk) begin
        if (reset) begin
            retry_valid <= 1'b0;
            retry_blocked <= 1'b0;
        end else if (work_again) begin
            retry_valid <= 1'b1;
            retry_blocked <= busy & ~retry_release;
        end else begin
            if (h2_valid & h2_retry)
                retry_valid <= 1'b0;
            if (retry_release)
                retry_blocked <= 1'b0;
        end
    end

    // The retry fields load with every work request, because the register
    // is free whenever one reaches H2 and only work_again keeps what it took.
    // The late decision then stays off the gate's enable.
    wire retry_clock;
    clock_gate u_retry_gate (
        .clk(clk),
        .enable(work_request),
        .scan_en(scan_en),
        .gated_clock(retry_clock)
    );

    always @(posedge retry_clock) begin
        retry_update <= update_op;
        retry_mark <= stage_mark & update_op;
        retry_set_n <= ~h2_set;
        retry_tag_n <= ~h2_tag;
        retry_odd_n <= ~h2_odd;
        retry_error <= h2_error | tag_error;
    end

    // Mark-raw in the retry register
    // Clients pass a mark-raw that waits here, so a client UPDATE of its
    // tile that H1 starts from its own H2 cycle on voids it, and the retry
    // then runs as a lookup. H1 starts no client request in a cycle that
    // issues the retry, so the register covers every client ahead of it.
    // One compare serves both, on the H2 fields while H2 holds work.
    wire [T+8:0] watched_key = work_request ? {h2_tag, h2_set, h2_odd} : {retry_tag, retry_set, retry_odd};
    wire client_on_watched = client_valid & (client_op == UPDATE) & ({client_tag, client_set, client_odd} == watched_key);

    always @(posedge clk) begin
        if (reset)
            retry_void <= 1'b0;
        else if (work_request)
            retry_void <= stage_mark & update_op & client_on_watched;
        else if (retry_valid & retry_mark & client_on_watched)
            retry_void <= 1'b1;
    end

    // Victim and fill buffers
    always @(posedge clk) begin
        if (reset) begin
            victim_valid <= 1'b0;
            victim_owner <= 2'd0;
            fill_valid <= 1'b0;
            fill_owner <= 2'd0;
        end else begin
            if (h2_victim) begin
                victim_valid <= 1'b1;
                victim_owner <= h2_victim_entry;
            end else if (l2_write_taken) begin
                victim_valid <= 1'b0;
            end
            if (fill_load) begin
                fill_valid <= 1'b1;
                fill_owner <= l2_rsp_entry;
            end else if (op_fill) begin
                fill_valid <= 1'b0;
            end
        end
    end

    // Previous request's writes
    always @(posedge clk) begin
        if (reset) begin
            prev_buffer_write <= 1'b0;
            prev_queue_write <= 1'b0;
            prev_allocate <= 1'b0;
        end else begin
            prev_buffer_write <= update_done;
            prev_queue_write <= queue_write;
            prev_allocate <= allocate;
        end
        prev_buffer_index <= buffer_row;
        prev_queue_index <= queue_write_index;
        prev_entry <= entry_free;
    end

    // Answers
    always @(posedge clk) begin
        if (reset) begin
            answer_valid <= 1'b0;
            side_valid <= 1'b0;
            side_result <= 1'b0;
            side_error <= 1'b0;
            event_corrected <= 1'b0;
            event_uncorrectable <= 1'b0;
            event_tag_parity <= 1'b0;
        end else begin
            answer_valid <= answer_load;
            if (side_take)
                side_valid <= 1'b1;
            else if (side_pop)
                side_valid <= 1'b0;
            event_corrected <= hit & row_fixed;
            event_uncorrectable <= tag_error | read_error;
            event_tag_parity <= tag_error;
            if (side_take) begin
                side_result <= h2_work;
                side_error <= error | h2_error;
            end
        end
        answer_status <= busy ? BUSY : error ? ERROR : not_cached ? MISS : HIT;
    end
    assign late_valid = side_valid & ~side_result;
    assign late_status = side_error ? ERROR : MISS;
    assign result_valid = side_valid & side_result;
    assign result_error = side_error;

    // Ages and hold
    // The starve count below restarts on any issue, so steady work of one
    // kind can keep another waiting for good. Each kind therefore also has
    // an age that only its own issue restarts. Work at 31 and a replay at
    // 15 go ahead of every other internal operation, and keep need_cycle
    // up until they issue while the side register is free. A fill or victim read at 31 waits for an empty
    // tag queue or write buffer, which clients can keep refilling, so it
    // holds every client's ready low instead, and stops replays and work,
    // until it issues. A victim read that waits for the victim register,
    // and a retry that waits for its set, wait for the L2 and don't age.
    wire [4:0] fill_age_next = ~fill_valid | op_fill ? 5'd0 : &fill_age ? fill_age : fill_age + 5'd1;
    wire [4:0] victim_age_next = ~|victim_wanted | victim_valid | op_victim ? 5'd0 : &victim_age ? victim_age : victim_age + 5'd1;
    wire [4:0] replay_age_next = ~|replay_wanted | op_replay ? 5'd0 : &replay_age ? replay_age : replay_age + 5'd1;
    wire [4:0] work_age_next = ~(retry_valid ? ~retry_blocked : work_valid) | op_work | op_retry ? 5'd0 : &work_age ? work_age : work_age + 5'd1;
    wire work_late_next = up & &work_age_next;
    wire replay_late_next = up & (replay_age_next[4] | &replay_age_next[3:0]);
    wire hold_next = up & (&fill_age_next | &victim_age_next);

    // The retry register's own age restarts only when it empties, since a
    // retry that loses what was freed to a client meets BUSY again
    wire [4:0] retry_age_next = ~retry_valid ? 5'd0 : &retry_age ? retry_age : retry_age + 5'd1;

    always @(posedge clk) begin
        if (reset) begin
            fill_age <= 5'd0;
            victim_age <= 5'd0;
            replay_age <= 5'd0;
            work_age <= 5'd0;
            work_late <= 1'b0;
            replay_late <= 1'b0;
            hold <= 1'b0;
            replay_held <= 1'b0;
            retry_age <= 5'd0;
            reserve <= 1'b0;
        end else begin
            fill_age <= fill_age_next;
            victim_age <= victim_age_next;
            replay_age <= replay_age_next;
            work_age <= work_age_next;
            work_late <= work_late_next;
            replay_late <= replay_late_next;
            hold <= hold_next;
            replay_held <= hold_next | work_late_next;
            retry_age <= retry_age_next;
            reserve <= up & &retry_age_next;
        end
    end

    // Sweep and throttle
    // With four clients on four of the eight banks a bank is free half the
    // time, so internal work often waits a few cycles. A cycle is asked for
    // after 15 cycles without one for a tag write, fill, victim read or
    // replay, after 31 for a work request alone, or when the write buffer is
    // full or the tag queue holds two slots. The two-slot term stays because
    // a burst of UPDATEs to clean lines can fill the queue before a 15-cycle
    // wait ends. Work requests get the long wait because their queues can
    // hold them, while random traffic on distinct banks keeps one bank busy
    // for 15 cycles in a row about once in 30 runs of the workload.
    wire miss_pending = fill_ready | victim_ready | replay_ready | ((fill_valid | |victim_wanted) & buffer_any);
    wire pending = queue_any | miss_pending | retry_ready | work_go;
    wire issued = op_tag | op_fill | op_victim | op_replay | op_retry | op_work;
    wire [4:0] starve_next = issued | ~pending ? 5'd0 : &starve ? starve : starve + 5'd1;
    wire starve_long = &starve_next;
    wire starve_miss = (queue_any | miss_pending) & (starve_next[4] | &starve_next[3:0]);
    always @(posedge clk) begin
        if (reset) begin
            sweep_count <= 9'd0;
            starve <= 5'd0;
            need_cycle <= 1'b0;
        end else begin
            if (~up)
                sweep_count <= sweep_count + 9'd1;
            starve <= starve_next;
            need_cycle <= up & (starve_long | starve_miss | &buffer_valid | count(queue_valid) >= 3'd2 | ((work_late_next | replay_late_next) & side_free));
        end
    end

endmodule
