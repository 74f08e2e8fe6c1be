Release note 1.0
================

Release 1.0 of the metadata unit is the design of commit 7a1b08b, with the
documents of the commit that carries this note. It rests on run 27, ``make
signoff`` of commit 7a1b08b from a clean checkout, which rebuilt synthesis,
layout and GDS and ended ``SIGNOFF PASS`` (record 011 in ``runs/``).

The withdrawn SRAM shape
------------------------

The memory release withdrew the 256x128 shape that the first plan gave
each bank for its data. Each bank now holds two ``fakeram_256x64`` data
macros, one for the even and one for the odd tile of a line, and one
``fakeram7_256x32`` tag macro: 16 data and 8 tag macros in the block. The
build takes the macro set from the installed kit (``make macros``) and
leaves the withdrawn shape out, and ``scripts/check_no_256x128.sh``, which
``make signoff`` runs, fails on any netlist or GDS that names it. It passed
on the synthesized and final netlists and the final GDS of run 27, and the
view read-back found no such cell in the hand-off GDS.

What changed for the integrator
-------------------------------

============================ ===================================================
Item                         Release 1.0
============================ ===================================================
Outline                      210.816 x 281.070 um, 59,254 um2 (first plan
                             170 x 228 um)
Macro area                   14,045 um2, 24 macros, nearly a quarter of the die
Pins                         3,534 signal pins, streams west and east on M4
                             and M6, clients north and L2, APB, test and
                             clocks south on M5 and M7, VDD and VSS on M9
Hit latency                  at most 7 cycles, unchanged (5 in the
                             workload, 7 in ``one_bank``)
MISS answers                 at most 407 cycles after the fill, under the
                             conditions of :doc:`interface`
Throughput                   4.00 lookups and 1.00 sectors a cycle in every
                             workload window of seeds 1 to 9
Timing                       setup +4.3 ps at SS and hold +3.7 ps at FF in
                             sign-off, the worst of both modes and all corners
Power                        226.2 mW at the workload's activity (TT)
IR drop                      1.07% on VDD and 1.67% on VSS, limit 3%
============================ ===================================================

The SRAMs have typical timing views only, so every figure on a path through
them is an estimate. Pins, clocks, resets, scan and supplies are in
:doc:`integration`.

How it was checked
------------------

* The netlist and the GDS: synthesis and the routed netlist are proved equal
  to the RTL with scan held off, sign-off's LVS traced the GDS to the
  netlist, and the withdrawn shape is absent from all three.
* The hit bound on the netlist: sign-off's gate simulation runs the twelve
  bench runs on the netlist, and every run checks every HIT, BUSY and ERROR
  answer against seven cycles.
* Forced shadow faults: ``make check-shadow`` forces a register inside each
  bank's shadow copy of the final netlist and expects exactly that bank's
  ``fault_lockstep`` bit, and ``make check-lockstep`` upsets each bank's
  occupancy registers in the RTL.
* The views: ``make check-views`` reads the abstract, GDS, timing models and
  SDC back, and holds the models' arcs at 23 ports to flat timing within
  2 ps.

What is open
------------

* The records of two tiles of one line are not merged into one operation, as
  the plan had it, so one sector a cycle holds only while at most two
  streams name one bank at a time.
* MISS answers are bounded by 407 cycles only while no request changes the
  tags of the fill's bank and no other work of that bank goes first.
* A work request can wait as long as fills keep taking its bank's free
  cycles, and a client that stays on one bank throttles every client.
* The SRAM views are typical only, so the timing of every path through a
  macro is an estimate.
