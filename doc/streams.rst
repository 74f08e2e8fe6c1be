Stream side micro-architecture
==============================

Each of the four sector streams is one ``crc_stream``, with ``READ`` = 0 for
the write streams and 1 for the read streams. A stream passes its sectors from
one long edge to the other and folds every sector into a CRC-32 on the way.
At the last sector of a tile it posts the tile to its queue: a write stream to
its ``record_queue``, a read stream to its ``verify_queue``. The queues send
their work through ``work_router`` to the banks, and the ``retry_controller``
turns the verify results into statuses. All of these run on ``clk`` and reset
synchronously.

Sector path
-----------

A sector crosses three register stages. The entry buffer sits at the input
edge (west for a write stream, east for a read stream), the middle register
half-way across, and the exit buffer at the output edge. Data, last, tile and
(on read streams) raw pass unchanged and in order. The write streams' mode and
clear index ride in the entry buffer only, because they are needed for the
post and not at the output.

============== ======= ========== ==========================================
Stage          Entries Bits       Ready toward the sender
============== ======= ========== ==========================================
Entry buffer   2       301 or 290 Register (``in_ready``), low until ``up``
Middle         1       289 or 290 Passes the exit buffer's ready through
Exit buffer    2       289 or 290 Register
============== ======= ========== ==========================================

Both buffers are ``sector_skid``: a main entry that drives the output and a
skid entry that catches the sector arriving in the cycle the output stalls.
The ready toward the sender is a register that is high only while the skid
entry is empty, and ``out_ready`` only steers the loads of the exit buffer
next to its pin. The one path that
crosses the die in a cycle is the exit buffer's ready register through the
middle stage to the entry buffer's loads and ready. It is a single wire a
stream and is repeated like any other long net.

Each wide register (entry main and skid, middle, exit main and skid) sits
behind its own ``clock_gate``, and the data flops have no reset. The gate of
a buffer's entry gates all 289 or more flops, so its clock pin arrives well
before theirs, and an enable that depends on a valid or ready pin cannot meet
its setup time. The buffer's gates therefore open on registers alone. The skid entry is only read while it is full, so its gate is open in
every cycle in which it is empty, and a sector written there that is never
used does no harm. The main entry's gate is open while the skid entry is full
or ``in_ready`` is high, and a hold multiplexer at its D pins takes the exact
load, which follows ``in_valid`` and ``out_ready``. The middle register loads
on the tap, which comes from registers. The valid bits and the ready
registers are on ``clk`` and are reset.

CRC-32
------

The CRC is the reflected CRC-32 of zlib (polynomial ``0xEDB88320`` in
reflected form). Bit ``i`` of a sector is shifted in at step ``i``, so bytes go
in ``data[7:0]`` first. For a state ``s`` and a sector ``d`` the new state is
``M·d xor M·s``, where ``M`` is the 32x256 matrix of one sector and the state
enters like sector bits 31 to 0. Column ``i`` of ``M`` is the polynomial
advanced over the ``255 - i`` zero bits that follow bit ``i`` (column 255 is
``0xEDB88320``, column 0 is ``0xF1DA05AA``). ``crc32_term`` builds any slice
of ``M`` from the polynomial with a constant function at elaboration, so there
is no table to keep in step, and the feedback matrix is the slice of columns
31 to 0.

=============== ============================================================
Stage           Work
=============== ============================================================
Tap             A sector that leaves the entry buffer for the middle stage.
Fold, stage 1   Four 64-bit quarters, each multiplied by its 32x64 slice of
                ``M`` (128 bits registered, with tile, last and side fields).
Fold, stage 2   XOR of the four quarter terms, plus ``M`` times all ones for
                the first sector of a tile (32 bits registered).
Feedback        ``state = M[31:0]·state xor term``, cleared to zero after a
                last sector. The state register is gated, so the loop holds
                the 32x32 product, one XOR and the clear.
Post            At a last sector, ``~(M[31:0]·state xor term)`` with the tile,
                the count and the side fields.
=============== ============================================================

Starting every tile from a zero state and adding the all-ones start value to
the first term keeps the reset value and the restart out of the loop. The
sector count counts up to 8 and stays there, so a tile of more than eight
sectors posts 8. As examples, one sector of zero bytes gives ``0x190A55AD``
and one sector of bytes 0 to 31 gives ``0x91267E8A``, both as zlib's
``crc32``.

Post and hold
-------------

The post register holds one post until the queue takes it. While a post is
waiting and ``post_ready`` is low, the stream stops the fold, the feedback
and the entry buffer together, so the order of sectors and CRC terms is kept.
The middle and exit stages drain on. A last sector reaches the post register
two cycles after it leaves the entry buffer, so when its queue is full the
last sector and up to two sectors behind it have already gone on to the
output, and the stream holds from the third one. The CRC of those sectors
waits in the fold.

A read stream also counts its open tiles, from the edge that takes a last
sector at the pin to the status of that tile. Its ready is low while one more
last sector would make more than nineteen open tiles, which is the bound of
:doc:`interface`: sixteen verifies, the post that waits and two sectors
behind it. The queue alone cannot keep that bound. Its entries are freed when
the retry controller takes a verdict, two cycles before the status, and
between the pin and the post register sit the entry buffer and the fold,
which hold up to four sectors when the post is stuck. As an example, with
one-sector tiles at full rate and slow verifies, ready falls in the cycle
after the nineteenth open tile is taken and rises in the cycle after the next
status. Before the count was added, the ``ordering`` run saw up to thirteen
open tiles with the eight slots of release 1.0, four more than the slots and
the waiting post. With tiles of four sectors or
more the count never limits the stream, because nineteen tiles are more than
the verify queue and the pipeline can hold.

Record queue
------------

A record queue has sixteen entries and eight slots. A post takes the lowest
free entry, and its entry number goes into a sixteen-deep order queue,
because records are sent in post order while entries are freed in result
order. The oldest waiting record is loaded into the send register together
with the lowest free slot, and the slot remembers its entry. The slot number
is what travels with the request (``work_slot``), because a bank tells the
requests of one source apart by three bits. A post that finds no record
waiting and the send register free goes straight into the send register.
The work request carries kind update, the slot and the tile's bank, set, tag
and odd bit, with ``work_data`` = ``{crc, clear_index, count, mode}``.

The result of a record frees its slot and its entry at once, and the tile
leaves on ``done_valid`` and ``done_tile`` two cycles later. The same register
is the record's notice to the retry controller. ``post_ready`` is a register
that is high while an entry is free after this cycle's post and result, so a
post is never refused while an entry is free. A record waits for a free slot
only when eight are out, which takes eight misses at once.

Verify queue
------------

A verify queue is a ring of sixteen entries in arrival order, with a pointer
for the oldest entry, the next to send and the next to fill. An entry holds
tile, CRC, count and raw flag, and later the verdict. ``post_ready`` is a
register that is high while fewer than sixteen entries are in use, and any
number of them may wait to be sent. The next entry is sent with the lowest
free of eight check slots, and the slot remembers its entry. The request
carries kind verify, the slot number as ``work_slot`` and the tile's bank
fields.

A result is registered together with the entry of its slot, and in the next
cycle it is checked against that entry. A verdict other than mark frees the
slot there, and a mark verdict keeps it for its guard (see below). The
verdict is one of three:

=========== ===============================================================
Verdict     Condition
=========== ===============================================================
mark        Raw copy, the row was readable and its stored mode is not RAW.
pass        The row was readable and both the stored CRC and the stored
            sector count equal the computed ones.
fail        Neither of the above.
=========== ===============================================================

The entry keeps its verdict until every older entry has given its own, and
the oldest entry with a verdict is offered to the retry controller. The entry
is freed when the retry controller takes it. So a slow result holds one check
slot and the entries behind it, and the other slots keep sending.

The queue meets the retry controller and the banks through these signals
(direction seen from the queue):

======================== === ============== ==================================
Signal                   Dir Width          Description
======================== === ============== ==================================
``verify{r}_valid``      out 1              The oldest entry has its verdict.
``verify{r}_ready``      in  1              The retry controller takes it in
                                            this cycle.
``verify{r}_tile``       out 32             Tile.
``verify{r}_crc``        out 32             Computed CRC, for a mark-raw.
``verify{r}_raw``        out 1              The tile was read from its raw
                                            copy.
``verify{r}_pass``       out 1              Verdict pass.
``verify{r}_mark``       out 1              Verdict mark.
``verify{r}_slot``       out 3              Check slot of a mark verdict,
                                            still held.
``slot_cancel{r}``       out 8              Seen bit of each slot's guard.
``release{r}_valid``     in  1              The retry controller releases a
                                            slot of this stream.
``release_slot``         in  3              That slot, shared by both
                                            streams.
``update_seen``          in  BANKS          Each bank started an update in
                                            H1 in the cycle before.
``update_key``           in  BANKS x        ``{tag, set, odd}`` of that
                             (TAG_BITS + 9) update, per bank.
======================== === ============== ==================================

Each check slot has a guard, which keeps the bank, set, tag and odd bit of a
raw verify sent under it. The guard is armed when the router takes the
verify, and from then on an update of the same tile that its bank starts
sets the seen bit. An update start is a client UPDATE or a record that the
bank's H1 takes, which every bank gives on ``update_seen`` and
``update_key`` a cycle after H1 (:doc:`bank`, Mark-raw). The bank applies one
tile's updates in the order it starts them, so an update started after the
take writes after the verify read the row, and its mark-raw must not
follow. An update started before the take is what the verify reads and
needs no guard. The guard is armed a cycle after the take and the start
arrives a cycle after H1, so a start in the cycle of the take also sets
seen. That start came before the verify, so its cancel is not needed, and
the next raw read of the tile marks it again.

A raw verify that does not mark frees its slot at its result like any other
verify, so such raw tiles take check slots as other tiles do, misses
included. A
marking verify keeps its slot and guard past its verdict, which leaves with
the slot number on ``verify{r}_slot``. Each ring entry keeps the slot it was
sent under, and the verdict reads it at the head, because the ring can come
round to a held slot's entry number while its mark-raw still waits. The
retry controller reads the seen
bit of that slot on ``slot_cancel{r}`` while the mark-raw waits, and
releases the slot a cycle after the mark-raw leaves its queue. The slot is
free from the next edge, and its guard is cleared when the slot is sent
again. A run of mark verdicts that waits for the mark-raw queue can hold all
eight slots, and the stream's sends then wait for a release. Raw tiles that
all mark therefore do not keep one sector a cycle behind misses, and the
banks' extra work holds the write streams as well; :doc:`interface` (Read
streams and retry) gives run 74's figures.

Retry controller
----------------

The retry controller takes one verdict a cycle into its verdict register,
from the two verify queues in turn when both offer one. In the next cycle it
looks the tile up in the table of four tiles under retry and gives the
stream's status a cycle later, on ``decompressor{r}_status_*``. Because the
verdicts of one stream arrive in entry order, the statuses of a stream come in
the order its tiles arrived. Each stream has its own status tile and code
register.

Record notices are applied first. An entry whose tile matches
``done_tile`` of either record queue in the same cycle counts as free for the
verdict of that cycle and is cleared.

================================ ====== ======================= =============
Verdict and table                Code   Table                   Events
================================ ====== ======================= =============
pass                             OK     entry freed             none
mark                             OK     entry freed, mark-raw   none
fail, not in the table, room     RETRY  entry made              crc_fail,
                                                                retry
fail, not in the table, full     see    none                    crc_fail,
                                 below                          table_full
fail, in the table               see    entry freed             crc_fail
                                 below
================================ ====== ======================= =============

A failure that does not get RETRY gets FALLBACK when the tile was not read
from its raw copy and ERROR when it was. FALLBACK raises the ``fallback``
event and ERROR the ``raw_error`` event, so every event pulse is one cycle
long, in the cycle of its status. A raw copy of a tile whose stored mode is
RAW is checked like any other read, so the rows above also give the raw cases
of the table in :doc:`interface` (Read streams and retry).

A mark-raw goes into a two-entry queue as an update from source 4 with
``work_data`` = ``{crc, 8'h00, 4'd8, 4'hF}``, the computed CRC of the raw copy.
The verdict register and both queue entries carry the stream and check slot
of the verify, and keep no cancel of their own, because the slot's guard
goes on watching while the mark-raw waits. The front entry's cancel is the
seen bit of that guard on ``slot_cancel{r}``. A front entry with cancel set
offers no request and leaves in the next cycle. In the cycle after the front
entry leaves, taken or cancelled, a register gives its slot on
``release{r}_valid`` and ``release_slot``, and the verify queue frees it.
The seen bit follows the bank's registered start, so it cancels the front
two cycles after the update's H1 cycle. A mark-raw that the router takes in
those two cycles meets the start in the bank's landing register, which voids
it (:doc:`bank`, Mark-raw).

When the mark-raw queue is full, the verdict waits in its register and the
verify queues wait with it. The back entry is clocked in every cycle in
which it is empty. The front entry's gate opens while the back entry is full
or a mark-raw verdict is held, and ``mark_ready``, which comes late from the
router, selects at its D pins whether it loads. Mark-raw results carry
nothing, so the router takes them from the banks at once, and that of a
voided mark-raw, which runs as a LOOKUP, is dropped in the same way.

Work router
-----------

For each bank the router grants one of the sources whose request names that
bank, starting after the source it granted last. The request passes while the
router holds the bank's credit, one for the bank's landing register. The bank
returns the credit as a registered pulse when it has issued the request, and
the router uses a returned credit in the same cycle, so the landing register
is filled again two cycles after it was emptied. A source names one bank at a time, so its ready is the
grant of that bank. ``work_source`` numbers the sources 0 and 1 (record
queues), 2 and 3 (verify queues) and 4 (mark-raw), and ``work_kind`` is 1 for
the verify queues. Verify requests carry zero data.

Every record and verify queue takes one result a cycle. When several banks
hold a result for the same source, the router takes them in round-robin order
over the banks with ``result_ready``, and the others wait in their banks.
The first bank of the round is found by an OR tree for each bank over the
requests below it, not by a carry chain, because ``result_valid`` arrives
late from the banks. A bank whose H2 stage holds a work request
(``result_coming``, with its source on ``coming_source``) takes part in the
round one cycle before its result reaches the side register. The registered
``result_ready`` then meets the result in its first cycle there, and the bank
can issue its next work request in that cycle.

Queue depth
-----------

The depth of the record and verify queues comes from streams in step on the
bank sequence, which is what a resolve pass gives when it reads and writes
one surface in the same tile order. A line holds 12 sectors (tiles of four
and eight), so every stream posts two requests a line, and four streams in
step bring one bank eight requests in 12 cycles. A bank under the clients'
random traffic takes a work request about every third cycle (see Streams in
step), so it needs about 24 cycles for the burst, and the router's round
robin can leave both requests of one source to the end. A result reaches its
queue about six cycles after the bank issues the request. The first request
of a line can therefore wait about 30 cycles for its result, while its
stream posts every six cycles on average. A source sends in post order, so
its requests for the next bank, whose burst starts 12 cycles later, wait
behind it. At the undisturbed peak a queue holds about five requests, and
every cycle that clients take from the bank during a burst adds to the wait.

Two terms make the measured figure larger. A source reaches the next bank
only after its last grant at the one before, so its requests for the next
line lag by up to a line, and a verify entry stays until every older
verdict has left, so the oldest wait counts for all entries behind it. With
both, the in-step windows measured below held up to 11 verify entries, so
the margin of sixteen entries is about five posts, or 30 cycles, beyond what
those windows needed, not 66. Four-sector tiles on all four streams in step
bring a bank eight requests in every line of eight cycles. The banks still
take them on average (one request in eight cycles at each bank), but the
bursts of three banks overlap and the entries cover only 64 cycles of
posts. That case was not measured.

Release 1.1 held a verify slot from its post to its verdict and a record slot
from its post to its result, eight of each, which covered 48 cycles of posts
or 18 cycles more than the undisturbed wait. Clients that took a bank for
many cycles during a burst used that up, and the stream held. Sixteen
entries cover 96 cycles of posts, one whole turn of the bank sequence (eight
banks of 12 cycles), so a request must wait about 66 cycles beyond the
undisturbed burst before its stream holds.

Only requests that have been sent and not yet answered need a check slot,
besides a mark verdict whose mark-raw still waits. A hit answers about six
cycles after it is sent, and a miss keeps its slot for the L2 round trip, so
eight slots allow eight misses in flight, as before.
The slot number is what travels with the request, and a bank tells the
requests of one source apart by three bits, so the slots stay at eight.

A temporary probe on the RTL of commit 649c368, with ``+test=workload
+streams_in_step=4 +seed=1``, saw in the windows in step at most 11 entries
of a verify queue and 8 of a record queue in use, with at most five slots of
either out. The eight in-order slots of 1.1 were therefore just too few. The
four queues add eight entries each, of 69 bits (verify) or 80 bits
(record), and synthesis grew from 116,727 to 122,538 cells.

Shortest tile
-------------

We estimate four sectors as the shortest tile for which all four streams keep
one sector per cycle while the clients run four lookups per cycle, with every
record and verify a hit. The reasoning is as follows.

* A stream posts once a tile, so with tiles of ``n`` sectors the four streams
  post ``4/n`` requests a cycle. With four clients on four distinct banks, four
  of the eight banks are free in each cycle, so the bank cycles alone would
  allow short tiles.
* A source sends only its oldest request, and that request waits for its bank
  to be free. With half the banks busy at random, the wait is one cycle on
  average and longer at times, and later requests of the source wait behind
  it.
* A record entry lives about eight cycles from its post to its result, plus
  that wait, so eight entries would carry about one record a cycle on
  average, but the waits come in runs, so with two-sector tiles the queue is
  often full and its stream holds.
* The retry controller takes one verdict a cycle for both read streams, so
  two-sector tiles on both read streams would load it every cycle.
* With three-sector tiles each queue is about half loaded, and the waits for
  busy banks still fill it now and then. Four sectors leave room for those
  bursts.

Every rate in this document is for records and verifies that hit. A miss
holds its record entry and slot, or its verify slot and every verify entry
behind it, for the L2 round trip, so a stream of tiles that miss runs
slower. With the bench's L2 delays of 6 to 16 cycles a miss costs nothing
that the queues cannot hold, but a verify that waits at the head of its
queue for more than about 96 cycles of posts holds its stream, and records
of a cold surface that all miss are held to eight at a time, one slot each,
so they carry 48 sectors a round trip.

The testbench's ``workload`` run (tiles of four and eight sectors, every
record and verify a hit, four clients on distinct banks) measures one window
of 1,000 cycles for each of the seeds 1 to 9. On the RTL of commit 6100672
the slowest stream fell to 0.98 or 0.99 sectors a cycle in 17 of the 54
windows of ``+seed`` 1 to 6. The write tiles have random lengths, so the
write streams drift against each other and against the read streams, and
now and then two or three streams name one bank for some dozens of cycles.
That bank took a work request at most every third cycle, a record held its
slot for about eight cycles, and the four record slots filled, which held
the compressor. The verify queue, which also wanted fewer than four verifies
waiting to be sent, held read stream 0 in the same way.

Three changes removed the holds. The router offers the result ready one cycle
early, so a bank takes work every second cycle (see Work router). The record
queue has eight slots. A verify post needs only a free slot. (Release 1.2 has
sixteen entries in each queue, see Queue depth.) With them every
window of ``+seed`` 1 to 39 gives 1.00 (see :doc:`verification`). With the
other changes in place, six record slots still left 2 of those 351 windows
at 0.99, and five slots 2 of the 81 windows of ``+seed`` 1 to 9.

The aligned window starts all four streams on one bank sequence. The read
streams keep their fixed pattern of four- and eight-sector tiles, so they stay
on it, and the write streams drift off it as their tile lengths are drawn. The
window gives 0.99 with the default seed (write stream 1, 999 sectors of
1,000) and 1.00 with ``+seed`` 2 to 9. Streams held in step for whole
windows are described under Streams in step. The ``ordering`` run gives 0.46 sectors a
cycle with one-sector tiles on the default seed and 0.30 to 0.49 with
``+seed`` 2 to 5.

Streams in step
---------------

Whether streams in step hold one sector a cycle depends on whether they walk
the bank sequence or stay on one bank. A stream that walks the sequence names
a new bank with every line, while streams that stay on one bank bring it all
their work.

We start with the rate at which one bank takes work. Take a work request
issued in cycle ``t`` with the four clients on four distinct random banks.
The bank returns the credit at the next edge (``bank.v``), and the router
sends the next request in cycle ``t + 1`` (``work_router.v``), so it lands
in time to issue in ``t + 2`` at the earliest. The side register of
``bank_control.v`` allows the same cycle, because
the result of ``t`` reaches it in ``t + 2`` and the early ``result_ready``
takes it in that cycle. From ``t + 2`` on, the bank issues in the first cycle
without a client request. Each bank has a client request in half the cycles,
so that wait is two cycles on average. The gap between issues is therefore
three cycles, and a busy bank takes 1/3 of a request a cycle. Without the
early result ready the side register would add a cycle, for 1/4, and a bank
that could issue in every free cycle would take 1/2.

A stream at one sector a cycle on tiles of four and eight sectors posts a
request every six cycles, and both tiles of a line name its bank. N streams
that stay on one bank therefore ask it for N/6 requests a cycle, and each of
them can keep ``min(1, (1/3) / demand)`` sectors a cycle. The plan's merge of
the two records of a line would halve the posts of a write stream, and a
merge of the two verifies of a line would do the same for a read stream.
Neither merge is in the RTL. The groups below take the streams in the order
w0, r0, w1, r1, so a group of two holds one write and one read stream.

============== ============== ============== ============== ==============
Streams on one No merge       Records merged Verifies       One bank,
bank                                         merged too     measured
============== ============== ============== ============== ==============
1              0.17, 1.00     0.08, 1.00     0.08, 1.00     1.00
2 (w0 r0)      0.33, 1.00     0.25, 1.00     0.17, 1.00     0.95
3 (w0 r0 w1)   0.50, 0.67     0.33, 1.00     0.25, 1.00     0.58
4              0.67, 0.50     0.50, 0.67     0.33, 1.00     0.44
============== ============== ============== ============== ==============

Each entry gives the demand in requests a cycle and the sector rate it
allows. A demand of exactly 0.33 is the break-even, where the queues have
no margin and the rate falls a little below one sector a cycle now and then,
as the measured 0.95 for two streams shows. The measured column is the lowest
window of any stream in the runs below, on one bank. With three and four
streams the bank of the group took 307 to 362 results in a window of 1,000
cycles, which matches the derived 1/3.

Streams that walk the bank sequence behave differently. Consecutive lines
fall on the eight banks in turn, so a stream stays on a bank for one line of
12 sectors and comes back to it 96 cycles later. Four streams in step bring
each bank a burst of eight requests in 12 cycles, which it works off in about
24 cycles, and 8/96 = 0.083 requests a cycle on average. The bursts of
neighbouring banks overlap in time, but they are served by different banks,
and a source whose requests have been taken goes on to the next bank while
the others finish. The sixteen entries of a queue cover 96 cycles of posts
(see Queue depth). In release 1.1 a queue had eight slots, and a verify slot
waited until the retry controller took its verdict in slot order, so the
verify queue filled when clients happened to take the bank for many cycles
during a burst. Streams stay on one
bank only when their lines alias in the hash. As an example, lines 0, 9, 18
and so on up to 72 all fall on bank 0, which a surface walked with a pitch of
nine lines would do.

The measurement is ``+test=workload +period_ns=0.714 +streams_in_step=N``,
with ``+streams_one_bank`` for the one-bank case (see :doc:`verification`),
in which every stream outside the group stays on a bank of its own.
The figures below are from the bench and RTL of commit 075d56e, which has
the sixteen-entry record and verify queues, with ``+seed`` 1 to 9 and nine
windows of 1,000 cycles each, so 81 windows for every row. The bench and
RTL of commits 5bbd37e and bf44681, with the later bank, record queue and
L2 port changes, gave the same sector counts in every window. The column for eight slots is the
lowest window of the bench of commit a186ed8 on the RTL of e0b5383.

============= ======= ================= ========== ======== ==============
Alignment     Streams Lowest window,    Windows at Lowest   Lowest window
              in step sectors a cycle   1.00       aligned  with eight
                                                   cycles   slots
============= ======= ================= ========== ======== ==============
Bank sequence 1       1.00              81         1,000    1.00
Bank sequence 2       1.00              81         1,000    1.00
Bank sequence 3       1.00              81         1,000    1.00
Bank sequence 4       1.00              81         1,000    0.98 (r1, 983)
One bank      1       1.00              81         1,000    1.00
One bank      2       0.95 (w0, 950)    64         1,000    0.96 (w0, 963)
One bank      3       0.58 (r0, 580)    0          782      0.61 (w0, 612)
One bank      4       0.44 (r0, 448)    0          497      0.47 (w1 r0,
                                                            477)
============= ======= ================= ========== ======== ==============

With four streams on the bank sequence every stream moved 1,000 sectors in
every window, no stream input was held in any of the 81 windows, and every
bank took 80 to 88 results a window against the derived 83. With eight slots
the streams had been held for 261 cycles of these windows, 253 of them on
the read streams. The default workload gives 4.00 lookups and 1.00
sectors a cycle in all 81 windows of ``+seed`` 1 to 9 on the same commit.

The row of four streams on one bank is a failing run. The run stops at its
alignment check on every seed from 1 to 9, because in 74 of the 81 windows
fewer than two thirds of the cycles were aligned (497 in the lowest). The
write streams were idle for 145 to 318 cycles a window, waiting to start
the tile of their next index while the record of the same tile from the
previous turn of their 16-line plan was still open. With eight slots the
full queue held the stream's input instead, with the tile presented, and
those cycles counted as aligned. The figures of this row were read with
``+keep_going``, and the rate is what the bank allows, since the group's bank
took 314 to 351 results a window. With three streams on one bank the lowest
aligned count of 782 still passes the check.

So one sector a cycle holds on the bank sequence for up to four streams in
step. On one bank it holds for one stream, two are at the break-even, and
three and four fall to the rates that the demand predicts. The deeper queues
leave these rates within 0.03 of those with eight slots, because the bank's
own rate limits them. With the record merge, three streams with two writers
would reach the break-even and four 0.67. With verifies merged as well, four
would reach the break-even. The two merged columns rest on the arithmetic
alone, because neither merge is built.

The one-bank rates hold while every other stream stays on a bank of its own.
A stream that walks the bank sequence adds its own work to the group's bank,
two requests every 96 cycles or 0.021 a cycle, and two streams on one bank
then fall further. With the other two streams walking, that bank is asked
for 0.375 requests a cycle, which allows about 0.89 sectors a cycle by the
arithmetic above. That mix is not run.

Streams on a busy bank
----------------------

The rates above assume that each bank has a client request in half the
cycles. When the clients send a request to a stream's bank in every cycle,
no cycle of that bank is free, and it issues work only as late work. A work
request that has landed waits 31 cycles until its age makes it late, and its
starve count asks for a throttle at the same time, which gives a cycle
without a client request within about 5 cycles (:doc:`bank`, Ages and hold).
With the 2 cycles until the next request lands, the bank takes one request
every 2 + 31 + 5 = 38 cycles, or 0.026 a cycle instead of 1/3. N streams on
that bank ask for N/6 a cycle, so each keeps 6 / (38 N) sectors a cycle:
0.16, 0.08, 0.05 and 0.04 for one to four streams.

Clients that follow a stream over the bank sequence cost it nothing. A
record or verify is posted at the last sector of its tile. The posts of a
line's odd tile reach a bank that the clients leave in the same cycle, and
those of its even tile wait only while the odd tile is presented, 4 or 8
cycles, far less than the 31 cycles after which work goes late. Clients that
stay on one bank while the streams walk the sequence slow every stream
instead. Each stream comes to that bank once in eight lines and sends in
post order, so its later requests wait behind the two for that bank. The
bank's 26 requests a window allow about 26 / 8 visits for each of the four
streams, or 26 / 8 x 96 = 312 sectors, 0.31 sectors a cycle.

The measurement is ``+test=busy_bank +period_ns=0.714``. All four clients
send lookup hits, which queue no tag writes, to the bank of the tile that w0
presents, in every cycle. With ``+streams_in_step=N`` and
``+streams_one_bank`` the first N streams of w0, r0, w1 and r1 stay on that
bank, and without ``+streams_one_bank`` they walk the bank sequence in step
as in the runs above. With ``+busy_bank=B`` the clients stay on bank B and
the streams walk the bank sequence two banks apart, as in the workload's
windows. After a lead-in of 1,000 cycles the run measures nine windows of
1,000 cycles from the window seeds 1 to 9. The table gives the sectors a
window of the streams named, derived and then lowest and highest over the
81 windows of ``+seed`` 1 to 9, on the bench of commit dce150d with the RTL
of release 1.1 and on commit 075d56e. Commits 5bbd37e and bf44681 gave the
same counts in every window as 075d56e.

================= ========= ======= =========== ==============
Case              Streams   Derived Release 1.1 Commit 075d56e
================= ========= ======= =========== ==============
One bank          w0        158     151 to 172  148 to 173
One bank          w0 r0     79      66 to 91    66 to 92
One bank          w0 r0 w1  53      43 to 65    38 to 69
One bank          all four  39      32 to 56    24 to 57
Bank sequence     1 to 4    1,000   1,000       1,000
Clients on bank 0 w0 w1     312     492 to 654  536 to 660
Clients on bank 0 r0 r1     312     288 to 375  288 to 375
================= ========= ======= =========== ==============

In every case with the clients on one bank, that bank took 26 or 27 results
a window, about one every 38 cycles, as derived. The clients got 943 to 951
lookups a window there, because a bank takes one client request a cycle and
the throttles for the late work take the rest. In the one-bank cases the
streams on other banks kept 1,000 sectors in every window. With all four
streams on one bank the run fails its alignment check on commit 075d56e, in
45 of the 81 windows, for the reason given under Streams in step, and the
figures were read with ``+keep_going``. On release 1.1 it passes.

With ``+busy_bank=0`` the write streams stayed above the derived 312,
because in these windows a write stream takes the next tile of its plan
whose record is not open, so it skips the tiles that wait for the busy bank,
while a read stream keeps its order. On commit 075d56e the write streams
were never held and were idle in every other cycle, for want of a tile
without an open record among the 16 of their plan, so their figure there is
a limit of the bench and not of the unit. Client 2 had no request at hand in
up to 81 cycles of a window in this case, and the other three clients kept
the bank busy in those cycles.

Decisions
---------

* The post back-pressure acts two sectors late, as described under Post and
  hold, so that the CRC pipeline needs no room counter toward the queue. The
  bound on open tiles is kept by a count at the pin instead, which stays
  correct whatever the latency between post and status.
* A raw copy whose row is unreadable is a failure, never a mark-raw, so an
  unchecked copy is never written as RAW.
* A mark-raw frees the tile's table entry, like every other OK status.
* A record notice and a verdict of the same tile in one cycle: the notice
  comes first, so a failing verdict then makes a new entry.
* The two read streams share one verdict a cycle and alternate when both
  offer one.
* Record entries and slots are freed out of order, so a record that misses
  holds one entry and one slot and the others keep working.
* A verify frees its check slot once its result is checked and keeps its
  verdict in its entry, so a slow result holds one slot, and the order of the
  verdicts costs entries, which are cheaper than slots the banks must tell
  apart. Only a mark verdict keeps its slot, for the guard.
* The guards watch the update starts of the banks, and the retry controller
  reads only their seen bits, so the starts' wires reach the two verify
  queues alone.
