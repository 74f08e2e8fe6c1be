Design review
=============

Each row is a fault shown by a worked case, with its severity, what was done
about it and the run that must show it stays fixed. Rows 1 to 10 come from the
review of the plan, rows 11 to 15 from a second review, rows 16 to 22
from a reading of the project at commit f1d8f52, rows 23 to 25 from the
release 1.1 request, rows 26 to 29 from the release 1.2 request and rows 34
and 35 from a request against release 1.3. Every fix to the design
is now part of :doc:`specification` or :doc:`interface`, and rows 18, 19, 21
and 22 changed checks, the bench or a picture. The runs are those of the
testbench, the Murphi models (``model/murphi/messages.m`` and ``pipeline.m``)
and the layout flow. At commit 495543d all twelve bench runs pass on seeds 1
to 5 and from all-ones and random starts, and both models pass (see
:doc:`protocol_models`). With the bench that opens its window after a
lead-in and starts the four streams two banks apart, the workload run
measured 4.00 lookups and 1.00 sectors a cycle with seed 1 on the RTL of
commit fd75d57, the 4.0 and 1.0 that rows 2 and 5 ask for, and other seeds
gave 3.99 to 4.00 and 0.98 to 1.00. Since the changes of row 16 every
window of ``+seed`` 1 to 39 gives 4.00 and 1.00 (see :doc:`verification`).
The netlist runs of the bench are sign-off's gate simulation, recorded in
``runs/``, which passed all 24 in run 27 (commit 7a1b08b).

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Clients 0 and 1 look up lines 0 and 9 in one cycle. Both fall in bank
       0, the loser is granted a cycle later and the old seven-stage pipeline
       answers it in eight. A second miss or the second cycle of an update
       also held the bank input.
     - High
     - Fixed. Arbitration in front of the port register, four cycles from
       grant to answer, one ungranted request per client and oldest first, so
       a request waits at most three cycles. Internal work uses only free bank
       cycles, and throttling acts before acceptance.
     - Every run checks each HIT against seven cycles. ``one_bank`` has all
       four clients on one bank every cycle. The netlist testbench repeats
       the check.
   * - 2
     - A request that lost arbitration stays in the port register while the
       registered ready is still high, and the next request overwrites it.
       Holding ready low after every acceptance halves the rate.
     - Medium
     - Fixed. The grant is decided before the port register and the next
       ready is registered from it.
     - ``workload`` measures 4.0 lookups per cycle on distinct banks.
       ``one_bank`` checks that every id is answered exactly once.
   * - 3
     - A miss to bank 3 is outstanding and a second miss to bank 3 holds its
       input. Soon every client holds a bank 3 request with ready low, and
       lookups stop everywhere for the L2 round trip.
     - High
     - Fixed. Four-line miss queue per bank, same-line requests join their
       entry, and a miss with the queue full or its set held is answered BUSY.
     - ``misses``, a miss storm with slow L2 responses. ``messages.m`` checks
       deadlock and data with one bank, two lines on one set and two
       clients.
   * - 4
     - Client 0's miss completes in the cycle in which its hit from another
       bank reaches H3. Responses have no ready, and a client that issues
       every cycle can starve the miss answer.
     - Medium
     - Fixed. One grant per client per cycle, a return queue per client for
       MISS answers, and throttling when one waits too long.
     - ``fills_under_hits``, hits every cycle while fills complete, with the
       id and hit-bound checks.
   * - 5
     - One-sector tiles at full rate. Two records at two bank cycles each,
       two verifies and four lookups need ten bank cycles a cycle, and eight
       banks have eight.
     - High
     - Fixed. An update takes one bank cycle and its row write goes through
       the write buffer to the data macro that the lookup does not read.
       Records of one line merge. The shortest tile for full stream rate is
       stated (four sectors).
     - ``workload`` prints the stream rate on four- to eight-sector tiles.
       ``ordering`` records the rate of one-sector tiles (0.44 a cycle at
       commit 495543d).
   * - 6
     - Four tiles fail and fill the retry table, the stream's ready falls,
       and the re-reads that would free the entries sit in the fabric behind
       the next tiles.
     - High
     - Fixed. The table never holds a stream. A first failure that finds it
       full gets FALLBACK at once and is counted. Mark-raw follows the ``raw``
       flag and needs no entry.
     - ``retry``, a burst of CRC failures larger than the table.
       ``messages.m`` includes the table.
   * - 7
     - Gate simulation starts the tag SRAMs all ones (every row valid and
       dirty with bad parity) or at random, and the first miss writes back a
       victim that never existed.
     - High
     - Fixed. After every core reset each bank writes all 256 tag rows as
       invalid with good parity, with ready low.
     - ``core_reset`` makes an access in the first cycle after ready rises.
       Every run passes from all-ones and random starts on the RTL at commit
       495543d. Sign-off's gate simulation repeats them on both netlists.
   * - 8
     - With ``scan_en`` held at 1 the timer passes no edge through an ICG, so
       the registers behind the gates get no shift timing in the flow and
       shift hold first shows at sign-off.
     - Medium
     - Fixed. The flow's constraints leave ``scan_en`` free as a 4 ns input,
       and only sign-off's ``shift`` mode holds it by case analysis.
     - Sign-off timing in ``shift`` meets setup and hold at every corner on
       the layout of run 15 (run 16). ``make check-scan`` shifts a pattern
       through all 17 chains.
   * - 9
     - An UPDATE already past the bank input hits a line that an earlier miss
       has chosen as victim and read. The fill then writes over the updated
       row.
     - Medium
     - Fixed. The order of requests that meet on one set is specified, and an
       UPDATE granted before the evicting miss goes out with the write-back.
     - ``pipeline.m`` with the write buffer and miss queue passes. The
       directed case from its counterexample (a join in the cycle of the
       fill, with the L2 answering after 0 to 4 cycles) runs in
       ``ordering``.
   * - 10
     - Four 35 um tiles with 10 um gaps take 170 of 172 um. Beside the
       keep-out the middle band has about 900 horizontal tracks for about
       1,170 stream bits, and over the macros only M6 runs east to west.
     - Medium
     - Fixed. Mirrored tile pairs drop the gaps and leave 15 um columns at
       the long edges. The streams cross in the middle band and over the tile
       rows on M6, with sparse M6 straps there.
     - ``checks/floorplan_check.tcl`` in every landing check, and the
       congestion of each layout in ``runs/`` (overflow down to one track).
   * - 11
     - A tile falls back and is marked RAW. A later raw read of it arrives
       corrupt, is treated as another mark-raw, replaces the good CRC and is
       answered OK, so the tile is never verified again.
     - High
     - Fixed in the interface. A raw read of a tile whose stored mode is RAW
       is checked against the stored CRC, with one RETRY and then ERROR.
       Mark-raw happens only when the stored mode is not RAW. The first raw
       read still has nothing to be checked against, which the specification
       lists as a known limit.
     - ``retry``, with good, once corrupt and twice corrupt raw reads of a RAW
       tile.
   * - 12
     - A bit flips in the tag of a dirty row. A miss to the set evicts it and
       writes its rows back to the line that the flipped tag names, over that
       line's metadata in L2.
     - High
     - Fixed in the interface. On a tag parity error no write-back or fill is
       sent, the answer is ERROR, ``fault_uncorrectable`` is set and the row is
       rewritten invalid.
     - ``errors``, tag bit flips on dirty rows, then reads of both lines.
   * - 13
     - A line read is in flight in the L2 when ``rst_n`` falls. After the
       reset a new miss uses the same id and takes the old response as its
       fill, so the bank caches the wrong line.
     - High
     - Fixed in the interface. Input ``l2_idle``. After a core reset the unit
       takes and drops every L2 response until ``l2_idle`` has been high, and
       only then comes up.
     - ``core_reset``, with L2 responses outstanding at the reset and
       ``l2_idle`` held low for a while after it.
   * - 14
     - ``rst_n`` falls just before a ``clk`` edge. The assertion reaches the
       synchronously reset registers through untimed paths, some take it one
       cycle before others, and a pipeline or handshake is left half reset.
     - Medium
     - Fixed in the interface. Both edges of each reset pass through
       three-flop synchronizers, so the logic sees only a timed synchronous
       reset. The minimum reset lengths include the synchronizer stages.
     - ``core_reset``, ``apb_reset`` and ``resets_together`` at the minimum
       lengths, from random start states and in each cycle of a crossing.
       Sign-off's crossing check passes on the layout of commit 8243149.
   * - 15
     - The compressor writes a tile and a client looks it up just after the
       last sector. The record is still in its queue, the lookup returns the
       old metadata, and nothing tells the reader.
     - Medium
     - Fixed in the interface. ``compressor{w}_done_valid`` and
       ``compressor{w}_done_tile`` report each record once it has taken
       effect, and readers of the tile wait for it.
     - ``workload`` checks one done per record and that a lookup after the
       done sees the record.
   * - 16
     - With ``+seed`` 1 to 9 the workload's nine windows on the RTL of commit
       6100672 gave 2 of 81 windows below 4.00 lookups and 29 below 1.00
       sectors a cycle. With ``+seed`` 5, bank 0 had client requests in
       cycles 7384 to 7402 while a work request waited, the 15-cycle rule
       raised ``need_cycle`` and every ready was low for two cycles. With
       ``+seed`` 1, at cycle 11079, both write streams and read stream 0
       named bank 5, which took work at most every third cycle, and the four
       record slots filled.
     - High
     - Fixed in the RTL. The work router offers its result ready to a bank
       whose H2 holds a work request, so a bank takes work every second
       cycle. Record queues have eight slots, a verify post needs only a free
       slot, and a work request that waits alone throttles the clients after
       31 cycles instead of 15. The specification states the stream
       alignments for which one sector a cycle holds. The change had the
       plan's review below.
     - ``workload`` measures one window of 1,000 cycles for each of seeds 1
       to 9 and fails below 4.00 or 1.00 in any of them. All 351 windows of
       ``+seed`` 1 to 39 passed. ``retry`` fills the mark-raw queue behind a
       busy bank.
   * - 17
     - A particle flips ``stage_full`` of bank 2 while a HIT stands in H2. The
       answer register of that bank is not loaded, the client gets the
       previous answer, and the lockstep comparator stays quiet, because the
       occupancy registers were copies at the bank level outside the compare.
     - Medium
     - Fixed in the RTL. The H2 occupancy registers and the decoder's array
       select are registers of ``bank_control``, so both copies hold them and
       the comparator sees them (138 compared bits a bank). The datapath takes
       the primary's registers straight to its gate enables and selects.
     - ``make check-lockstep`` flips each of the 32 registers for one cycle in
       an idle unit and expects exactly that bank's ``fault_lockstep`` and
       ``FAULT`` bit. It failed at the first upset on the RTL before the
       change.
   * - 18
     - The ``lockstep`` run flips the shadow's request valid through
       ``INJECT``, an input of the shadow copy. A netlist in which synthesis
       had merged the shadow's state into the primary's would still pass it.
     - Medium
     - Fixed in the checks. ``make check-shadow`` finds a state register of
       each bank's shadow ``bank_control`` in the final netlist by the
       instance names kept through synthesis, forces its output after the
       tag sweep and expects exactly that bank's ``fault_lockstep`` bit.
       ``make signoff`` runs it.
     - ``make check-shadow`` on the final netlist. It failed when the
       expected bit was the neighbour's and when the forced register was a
       datapath register outside the compare.
   * - 19
     - All four clients send UPDATEs of clean lines of five sets of bank 0
       back to back. The tag write queue fills and the fifth is answered
       BUSY, which the interface allows, but the bench's model expected it to
       be executed. ``one_bank`` passed only because its traffic never filled
       the queue.
     - Medium
     - Fixed in the bench. The model keeps each bank's tag write queue
       (four slots by set, one written in a cycle with no client grant),
       accepts BUSY only where the queue may be full and requires it where it
       is certainly full, and a BUSY request leaves no trace.
     - ``one_bank`` ends with a burst of 16 UPDATEs of clean lines on bank 0
       (5 answered BUSY on seeds 1 to 5, each the model's only outcome) and
       reads every line back. The old model failed it.
   * - 20
     - An integrator sizes a client's outstanding-request tracking from the
       delay of a MISS answer, but :doc:`interface` left MISS answers
       unbounded and the bench's late-answer limits of 64 and 48 cycles were
       its own.
     - Medium
     - Fixed in the interface. A MISS answer comes at most 407 cycles after
       the L2 port takes the fill (265 for the first request of an entry),
       from the fill, replay, late channel and return queue rules, while no
       request changes the tags of that bank and no other work of the bank
       goes first. Outside those conditions the interface still gives no
       bound, and says so.
     - Every run checks every MISS answer against 407 cycles. The longest
       wait seen on seeds 1 to 5 was 158 (``one_bank``). An RTL copy without
       the return queues' throttle failed at 2,908.
   * - 21
     - Four textual mutants of the replay paths (the again flag and the write
       acknowledge of a reopened entry, the error carried by a retried or a
       replayed work item) survived the bench of commit 69f7d30 and were not
       tried again.
     - Low
     - Run again on the RTL of commit f1d8f52. The again flag of slot 0 is
       now caught by a lookup that must join the reopened entry in every
       bank. The other three are equivalent at the ports, as
       :doc:`verification` shows.
     - ``errors``, the join into a reopened entry in every bank.
   * - 22
     - The README's layout picture showed the power grid and the routes over
       everything, so the macro tiles, the keep-out and where each unit was
       placed could not be seen.
     - Low
     - Fixed. ``flow/picture.tcl`` draws macros, keep-out and pins with the
       standard cells coloured by unit, grid and routes off, and a second
       picture with the routes for ``runs/``.
     - ``make picture`` on the final layout.
   * - 23
     - Release 1.0 left requests that wait without bound under legal
       traffic: clients that change one bank's tags in every cycle hold its
       fill off for good, and fills every 20 cycles on a bank whose other
       cycles the clients take hold a record for good (R2 and the conditions
       of row 20). An integrator sizes its tracking and watchdogs from the
       bounds the interface states.
     - High
     - Fixed for release 1.1. Each kind of internal work ages until its own
       issue, late work and replays go first, a long-waiting fill or victim
       read holds every ready, the retry register reserves what it needs,
       and picks go oldest first (:doc:`bank`, Ages and hold). The MISS bound
       is 1,531 cycles and the work bound 170, without conditions on other
       traffic (:doc:`interface`).
     - ``make check-bounds``: probes of the tag (985), fill (42) and work
       (170) bounds in every run, and the directed runs ``starved_record``,
       ``tag_churn`` and ``late_worst``, which fail or exceed those bounds on
       release 1.0. Every bench run checks every MISS answer against 1,531
       cycles and every run of low readies against 18.
   * - 24
     - The parent has placed release 1.0, so release 1.1 must keep its
       outline, pins, supplies, keep-out and macro placement, and nothing
       checked that.
     - Medium
     - Fixed. ``make check-abstract`` compares the abstract and final DEF
       with lists made from release 1.0, and ``make signoff`` runs it.
     - ``make check-abstract``, seen to fail on a moved pin, a changed M9
       strap, a shape in the keep-out and a moved macro.
   * - 25
     - Each SRAM's clock was aimed 50 ps ahead of its bank's mean register
       arrival, while the answer registers that its read data reaches sit
       early, so sign-off read the SRAM reads 6.2 ps worse than the flow.
     - Medium
     - Fixed in the clock stage: each SRAM is aimed at the register of its
       worst read (record 012).
     - Sign-off's slack and corners on that layout (run 32), and the whole
       sign-off of release 1.1.
   * - 26
     - A resolve pass that reads and writes one surface in the same tile
       order puts all four streams on one bank sequence. There release 1.1
       gave 0.98 sectors a cycle (read stream 1, 983 of 1,000), and 253 of
       the 261 held cycles were read-stream posts waiting for a verify slot,
       because a slot was freed only when the retry controller took its
       verdict in slot order (R1).
     - High
     - Fixed for release 1.2. A verify queue keeps sixteen entries in post
       order and eight check slots, and a slot is freed once its result is
       checked (:doc:`streams`, Verify queue and Queue depth). A read stream
       may hold nineteen open tiles (:doc:`interface`).
     - ``make check-streams``: ``+test=workload +streams_in_step=4`` on
       ``+seed`` 1 to 9, every window 1.00 for every stream, and its run
       among sign-off's directed runs. It fails on release 1.1.
   * - 27
     - With the verify queue fixed, write stream 1 still kept 999 sectors in
       one window in step of ``+seed`` 1, 4 and 8. Its record queue was full:
       the send register waited for a bank in a burst, and the eight posts
       behind it held all eight slots.
     - Medium
     - Fixed for release 1.2. A record queue keeps sixteen entries in post
       order and sends each with one of eight slots (:doc:`streams`, Record
       queue).
     - The same runs as row 26.
   * - 28
     - The workload with ``+seed=6`` gave 3.99 lookups a cycle in its first
       window, on release 1.1 too. The random lead-in had left one line of
       bank 0 clean, and its first UPDATE queued a tag write while clients
       kept the bank busy, so the throttle held every ready low for two
       cycles. The bench's comment said the window opened only once every
       line had been written.
     - Low
     - Fixed in the bench: the workload writes every line of its working set
       once before the lead-in. The cost of a first write to a clean line
       while its bank is busy (a throttle of every client for two cycles)
       is that of :doc:`bank` (Sweep and throttle) and is not changed.
     - ``+test=workload`` on ``+seed`` 1 to 9, each window 4.00 lookups and
       1.00 sectors a cycle.
   * - 29
     - The first layouts of the 1.2 RTL met the clock only through the ECO,
       and their worst ends at global route moved from run to run: bank 5's
       tag read through parity and compare into the 48 answer-word selects,
       ``l2_req_ready`` into the L2 port's output gates, record queue 1's
       send fields behind the late grant, and the fabric ports of the
       streams. The placer had kept each stream's entry and exit buffers on
       the compressor's side, so those ports crossed the die unregistered.
     - Medium
     - Fixed at each cause: the answer words chosen by the operation alone
       (5d04626), the L2 port's output gates opened on registers alone
       (ed4d85b), the record queue's head decoded apart from the post
       (b0e00b0), and each stream's entry and exit buffers fenced into the
       edge column of their pins (1b62d8c), runs 42 to 46 in record 015.
     - The global-route figures of record 015, and the sign-off of
       release 1.2.
   * - 30
     - Late work can wait without bound behind replays. Late work needs the
       side register empty at the edge, but a replay that is not late needs
       only the take of the register, so while a client keeps missing in
       step with the fills, each take of a late answer issues the next
       replay and the register is never empty. ``+test=late_chain`` waits
       307 cycles at the bank with 60 pairs of misses and 5,707 with 960,
       against the 170 of :doc:`interface` (Work requests). The Murphi
       service model found the case first (S16).
     - Medium
     - A replay that is not late waits while work is late, as it waits in
       a hold, so the take that would have issued it leaves the register
       empty at the next edge, or the work issues in that cycle itself. A
       late replay already gave way to late work. Hold and late work reach
       the replay select through one register (``replay_held``), so the
       select keeps the depth of release 1.2. The first form put
       ``work_late`` into ``replay_ready`` itself, and its layouts came to
       -53.5 and -101.5 ps at global route (runs 49 and 50, record 018),
       against -19.8 for the register (run 51).
     - ``make check-late-work`` passes on ``+seed`` 1 to 3, with the done
       43 cycles after the post and 34 of 170 cycles at the bank, and every
       shape of ``late_chain`` passes with at most 36 cycles (10 to 960
       pairs, L2 delays 1 to 8, steps 1 to 6, loads of 2 to 50%, a verify in
       place of the record; RTL of c3c632b). The ``lockstep`` run ends with
       the case, which catches sign-off's mutant 30 (the rule taken out of
       bank 2's shadow), and ``late_chain`` and ``record_order`` are in
       sign-off's extra bench. The twelve runs, ``make check-bounds``,
       ``check-streams`` and ``check-record-order`` keep passing, sign-off's
       mutants check catches 30 of 30 and 20 of 20 (c3c632b), and the
       service model passes with the same rule.
   * - 31
     - The first layout with row 30 (run 49) missed setup by 27 ps on the
       table-full event counter. Its sum register sat 230 um from the count
       near the source of the event, and the 32-bit add behind it is a
       ripple of 16 gates (about 650 ps at SS).
     - Low
     - Each event counter adds the sum into the low 8 bits and selects the
       upper 24 bits from the count or its increment, which come from the
       count alone. The sum register then drives an 8-bit add and the
       select.
     - Run 51 (record 018), where no counter is among the 60 worst ends of
       the clock at global route, which reach +2.4 ps. Equivalence of the
       netlist with the RTL is judged at sign-off.
   * - 32
     - The workload wrote every line before its windows. With the write
       streams' lines left clean, the first record to each line queued a tag
       write, which throttled every client after two cycles, and the windows
       gave 3.71 to 3.82 lookups a cycle on ``+seed`` 1 to 9.
     - Medium
     - A tag write waits 15 cycles for a free cycle before it throttles, as
       fills and replays do, and the throttle at two tag slots stays for
       bursts of client UPDATEs (commit 49400b8). The tag bound becomes 985
       cycles (:doc:`bank`, Ages and hold).
     - ``+test=workload +clean_lines`` in sign-off's extra bench: 4.00 in
       both windows on ``+seed`` 1 to 9. ``make check-bounds`` probes the
       tag bound in every run (32 of 985 at most).
   * - 33
     - A mark-raw is cancelled by a record taken after its raw verify (V2),
       through compares on the router's grant. Run 53 missed setup by
       42.1 ps, with the record queue's send register among the worst ends,
       because each grant fanned out to fourteen 32-bit compares.
     - Low
     - The takes and their keys are registered once (commit dc8cca4) and
       the compares use the copy a cycle later, with a mark-raw held for
       one cycle behind a take for its bank.
     - Run 55 (record 019): +15.2 ps after the ECO. The three mark-raw runs
       pass on dc8cca4.
   * - 34
     - Tile T is cached on bank 4, and clients 1 to 3 look up another cached
       line of bank 4 in every cycle, so work reaches the bank only when it
       has waited long. Read stream 0 takes T's raw copy, whose verdict is
       mark, and the OK status leaves while the mark-raw waits for the bank.
       Client 0's UPDATE of T is accepted two cycles after the status and
       answered HIT. The mark-raw takes effect after it and writes RAW, and a
       later LOOKUP of T returns RAW. Only the router's record takes
       cancelled a mark-raw. In the request, every UPDATE accepted 2 to 25
       cycles after the status was lost on release 1.3.
     - High
     - Each bank registers the client UPDATE or record that its H1 started
       in the cycle before (``update_seen``, keyed from the control's H2
       fields) and keeps it one more cycle. Each verify queue has a guard on
       each of its eight check slots, armed when the router takes the raw
       verify sent under it and set seen by a start of the tile at its bank.
       A marking verify keeps its slot and guard past its verdict until the
       retry controller releases it, a cycle after the mark-raw leaves the
       queue front, whose cancel is the guard's seen bit. In the bank a
       mark-raw waits its first cycle in the landing register and is voided
       by a client UPDATE of the tile in H1 while it waits, or in that first
       cycle by either registered start. ``retry_void`` does the same in the
       retry register. A voided mark-raw runs as a LOOKUP whose result the
       router drops. The registered record takes of row 33 and the front's
       wait after a take are gone (commits 9acb515 and d570044). Each ring
       entry keeps the slot it was sent under (commit 9e7a6fb), because a
       held slot's entry number can come round again while its mark-raw
       waits. :doc:`interface` states the rule at the ports.
     - ``+test=update_after_mark`` fails on release 1.3 on ``+seed`` 1 to 5
       and passes on ``+seed`` 1 to 5 on the RTL of 9e7a6fb, as do
       ``queued_update`` (a client UPDATE while the mark-raw waits in the
       queue), ``queued_second`` (a record that starts as the mark-raw lands)
       and ``mark_slot_reuse`` (a verdict on a held slot's entry number,
       which fails on the verify queue of d570044). All four are in
       sign-off's extra bench and ``make check-mark-raw``, and the ``retry``
       run of the design's own bench ends with ``update_after_mark`` and
       with ``mark_slots``, which reaches the guard of every check slot on
       both streams. ``mark_retry_update`` (a client UPDATE that passes a
       mark-raw in the retry register) fails without ``retry_void``, and
       ``mark_land_update`` (a mark-raw that lands on a free bank just after
       an update of its tile) fails without the first-cycle wait. Both are
       in the extra bench and ``make check-mark-raw`` and end the ``retry``
       run. The Murphi model ``mark_raw.m`` holds the mechanism with client
       UPDATEs (:doc:`protocol_models`).
   * - 35
     - In the workload both read streams read raw copies of tiles stored as
       RAW, and every other line misses. A read stream held at most two raw
       verifies between send and verdict (V2), so a raw tile behind a miss
       held its stream for the L2 round trip. The request gave 388 to 448
       sectors a window on release 1.3, against 1,000 on release 1.2.
     - Medium
     - The guards of row 34 replace the two guards. A raw verify that does
       not mark frees its slot at its result, as other verifies do, so raw
       tiles take check slots as other tiles do, misses included.
     - ``+test=workload +raw_misses``: 416 to 448 sectors a window on
       release 1.3 (``+seed`` 1 to 5), and 1.00 sectors a cycle in every
       window of ``+seed`` 1 to 3 on the RTL of d570044. It is in sign-off's
       extra bench. ``raw_guard_wait`` counts the cycles in which a stream
       has three raw verifies in flight.

The review also worked the H2 cycle through and found about 150 ps of margin
at SS after tag parity and compare (about 225 ps) and SEC-DED (about 285 ps),
and noted that the early SRAM clock shrinks at FF. Nothing was changed for it.
Placed setup at SS and hold at FF at sign-off will show both.

Review of the scheduling change
-------------------------------

The changes of row 16 went to one reviewer with the requirements and the
changed plan (the throttle and scheduling rules before and after, and why the
hit bound holds), and nothing else. Each finding is listed with what became
of it. "Open" means that it stays a weakness of this release.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - No.
     - Finding
     - Severity
     - Outcome
   * - R1
     - Three or four streams that stay on one bank sequence bring that bank
       more work than its free cycles take, so one sector a cycle cannot hold
       for them. The plan's merge of the records of two tiles of one line,
       which would halve that load, is not in the RTL.
     - High
     - Partly open. Runs that hold the streams in step
       (``+streams_in_step``, :doc:`streams`) show that streams walking the
       bank sequence hold one sector a cycle, all four in step since the
       sixteen-entry queues of row 26 (0.98 before, because verify slots
       freed in verdict order). Streams that stay on one bank fall to 0.95,
       0.58 and 0.44 for two, three and four, as the bank's rate of 1/3 a
       cycle predicts. The merge is not in the
       RTL, and by that arithmetic it would not carry four streams on one
       bank, even with verifies merged too.
   * - R2
     - A work request can wait while fills keep taking the free cycles that
       ``need_cycle`` buys, because the starve count restarts on any issue.
       A fill every 20 cycles on one bank would hold a record for good.
     - High
     - Open in release 1.0, where the count restarts on every internal
       issue. The directed run ``starved_record`` keeps one bank filling
       that steadily. It fails on release 1.0 and passes on release 1.1,
       with the done 41 to 44 cycles after the post, and a probe bounds the
       wait of a held work request (:doc:`verification`, Service bounds).
   * - R3
     - One count with two limits breaks if the compare is an equality.
     - Medium
     - Not a fault. The count saturates at 31 and the fill limit is a
       greater-or-equal compare (``bank_control.v``, sweep and throttle).
   * - R4
     - A client that addresses one bank in every cycle leaves that bank one
       work request every 37 cycles and throttles every client.
     - Medium
     - Open. The throughput targets are for four clients on distinct banks,
       as the specification states, and no run sends one client to one bank
       for long.
   * - R5
     - A window of 1,000 cycles prints 4.00 with up to five lookups lost, the
       limit of 31 was tuned on the same seeds, and the first window needs a
       lead-in.
     - Medium
     - Partly open. The check compares counts, so one lost lookup or one
       held sector in any window fails the run, and only the printed figure
       is truncated. Seeds 10 to 39 pass too, although seed 25 was the one
       that set the limit of 31. The lead-in of 1,000 cycles stays, and with
       a lead-in of 64 the first window gives 3.90 to 3.96.
   * - R6
     - The early result ready could pop a result twice or under the wrong
       queue's offer.
     - Medium
     - The workload checks exactly one done for every record and every
       verify status in tile order, and sign-off's mutants of the router
       were caught. A probe of ``make check-bounds`` now ties every pop to
       its own queue's offer and failed on a mutant of the offer
       (:doc:`verification`, Service bounds). Sign-off's bench does not
       run it.
   * - R7
     - With eight record slots a freed slot taken by a new post could be sent
       ahead of older records.
     - Medium
     - The workload checks one done per record and the done order that the
       interface gives, on every seed run. A probe of ``make check-bounds``
       now checks that records are sent in post order and failed on a
       mutant of the direct send (:doc:`verification`, Service bounds).
       Sign-off's bench does not run it.
   * - R8
     - About 112,000 cells is above the 110,000 that sign-off fits on this
       machine in one level.
     - Medium
     - The specification's planned size is corrected to about 112,000 cells,
       and the whole sign-off runs at six jobs to stay within memory.
   * - R9
     - The router's offer logic and the record queue's slot gate enables are
       the paths that were tight before, and the plan gave no layout figure.
     - Medium
     - Closed by the layout and sign-off runs in ``runs/``.
   * - R10
     - Hit latency: no break found, and ``one_bank`` sits at exactly 7.
     - Low
     - No change. Every run checks every HIT, BUSY and ERROR answer.
   * - R11
     - The new offer and wait registers must be in the lockstep compare.
     - Low
     - The starve count, ``need_cycle`` and the offer's ``stage_work`` are
       registers of ``bank_control``, which runs twice and is compared (row
       17). The source of the offer comes from the H2 tag in the datapath,
       outside the compare like the rest of the datapath.
   * - R12
     - Deeper queues widen the window in which a verify of a tile reaches
       its bank before the record of that tile.
     - Low
     - Open. The interface's order rules for a record and a verify of one
       tile are unchanged and checked in ``workload``, and no run holds a
       record at its longest wait on purpose.


Review of the bounded-service change
------------------------------------

The scheduling of release 1.1 (ages, late work and replays, the hold and
oldest-first picks, see :doc:`bank`) went to one reviewer with the
requirements and the changed plan, and nothing else. The plan text is that
of commit 12562e6 and the bounds it derived. Each finding is listed with
what became of it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - No.
     - Finding
     - Severity
     - Outcome
   * - S1
     - A work request in the retry register can still wait for good. Four
       clients that keep missing on the bank take each miss entry that frees
       before the retry gets a cycle, so it meets BUSY again every time, and
       the new work behind it never issues.
     - High
     - Fixed (commit 80669c9). The retry register has an age that restarts
       only when it empties. At 31 the bank reserves new entries, tag slots
       and buffer rows, so clients that would take one are answered BUSY
       until the retry has left. The model allows that BUSY on a bank with
       work open for more than 31 cycles.
   * - S2
     - Late work and a late replay could issue in two free cycles in a row
       and both land in the side register.
     - High
     - Not a fault. The side register counts as empty only when H2 holds no
       replay or work either (``h2_side``), so the second waits. The plan
       did not say so, and :doc:`interface` now does.
   * - S3
     - The MISS figure left out a late answer already in the side register
       and the two cycles from issue to the side register, and the work
       figure used 120 for 122.
     - Medium
     - Fixed in :doc:`interface`: 1,531 cycles for a MISS answer and 170
       for a work request to issue.
   * - S4
     - The 15 cycles a late channel take, the 50 of the return queue and the
       9 of the work router are asserted, not derived.
     - Medium
     - Not changed. :doc:`interface` derives the first two from the return
       queue's throttle, which lowers its client's ready until a response
       cycle is free, and the round robin of the late channel. The work
       router's round robin over eight banks gives the third.
   * - S5
     - A fill could overwrite a dirty victim not yet read, or a hold could
       wait for the L2 to take a write-back.
     - Medium
     - Not a fault. An entry sends its L2 read only after its victim read,
       the victim age does not count while the victim register is busy, and
       a fill waits only for the tag queue and the write buffer.
   * - S6
     - The time from a miss to its L2 read has no stated bound.
     - Medium
     - Fixed in :doc:`interface` (L2 requests), in takes of the L2 port.
   * - S7
     - A late operation that waits for a full side register keeps
       ``need_cycle`` high and throttles every client for nothing. Clients
       that each change their own bank's tags in every cycle would need a
       hold for every fill.
     - Medium
     - The first is fixed (commit 7d25995): late work and replays ask for a
       cycle only while the side register is free. The cost of the second
       traffic is not measured, and stays open.
   * - S8
     - Late work ahead of a late replay could put a retried record ahead of
       an older client write to the same tile.
     - Medium
     - Not a fault. A retry that met BUSY on a held set meets BUSY again
       until the entry frees, which is after all its replays.
   * - S9
     - A new request could reach a filled line before its replays finish.
     - Medium
     - Not a fault. The set stays held from allocation until the entry is
       free (:doc:`bank`, Miss queue).
   * - S10
     - The tag write has no stated bound.
     - Low
     - Fixed in :doc:`bank`: 985 cycles, from 22 cycles a write and the
       late operations that can go first (495 with the two-cycle tag wait), with the queue drained oldest
       slot first. ``make check-bounds`` probes it.
   * - S11
     - The hit-bound sentence of the plan gives five cycles, not seven.
     - Low
     - Not a fault of the interface, which counts four to seven cycles from
       the accepting edge through the port register and the grant.
   * - S12
     - The plan left open which issue ends a hold when both the fill and
       the victim read have waited 31 cycles.
     - Low
     - Fixed in :doc:`bank`: the later one. The fill writes its tag row and
       both data rows directly, not through the queue or buffer.
   * - S13
     - The hold reaches every ready register in one cycle across the die.
     - Low
     - Stated in :doc:`bank`. It is a register-to-register path that the
       constraints time like any other.
   * - S14
     - A bank in a hold stalls the L2 response queue for every bank behind
       its head.
     - Low
     - Measured by ``+test=held_responses`` on ``+seed`` 1 to 3, the same on
       the RTL of release 1.1 and 1.2. With bank 6's first fill held, its
       second response waited 38 cycles at the head of the L2 port's
       response queue, of the 43 allowed, and bank 1's MISS answer behind
       it came 37 cycles later than alone, within the 86-cycle step.
       Responses that the port refused waited 38 cycles at the L2 pins,
       before the take, which the MISS bound does not count and
       :doc:`interface` does not bound (:doc:`verification`, Held L2
       responses).
   * - S15
     - The stream rate on a bank whose cycles the clients take is not
       stated.
     - Low
     - Measured by ``+test=busy_bank`` on ``+seed`` 1 to 9. With all four
       clients on a stream's bank in every cycle, the bank takes work only
       as late work, about one request every 38 cycles, so one stream on it
       keeps 0.15 to 0.17 sectors a cycle against the derived 0.16, and N
       streams share that. Clients that follow the streams over the bank
       sequence cost nothing (1.00), and clients held on one bank slow the
       read streams to 0.28 to 0.37 (:doc:`streams`, Streams on a busy
       bank). No target covers these cases.
   * - S16
     - The Murphi pipeline model does not have the ages, the hold or the
       reservation.
     - Medium
     - Open, and a fault of the RTL of releases 1.1 and 1.2. Three Murphi
       models (``service.m``, ``reserve.m`` and ``verify_queue.m``) now run
       under ``make model``, and the test plan gives their figures
       (:doc:`verification`, Protocol models). The reservation and verify
       queue models pass (7,680 and 2,320,588 states). The service model
       stops on a late work request that waits behind replays issued in the
       cycles in which the late channel takes the side register, because
       late work needs that register empty at the edge. ``+test=late_chain``
       (``make check-late-work``) builds the case on the bench: client 1
       misses on bank 2 in pairs every six cycles and the L2 answers in two,
       so every take issues a replay beside it. A record posted into the
       chain waits 307 cycles at its bank with 60 pairs and 5,707 with 960,
       a verify the same, and it issues 21 cycles after the chain stops. The
       170-cycle work bound of :doc:`interface` (Work requests) does not
       hold, and the wait has no bound while the client keeps missing. The
       run fails on release 1.2 (171 of 170 at the probe, 191 of 190 at the
       ports). Row 30 gives the fix, which is not in a signed-off release.
       With it (commit b7f9fd8) ``late_chain`` waits at most 36 cycles at the
       bank in every shape, and ``service.m``, which has the same rule and
       its work and replay bounds summed from its own ages (21 and 38
       cycles) as :doc:`interface` sums the RTL's, passes with 29,169,896
       states. With the rule of release 1.2 it still stops on the work bound
       (17,957,847 states). The model's replay bound counts two holds, since
       its cut-down hold age lets a replay meet two where the RTL's meets
       one (:doc:`verification`, Protocol models).

Review of the queue change
--------------------------

The record and verify queues of release 1.2 (rows 26 and 27) went to one
reviewer with the requirements and the changed plan (the stream document,
the interface's work request and stream sections, and the RTL of both queues
and of the retry controller), and nothing else. The reviewer also ran random
benches of the two queue modules alone, with results out of order, slots
reused two cycles after their result and the verdicts taken at random. They
gave no error in six runs of 8,000 to 104,000 posts on the verify queue and
five on the record queue, and 4,670 and 24,342 errors on one mutant each.
Each finding is listed with what became of it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - No.
     - Finding
     - Severity
     - Outcome
   * - V1
     - The figures of four streams in step were those of release 1.1. The
       only figure of the new RTL was a probe on one seed.
     - High
     - Measured on the 1.2 RTL, every row of the table in :doc:`streams`
       (Streams in step), and ``make check-streams`` holds the bank
       sequence at 1.00 on ``+seed`` 1 to 9.
   * - V2
     - A mark-raw can land after a newer record of the same tile and write
       RAW over it. A raw read whose verdict is mark waits in its entry
       behind an older miss, the compressor's record of that tile takes
       effect, and the mark-raw then writes the raw copy's CRC over the
       record. The next read fails, gets RETRY and then FALLBACK.
     - High
     - Fixed in release 1.3 (commit 5f93e45). A bank applies the work of one
       tile in the order that the router takes it, so the router's order
       decides. A raw verify holds one of two guards of its read stream
       from its send until its verdict leaves, and a record of the tile that
       the router takes after the verify cancels the mark-raw, in the verify
       queue, the verdict register or the mark-raw queue. :doc:`interface`
       states the rule. ``+test=mark_raw_race`` failed on ``+seed`` 1 to 5 on
       the RTL of 7bba628 and passes on 5f93e45, and it is now in sign-off's
       extra bench. In release 1.3 a client UPDATE of the tile had no order
       against the mark-raw, which row 34 mends.
   * - V3
     - The cell count grew by 5,811, and the planned size was not corrected.
     - High
     - Fixed in :doc:`specification`, with the utilization on the frozen
       outline.
   * - V4
     - The depth derivation gave five entries, where the probe saw 11. It
       left out the lag of a source's next line and the in-order hold, and
       four-sector tiles in step bring a bank a burst every eight cycles.
     - Medium
     - Fixed in :doc:`streams` (Queue depth) for the first two. The
       four-sector case is stated and was not measured.
   * - V5
     - Misses fill the queues, and the rate promise is for hits.
     - Medium
     - Stated in :doc:`streams` (Shortest tile), with the cost of a slow
       miss at the head of a verify queue and of records that all miss.
   * - V6
     - Clients on the streams' banks are neither derived nor tested.
     - Medium
     - This is finding S15. Its run and figure are in :doc:`streams`.
   * - V7
     - The interface's hold rule gave two more sectors after a stuck post,
       where four are taken, and left out the count of nineteen open tiles.
     - Medium
     - Fixed in :doc:`interface` (Streams). The bench checks the nineteen in
       every run.
   * - V8
     - The record queue's room took the late result slot through the
       slot's entry, a decode and a 16-input AND. Late grants also drive
       the send gates and the direct path.
     - Medium
     - The room is taken from the busy entries and the result's valid alone
       (commit 896f45a), which is exact. None of these paths was among the
       40 worst ends of the first 1.2 layout.
   * - V9
     - Records of different tiles give their dones in result order. Two
       records of one tile, the first met BUSY and waits in the bank's
       retry register, could take effect out of order.
     - Medium
     - Not a fault. A bank issues no new work while its retry register
       holds a request, so the second record waits in the landing register.
       ``+test=record_order`` (``make check-record-order``, ``+seed`` 1 to
       5, bench of dbed331 on the RTL of 7bba628) builds the case on a full
       miss queue and on a held set, and all 12 pairs reach it in each run.
       A probe checks that the updates of one tile take effect in the order
       they reached the bank. :doc:`interface` now states post order on one
       stream. A first record that meets BUSY from a full tag queue or write
       buffer is not run.
   * - V10
     - The open-tile count takes its decrement from the status register
       across the die to the entry's ready.
     - Low
     - Not changed. It is a register-to-register path that the
       constraints time, and it was not among the worst ends.
   * - V11
     - The plan and the RTL disagreed in places: the done comes two cycles
       after the result, each stream has its own status register, and old
       sentences still spoke of slots.
     - Low
     - Fixed in :doc:`streams` and in the headers of the queue and retry
       controller files.
   * - V12
     - The shortfalls on one bank are not listed as misses.
     - Low
     - They are in the README's open list, with their cause.

Review of the mark-raw change
-----------------------------

The guards of raw verifies and the cancel bits of release 1.3 (V2 and row
33) went to one reviewer with the requirements and the documents of the
plan, who read ``verify_queue.v``, ``retry_controller.v`` and
``bank_control.v`` only to settle two points of wording, and ran nothing.
The reviewer found no case in which a mark-raw takes effect over a record
of its tile that took effect after the verify read the row. Each finding is
listed with what became of it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - No.
     - Finding
     - Severity
     - Outcome
   * - M1
     - The test plan and the README still named V2 an open fault, while
       this table named it fixed.
     - Medium
     - Fixed: the test plan's mark-raw section and the README state the
       rule and the three runs.
   * - M2
     - The queue-full case of the ``retry`` run can no longer bring
       mark-raw verdicts one a cycle, because a stream holds two raw
       verifies at a time, and the earlier kill of the mutant that ties
       ``mark_room`` to 1 rests on that case.
     - Medium
     - Run again on a copy of the RTL of dc8cca4 with ``mark_room`` tied to
       1: ``retry`` fails (a tile never shows its metadata) and so does
       ``mark_raw_queued``, on ``+seed`` 1. The mutant is still caught.
   * - M3
     - Only the cancel in the verify entry was built. No run took a record
       while the mark-raw waited in the verdict register or the queue.
     - Medium
     - Fixed by ``mark_raw_queued``, whose probe sees a record taken
       against the verdict register and the queue back. A take against the
       queue front was not reached on ``+seed`` 1 to 8.
   * - M4
     - No Murphi model holds the guards or the cancel bits.
     - Medium
     - Fixed by ``model/murphi/mark_raw.m`` (:doc:`protocol_models`, Mark-raw
       model): one bank, two tiles, two guards, the verdict register and the
       two-entry queue with cancel bits and late take notices. It passes with
       2,653,128 states, and ``make model`` also requires its copy without
       the cancel to fail the order check. The model was rewritten
       for the guards of row 34.
   * - M5
     - The stream notes said that every cancel bit loads from the verify
       queue's cancel, which would lose a take in the cycle of a move.
     - Low
     - Fixed in :doc:`streams`: each stage loads from the one before it,
       ORed with a take in the cycle of the move, as the RTL does.
   * - M6
     - The ports left open what a record whose done comes before the
       status gives, and a second raw read after the record marks again.
     - Medium
     - :doc:`interface` now says that outcome is free and that a later raw
       read that finds the record's mode marks again. When a mark-raw takes
       effect after its status has no bound.
   * - M7
     - The cost of two guards to a stream of raw tiles is not derived.
     - Medium
     - :doc:`interface` gives the count (one sector a cycle while a raw
       verify takes at most 16 cycles, about half behind a miss or in step
       on one bank). It is not measured. Superseded by row 35, and the
       two-guard limit is gone.
   * - M8
     - The bank notes did not state that one tile's work takes effect in
       router order, and a replayed UPDATE that meets a full buffer could be
       read as going behind the entry's next request.
     - Low
     - Fixed in :doc:`bank` (Miss queue): the order is stated, and the
       replayed UPDATE runs again before the next request.
