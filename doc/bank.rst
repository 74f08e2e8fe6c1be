Bank micro-architecture
=======================

A bank is a direct-mapped, write-back cache of 256 metadata lines. It holds
one tag array (``sram_256x32``) and two data arrays (``sram_256x64``, even and
odd tile), a row datapath and two copies of ``bank_control``. The control
decides every operation: request decode, tag compare, hit and miss, valid and
dirty transitions, the miss queue, the write buffer, the tag write queue and
the SRAM commands. It drives the datapath through load enables, indices and
selects. Everything that is only carried stays in the datapath, so that the
shadow copy and its delay registers stay small.

Pipeline
--------

========= ==============================================================
Stage     Work
========= ==============================================================
H1        Select the client request, or in a cycle without one an internal
          operation. Drive address, enable and write of the three arrays.
          In parallel, compare the set (and tile) with the write buffer,
          the tag write queue, the miss queue and the request in H2, and
          register the results.
H2        Tag row from the array, with the valid and dirty bits of a queued
          tag row when one is pending for the set. Parity, tag compare, and
          SEC-DED check and correction of the row that the request read, or
          the write buffer row when one is pending. Decision, and the answer
          register (HIT, MISS for an uncached FLUSH or INVALIDATE, BUSY,
          ERROR) or the late answer and work result register. An UPDATE
          puts its metadata, encoded, into the write buffer at the end of
          H2.
========= ==============================================================

The answer leaves the bank two cycles after ``client_valid``. LOOKUP and
verify read the tag array and the data array of their tile. UPDATE, FLUSH and
INVALIDATE read only the tag array, because an UPDATE replaces the whole row.

Internal operations use H1 cycles that no client request takes, in this
order of priority: a tag write from the queue, a fill, a victim read, a replay
of a request waiting in the miss queue, a work request held for retry, a new
work request. Work and replays that have waited long go ahead of all of them,
and a long-waiting fill or victim read stops the replays and work (see Ages
and hold). Tag slots, victim reads, L2 reads and replays take the oldest slot
or miss entry first. The oldest write buffer row drains to its array in any cycle in
which H1 does not use that array, so drains also run beside client requests.
The row is picked from the buffer state alone. It is encoded on its way
into the buffer, from the H2 request register, so the array write data is
only a select among stored rows.

Decisions in H2
---------------

A set held by a miss entry is checked first. A LOOKUP or UPDATE to the line
of that entry joins it while the entry holds one request. Every other request
to a held set is BUSY. Otherwise:

=========================== ==================================================
Case                        Action
=========================== ==================================================
Tag parity error            ERROR, tag row queued as zero, no fill, no
                            write-back. A work update keeps its place in the
                            retry register and runs again after the rewrite.
LOOKUP hit                  HIT with the corrected row, or ERROR when the row
                            is uncorrectable.
UPDATE hit                  Row into the write buffer. A tag row with dirty
                            set is queued when the line was clean. HIT with
                            the data as written.
FLUSH hit, dirty            Miss entry for the write-back, tag row queued
                            clean. HIT.
INVALIDATE hit, dirty       Miss entry for the write-back, tag row queued
                            zero. HIT.
INVALIDATE hit, clean       Tag row queued zero. HIT.
FLUSH hit, clean            Nothing to do. HIT.
LOOKUP or UPDATE miss       Miss entry, the victim is written back if dirty.
                            The answer comes later as MISS.
FLUSH or INVALIDATE miss    Nothing to do. MISS, in the normal answer slot.
=========================== ==================================================

The answer data is the metadata for LOOKUP and UPDATE, and zero for FLUSH,
INVALIDATE, BUSY and ERROR. An uncorrectable row is zeroed in the datapath
before the answer register, and the control selects the data from the hit
decision alone.

A work request that meets BUSY is kept in the retry register and issued again
after an entry finishes or a queue slot drains, so every work request gets
exactly one result and only clients see BUSY.

BUSY cases beyond the interface
-------------------------------

The interface names a full miss queue, a full miss entry and a set held by
another line. The bank has these further cases, all caused by a full internal
queue or a pending refetch:

* An UPDATE hit whose tile has no row in the write buffer while all four rows
  hold other tiles and none of them drains in that cycle.
* An UPDATE hit on a clean line while the tag write queue has no slot for the
  set (all four slots hold other sets).
* A FLUSH or INVALIDATE hit on a dirty line while the tag write queue has no
  slot for the set, even with a free miss entry.
* An INVALIDATE hit on a clean line while the tag write queue has no slot for
  the set.
* A LOOKUP or UPDATE to the line of a miss entry that is waiting to fetch its
  line again after a replay error (see Miss queue). The entry takes no joins
  until it has been refilled.

The buffer case is rare, because a full buffer still takes an UPDATE in any
cycle in which a row drains, into the row that leaves. The H1 compare leaves
that row out, so a request behind it never matches the old tile. The tag
queue cases are not rare enough. A tag row can only be written in a cycle
without a client request, and up to seven requests already accepted reach H2
after ``need_cycle`` rises. In the ``one_bank`` run (every client on bank 0)
five UPDATEs of clean lines in a row can fill the four slots before the
throttle acts. The interface allows BUSY there and gives the queue's rules,
and the testbench's model accepts BUSY where the queue may be full. The
``one_bank`` run ends with a burst that fills the queue of bank 0 on purpose
and gets five BUSY answers out of sixteen UPDATEs.

Miss queue
----------

Each of the four entries holds the set, the new tag and up to two requests
(the allocating one included). The control keeps the set, the tag and a few
flags of each request (UPDATE, odd tile, work, error). The datapath keeps each
request's source and id and its metadata, and slot 0 of each entry also keeps
the victim tag, taken from the tag row when the entry is made. An entry moves
through these steps, each one flag:

============== =================================================================
Step           Condition to go on
============== =================================================================
victim read    Dirty victim only. The write buffer must be empty and the
               victim register free. Both data arrays are read in one cycle
               into the victim register.
L2 read        Miss entries only, sent once the victim rows are read.
write-back     Sent from the victim register once it holds the rows. FLUSH
               and INVALIDATE entries have only this and the acknowledge.
fill           The read response waits in the fill register until the tag
               queue and the write buffer are empty, then the tag row and both
               data rows are written in one cycle. The tag row is dirty when
               an UPDATE is among the entry's requests.
replay         Each request of the entry runs through H1 and H2 again, in
               join order, and is answered on the late channel (MISS or
               ERROR) or as a work result. A replayed UPDATE that finds the
               write buffer full runs again before the entry's next request.
free           Fill written, every request replayed and, with a dirty victim,
               the write acknowledge taken.
============== =================================================================

The L2 line of a read is built in the datapath from the entry's set and tag,
which the control gives, and a write-back takes the victim tag of its entry
instead.

A replay can find its line gone when the tag row fails its parity check
between the fill and the replay. Answering ERROR there would lose a work
update, because the work sources do not send it again. So a replayed work
update that meets a tag parity error, and any replayed request that misses,
is marked to run again. When the entry would be freed, it is opened anew instead for the
marked requests: it sends a new L2 read (both responses of the first use have
arrived by then), waits for the fill behind the zero row that the rewrite
queued, and replays the marked requests in their join order. A work update
therefore always completes, and its result carries the error flag. A replayed
client request or verify that meets the parity error itself still answers
ERROR.

Replaying joined requests lets the fill use the normal hit path for joined
UPDATEs and LOOKUPs, including the row check, so their order is the join
order. The set stays held until the entry is free, so nothing else reaches the
line in between.

Updates of one tile therefore take effect in the order in which H1 starts
them. A work request enters H1 only from the landing register, which the
router fills one request at a time, and no new work issues while the retry
register holds one, so the work of one tile keeps the order in which the
router took it. A request that joins a miss entry replays in join order, and
a marked request runs again in that order. Client requests go ahead of work
in H1, and where a client UPDATE passes a mark-raw the bank voids the
mark-raw (see Mark-raw). The guards of raw verifies (:doc:`streams`) rely on
this order.

An L2 response is taken only for an entry that waits for it. A read response
for an entry without an outstanding read, or an acknowledge for an entry
without an outstanding write-back, is accepted and dropped, so a response from
before a reset never fills a new miss.

Mark-raw
--------

A mark-raw is decided from the row that its raw verify read, so it must not
land over an update of its tile that the bank started after that read. The
guards of the verify queues cancel it while it waits in the retry
controller (:doc:`streams`, Verify queue). The bank reports the updates that
it starts for those guards, and it voids a mark-raw that lands too late for
them to stop it or that a client UPDATE passes inside the bank.

An update start is a client UPDATE in H1, which always wins H1, or a record
that H1 takes from the landing register. The bank registers it in
``update_seen`` for the cycle after H1, and its key (``{tag, set, odd}``) is
the control's H2 request fields (``stage_key``), where the request stands in
that cycle. The key is taken there so that no multiplexer on the late client
fields feeds it. A second stage (``update_seen_2``, ``update_key_2``) keeps
the start for one more cycle. Both verify queues see the first stage, and
the landing register compares both.

A mark-raw waits its first cycle in the landing register, even in a free
cycle, so that its void bit (``work_void``) is a register when the control
may issue it. The bit is set by a client UPDATE of the tile in H1 while the
mark-raw waits, and in the first cycle also by either registered start that
names the tile. Those two starts came before the mark-raw landed, but too late
for the guard to keep it in the retry controller. As an example, a client
UPDATE of the tile starts in H1 in cycle c. The guard's seen bit cancels the
queue front from c + 2. A mark-raw that the router took in c lands in c + 1
and meets the start in ``update_seen``, and one taken in c + 1 lands in c + 2
and meets it in ``update_seen_2``. One taken earlier has either issued
before c, so the UPDATE writes after it, or still waits in c and is voided
by the UPDATE itself. A voided mark-raw is issued as a LOOKUP, and the
router drops its result as it drops that of every mark-raw.

A mark-raw that must run again waits in the retry register, and clients pass
it there too. ``retry_void`` in the control is set by a client UPDATE of the
tile that H1 starts from the mark-raw's own H2 cycle on, and the retry then
runs as a LOOKUP. H1 starts no client request in a cycle that issues the
retry, so the register covers every client ahead of it. One compare on the
client fields serves the H2 cycle and the wait, against the H2 fields while
H2 holds work and against the retry fields after. The control knows a
mark-raw in H2 by source 4 in the request tag (``stage_mark``), qualified by
``stage_work``, because a client's source and id share those bits.

Records never pass a mark-raw inside the bank, because they enter H1 only
from the landing register behind it.

Write buffer and tag write queue
--------------------------------

The write buffer has four rows, each with its set and tile in the control and
its 48 metadata bits in the datapath. An UPDATE to a tile already in the
buffer overwrites that row, so a tile has at most one row there and no order
among rows is needed. The tag write queue has four slots and works the same
way by set. Both are forwarded: the H1 compare picks the slot and H2 reads it,
so a LOOKUP sees every UPDATE granted before it. The request directly behind
another cannot see that one's write in its H1 compare, so H2 also checks
whether the request ahead wrote the same set or tile, and then uses the slot
it wrote. Misses and held sets use the same bypass for the entry made by the
request ahead.

A queue slot keeps only the dirty and valid bits in the control. We can do
that because a queued row that is valid always carries the tag that the array
holds for its set: only hits queue valid rows, and a fill waits for an empty
queue. So H2 compares the array tag in every case, and checks the array
parity unless the queued row is invalid. The datapath takes the tag bits, and
their parity, from the tag row when the slot is written and adds them when
the row drains.

Victim reads wait for an empty write buffer, so a dirty victim's write-back
always carries every UPDATE granted before the miss. Fills wait for an empty
tag queue and write buffer, so no older row can land on the new line.

Datapath registers
------------------

===================== ====== ==================================================
Register              Bits   Loaded
===================== ====== ==================================================
Request (H2)          54     Every H1 request: source and id, metadata.
Retry                 54     A work request that must run again.
Miss slots            8 x 54 A request that allocates or joins an entry.
Victim tags           4 x 20 With slot 0, from the tag row.
Write buffer          4 x 55 An UPDATE hit, encoded (the top nine row bits are
                             always zero and are not stored).
Queue tags            4 x 21 A tag write queued, from the tag row.
Victim line           128    A victim read, both rows as stored.
Fill line             128    An L2 read response for a waiting entry.
Answer                54     An answer in the normal slot.
Late answer or result 54     A late answer or a work result.
Update start          1      Every cycle: H1 started a client UPDATE or a
                             record.
Earlier update start  1 + 29 The update start and its key, a cycle later.
Landing wait and void 2      Every cycle: the landing register's request has
                             waited a cycle, and a mark-raw there is void.
===================== ====== ==================================================

Registers that load straight from another register, or drive a port, hold the
complement in the RTL (``_n``), because the kit's flip-flops have only an
inverting output and an inverter per bit would follow otherwise.

Sweep and throttle
------------------

After reset the bank writes the 256 tag rows as zero, one a cycle, and then
raises ``up``. With four clients on four distinct banks each bank is free in
half the cycles at random, so internal work often waits a few cycles and
nearly always gets its cycle soon. ``need_cycle`` therefore goes high only in
these cases:

* A tag write, fill, victim read or replay has found no free cycle for 15
  cycles in a row. With a bank free half the time this happens about once
  in 30,000 waits.
* A work request (record, verify or mark-raw, or one held for retry) has
  found no free cycle for 31 cycles in a row, with no other internal work
  waiting.
* The write buffer is full, or the tag queue holds two slots or more.

The tag queue has no relief beside client requests (see BUSY cases beyond
the interface), so the two-slot term guards it: a burst of UPDATEs of clean
lines on one bank reaches two slots within a few cycles and is throttled
there. A single waiting tag write asks for a cycle only after 15 cycles,
because the first record to every clean line queues one, and with two write
streams on fresh lines a window of 1,000 cycles has some 170 of them. A short
wait would lower every ready for many of them (see Throttle figures).

A throttle still lowers every client's ready only while the bank serves a
granted request, so ready is low for at most six cycles.

Work requests get the long wait because their queues can hold them, and a
throttle costs every client its requests. The random bank order of the
workload gives one bank client requests 15 cycles in a row now and then.
With ``+seed=25`` on the RTL of commit 506fc5b, bank 0 had client requests
from cycle 3851 to 3867 while a work request waited, so every ready was low
in cycles 3867 and 3868 and that window gave 3.99 lookups a cycle.

A bank issues a work request only in a cycle without a client request. The
next one reaches the landing register two cycles later, because the credit
goes back to the router at the next edge, and the side register holds one
result at a time. The router offers ``result_ready`` to a bank whose H2
holds a work request, so the result is taken in its first cycle in the side
register and the bank can issue again two cycles after the last. Before that
change the ready came a cycle later, and a bank took at most one work request
every three cycles. Counting one more cycle on average for a free one, a bank
with work waiting now takes about one request every three cycles under
random client traffic, against one every four before.

Throttle figures
~~~~~~~~~~~~~~~~

Measured with the top-level testbench in Verilator, ``+test=workload`` with
``+seed`` 1 to 9, each run measuring nine windows of 1,000 cycles (81 in
all), on the RTL of commit 6100672 and after commit cc13423:

========================================= ============ ============
Figure                                    Before       After
========================================= ============ ============
Windows below 4.00 lookups a cycle        2            0
Windows below 1.00 sectors a cycle        29           0
Lowest lookup and stream rates            3.99, 0.98   4.00, 1.00
Cycles with every ready low (client 0)    3            0
Stream input cycles held                  272          0
``hit_latency_cycles`` (``one_bank``)     7            7
========================================= ============ ============

After the change the workload also passes with ``+seed`` 10 to 39, so all 351
windows of ``+seed`` 1 to 39 give 4.00 and 1.00. The holds were the record
queues and the verify queue filling while two or three streams named one
bank (see :doc:`streams`), and the three low-ready cycles were the 15-cycle
throttle of a waiting work request. With ``+seed`` 10 to 39 and the 15-cycle wait
still in place for work requests, one run of 30 failed on such a throttle.

Before, with the window of 2,000 cycles that followed a lead-in of 1,000
cycles, the rates were 3.99 to 4.00 lookups and 0.98 to 1.00 sectors a cycle
on seeds 1 to 9. The lead-in is kept, because the first tag write of every
line of the working set still needs a free cycle of its bank. With the
two-cycle tag wait of release 1.2, the first window fell below 4.00 lookups
a cycle without it (see :doc:`verification`). The short lead-in was not
measured again with the 15-cycle wait.

Trials with the tag-write wait at four cycles instead of two raised the
lookup rate of an earlier bench to 3.98 to 3.99, but ``one_bank`` then
failed with seed 1, and with eight cycles with seed 4, both on an UPDATE
answered BUSY for a full tag queue. Those trials ran before the model
bounded the tag queue (see :doc:`verification`). It now accepts BUSY wherever
the queue may be full, and ``one_bank`` passes with the 15-cycle wait.

With ``+clean_lines`` the workload leaves the 256 lines of each write stream
clean, resident after one LOOKUP each, and measures two windows of 1,000
cycles after a lead-in of 200, while the write streams start 160 to 178
tiles on fresh lines in each window (see :doc:`verification`). Measured in
Verilator with ``+seed`` 1 to 9 on the RTL of commit 98756ef, with the
two-cycle wait, and of commit 49400b8, with the 15-cycle wait:

========================================= ============ ============
Figure                                    Two cycles   15 cycles
========================================= ============ ============
Lookups a cycle, first window             3.71 to 3.82 4.00
Lookups a cycle, second window            3.72 to 3.82 4.00
Sectors a cycle, every window and stream  1.00         1.00
Windows below 4.00 lookups a cycle        18 of 18     0 of 18
Longest tag write wait in 59 runs         19           32
========================================= ============ ============

On the same two commits the normal workload gives 4.00 lookups and 1.00
sectors in every window of ``+seed`` 1 to 9, and the tag queue burst of
``one_bank`` gives 5 BUSY of 16 on ``+seed`` 1 to 5. The 59 runs are these
three sweeps and the twenty runs of ``make check-bounds`` on ``+seed`` 2 and
3, all built with the probes. ``make check-bounds`` (``+seed`` 1) and ``make
check-streams`` pass on the 15-cycle wait.

Ages and hold
-------------

The throttle above asks for a cycle, but the starve count behind it restarts
on any issue, so one kind of work that keeps issuing could keep another
waiting for good. A fill every 20 cycles on a bank whose other cycles the
clients take held a record in release 1.0, and clients that changed one
bank's tags in every cycle kept its tag queue from ever being empty, so a
waiting fill was never written. Each kind of internal operation therefore
keeps an age of its own, five bits that count every cycle the kind waits and
restart only when it issues:

=============== ============================================ ==============
Age             Counts while                                 Limit
=============== ============================================ ==============
``fill_age``    the fill register holds a response           31, hold
``victim_age``  an entry wants its victim read and the       31, hold
                victim register is free
``replay_age``  an entry wants a replay                      15, late
``work_age``    a new work request waits, or the retry       31, late
                register holds one that is not blocked
=============== ============================================ ==============

A victim read that waits for the victim register and a retry that waits for
its set wait for the L2, which the hold could not speed up, so they don't
age.

A work request that meets BUSY waits in the retry register until an entry
finishes or a tag slot or buffer row drains, and a client that keeps missing
on the bank could take each one that frees before the retry gets a cycle.
The retry register therefore has a fifth age, ``retry_age``, which counts
while it holds a request and restarts only when it empties. At 31 the bank
sets ``reserve``, and while it is set a client request in H2 finds no room
for a new miss entry, tag slot or buffer row, so it is answered BUSY and
takes nothing. Joins, forwarded rows and slots, hits that need nothing new
and the rewrite after a tag parity error go on. New work waits behind the
retry register anyway, so the next entry, slot or row that frees goes to the
retry.

Late work goes ahead of every other internal operation, tag writes included,
in the next cycle without a client request in which the side register is
empty at the edge, and a late replay goes next. While work is late, a replay
that is not late does not issue at all. Otherwise each take of a late answer
could issue the next replay, the side register would never be empty at an
edge, and the late work would wait for as long as a client kept missing in
step with the fills (row 30 of :doc:`design_review`). The side register is read
from its flip-flops there, so ``late_ready`` and ``result_ready`` stay off
this select. While a late one waits, ``need_cycle`` stays high, so the
throttle keeps giving the bank free cycles. Passing a queued tag write is
safe, because every request reads the queue by forwarding.

A fill or a victim read waits for an empty tag queue and write buffer, which
a free cycle alone does not give. At its limit the bank raises ``hold``
instead, and the crossbar holds every client's ready low while any bank's
hold is high, busy or not. The bank then issues only tag writes, the fill
and the victim read, so nothing refills the queue or the buffer, and drops
the hold in the cycle after the operation has issued. With the hold high in
cycle h, every ready is low from h+1. At most four requests for the bank were
accepted by then, one a client, and they reach H1 by h+4. From h+5 every
cycle is free: the four tag slots are written one a cycle, the four buffer
rows drain beside them, since a tag write uses only the tag array, the fill
issues in h+10 and a victim read in h+11. The hold is low in h+12, and ready
is high again in h+13. A fill is therefore written within 42 cycles of
entering the fill register, and a victim read issues within 42 cycles of the
victim register being free. When both a fill and a victim read have reached
31, the hold ends after the victim read. Other banks' requests stop at h+4 as
well, so their holds end by h+12 too. The OR of the eight hold registers
reaches the ready registers of the crossbar in one cycle, a register to
register path that the constraints time like any other.

Victim reads, L2 reads and replays pick the oldest miss entry by allocation
order, held as six bits, one for each pair of entries. The tag queue drains
its oldest slot the same way. In release 1.0 the lowest-numbered entry and
slot went first, so an entry that kept refilling could put off another for
good. The victim, replay and tag slot picks are made a cycle ahead, among the
entries and slots that stay, so that they add no logic in front of the array
addresses, the H1 compare and the tag write row. A pick that no longer wants,
or a slot queued in the cycle before, costs one cycle.

A queued tag row waits only behind older slots, late work and late replays,
and client requests. After any internal issue, ``need_cycle`` rises 15
cycles later while a slot waits, and the throttle gives a free cycle within
five more, so each write comes within 22 cycles of the issue before it.
A slot has at most three older ones. In a wait of T cycles at most T/31 + 1
late works can take those free cycles. No fill issues while the slot waits,
because a fill needs an empty queue, so only the four entries filled before
it can replay, each at most twice. A replay that is not late stands behind
the tag write. So T <= 22 (4 + T/31 + 1 + 8), which gives a bound of 985
cycles. Holds only shorten it, because the queue then drains in every cycle.
With the two-cycle wait of release 1.2 the same count gave 495 cycles, with
T/15 + 1 late replays in place of the eight.

The starve count and the other ``need_cycle`` rules stay as they were, so
four clients on distinct banks see no new throttles, and holds and
late work come only where a bank is kept busy for tens of cycles. The bounds
that follow for a MISS answer, a work request and the ready are in
:doc:`interface`.

Lockstep
--------

The shadow ``bank_control`` gets every input of the primary through two
registers, reset and SRAM read data included, so it runs exactly two cycles
behind. Its outputs are compared with the primary's outputs after two
registers, and a difference sets ``lockstep_mismatch`` in the next cycle.
``inject`` flips the shadow's copy of ``client_valid`` for one cycle. The
comparator is quiet while either copy is in reset.

Both copies must agree from any start state, because gate simulation and
silicon start from random values. Most control outputs come from reset
registers, but the array addresses, the tag write row and the L2 set and tag
come from registers without a reset (entry, buffer, queue and retry sets and
tags), and they carry those values while nothing uses them. Resetting those
registers would cost a reset gate per bit in both copies, about 200 bits a
copy, and their clock gates would have to open during reset. The comparator
instead counts each of these fields only in cycles where
the primary's qualifier says it is used:

=============================== ===========================
Field                           Compared while
=============================== ===========================
``tag_address``                 ``tag_enable``
``tag_write_row``               ``tag_write``
``even_address``                ``even_enable``
``odd_address``                 ``odd_enable``
``l2_req_set``, ``l2_read_tag`` ``l2_req_valid``
=============================== ===========================

The occupancy registers that steer the datapath (see Clock gates after the
first layout) are control outputs like any other and are compared in every
cycle. ``stage_odd`` has no reset, but it loads zero in the first cycle of a
reset because no request is valid then.

The qualifiers are compared in every cycle, so a copy that uses a field when
the other does not is still caught. Each field starts its own group of eight
bits in the compare, so one gate a group does the masking. The indices
``forward_index``, ``buffer_index`` and ``queue_index`` and the flag
``read_forward`` are instead zeroed in the control when they are unused,
because the H1 compare registers behind them load from the unset request
fields of an empty stage.

Each of the twelve runs of the top-level testbench passes in Verilator from
all ones (``+verilator+rand+reset+1``, seeds 1 and 5) and from random starts
(``+verilator+rand+reset+2`` with ``+verilator+seed`` 7, 23 and 101). In the
four-state simulator each run passes once from unknown values, once from all
ones and once from random start 3 of the unit, and ``resets_together`` also
from random starts 1, 2, 4 and 9. Before the change ``resets_together``
failed at cycle 73 with ``fault_lockstep[0]``. With only the comparator
masked, five runs with ``+verilator+seed+23`` and one with seed 7 still
failed later, on ``read_forward`` and the buffer indices, which led to their
zeroing.

At eight banks the control has 96 inputs and 147 outputs, and the
comparator sees 138 of them. The others are ``fill_free`` and ``slot_held``,
which gate the fill line and the miss slots. They are decoded from control
state that the compared outputs also show, but a fault in that decode alone
is not seen, as in any datapath gate. Moving the victim tags, the
queued tag bits and the line build into the datapath took the wide tags off
the outputs, but the new indices and the parity bit put about as many back.
The occupancy registers then added four compared outputs and took away the
uncompared ``next_read_odd``.

Each delay line holds the complement in its second stage, so that no
inverter sits between the stages. The two ``bank_control`` instances carry
keep attributes, and the delay registers are kept by the register-keeping
settings of synthesis. A keep attribute on the delay registers themselves
made synthesis build a true-polarity net for every bit, which cost two
inverters a bit (about 800 cells a bank), so they carry none. The one-bank
trial synthesis keeps all 460 delay register bits.

An injection makes the shadow see a request that the primary did not (or miss
one that it did). If that request changed no state, for example a LOOKUP that
hits, the shadow is back in step once its answer has passed, and the
comparator differs for a few cycles (three in the unit testbench). If it
changed state, for example by making a miss entry or queueing a tag row, the
shadow stays out of step, and the comparator can differ in every cycle until
the next core reset. Both are allowed: the sticky lockstep bit and
``fault_lockstep`` are what count, and the LOCKSTEP counter then goes on
counting cycles until the reset.

Size and timing
---------------

The figures come from a one-bank trial synthesis at BANK_BITS 3 with the SS
LVT libraries and the typical-only SRAM views, a 714 ps clock and 100 ps
port delays, with registers kept. They are estimates.

============================== ========== =========
Part                           Before     After
============================== ========== =========
Primary ``bank_control``       2,871      2,054
Shadow ``bank_control``        3,025      2,149
Bank level (datapath, delay    4,038      3,609
registers, comparator, gates)
Total cells                    9,934      7,812
Registers                      2,745      2,545
Clock gates                    18         48
============================== ========== =========

The cells went down through the following changes:

* Victim tags, queued tag bits and the L2 line build moved into the
  datapath, and the queue slots in the control narrowed to two bits.
* Write buffer rows hold 48 metadata bits instead of 64 row bits.
* Clock gates on the wide control registers (entry set and tag, buffer and
  queue slots, retry register) in place of load multiplexers.
* Complement storage where a register feeds a register or a port, and no keep
  attribute on the delay registers.
* No address masking in the control for disabled arrays or an idle L2
  request.

The bank is still about 1,800 cells above the 6,000 that was aimed for, and
eight banks come to about 62,500 cells. What remains is mostly state that the
interface asks for: 2,545 registers, of which 460 are the delay lines, 512
the miss slots and victim tags, 256 the victim and fill lines and 824 the two
control copies.

The worst path before was -94 ps, from the H2 request data register through
the row encoder into a write buffer row. It is gone, because the buffer takes
the metadata and the encoder sits on the drain. In the trial the worst
remaining path is -5.5 ps without wire and buffer estimates, from the shadow's
bypass flag of the request ahead through the H2 join decision into an entry
flag. With the layout estimate every path meets the clock by 11 ps, and the
latest one runs from the buffer state through the drain encoder to the odd
array's write data.

The SRAM read path to the answer register has 19 ps of slack with the SRAM's
typical 218 ps clock-to-output. That is about 450 ps of logic, and about
475 ps with the wire estimate, which is above the 430 ps that the derated
clock-to-output of 240 ps leaves. The SEC-DED flip is no longer gated by the
overall parity, and an uncorrectable row is zeroed in the datapath rather
than through the control, which took about 25 ps off. The layout of run 13
meets setup on this path at every corner in sign-off (run 14).

Unit synthesis
~~~~~~~~~~~~~~

Synthesis of the whole unit (``make synth``), before and after the throttle,
drain, credit and lockstep changes, with the estimate of the layout:

=========================== ========== ==========
Figure                      Before     After
=========================== ========== ==========
Cells                       105,418    105,490
Registers                   34,346     34,394
Slack at 714 ps (estimate)  +6 ps      +12 ps
=========================== ========== ==========

The latest path now runs from a write buffer valid bit through the H1
compare into ``h2_prev_tag``. Two paths cross the die in one cycle that did
not before, and they must be checked after placement: ``result_ready`` and
``late_ready`` reach the operation select and so the SRAM address of every
bank, and ``work_credit`` of each bank reaches the router's grants and the
send registers of the queues.

Clock gates after the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pin of a gate is reached about 100 ps before the registers behind
it, and its enable needs about 50 ps of setup. In the layout of commit
61345e6 the gates whose enable came from the H2 decision missed setup by up
to 69 ps, because that decision follows the tag compare on the array data.
We now gate the H2 registers by what stands in H2, which comes from a
register, and leave the decision to the data:

====================== ======================================= ==============
Register               Gate enable                             Late decision
====================== ======================================= ==============
Answer                 H2 holds a request                      not needed
Late answer or result  H2 holds a work request or a replay     not needed
Retry                  H2 holds a work request                 not needed
Miss slot              H2 holds a request, slot holds none     not needed
Write buffer row       H2 holds a request                      select at D
Queue tags             H2 holds a request                      select at D
Fill line              the control holds no fill               not needed
====================== ======================================= ==============

The answer register is read only in the cycle after its load. The side
register is empty whenever a work request or a replay reaches H2, since such
an operation issues only when the register is free or being taken. The retry
register is free whenever a work request reaches H2, because no other work
issues while it is held. A slot that holds no waiting request may take any
value. Buffer rows and queue tags are overwritten by a forwarded UPDATE or
tag write while in use, so they keep a select. The control's own retry
fields load with every work request for the same reason. On the layout of
commit fd75d57 the worst bank path is -16 ps, against -69 ps before.

The three occupancy bits (``stage_full``, ``stage_side``, ``stage_work``)
and the decoder's array select (``stage_odd``) are registers of
``bank_control`` and leave it as outputs. They hold what the control also
holds in ``h2_valid`` and its work and replay flags, but in flip-flops of
their own, so that every gate enable and the decoder select still come
straight from a register and the wide datapath adds no load to the H2
decision. The registers hold the complement, so the flip-flop's inverting
output drives the port with no inverter behind the kept hierarchy. Each
register drives these loads, besides one delay register of the compare:

=============== ==========================================================
Register        Loads in the datapath
=============== ==========================================================
``stage_full``  Enables of the answer gate, the four buffer row gates and
                the four queue tag gates, and the eight AND gates of the
                miss slot enables
``stage_side``  Enable of the side register's gate
``stage_work``  Enable of the retry register's gate
``stage_odd``   Select of the 64-bit array multiplexer in front of the
                decoder
=============== ==========================================================

In synthesis (``make synth``) of commit 8f05a7d the flip-flop of
``stage_full`` drives nine gate enables, two inverters for the slot enables
and the delay register, and that of ``stage_odd`` drives a tree of five
buffers and inverters in front of the multiplexer.

Up to commit f1d8f52 these four were registers of the bank level, loaded
from the control's H1 outputs, and the comparator did not see them. A fault
in one of them then left a datapath register unloaded, or decoded the wrong
array, without a lockstep error. Moving them cost 96 registers over the
eight banks (four more in each control copy and eight more delay register
bits, less the four bank-level copies):

=========================== =============== ===============
Synthesis (``make synth``)  Commit f1d8f52  Commit 8f05a7d
=========================== =============== ===============
Cells, macros included      110,741         110,814
Registers                   34,718          34,814
Area (um2)                  32,441.6        32,492.4
Slack at 714 ps (estimate)  +2 ps           +7 ps
=========================== =============== ===============

The slack is the synthesis estimate of the layout. The layouts of this RTL
and of the changes that followed are runs 21 to 27 in ``runs/``.

Decisions
---------

* Joined requests are replayed after the fill instead of being merged into
  the fill rows.
* The victim read waits for an empty write buffer rather than forwarding
  buffer rows into the write-back.
* The oldest buffer row is the only drain candidate in a cycle, so that its
  encode can start at the clock edge.
* An INVALIDATE of a clean line needs a tag queue slot, and is BUSY when the
  queue is full.
* A replayed work update that meets a tag parity error, and any replay that
  finds its line gone, runs again after the entry has fetched the line anew.

Unit testbench
--------------

The scratch testbench drives one bank with random client and work traffic
against a reference model and random back-pressure on ``late_ready``,
``result_ready`` and the L2 request ready, then directed cases: an
uncached FLUSH and INVALIDATE, single and double row errors, a tag parity
error on a dirty line, a work update meeting a parity error on its first
pass and, separately, on its replay after the fill, a stale L2 response, an
injection and a reset. Late answers and results are checked in the cycle
after the bank loads them, which is their place in execution order. It
passes in Verilator and in the four-state simulator. The FLUSH, INVALIDATE
and replay cases fail on the bank as it was before these changes. The
testbench runs only at BANK_BITS 3. At BANK_BITS 2 the RTL was linted, not
simulated.
