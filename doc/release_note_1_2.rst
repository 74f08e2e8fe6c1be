Release note 1.2
================

Release 1.2 of the metadata unit is a functional ECO of release 1.1 on the
same outline, pins, keep-out, supplies and macro placement, so a parent that
has placed release 1.0 or 1.1 can take it in place once it has moved its
clock to the new latency (see Timing, power and IR). It is the design of
commit 7bba628, signed off as commit 3bb7c7a, which has the same RTL,
constraints and flow and ``patience = 8``. Run 48, ``make signoff`` of
3bb7c7a beside the locked limits, ended ``SIGNOFF PASS`` with the lock
compared and 28 checks passed (record 017 in ``runs/``). Run 47, the same
of 7bba628 at ``patience = 3``, had stopped its timing audit after 180
minutes, and that audit took five hours in run 48 (record 016).

The ECO
-------

In release 1.1 a resolve pass that reads and writes one surface in the same
tile order, which puts all four streams on one bank sequence, got 0.98
sectors a cycle on a read stream. A verify slot was freed only when the
retry controller took its verdict in slot order, so one slow result held
the whole queue. Each record and verify queue now keeps sixteen entries in
post order behind eight slots, whose number still travels with the request.
A verify frees its slot once its result is checked and keeps its verdict in
its entry, and the verdicts still leave in the order the tiles arrived, one
a cycle. :doc:`streams` (Queue depth) derives the depth from a burst of
eight requests in 12 cycles, and :doc:`design_review` rows 26 to 29 and the
review of the queue change give the findings behind it.

============================ ====================================================
Item                         Release 1.2 (release 1.1 in brackets)
============================ ====================================================
Four streams in step on the  1.00 sectors a cycle in all 81 windows of
bank sequence                ``+seed`` 1 to 9 (0.98)
Streams in step on one bank  1.00, 0.95, 0.58, 0.44 for one to four (1.00,
                             0.96, 0.61, 0.47), the bank's own rate
Open tiles of a read stream  at most 19 between the last sector and the status
                             (11)
Verifies outstanding         up to 16 a stream (8)
Record and verify queues     16 entries, 8 slots each (8 slots)
Statuses, dones, record      unchanged: statuses in tile order, one verdict a
order                        cycle, records sent in post order, dones in result
                             order
============================ ====================================================

A read stream's ``ready`` falls in the cycle after the last sector of its
nineteenth open tile, so a decompressor that tracks its open tiles must now
hold 19 of them. The default workload keeps 4.00 lookups and 1.00 sectors a
cycle in every window of ``+seed`` 1 to 9.

The parent's view
-----------------

``make check-abstract`` compared the abstract and final DEF of run 47 with
the lists of release 1.0 and passed. The outline, the 3,534 signal pins,
VDD and VSS, the M8 and M9 obstructions, the keep-out and the 24 macros are
unchanged. The timing models keep their 92 arcs at 23 ports and read back
within 0.83 ps of flat timing.

Timing, power and IR
--------------------

============================ ================== ==================
Figure (sign-off)            Release 1.2        Release 1.1
============================ ================== ==================
Setup at SS                  +7.0 ps            +9.9 ps
Port registers to the mean   21.0 ps            19.2 ps
Clock-pin slew at TT         38.9 ps            38.4 ps
Hold at FF                   +3.2 ps            +5.0 ps
Hold at SS                   +11.7 ps           +7.1 ps
Global route, flow's timer   -1.4 ps            -40.2 ps
IR drop, worst rail          2.16%              1.84%
Synthesized cells            123,374            116,727
Placed and routed cells      146,692            137,038
============================ ================== ==================

The stream port fences raised the clock latency after the tree from about
340 ps to about 470 ps at SS (the tree builder's figure), because each
stream buffer's clock gate now drives flops along the whole edge column.
A parent that balanced its clock to release 1.1 must follow that change
(:doc:`integration`, Clocks and latency). Sign-off's mean ``clk`` arrival
at the port registers is 446.8 ps at SS, and every port register lies
within 21.0 ps of it (run 48). Power at the
workload is 234.6 mW at TT (229.5 mW for release 1.1).

The layout is judged at global route first (record 015). The stream port
fences took the last layout from -36.5 ps at global route to -1.4 ps, so
the margin rests far less on the repair than in release 1.1, whose layout
went from -40.2 ps at global route to +14.6 ps after the ECO.

Releases 1.0 and 1.1 stay buildable: ``git checkout 7a1b08b`` or ``git
checkout a2c6b68`` and ``make signoff`` in a clean clone rebuild them.

What is open
------------

* A mark-raw can write RAW over a record of its tile that took effect after
  the raw read's verify (review V2). It is as old as release 1.0, and
  :doc:`interface` names it.
* Late work can wait without bound behind replays that issue as the late
  channel takes the side register (S16). ``+test=late_chain`` keeps a record
  waiting 307 cycles at its bank with 60 pairs of misses and 5,707 with 960,
  against the 170-cycle work bound of :doc:`interface`, and release 1.1 has
  the same fault. It needs a client that misses on one bank in step with
  fills that the L2 returns within about seven cycles. Review row 30 gives
  the fix, which is in the release 1.3 candidate and not in this release.
* V2 now has a bench run of its own, ``+test=mark_raw_race``, which fails.
* Streams on one bank stay a bank conflict, and the run of four on one bank
  fails its alignment check. Four-sector tiles in step were not measured.
* The SRAM views are typical only, so the timing of every path through a
  macro is an estimate.
