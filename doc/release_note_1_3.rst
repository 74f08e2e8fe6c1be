Release note 1.3
================

Release 1.3 of the metadata unit is a functional ECO of release 1.2 on the
same outline, pins, keep-out, supplies and macro placement, so a parent that
has placed release 1.0, 1.1 or 1.2 can take it in place. It is the design of
commit 0c13567, whose RTL is that of dc8cca4. It is not signed off, because
sign-off's size check fails: synthesis gives 124,700 cells against the bar
of 120,000, 1.5 times the 80,000 that the requirements plan, and
``signoff/pending`` lists it. Run 58, the whole ``make signoff`` of
0c13567 beside the locked limits, ended ``SIGNOFF OPEN`` with 27 checks
passed and the size check as the only failure (record 020 in ``runs/``).

The ECO
-------

Four changes reach the ports. Each has its row in :doc:`design_review`.

============================ ====================================================
Item                         Release 1.3 (release 1.2 in brackets)
============================ ====================================================
Mark-raw and records (V2)    A record of the tile that the router takes after
                             the raw verify cancels the mark-raw, and a record
                             whose done comes after the raw read's status is
                             never replaced (a later mark-raw could write RAW
                             over any record)
Raw verifies a stream        at most two between send and verdict; a third
                             raw tile waits (sixteen)
Work request at its bank     within 170 cycles without conditions (no bound
                             behind a chain of replays, S16)
Lookups while records dirty  4.00 a cycle (3.71 to 3.82)
clean lines
Tag write bound              985 cycles (495)
Statuses, dones, record      unchanged
order
============================ ====================================================

Release 1.3 has two faults in the mark-raw change, found after its release
and mended in release 1.4 (rows 34 and 35 of :doc:`design_review`). A
mark-raw can write RAW over a client UPDATE of its tile that was accepted
after the raw read's status. Raw tiles behind misses run at about 0.42
sectors a cycle, because a stream holds at most two raw verifies.

The parent's view
-----------------

``make check-abstract`` compared the abstract and final DEF of run 58 with
the lists of release 1.0 and passed. The outline, the 3,534 signal pins,
VDD and VSS, the M8 and M9 obstructions, the keep-out and the 24 macros are
unchanged. The timing models keep their 92 arcs at 23 ports and read back
within 0.83 ps of flat timing.

Timing, power and IR
--------------------

============================ ================== ==================
Figure (sign-off)            Release 1.3        Release 1.2
============================ ================== ==================
Setup at SS                  +11.2 ps           +7.0 ps
Port registers to the mean   30.1 ps            21.0 ps
Clock-pin slew at TT         41.4 ps            38.9 ps
Hold at FF                   +3.1 ps            +3.2 ps
Hold at SS                   +13.6 ps           +11.7 ps
Global route, flow's timer   -8.9 ps            -1.4 ps
IR drop, worst rail          1.85%              2.16%
SLVT share of routed cells   16.25%             not checked
Synthesized cells            125,101            123,374
Placed and routed cells      148,911            146,692
============================ ================== ==================

Sign-off's mean ``clk`` arrival at the port registers is 418.3 ps at SS,
308.0 ps at TT and 246.3 ps at FF, 28.5 ps earlier at SS than in release
1.2, so a parent that balanced its clock to release 1.2 must follow it
(:doc:`integration`, Clocks and latency). Power at the workload is 235.7 mW
at TT.

What is open
------------

* Sign-off's size check, as above.
* The two mark-raw faults above.
* Streams on one bank stay a bank conflict. The SRAM views are typical
  only, so the timing of every path through a macro is an estimate.
