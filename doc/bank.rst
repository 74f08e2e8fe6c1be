Bank micro-architecture
=======================

A bank is a direct-mapped, write-back cache of 256 metadata lines. It holds
one tag array (``sram_256x32``) and two data arrays (``sram_256x64``, even and
odd tile), a row datapath and two copies of ``bank_control``. The control
decides every operation and drives the SRAM commands and the datapath loads.
The datapath keeps the wide values: the H2 request data, the write buffer
rows, the requests waiting in the miss queue, the victim and fill lines, and
the answer registers.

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
H2        Tag row from the array, or the queued tag row when one is
          pending for the set. Parity, tag compare, and SEC-DED check and
          correction of the row that the request read, or the write
          buffer row when one is pending. Decision, and the answer
          register (HIT, BUSY, ERROR) or the late answer and work result
          register. Update rows are encoded here from the registered
          request data and enter the write buffer at the end of H2.
========= ==============================================================

The answer leaves the bank two cycles after ``client_valid``. LOOKUP and
verify read the tag array and the data array of their tile. UPDATE, FLUSH and
INVALIDATE read only the tag array, because an UPDATE replaces the whole row.

Internal operations use H1 cycles that no client request takes, in this
order of priority: a tag write from the queue, a fill, a victim read, a replay
of a request waiting in the miss queue, a work request held for retry, a new
work request. A write buffer row drains to its array in any cycle in which
H1 does not use that array, so drains also run beside client requests.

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
LOOKUP or UPDATE miss       Miss entry, the victim is written back if dirty.
                            The answer comes later as MISS.
FLUSH, INVALIDATE miss or   Nothing to do. HIT.
FLUSH of a clean line
=========================== ==================================================

A request is BUSY when it needs a resource that is full: a miss entry, a tag
queue slot or a write buffer slot. A work request that meets BUSY is kept in
the retry register and issued again after an entry finishes or a queue slot
drains, so every work request gets exactly one result.

Miss queue
----------

Each of the four entries holds the set, the new tag, the victim tag and up to
two requests (the allocating one included). An entry moves through these
steps, each one flag:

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
               write buffer full runs again.
free           Fill written, every request replayed and, with a dirty victim,
               the write acknowledge taken.
============== =================================================================

Replaying joined requests lets the fill use the normal hit path for joined
UPDATEs and LOOKUPs, including the row check, so their order is the join
order. The set stays held until the entry is free, so nothing else reaches the
line in between.

An L2 response is taken only for an entry that waits for it. A read response
for an entry without an outstanding read, or an acknowledge for an entry
without an outstanding write-back, is accepted and dropped, so a response from
before a reset never fills a new miss.

Write buffer and tag write queue
--------------------------------

The write buffer has four rows, each with its set and tile. An UPDATE to a
tile already in the buffer overwrites that row, so a tile has at most one
row there and no order among rows is needed. The tag write queue has four
slots and works the same way by set. Both are forwarded: the H1 compare picks
the slot and H2 reads it, so a LOOKUP sees every UPDATE granted before it. The
request directly behind another cannot see that one's write in its H1 compare,
so H2 also checks whether the request ahead wrote the same set or tile, and
then uses the slot it wrote. Misses and held sets use the same bypass for the
entry made by the request ahead.

Victim reads wait for an empty write buffer, so a dirty victim's write-back
always carries every UPDATE granted before the miss. Fills wait for an empty
tag queue and write buffer, so no older row can land on the new line.

Sweep and throttle
------------------

After reset the bank writes the 256 tag rows as zero, one a cycle, and then
raises ``up``. ``need_cycle`` goes high when an internal operation has found
no free cycle for two cycles in a row, when the write buffer holds three rows
or more, or when the tag queue holds two slots or more.

Lockstep
--------

The shadow ``bank_control`` gets every input of the primary through two
registers, reset and SRAM read data included, so it runs exactly two cycles
behind. Its outputs are compared with the primary's outputs after two
registers, and a difference sets ``lockstep_mismatch`` in the next cycle.
``inject`` flips the shadow's copy of ``client_valid`` for one cycle. The
comparator is quiet while either copy is in reset. The shadow does not fall
back into step after an injection, so the comparator keeps reporting until the
next core reset.

Decisions
---------

* Joined requests are replayed after the fill instead of being merged into
  the fill rows.
* The victim read waits for an empty write buffer rather than forwarding
  buffer rows into the write-back.
* An INVALIDATE of a clean line needs a tag queue slot, and is BUSY when the
  queue is full. This case and a full write buffer are rare, because
  ``need_cycle`` drains both early.
* FLUSH and INVALIDATE answer with zero data.
* A replay that meets a tag parity error answers ERROR and is not retried.
