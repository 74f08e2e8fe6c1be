Run 47: make signoff of release 1.2
===================================

Run 47 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
7bba628 in a fresh clone at ``/work/rel12``, beside the folder of the
locked limits, with ``build/`` an empty folder. It rebuilt the macro set,
synthesis (123,374 cells), the layout with the pins of release 1.0 (the
same final DEF as run 46, byte for byte), the GDS and the views, ran the
project's own checks, and then ``signoff run`` at six jobs.

It took 4 hours 51 minutes and ended ``SIGNOFF FAIL``: 24 checks passed
and the lock compared, but the clocks, sdc, constrained and exceptions
checks failed because the timing audit of mode func at SS did not finish.
Those four checks read one audit session, a single-threaded timer run, and
sign-off stops it after 180 minutes at ``patience = 3``. That session had
written 98,448 lines of its table when it was stopped, where the same
session of release 1.1 wrote 180,332 lines in 142 minutes, so at its rate it
needed about five hours. Nothing in these four checks was judged, so none of
them is a pass, and release 1.2 is not signed off. ``patience`` is now 8
(commit 62e7d95), which allows 480 minutes, and has not been run.

Mutant 90 of release 1.1 (``victim_age[2]`` of bank
6's shadow stuck at zero) is caught in this run's own draw by
``lockstep``::

    90,control,caught,test=lockstep,"rtl/bank_control.v:1074: banks[6].u_bank.u_shadow.victim_age[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 5)"

The bench note says the twelve runs took 41 s together on the loaded
machine, one over the 40 s that sign-off asks for; on an idle machine they
took 27.5 s (:doc:`verification` has the times).

The project's own checks::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    floorplan check: passed
    SCAN PASS: 17 chains, 2799 cycles
    SHADOW PASS: 8 banks, 3390 cycles
    XPROP PASS: 4060 cycles checked after reset
    LOCKSTEP PASS: 32 upsets
    timing slow: 92 arcs at 23 ports, worst difference 0.83 ps (tolerance 2.0 ps)
    timing typical: 92 arcs at 23 ports, worst difference 0.81 ps (tolerance 2.0 ps)
    timing fast: 92 arcs at 23 ports, worst difference 0.68 ps (tolerance 2.0 ps)
    VIEWS PASS
    abstract: 3536 pins, 106 obstructions on M8 and M9 compared, 84859 below held to the outline and out of the keep-out; placement: 24 macros
    ABSTRACT PASS
    seed 1: pass, 9 windows, 0 below 1.00
    (seeds 2 to 9 alike)

``make check-bounds`` passed all 18 runs; its longest waits were 19 cycles
of 495 for a tag write, 39 of 42 for a fill, 41 of 42 for a victim read, 38
of 170 for work and 130 of 1,531 for a MISS answer (``late_worst``).

The lines of ``signoff run``, each cut at 170 characters::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  size         2 of 2 items passed, 124 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 218 s
            note: unread inputs that are listed: 34
    PASS  placement    4 of 4 items passed, 257 s
    PASS  bench        16 of 16 items passed, 424 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 483 s
            note: 8 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.6% by the design's own bench alone, which is what binds at a release
    PASS  grid         7 of 7 items passed, 485 s
    PASS  crossings    8 of 8 items passed, 762 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 827 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
    PASS  lvs          7 of 7 items passed, 1556 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       11 of 11 items passed, 2980 s
    PASS  electrical   13 of 13 items passed, 3362 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 3374 s
    PASS  slack        36 of 36 items passed, 3393 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 3393 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 3658 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  rtl          7 of 7 items passed, 4084 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 575 of 120374 compare points rest on 20000 random cycles (banks[1].u_bank.buffer[0].row_n[32], banks[1].u_bank.buffer[3].row_n[0], banks[2
    PASS  ir           2 of 2 items passed, 5264 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 5472 s
    PASS  mutants      2 of 2 items passed, 6416 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 6433 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 102378 markers lie in 14 rules that stock blocks break too, and are not judged
    ERROR sdc          0 of 1 items passed, 15454 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/metadata_unit/rel12_build/signoff/metadata_unit/timin
    ERROR exceptions   0 of 1 items passed, 15454 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/metadata_unit/rel12_build/signoff/metadata_unit/timin
    ERROR constrained  0 of 1 items passed, 15454 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/metadata_unit/rel12_build/signoff/metadata_unit/timin
    ERROR clocks       0 of 1 items passed, 15454 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/metadata_unit/rel12_build/signoff/metadata_unit/timin
    PASS  routing      5 of 5 items passed, 15853 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_cycle=4 bench_stream_sectors_per_cycle=1 bench_aligned_stream_sectors_per_cycle=1 bench_hit_latency_cycles=6 bench_cycles=17315 bench_short_til
    SIGNOFF FAIL metadata_unit (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure of the run: setup +7.0 ps at SS, hold +3.2 ps at FF and
+11.7 ps at SS, 234.6 mW at the workload (TT, against 229.5 for release
1.1), IR drop 1.18% on VDD and 2.16% on VSS, 1,834,800 um of wire. It wrote
its 15 figures to the clone's ``runs/signoff.csv``. They were not copied
into this project, because the run did not pass, and ``runs/signoff.csv``
still holds those of run 41.
