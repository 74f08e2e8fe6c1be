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
The order of a mark-raw against the records of its tile is checked in
``mark_raw.m`` (see Mark-raw model below).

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

``model/murphi/mark_raw.m`` checks the rule of :doc:`interface` (Read streams
and retry) that a mark-raw never replaces a record of its tile that the work
router took after the raw verify. The model is one bank with two tiles. The
write stream has one record waiting for the router, to either tile, and the
read stream posts verifies of tile 0, raw or not, into a verify queue of
three entries. The router takes one request at a time in any order, and the
bank holds up to two taken requests. It applies them in take order for each
tile at any later step, which stands for a hit, a miss entry or the retry
register, and work of the other tile may pass. A verify reads the tile's
mode when it takes effect, and a raw verify of a tile whose mode is not RAW
gives the verdict mark.

============================ ==================================================
Part                         As modelled
============================ ==================================================
Guards                       Two. A raw verify takes one when the router
                             takes it, and the entries behind it are not sent
                             while both are held. The guard is freed when the
                             verdict leaves the queue, with the cancel bit set
                             from seen.
Take notice                  A record take reaches the guards, the verdict
                             register and the mark-raw queue one step late.
                             The next take at the bank waits for it, because
                             a guard armed in the cycle of the notice does not
                             see it.
Verdict register             One verdict, with its cancel bit. A mark verdict
                             waits while the mark-raw queue is full, and the
                             status is given when the verdict leaves.
Mark-raw queue               Two entries with cancel bits. A cancelled front
                             entry leaves without a request. The front is not
                             taken while a take notice is on its way.
============================ ==================================================

A notice sets the cancel bit wherever the mark-raw of its tile is at that
step. A move from one stage to the next may come before or after it, which
covers the RTL's OR of a take in the cycle of the move.

The model checks these properties:

=================== ===========================================================
Group               Check
=================== ===========================================================
Order               A mark-raw that takes effect was preceded at the bank by
                    no record of its tile that took effect after its verify
                    read the row. Ghost bits on the verify, the verdict, the
                    queue entry and the bank request follow each mark-raw.
Cancel              A mark-raw is cancelled only when a record of its tile was
                    taken after its verify, so a record of the other tile or
                    one taken before the verify leaves the mark in place.
Status              Every posted verify waits for exactly one status, and the
                    statuses come in post order (verifies are numbered modulo
                    four).
Guards              A guard is held only by a raw verify between its take and
                    its verdict, and never more than two at once.
Deadlock            The streams can stop posting at any time, and rumur's
                    stuttering check then finds any state that cannot drain.
                    This covers two guards held with a third raw verify and a
                    mark verdict behind them.
=================== ===========================================================

The constant ``CANCEL`` set to false gives the rule before the guards, in
which every mark verdict is sent. ``run.sh`` builds that copy after the
models and fails unless it stops on the order check. Its counterexample has
ten steps. A record of tile 0 and a raw verify of tile 0 are posted, the
router takes the verify and then the record, and the bank applies both, so
the verify reads the old compressed metadata and gives mark. The verdict
leaves, its OK status is given, the router takes the mark-raw and the bank
writes RAW over the record. The nearest directed test is the last part of
``mark_raw_race`` (:doc:`verification`), in which the record is taken after
the verify has read the row and while its mark verdict waits in the verify
entry. No test takes the record between the verify's take and its read.

Three more faults were put into copies by hand and each was caught. The run
script does not carry them.

=============================================== ====== ====================
Fault                                           States Failing check
=============================================== ====== ====================
``HOLD`` false (the front may be taken while a  13,106 Order
take notice is on its way)
Guard key without the tile (a record of any     10,276 Cancel
tile sets seen)
Guard armed before the pending notice is        9,232  Cancel
delivered
A raw verify waits for every other raw entry    193    Deadlock
to leave
=============================================== ====== ====================

The model has no credit timing for the landing register, so it does not show
whether the two cycles between takes at one bank would close the ``HOLD``
case in the RTL on their own.

Run by ``run.sh`` with ``MODEL_THREADS=2`` on the project build machine,
shared with a long timing job, on the commit that added the model, the model
took 15 to 17 s for 2,653,128 states and 12,138,700 rules fired, with no
error found. The copy without the cancel stopped on the order check after
7,919 and 8,314 states in two such runs, since the point at which a thread
finds the error varies. The figures in the fault table come from one run
each with two threads. With
verifies to both tiles the model ran past 300 s (over 44 million states), so
verifies go to tile 0 only.

It leaves out:

* Verifies of the second tile, and the second read and write streams. The
  verdict register alternating between two verify queues is not modelled.
* Client UPDATE of the tile, whose order against a mark-raw is free.
* The retry table and the status codes. A status is given or not.
* Records deeper than one waiting for the router, the record done and the
  table entry that it removes.
* The cycle timing of the RTL. A step is an event, so only the order of
  takes, effects and moves is checked, not how many cycles they take.
* ERROR verdicts and unreadable rows.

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
