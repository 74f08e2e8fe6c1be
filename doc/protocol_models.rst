Protocol models
===============

The bank and retry protocol is checked in two small Murphi models before the
bank RTL is written. The message model (``model/murphi/messages.m``) treats
one bank operation as one atomic step and looks at the messages between
clients, the bank, the L2 and the retry controller. The pipeline model
(``model/murphi/pipeline.m``) follows one bank cycle by cycle through H1 and
H2, with its SRAM ports, write buffer and miss queue, and checks the stalls
and bypasses of the plan. Both are checked by rumur v2025.02.02 (Debian
package ``rumur``), whose C output is compiled with ``cc -O2 -mcx16``.
``make model`` runs ``model/murphi/run.sh``, which builds and checks both in
``build/murphi/`` and fails on an error, a run of one model past 300 s or a
missing tool. It is not part of CI.

The ages, the hold, the retry reservation and the oldest-first picks of
release 1.1, and the verify queue of release 1.2, are checked in three more
models beside these two (``service.m``, ``reserve.m`` and
``verify_queue.m``), which :doc:`verification` describes with their results.
The order of a mark-raw against the client UPDATEs and records of its tile
is checked in ``mark_raw.m`` (see Mark-raw model below).

Both models are at the smallest size at which requests collide. Metadata is
reduced to a value of one or two bits, and idle fields (the line of an invalid
tag, the contents of a free miss entry or an empty slot) are undefined so
that states which differ only there are one state.

Message model
-------------

The model holds one bank with two sets. Lines 0 and 1 map to set 0, which is
contended, and line 2 maps to set 1, so two miss entries can be in use at
once. A line carries one tile. The bank has a miss queue of two entries with
two waiters each (the first request included). The L2 keeps one memory value
per line and takes and answers the reads and writes of each entry id in any
order, so responses are reordered across ids. The L2 applies a write when it
sends the acknowledge and reads its memory when it sends the read data, which
is the latest point either can happen.

A core reset may come at any time while the unit is up or the L2 still holds
a response. It clears the bank, the clients, the streams and the retry table,
and the L2 keeps every request it has taken. The unit drops L2 responses until
the L2 is idle and only then comes up. The reference copy of the metadata is
then taken from L2 memory, because the reset loses dirty lines by design.

The model starts in one of two traffic modes, and both are explored in the
same run.

======================= =======================================================
Mode                    Requesters
======================= =======================================================
Client traffic          Two clients, each with one request at a time: LOOKUP,
                        UPDATE (value 1) and INVALIDATE on lines 0 to 2.
Stream traffic          One client with LOOKUP and UPDATE on lines 0 and 1, a
                        write stream whose record (value 0) goes to line 1, a
                        read stream with two verifies outstanding on lines 0
                        and 1, raw or not, the mark-raw queue of one entry and
                        a retry table of one entry.
======================= =======================================================

A verify computes CRC 1, so it passes exactly when the stored value has CRC 1.
A mark-raw writes value 3 (RAW with CRC 1). Internal work follows the client
rules (it joins a miss entry or is answered BUSY), and a source whose work was
answered BUSY sends it again. The retry controller takes the results of the
read stream in tile order and applies the table of the interface page.

Pipeline model
--------------

The model is one bank, one set, two lines (line 0 with both tiles, line 1
with its even tile) and a miss queue of one entry with two waiters. Each rule
is one clock cycle, in which the environment chooses the request that the
crossbar grants for the next cycle (or none). L2 requests and responses are
separate rules, so the L2 can answer after any number of cycles.

============================ ==================================================
Part                         As modelled
============================ ==================================================
H1                           The granted request drives the SRAM. Every request
                             reads the tag array and a LOOKUP also reads the
                             data array of its tile.
H2                           Tag compare with the write buffer forwarded over
                             the SRAM read, join or BUSY against the miss
                             queue, hit or miss.
Write buffer                 One entry per set that merges both rows and the
                             tag row. A row drains in a cycle in which H1 does
                             not read its array, the tag in a cycle with H1
                             empty.
Miss queue                   Join of LOOKUP and UPDATE to the line under miss,
                             BUSY for a third request and for any other line
                             of a held set.
Victim read                  Both rows of a dirty victim are read, with the
                             write buffer forwarded, in a free cycle. The
                             write-back is sent and the fill is written only
                             after it.
Fill                         Tag and both rows in one free cycle, then the
                             waiters in join order with their UPDATEs applied.
FLUSH and INVALIDATE         A dirty line takes a miss entry for its
                             write-back, the tag is written clean or invalid
                             through the write buffer.
Internal work                One record source (line 0, even tile, value 0)
                             that takes the H1 slot in a cycle with no grant
                             and no fill, victim read or tag write waiting.
need_cycle                   Raised when bank work has waited one granted
                             cycle. The crossbar then grants nothing in the
                             next cycle.
============================ ==================================================

Every decision of a cycle is taken from the registers at its start and
applied at the clock edge, as the RTL will do. A fill, for example, answers
the waiters the entry had at the start of the cycle.

Properties
----------

Both models check the same properties, written as invariants and as
assertions at the step where the event happens.

=================== ===========================================================
Group               Check
=================== ===========================================================
Data                A LOOKUP (or verify) returns the last UPDATE, record or
                    mark-raw to its tile in grant order, on a hit and after a
                    fill. Every line holds its last write in exactly one place
                    (the cache, a write-back not yet acknowledged or L2), so
                    L2 never loses a dirty line's update and a write-back
                    carries the latest rows.
Ownership           The L2 never holds two reads or two writes for one entry
                    id. A read response or write acknowledge is taken only by
                    an entry that sent that request, also after a core reset.
                    A miss entry is reused only after its fill and its write
                    acknowledge.
Order               Requests execute in grant order (the reference is written
                    in that order). An UPDATE granted before an evicting miss
                    ends up in the write-back, one granted after it is BUSY.
                    A request never joins an entry whose fill is being
                    written.
Deadlock            The environment can stop issuing at any time, and from
                    then on every state must drain to a quiet bank (no miss
                    entry, no request in flight, no work or verify pending).
                    A state in which nothing but a repeat of itself is
                    enabled is a deadlock (rumur's stuttering check). The read
                    stream posts whenever its queue has room, whatever the
                    retry table holds, and every verify must still get its
                    status with the table full.
Messages            Every result reaches a requester that waits for it (a
                    record, verify or mark-raw result without its work fails).
                    The retry table never holds one tile twice.
=================== ===========================================================

Runs
----

The figures below come from one run of ``model/murphi/run.sh`` with its
default of eight threads (``MODEL_THREADS``) on the project build machine.
The whole script took 3 min 27 s, compile included.

========== =========== =============== ========== ============================
Model      States      Rules fired     Time       Result
========== =========== =============== ========== ============================
messages   18,408,282  99,816,609      118 s      No error found
pipeline   5,083,874   41,123,124      62 s       No error found
========== =========== =============== ========== ============================

Both runs are above the one minute we aimed for but inside the 300 s limit.
A further cut would drop one of the collisions described above. Fewer
threads make the runs longer, and the limit was not tried with fewer than
eight.

Counterexamples
---------------

Each case below is written as a directed test for the testbench.

Join in the fill cycle (pipeline model, design change)
   A request in H2 that belongs to the set of a fill written in the same
   cycle joined the miss entry after the fill had answered its waiters, so it
   was never answered. The trace was: LOOKUP of line 0 odd, LOOKUP of line 0
   even one cycle later, the first misses, the L2 returns the line at once,
   and the fill takes the next free cycle while the second LOOKUP is in H2.
   We decided that a fill waits for a cycle in which H2 holds no request of
   its set, so the request is answered BUSY or joins in time. Directed test:
   client 0 sends a LOOKUP of the odd tile of a line that is not cached,
   client 1 sends a LOOKUP of the even tile of the same line one cycle later,
   and the testbench answers the L2 read with every delay from 0 to 4 cycles
   while the other clients are idle. Each request id must be answered exactly
   once, MISS or BUSY, with the line's data.

Forwarding while the buffer drains (pipeline model, model fault)
   An UPDATE of line 0 even was followed by a LOOKUP of the same tile and
   then a LOOKUP of line 0 odd. In the third cycle the buffered row drained,
   because H1 read only the odd array, and the first version of the model
   drained it before H2 forwarded from the buffer, so the LOOKUP returned
   the old value. In the RTL the buffer register still holds the row in that
   cycle. The model was changed to take every decision of a cycle from the
   registers at its start. Directed test: UPDATE tile T, LOOKUP T in the next
   cycle and LOOKUP of the other tile of the line in the cycle after, from
   three clients on one bank. The LOOKUP of T must return the UPDATE's data.

Waiters kept after the fill (message model, model fault)
   The first version of the message model kept the waiter list of an entry
   after its fill while the entry waited for its write acknowledge, and a
   verify that had finished was still found there. The list is now cleared
   at the fill. Directed test: a verify that misses on a line whose victim is
   dirty, with the L2 holding the write acknowledge until the verify status
   has been given. The status must be given once, and the acknowledge must
   free the entry.

Deliberate protocol faults
   To see the checks fail, the models were run on copies with a fault put in
   by hand. The run script does not carry them.

   ============================ ========== =======================================
   Fault                        States     Failing check and trace
   ============================ ========== =======================================
   Miss entry freed at its      5,509      Data invariant. UPDATE line 0 (miss,
   fill (message model)                    fill), LOOKUP line 1 evicts it, the
                                           fill frees the entry while the
                                           write-back is still in the L2, so
                                           line 0 is neither cached nor in L2.
   Miss entry freed at its      257,741    Data invariant, on the same eviction
   fill (pipeline model)                   of a dirty line 1 by a LOOKUP of line
                                           0.
   Unit up without waiting for  311        Read response for an entry without a
   ``l2_idle`` (message model)             read. LOOKUP line 2 misses, the L2
                                           takes the read, a core reset comes,
                                           and the old response arrives after
                                           the unit is up.
   Fill never written           13,600     Deadlock once the environment stops.
   (pipeline model)                        Two LOOKUPs of set 0 wait forever.
   ============================ ========== =======================================

Mark-raw model
--------------

``model/murphi/mark_raw.m`` checks that a mark-raw never takes effect over a
client UPDATE or a record of its tile that the bank started after the raw
verify read the row. The model follows one bank with two tiles cycle by
cycle, as the pipeline model does. Each clock cycle is one rule, which
chooses a client UPDATE of either tile in H1 or none, whether the request in
H2 is answered BUSY, what the work router takes when the landing register is
empty, and whether H1 goes to other work (a fill, a replay, a tag write or a
client request that is not an UPDATE). Every decision of a cycle is taken
from the registers at its start. Between cycles the write stream may post a
record of either tile, the read stream may post a raw verify of tile 0, the
result of a verify that has read the row may reach its queue, with or
without an error, and a blocked retry register may be released.

The cancel is held by the guard of the verify's check slot. A verify that
marks keeps its slot from the send until its mark-raw has left the retry
controller's queue, and the verdict and the mark-raw carry the slot number
to reach the guard's seen register.

============================ ==================================================
Part                         As modelled
============================ ==================================================
Registered starts            ``update_seen`` with the H2 request fields of the
                             cycle before (``update_key``), and the second
                             stage behind them. A start is a client UPDATE in
                             H1 or a record that H1 takes from the landing
                             register, whatever H2 then answers.
Verify queue                 Three entries, numbered round a ring as in the
                             RTL, and two check slots. A verify is sent under
                             the lowest free slot. The slot's guard is armed
                             when the router takes the verify and sets seen
                             on a registered start of its tile. A verify that
                             does not mark, because the row is RAW or its
                             result has an error, frees its slot when the
                             result arrives. A marking one keeps the slot
                             until the release.
Verdict slot                 Each entry keeps the slot it was sent under, and
                             the verdict carries the head entry's slot
                             (``verify_slot``).
Verdict register             One verdict with its slot. A mark verdict waits
                             while the mark-raw queue is full.
Mark-raw queue               Front and back, each with its verify's slot.
                             The front's cancel is the guard's seen register
                             (``slot_cancel``), so it includes starts up to two
                             cycles back. A cancelled front leaves without a
                             request.
Release                      The slot of a front that leaves, sent or
                             cancelled, is released in the next cycle
                             (``release_slot``) and can be sent again in the
                             cycle after that.
Landing register             One request. The router fills it in the cycle
                             after the bank issues the last one. A mark-raw
                             waits its first cycle there, and is voided by a
                             client UPDATE of its tile in H1 while it waits,
                             or in that first cycle by either registered
                             start. A voided mark-raw runs as a lookup.
H1                           A client UPDATE always wins. Otherwise the retry
                             register goes first and the landing register
                             only while the retry register is empty, and
                             neither while H2 holds work.
H2                           A request that is not BUSY takes effect in H2
                             order, which stands for a hit or for a join that
                             the miss queue keeps in line order. A verify
                             reads the mode of tile 0 and marks unless it is
                             RAW. BUSY work goes to the retry register, and a
                             BUSY client UPDATE is dropped.
Retry register               BUSY work, blocked until released. Clients pass
                             a mark-raw that waits there, so a client UPDATE
                             of its tile in H1 in its H2 cycle or later voids
                             it (``retry_void``).
============================ ==================================================

Two ghost bits follow each verify, its verdict and its mark-raw up to H2.
``late`` is set by a start of the tile in the cycle of the verify's take or
later, and ``stale`` by a client UPDATE or record of the tile that takes
effect after the verify read the row. The model checks these properties:

=================== ===========================================================
Group               Check
=================== ===========================================================
Order               A mark-raw that writes in H2 has ``stale`` clear.
Cancel              A mark-raw leaves the queue cancelled, or is voided, only
                    when ``late`` is set, so a mark-raw is never cancelled
                    while no update of its tile has started since its verify
                    was taken.
Slots               The verdict of a marking verify names the slot that the
                    verify was sent under. A held slot has exactly one holder
                    (its verify, verdict, mark-raw or pending release), and a
                    free slot has none.
Reach               Cover statements, which rumur fails when one is never hit.
                    A mark-raw takes effect, a voided one runs as a lookup, a
                    guard sees an update while its verify is in the queue,
                    while its verdict is in the verdict register and while
                    its mark-raw is at the back and at the front of the
                    queue, a cancelled front leaves, and a mark-raw is voided
                    in the landing register by a client UPDATE and by a
                    registered start, in H2 on the way to the retry register,
                    and in the retry register.
Queue               At most one verify is in the send register, and verifies
                    are sent and read in post order.
Deadlock            The streams and clients can stop at any time, and rumur's
                    stuttering check then finds any state that cannot drain.
=================== ===========================================================

The guards also cancel a mark-raw for an update that starts between the
verify's take and its read, although the verify reads that update. The
cancel check allows it, because ``late`` counts from the take. The mark-raw
is then lost, the tile keeps the update's metadata, and a later raw read of
the tile marks it again.

Slot of a waiting mark-raw
~~~~~~~~~~~~~~~~~~~~~~~~~~

A marking slot outlives its verdict, so the ring can come round to the
slot's entry number while its mark-raw still waits, or in the cycle of its
release. The slots check holds the verdict to the slot its verify was sent
under. A copy that finds the slot by comparing the head with the entry that
each marked slot was sent for, and ORs the matches, stops on that check in
28 steps with one thread: V2 marks under slot 1 and its mark-raw waits at
the queue front, two verifies that do not mark pass under slot 0, and V5,
on V2's entry number, is sent under slot 0, marks and leaves in the cycle
of slot 1's release with slot 0 OR 1. Without the slots check the same copy
reaches the order check, because V5's mark-raw reads guard 1 and a client
UPDATE that guard 0 saw after V5's read does not cancel it. In the RTL this
takes a mark-raw held for sixteen verdicts of its stream, which
``mark_slot_reuse`` (:doc:`verification`) builds.

The constant ``CANCEL`` set to false removes every guard and void bit, so
every mark verdict writes. ``run.sh`` builds that copy after the models and
fails unless it stops on the order check. With one thread its counterexample
has twelve steps after reset. The verify is taken, issues from the landing
register, and reads the compressed row in H2 while a client UPDATE of tile 0
is in H1. The verdict is mark, and its mark-raw lands, waits its cycle,
issues and writes RAW over that UPDATE (the trace has client UPDATEs of
tile 0 in most other cycles as well). ``update_after_mark`` builds the same
order at the ports.

We put each fault below into a copy of the model and ran it with one
thread. The run script does not carry them.

====================================================== ========== =============
Fault                                                  States     Failing check
====================================================== ========== =============
Slot released in the cycle the front leaves            1,391,058  None
Slot never released                                    21,000     Slots
Front cancel not read from the guard                   102,342    Order
Slot freed when the verdict leaves the queue           188,650    Order
Landing void without the second registered start       103,529    Order
Mark-raw issued in its first landing cycle             63,089     Order
No void by a client UPDATE in the landing register     103,621    Order
No void of a BUSY mark-raw in H2                       327,120    Order
No void while a mark-raw waits in the retry register   437,960    Order
Guard compare without the tile                         23,596     Cancel
Guard armed at the send instead of the take            27,522     Cancel
Landing client compare without the tile                37,968     Cancel
====================================================== ========== =============

The first fault shows that the one-cycle-late release is not needed for the
order. The slot is not read after its mark-raw has left, and the model with
that fault passes every check and hits every cover. For the fault that
frees the slot at the verdict, the copy also keeps a freed guard's armed and seen bits until the slot is sent
again, as the RTL does, and has no slot holder check. The mark-raw then
reads a guard that a later verify has cleared. The landing faults show why
the bank keeps a second stage. A client UPDATE starts in the cycle before
the router takes the mark-raw, so the front's cancel would see it only in
the cycle after the take, and the first registered start has already moved
on when the mark-raw lands.

Runs
~~~~

A copy of ``run.sh`` limited to ``mark_raw`` was run with
``MODEL_THREADS=4`` on the project build machine.

========================== ========== =========== ===== =========================
Model                      States     Rules fired Time  Result
========================== ========== =========== ===== =========================
mark_raw                   1,833,054  10,342,180  28 s  No error, every cover hit
mark_raw, CANCEL false     78,708     298,209     1 s   Order check fails
========================== ========== =========== ===== =========================

A failing run stops at the first error that one of the threads finds, so
its state count changes from run to run.

It leaves out:

* Verifies of the second tile, and the second read and write streams. The
  verdict register alternating between two verify queues and the release
  shared by both are not modelled.
* Verifies that are not raw. They never arm a guard, and they behave as a
  raw verify whose result has an error.
* The retry table, the status codes and their order, which the verify queue
  model checks.
* Records deeper than one waiting for the router, the record done and the
  table entry that it removes.
* The miss queue, the write buffer and the side register. Their waits are
  the BUSY and H1 choices, and a join takes effect at its place in H2 order.
* The latency of a verify result, which may reach its queue in the cycle
  after the read, sooner than the RTL can.
* The guard of a free slot. The RTL keeps its armed and seen bits until the
  slot is sent again, and the model clears them when the slot is freed,
  because no holder reads them then.
* Other ERROR verdicts and a replay that runs again after a tag error.

Decisions
---------

The interface page leaves the following open, and the models take one
choice each. The RTL must make the same choice or the models must change.

* FLUSH or INVALIDATE of a line under miss is answered BUSY. The interface
  page lets only LOOKUP and UPDATE join, and it says that FLUSH and
  INVALIDATE of a line that is not cached do nothing. Taken literally, a
  FLUSH granted after an UPDATE that joined the entry would finish while the
  line is still to become dirty, which breaks grant order.
* Internal work (records, verifies, mark-raw) follows the client rules. It
  joins a miss entry or is answered BUSY and is sent again by its source.
* The retry controller takes the results of one read stream in tile order.
  When two verifies of one tile on one stream both fail, the older gets RETRY
  and the younger FALLBACK.
* A fill waits until the write buffer holds nothing for its set, because a
  buffered row of the victim would otherwise drain over the new line.
* The write buffer merges by set, and tag row writes (an UPDATE of a clean
  line, FLUSH, INVALIDATE) go through it as well.
* In a free cycle the bank serves a fill first, then a victim read, then a
  tag write. Internal work takes the H1 slot only when none of these waits.
* A fill waits for a cycle in which H2 holds no request of its set (see the
  first counterexample).
* need_cycle is raised after one granted cycle in which bank work waited.

What the models leave out
-------------------------

Both models were cut down to run in under five minutes. They leave out:

* ERROR status, tag parity and SEC-DED faults, and the rewrite of a tag row
  after a parity error.
* The write buffer in the message model, which writes rows at once. The
  pipeline model carries the buffer with its forwarding and drains.
* The second tile of a line in the message model, and the odd tile of line 1
  and the second set in the pipeline model. The pipeline model has one miss
  entry, so a BUSY because the miss queue is full is not separate from a BUSY
  because the set is held there.
* FLUSH in the message model (INVALIDATE takes the same write-back path) and
  FLUSH and INVALIDATE in the stream mode.
* Two clients together with the streams. Collisions of two clients and of a
  client with stream work are checked in separate modes.
* The second write stream, the second read stream, and verify and record
  queues deeper than two and one. The table is shared, so a second read
  stream adds only another arrival order at the retry controller.
* Write buffer overflow. With one entry per set it cannot overflow in the
  models, and the RTL with fewer entries than sets must stall or throttle.
* Crossbar arbitration, response return queues, throttling for late answers
  and the hit latency bound. These are checked by the testbench.
* The tag sweep after reset (the model starts with every tag invalid) and
  the APB side.
