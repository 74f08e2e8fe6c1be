Block structure
===============

The unit is one flat level. This page fixes the modules and the signals
between them, so that each module can be built and tested on its own.
``BANKS`` is 8 or 4; ``BANK_BITS`` is 3 or 2, and ``TAG_BITS`` is
``23 - BANK_BITS`` (20 at eight banks). All logic is reset synchronously by
an active-high ``reset`` from ``reset_sync``.

Modules
-------

===================== =========================================================
Module                Function
===================== =========================================================
metadata_unit         Top: ports, port registers, wiring.
client_crossbar       H0: port registers, bank hash, age, arbitration and
                      grants, ready; H1 request crossbar to the banks.
                      Waiting requests are ranked from registers alone,
                      and an arriving request compares its hash bits
                      straight from the pins.
response_router       H3: answer select per client, per-client return queues
                      for late answers, client response registers, throttle.
bank                  One bank: three SRAM wrappers, datapath, SEC-DED, the
                      primary and shadow ``bank_control``, the delay
                      registers and the comparator.
bank_control          Request decode, tag compare, hit and miss decision,
                      valid and dirty transitions, miss queue, write buffer
                      and sweep sequencing, SRAM commands.
secded_encode         (64,57) encoder for a metadata row.
secded_decode         (64,57) syndrome, correction and error flags.
crc_stream            One sector stream with skid buffers, the pipelined
                      CRC-32 and the post of a record or verify.
sector_skid           Two-entry valid/ready buffer of a stream. The skid
                      entry is clocked while empty, and the main entry
                      holds through a multiplexer behind a gate that
                      opens on registers.
crc32_fold            256-bit data term of the CRC, as a pipelined XOR tree.
record_queue          Four records of one write stream, sent to the banks,
                      and the done output.
verify_queue          Verifies of one read stream, sent to the banks, with
                      the compare, the verdicts in arrival order and a
                      guard on each check slot for the mark-raw.
retry_controller      Retry table, status codes, mark-raw queue. The
                      queue's gates open on registers, and ``mark_ready``
                      selects at the front entry's D pins.
work_router           Internal work from the five sources to the banks, and
                      the results back. The result offers find the first
                      bank through parallel OR trees.
l2_port               Round-robin L2 requests, response routing by id, and
                      the drain after reset. The request output register
                      is gated in slices of at most 28 flops.
apb_bridge            APB slave in the ``pclk`` domain and the APB side of
                      the handshake.
core_registers        Core side of the handshake, registers and counters.
reset_sync            Reset synchronizer (both edges), with the test bypass.
sync_bit              Two-flop synchronizer for one level signal.
clock_gate            Wrapper of the kit's ICG cell, test enable on scan_en.
sram_256x64           Wrapper of ``fakeram_256x64``.
sram_256x32           Wrapper of ``fakeram7_256x32``.
===================== =========================================================

Address fields
--------------

``line = addr[39:9]`` (tile number ``tile[31:1]``), ``odd = addr[8]``.
The bank is ``line[2:0] ^ line[5:3] ^ line[8:6]``, the set ``line[10:3]`` and
the tag ``line[30:11]`` (eight banks). At four banks they are
``line[1:0] ^ line[3:2] ^ line[5:4]``, ``line[9:2]`` and ``line[30:10]``. The
line is rebuilt from bank, set and tag for a write-back:
``line[2:0] = bank ^ set[2:0] ^ set[5:3]`` at eight banks.

Tag row
-------

===== =============================================================
Bits  Field
===== =============================================================
19:0  tag (``TAG_BITS`` wide; unused upper bits zero at 4 banks use 20:0)
20    valid (bit ``TAG_BITS``)
21    dirty (bit ``TAG_BITS + 1``)
22    even parity over bits ``TAG_BITS + 1`` to 0 (bit ``TAG_BITS + 2``)
31:23 zero
===== =============================================================

The parity bit makes the XOR of bits 0 to ``TAG_BITS + 2`` zero, so an all
zero row is invalid with good parity. The sweep after reset writes zero rows.

Bank interface
--------------

The client request enters the bank in H1, straight from the port registers
through the crossbar, and drives the SRAM inputs in the same cycle. The answer
leaves from the bank result register at the end of H2.

======================= ===== ============= ===================================
Signal                  Dir   Width         Description
======================= ===== ============= ===================================
client_valid            in    1             A granted client request (H1).
client_source           in    2             Client number.
client_id               in    4             Request id.
client_op               in    2             LOOKUP, UPDATE, FLUSH, INVALIDATE.
client_set              in    8             Set.
client_tag              in    TAG_BITS      Tag.
client_odd              in    1             Odd tile of the line.
client_data             in    48            Metadata for UPDATE.
answer_valid            out   1             Answer of a request of two cycles
                                            before (end of H2), registered.
answer_source           out   2
answer_id               out   4
answer_status           out   3             HIT, BUSY or ERROR.
answer_data             out   48
late_valid              out   1             MISS answer after a fill.
late_ready              in    1
late_source/id/status/  out   2/4/3/48
data
work_valid              in    1             Internal request, taken into the
                                            bank's one-entry landing register.
work_credit             out   1             Registered pulse: the landing
                                            register is free again. The router
                                            holds one credit per bank.
work_kind               in    1             0 update (record or mark-raw,
                                            write allocate), 1 verify (read).
work_source             in    3             0, 1 record queues; 2, 3 verify
                                            queues; 4 retry controller.
work_slot               in    3             Returned with the result.
work_set/tag/odd        in    8/TAG_BITS/1
work_data               in    48            Metadata for an update.
result_valid            out   1             Internal request finished.
result_ready            in    1             Registered round-robin offer from
                                            the router.
result_source           out   3
result_slot             out   3
result_data             out   48            Stored metadata (verify) or the
                                            metadata written (update).
result_error            out   1             Tag parity or uncorrectable row.
update_seen             out   1             Registered: H1 started a client
                                            UPDATE or a record in the cycle
                                            before. To both verify queues.
update_key              out   TAG_BITS + 9  ``{tag, set, odd}`` of that
                                            update, from the control's H2
                                            fields.
l2_req_valid            out   1             From a register, so the wires to
                                            the L2 port start at flip-flops.
l2_req_ready            in    1
l2_req_write            out   1
l2_req_line             out   31
l2_req_entry            out   2
l2_req_data             out   128
l2_rsp_valid            in    1             Response for this bank.
l2_rsp_ready            out   1
l2_rsp_write            in    1
l2_rsp_entry            in    2
l2_rsp_data             in    128
need_cycle              out   1             Internal work has waited too long.
                                            The crossbar lowers every client's
                                            ready until it drops; requests
                                            already accepted are still granted,
                                            oldest first.
inject                  in    1             Flip the shadow's client_valid for
                                            one cycle.
lockstep_mismatch       out   1             Comparator differs this cycle.
event_corrected         out   1             One-cycle event pulses.
event_uncorrectable     out   1
event_tag_parity        out   1
up                      out   1             Sweep done.
scan_en                 in    1             Test enable of the clock gate.
======================= ===== ============= ===================================

A work result is given for every work request, including records that missed
(after the fill). ``result_error`` on an update means the tag row failed
parity; the bank then retries the update itself after rewriting the row, so
the error is only reported, and the result comes once the update is written.

Stream side
-----------

``crc_stream`` posts at the last sector of each tile:

================ ===== ====== ================================================
Signal           Dir   Width  Description
================ ===== ====== ================================================
post_valid       out   1      A tile ended.
post_ready       in    1      Queue has room; the stream holds while low.
post_tile        out   32
post_crc         out   32     Final CRC (after the final XOR).
post_count       out   4      Sector count, 1 to 8 (more counts as 8).
post_mode        out   4      Write streams: mode of the last sector.
post_clear_index out   8      Write streams.
post_raw         out   1      Read streams: raw flag of the last sector.
================ ===== ====== ================================================

The five work sources (two record queues, two verify queues, the retry
controller's mark-raw queue) each present their oldest request to
``work_router``, which sends it to the bank of its tile and returns results to
the source by ``result_source``.
