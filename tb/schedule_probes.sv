// Service bound and result path probes, bound into the unit's own modules
`timescale 1ns/1ps

// Tag write, fill and work waits of one bank's primary control
module bank_bound_probe (
  input       clk,
  input       reset,
  input       up,
  input [3:0] queue_valid,
  input [1:0] queue_drain,
  input       op_tag,
  input       fill_valid,
  input       op_fill,
  input       victim_waits,
  input       op_victim,
  input       work_valid,
  input       op_work,
  input       retry_valid,
  input       retry_blocked,
  input       reserve,
  input       client_in_h2,
  input       allocate,
  input       buffer_write,
  input       buffer_forward,
  input       queue_write,
  input       queue_forward,
  input       rewrite
);
  import metadata_bench_pkg::*;

  int tag_age[4];
  int fill_age;
  int victim_age;
  int work_age;
  int work_blocked;

  initial probe_banks++;

  function automatic void over(string what, int age, int bound);
    probe_errors++;
    $display("BENCH FAIL: %m: %s waits %0d cycles, bound %0d", what, age, bound);
    $error("%s bound broken", what);
  endfunction

  // Nothing new for a client while the retry register is reserved, apart
  // from the rewrite after a tag parity error
  always @(posedge clk) begin
    if (!reset && up && reserve && client_in_h2) begin
      if (allocate) begin
        probe_errors++;
        $display("BENCH FAIL: %m: a client request takes a miss entry while the bank reserves it");
        $error("reserve broken");
      end
      if (buffer_write && !buffer_forward) begin
        probe_errors++;
        $display("BENCH FAIL: %m: a client request takes a buffer row while the bank reserves it");
        $error("reserve broken");
      end
      if (queue_write && !queue_forward && !rewrite) begin
        probe_errors++;
        $display("BENCH FAIL: %m: a client request takes a tag slot while the bank reserves it");
        $error("reserve broken");
      end
    end
  end

  // Each age is the number of edges that have seen the item waiting, so a
  // tag slot written in the cycle after it was queued has waited one cycle.
  always @(posedge clk) begin
    if (reset || !up) begin
      for (int s = 0; s < 4; s++)
        tag_age[s] = 0;
      fill_age = 0;
      victim_age = 0;
      work_age = 0;
      work_blocked = 0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (queue_valid[s]) begin
          tag_age[s]++;
          if (tag_age[s] > bound_tag_max)
            bound_tag_max = tag_age[s];
          if (tag_age[s] == BOUND_TAG + 1)
            over($sformatf("tag slot %0d", s), tag_age[s], BOUND_TAG);
          if (op_tag && queue_drain == 2'(s))
            tag_age[s] = 0;
        end
      end

      if (fill_valid) begin
        fill_age++;
        if (fill_age > bound_fill_max)
          bound_fill_max = fill_age;
        if (fill_age == BOUND_FILL + 1)
          over("fill register", fill_age, BOUND_FILL);
        if (op_fill)
          fill_age = 0;
      end

      // A victim read counts from the victim register being free
      if (victim_waits) begin
        victim_age++;
        if (victim_age > bound_victim_max)
          bound_victim_max = victim_age;
        if (victim_age == BOUND_VICTIM + 1)
          over("victim read", victim_age, BOUND_VICTIM);
        if (op_victim)
          victim_age = 0;
      end else begin
        victim_age = 0;
      end

      // The bound counts from the retry register being empty, since new
      // work waits behind a request held there
      if (work_valid && retry_valid) begin
        work_blocked++;
        work_age = 0;
      end
      if (work_valid && !retry_valid) begin
        work_age++;
        if (work_age > bound_work_max)
          bound_work_max = work_age;
        if (work_age == BOUND_WORK + 1)
          over($sformatf("held work request (and %0d cycles behind the retry register)", work_blocked), work_age,
               BOUND_WORK);
        if (op_work) begin
          work_age = 0;
          work_blocked = 0;
        end
      end
    end
  end
endmodule

// Every result pop at the work router is tied to its own queue's offer, and
// every delivery to a queue is one pop of a result of that queue
module result_pop_probe #(
  parameter BANKS = 8
) (
  input                   clk,
  input                   reset,
  input [BANKS-1:0]       result_valid,
  input [BANKS-1:0]       result_ready,
  input [3*BANKS-1:0]     result_source,
  input [4*BANKS-1:0]     offer
);
  import metadata_bench_pkg::*;

  function automatic void broken(string text);
    probe_errors++;
    $display("BENCH FAIL: %m: %s", text);
    $error("result pop not tied to its source");
  endfunction

  always @(posedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 4; s++) begin
        if ($countones(offer[BANKS*s +: BANKS]) > 1)
          broken($sformatf("queue %0d offered to banks %b at once", s, offer[BANKS*s +: BANKS]));
        for (int b = 0; b < BANKS; b++)
          if (offer[BANKS*s + b] && result_valid[b] &&
              (!result_ready[b] || result_source[3*b +: 3] != 3'(s)))
            broken($sformatf("queue %0d takes bank %0d's result of source %0d (ready %b)", s, b,
                             result_source[3*b +: 3], result_ready[b]));
      end
      for (int b = 0; b < BANKS; b++)
        if (result_valid[b] && result_ready[b] && result_source[3*b +: 3] < 3'd4 &&
            !offer[BANKS*result_source[3*b +: 3] + b])
          broken($sformatf("bank %0d's result of source %0d popped without that queue's offer", b,
                           result_source[3*b +: 3]));
    end
  end
endmodule

// Record, verify and mark-raw updates of one tile take effect in the order
// in which they reached the bank's landing register. An update takes effect
// when it writes its row into the write buffer, on its first pass or on a
// replay after a fill.
module update_order_probe (
  input        clk,
  input        reset,
  input        up,
  input        land,
  input [2:0]  land_source,
  input [7:0]  land_set,
  input [19:0] land_tag,
  input        land_odd,
  input [47:0] land_data,
  input        effect,
  input [2:0]  effect_source,
  input [7:0]  effect_set,
  input [19:0] effect_tag,
  input        effect_odd,
  input [47:0] effect_data,
  input        voided,
  input [7:0]  void_set,
  input [19:0] void_tag,
  input        void_odd,
  input        held,
  input        held_update,
  input [2:0]  held_source,
  input [7:0]  held_set,
  input [19:0] held_tag,
  input        held_odd,
  input        retry_valid,
  input        retry_update,
  input [2:0]  retry_source,
  input [7:0]  retry_set,
  input [19:0] retry_tag,
  input        retry_odd
);
  import metadata_bench_pkg::*;

  typedef struct packed {
    logic [2:0]  source;
    logic [7:0]  set;
    logic [19:0] tag;
    logic        odd;
    logic [47:0] data;
  } update_t;

  update_t landed[$];
  bit overlap_before;
  int overlap_cycles;

  function automatic void broken(string text);
    probe_errors++;
    $display("BENCH FAIL: %m: %s", text);
    $error("update order broken");
  endfunction

  always @(posedge clk) begin
    if (reset || !up) begin
      landed.delete();
      overlap_before = 0;
    end else begin
      bit overlap;
      int first;

      // Effect against the oldest landed update of its tile
      if (effect) begin
        first = -1;
        foreach (landed[i])
          if (first < 0 && landed[i].set == effect_set && landed[i].tag == effect_tag && landed[i].odd == effect_odd)
            first = i;
        order_effects++;
        if (first < 0)
          broken($sformatf("update of set %0d tag %05h odd %0d from source %0d took effect with none landed",
                           effect_set, effect_tag, effect_odd, effect_source));
        else begin
          if (landed[first].source != effect_source || landed[first].data != effect_data)
            broken($sformatf("update %012h of set %0d tag %05h odd %0d from source %0d took effect ahead of %012h from source %0d, which reached the bank first",
                             effect_data, effect_set, effect_tag, effect_odd, effect_source, landed[first].data,
                             landed[first].source));
          landed.delete(first);
        end
      end

      // A voided mark-raw runs as a lookup and leaves the order
      if (voided) begin
        first = -1;
        foreach (landed[i])
          if (first < 0 && landed[i].set == void_set && landed[i].tag == void_tag && landed[i].odd == void_odd)
            first = i;
        if (first < 0 || landed[first].source != 3'd4)
          broken($sformatf("mark-raw of set %0d tag %05h odd %0d voided with no mark-raw the oldest landed update of its tile",
                           void_set, void_tag, void_odd));
        else
          landed.delete(first);
      end

      if (land)
        landed.push_back('{land_source, land_set, land_tag, land_odd, land_data});

      // A newer record of the tile at the bank behind the retry register
      overlap = held && held_update && retry_valid && retry_update && held_source == retry_source &&
                held_source < 3'd2 && held_set == retry_set && held_tag == retry_tag && held_odd == retry_odd;
      if (overlap) begin
        order_overlap_cycles++;
        overlap_cycles++;
      end
      if (overlap && !overlap_before)
        order_overlap_cases++;
      overlap_before = overlap;
    end
  end

  final begin
    if (overlap_cycles > 0)
      $display("%m: a record waited %0d cycles behind an older one of its tile in the retry register",
               overlap_cycles);
    if (!order_reported)
      $display("update order: %0d effects checked, %0d cycles of a record behind its tile in the retry register",
               order_effects, order_overlap_cycles);
    order_reported = 1;
  end
endmodule

// Records go to the banks in post order, and every result frees an entry
// that holds a sent record, once
module record_order_probe (
  input       clk,
  input       reset,
  input       accept,
  input [3:0] free_entry,
  input       send,
  input [3:0] issue_entry,
  input       result_valid,
  input [3:0] result_entry
);
  import metadata_bench_pkg::*;

  bit [3:0] posted[$];
  bit sent[16];

  function automatic void broken(string text);
    probe_errors++;
    $display("BENCH FAIL: %m: %s", text);
    $error("record order broken");
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      posted.delete();
      for (int s = 0; s < 16; s++)
        sent[s] = 0;
    end else begin
      if (result_valid) begin
        if (!sent[result_entry])
          broken($sformatf("result for entry %0d, which holds no sent record", result_entry));
        sent[result_entry] = 0;
      end
      if (accept)
        posted.push_back(free_entry);
      if (send) begin
        if (posted.size() == 0)
          broken($sformatf("entry %0d sent with no record posted", issue_entry));
        else if (posted[0] != issue_entry)
          broken($sformatf("entry %0d sent ahead of entry %0d, posted before it", issue_entry, posted[0]));
        else
          void'(posted.pop_front());
        sent[issue_entry] = 1;
      end
    end
  end
endmodule

// Updates that a bank starts on a tile whose mark-raw waits in the retry
// controller. A guard's seen bit reaches the controller a cycle after the
// hit, so a bit that rises counts against where its mark-raw was then.
module mark_cancel_probe (
  input       clk,
  input       reset,
  input       held_mark,
  input       held_stream,
  input [2:0] held_slot,
  input       front_valid,
  input [3:0] front_place,
  input       back_valid,
  input [3:0] back_place,
  input [7:0] seen0,
  input [7:0] seen1
);
  import metadata_bench_pkg::*;

  bit       was_held;
  bit       was_front;
  bit       was_back;
  bit [3:0] held_then;
  bit [3:0] front_then;
  bit [3:0] back_then;
  bit [15:0] seen_then;

  always @(posedge clk) begin
    if (reset) begin
      was_held = 0;
      was_front = 0;
      was_back = 0;
      seen_then = '1;
    end else begin
      bit [15:0] seen;
      bit [15:0] risen;
      seen = {seen1, seen0};
      risen = seen & ~seen_then;
      if (was_held && risen[held_then])
        cancel_held++;
      if (was_front && risen[front_then])
        cancel_front++;
      if (was_back && risen[back_then])
        cancel_back++;
      was_held = held_mark;
      was_front = front_valid;
      was_back = back_valid;
      held_then = {held_stream, held_slot};
      front_then = front_place;
      back_then = back_place;
      seen_then = seen;
    end
  end
endmodule

// Cycles with more than two raw verifies of one stream between their send and
// their verdict
module raw_flight_probe (
  input        clk,
  input        reset,
  input [4:0]  head,
  input [4:0]  issue,
  input [15:0] raws
);
  import metadata_bench_pkg::*;

  always @(posedge clk) begin
    if (!reset) begin
      automatic int count = 0;
      for (bit [4:0] e = head; e != issue; e++)
        count += raws[e[3:0]];
      if (count > 2)
        raw_flight_cycles++;
    end
  end
endmodule

// Slot named by each marking verdict against the slot that its verify was
// sent under, and the verdicts whose entry number a held slot also carries
module slot_reuse_probe (
  input       clk,
  input       reset,
  input       sending,
  input [4:0] issue,
  input [2:0] free_slot,
  input [7:0] slot_free,
  input       retire,
  input [4:0] head,
  input       verify_mark,
  input [2:0] verify_slot
);
  import metadata_bench_pkg::*;

  bit [2:0] sent_slot[16];
  bit [3:0] slot_entry[8];
  int       sent;
  int       held;

  always @(posedge clk) begin
    if (!reset) begin
      if (retire && verify_mark) begin
        sent = sent_slot[head[3:0]];
        held = -1;
        for (int s = 0; s < 8; s++)
          if (s != sent && !slot_free[s] && slot_entry[s] == head[3:0])
            held = s;
        if (held >= 0) begin
          reuse_verdicts++;
          reuse_sent_slot = sent;
          reuse_held_slot = held;
          reuse_named_slot = verify_slot;
        end
        if (verify_slot != sent) begin
          probe_errors++;
          $display("BENCH FAIL: %m: the marking verdict of entry %0d names check slot %0d, its verify was sent under slot %0d",
                   head[3:0], verify_slot, sent);
          $error("verdict slot broken");
        end
      end
      if (sending) begin
        sent_slot[issue[3:0]] = free_slot;
        slot_entry[free_slot] = issue[3:0];
      end
    end
  end
endmodule

// Client UPDATEs that pass a mark-raw in the bank's retry register, and
// mark-raws that land in a free bank cycle just after an update of their
// tile started. A pass counts from the mark-raw's own H2 cycle on, as the
// control's void does.
module mark_void_probe (
  input clk,
  input reset,
  input up,
  input retry_waits,
  input retry_issue,
  input retry_void,
  input mark_again,
  input client_on_watched,
  input landed_mark,
  input seen_one,
  input seen_two,
  input bank_free
);
  import metadata_bench_pkg::*;

  bit passed;

  always @(posedge clk) begin
    if (reset || !up) begin
      passed = 0;
    end else begin
      if (retry_issue) begin
        if (passed) begin
          retry_pass_cases++;
          if (retry_void)
            retry_pass_voided++;
        end
        passed = 0;
      end
      if ((retry_waits || mark_again) && client_on_watched)
        passed = 1;
      if (landed_mark && bank_free && seen_one)
        land_after_cases[0]++;
      if (landed_mark && bank_free && seen_two && !seen_one)
        land_after_cases[1]++;
    end
  end
endmodule

bind bank bank_bound_probe bound_probe (
  .clk         (clk),
  .reset       (reset),
  .up          (u_primary.up),
  .queue_valid (u_primary.queue_valid),
  .queue_drain (u_primary.queue_drain),
  .op_tag      (u_primary.op_tag),
  .fill_valid  (u_primary.fill_valid),
  .op_fill     (u_primary.op_fill),
  .victim_waits (|u_primary.victim_wanted & ~u_primary.victim_valid),
  .op_victim    (u_primary.op_victim),
  .work_valid  (u_primary.work_valid),
  .op_work       (u_primary.op_work),
  .retry_valid   (u_primary.retry_valid),
  .retry_blocked (u_primary.retry_blocked),
  .reserve        (u_primary.reserve),
  .client_in_h2   (u_primary.h2_valid & ~u_primary.h2_work & ~u_primary.h2_replay),
  .allocate       (u_primary.allocate),
  .buffer_write   (u_primary.update_done),
  .buffer_forward (u_primary.buffer_forward),
  .queue_write    (u_primary.queue_write),
  .queue_forward  (u_primary.queue_forward),
  .rewrite        (u_primary.rewrite)
);

bind bank update_order_probe update_probe (
  .clk           (clk),
  .reset         (reset),
  .up            (u_primary.up),
  .land          (work_valid & ~work_kind),
  .land_source   (work_source),
  .land_set      (work_set),
  .land_tag      (work_tag),
  .land_odd      (work_odd),
  .land_data     (work_data),
  .effect        (u_primary.h2_valid & u_primary.h2_work & u_primary.update_done),
  .effect_source (pipe_tag[5:3]),
  .effect_set    (u_primary.h2_set),
  .effect_tag    (u_primary.h2_tag),
  .effect_odd    (u_primary.h2_odd),
  .effect_data   (pipe_data),
  .voided        ((work_ready & held_mark & work_void) |
                  (u_primary.op_retry & u_primary.retry_update & u_primary.retry_mark & u_primary.retry_void)),
  .void_set      (work_ready ? held_set : u_primary.retry_set),
  .void_tag      (work_ready ? held_tag : u_primary.retry_tag),
  .void_odd      (work_ready ? held_odd : u_primary.retry_odd),
  .held          (work_held),
  .held_update   (~held_kind),
  .held_source   (held_source),
  .held_set      (held_set),
  .held_tag      (held_tag),
  .held_odd      (held_odd),
  .retry_valid   (u_primary.retry_valid),
  .retry_update  (u_primary.retry_update),
  .retry_source  (~retry_tag_n[5:3]),
  .retry_set     (u_primary.retry_set),
  .retry_tag     (u_primary.retry_tag),
  .retry_odd     (u_primary.retry_odd)
);

bind work_router result_pop_probe #(.BANKS(BANKS)) pop_probe (
  .clk           (clk),
  .reset         (reset),
  .result_valid  (result_valid),
  .result_ready  (result_ready),
  .result_source (result_source),
  .offer         (offer)
);

bind record_queue record_order_probe order_probe (
  .clk          (clk),
  .reset        (reset),
  .accept       (accept),
  .free_entry   (free_entry),
  .send         (sending),
  .issue_entry  (issue_entry),
  .result_valid (result_valid),
  .result_entry (result_entry)
);

bind retry_controller mark_cancel_probe cancel_probe (
  .clk         (clk),
  .reset       (reset),
  .held_mark   (held & held_mark),
  .held_stream (held_stream),
  .held_slot   (held_slot),
  .front_valid (front_valid),
  .front_place (front[67:64]),
  .back_valid  (back_valid),
  .back_place  (back[67:64]),
  .seen0       (slot_cancel0),
  .seen1       (slot_cancel1)
);

bind verify_queue raw_flight_probe flight_probe (
  .clk   (clk),
  .reset (reset),
  .head  (head),
  .issue (issue),
  .raws  (entry_raws)
);

bind verify_queue slot_reuse_probe reuse_probe (
  .clk         (clk),
  .reset       (reset),
  .sending     (sending),
  .issue       (issue),
  .free_slot   (free_slot),
  .slot_free   (slot_free),
  .retire      (retire),
  .head        (head),
  .verify_mark (verify_mark),
  .verify_slot (verify_slot)
);

bind bank mark_void_probe void_probe (
  .clk               (clk),
  .reset             (reset),
  .up                (u_primary.up),
  .retry_waits       (u_primary.retry_valid & u_primary.retry_mark & ~u_primary.work_request),
  .retry_issue       (u_primary.op_retry & u_primary.retry_update & u_primary.retry_mark),
  .retry_void        (u_primary.retry_void),
  .mark_again        (u_primary.work_again & stage_mark & u_primary.update_op),
  .client_on_watched (u_primary.client_on_watched),
  .landed_mark       (work_fresh & held_mark),
  .seen_one          (update_seen & (stage_key == held_key)),
  .seen_two          (update_seen_2 & (update_key_2 == held_key)),
  .bank_free         (~client_valid & u_primary.internal_free & ~u_primary.replay_go & ~u_primary.retry_valid &
                      u_primary.side_credit & ~u_primary.hold)
);
