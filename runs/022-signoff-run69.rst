Run 69: make signoff of release 1.4
===================================

Run 69 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
b6e958a in a fresh clone beside the folder of the locked limits, with an
empty build folder. It rebuilt synthesis (129,918 cells), the layout (byte
for byte the final DEF of run 63: +20.8 ps of setup and +8.0 ps of hold by
the flow's timer, 154,525 cells), the GDS and the views, ran the project's
own checks and then ``signoff run`` at six jobs. It took 3 hours 32
minutes and ended ``SIGNOFF OPEN``: 27 checks passed, and the size check
failed under its row in ``signoff/pending``. Release 1.4 is therefore not signed off.

The size check counts 129,640 synthesized cells, buffers and ties aside,
against its bar of 120,000, which is 1.5 times the 80,000 cells of the
locked limits. The mark-raw mend added about 4,800 cells to release 1.3's
125,101 (record 021). Everything else passed, with the lock compared. The
pending row that b6e958a carried still gave release 1.3's count in its
reason, as the size line below shows; the next commits give release 1.4's.

The timing audit of mode func at SS took 2 hours 26 minutes (195,397 lines), against 2 hours 35 minutes in run 58. The machine ran two
landing checks (runs 70 and 72), one set of function checks (run 71), the
Murphi models and short bench builds beside it, which the audit's single
thread shared.

The project's own checks::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    floorplan check: passed
    SCAN PASS: 17 chains, 2860 cycles
    SHADOW PASS: 8 banks, 3390 cycles
    XPROP PASS: 4060 cycles checked after reset
    LOCKSTEP PASS: 32 upsets
    timing slow: 92 arcs at 23 ports, worst difference 0.72 ps (tolerance 2.0 ps)
    timing typical: 92 arcs at 23 ports, worst difference 0.71 ps (tolerance 2.0 ps)
    timing fast: 92 arcs at 23 ports, worst difference 0.61 ps (tolerance 2.0 ps)
    VIEWS PASS
    abstract: 3536 pins, 106 obstructions on M8 and M9 compared, 87643 below held to the outline and out of the keep-out; placement: 24 macros
    ABSTRACT PASS
    seed 1: pass, 9 windows, 0 below 1.00
    (seeds 2 to 9 alike)
    slvt: 6_final.odb: cells 154525, SLVT 24378, LVT 130147, SLVT share 15.78%, limit 32%
    SLVT PASS  SLVT share 15.78% is at most 32%

``make check-bounds`` passed all 29 runs, ``update_after_mark``,
``queued_update``, ``queued_second``, ``mark_slot_reuse`` and
``+raw_misses`` among them (work at most 40 of 170 cycles, tag at most 32 of
985).

The lines of ``signoff run``, each cut at 170 characters::

    signoff run signoff/metadata_unit.toml -j 6 --record
    signoff 1.6d: metadata_unit (block, asap7); logs in /var/cache/metadata_unit/rel14_build/signoff/metadata_unit
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 46 s
            fail cells: 1.2964e+05 cells (at most 1.2e+05), buffers and ties aside; 80000 planned [open: 124,700 synthesized cells (buffers and ties aside) against sign-off's
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 102 s
            note: unread inputs that are listed: 34
    PASS  placement    4 of 4 items passed, 115 s
    PASS  bench        16 of 16 items passed, 203 s
    PASS  grid         7 of 7 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 315 s
            note: 8 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.6% by the design's own bench alone, which is what binds at a release
            note: branches: 99.2% by the design's own bench alone, which is what binds at a release
    PASS  crossings    8 of 8 items passed, 388 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 462 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
    PASS  macros       11 of 11 items passed, 1459 s
    PASS  lvs          7 of 7 items passed, 1548 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          7 of 7 items passed, 1733 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 587 of 123332 compare points rest on 20000 random cycles (banks[0].u_bank.buffer[0].row_n[0], banks[0].u_bank.buffer[1].row_n[0], banks[0]
    PASS  electrical   13 of 13 items passed, 2166 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 2171 s
    PASS  slack        36 of 36 items passed, 2180 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2180 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 2540 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 2982 s
    PASS  ir           2 of 2 items passed, 2983 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  drc          3 of 3 items passed, 3742 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 107183 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3845 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 11099 s
    PASS  clocks       16 of 16 items passed, 11101 s
    PASS  constrained  19 of 19 items passed, 11101 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 11104 s
    PASS  routing      5 of 5 items passed, 11858 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN metadata_unit (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run against run 58 (release 1.3):

============================== ============ ============
Figure (sign-off)              Run 69       Run 58
============================== ============ ============
Setup at SS                    +17.7 ps     +11.2 ps
Hold at FF                     +4.5 ps      +3.1 ps
Hold at SS                     +5.9 ps      +13.6 ps
Port registers to the mean     18.1 ps      30.1 ps
``clk`` mean arrival at SS     338.3 ps     418.3 ps
Clock-pin slew at TT           37.6 ps      41.4 ps
IR drop, VDD and VSS           1.18%, 1.64% 1.32%, 1.85%
Power at the workload (TT)     237.6 mW     235.7 mW
Mutants, all and control       100%, 100%   100%, 100%
Coverage, lines and branches   99.6%, 99.2% 99.8%, 99.4%
Synthesized cells              129,918      125,101
Wire                           2,014,571 um 1,929,590 um
============================== ============ ============

The ``clk`` tree of this layout reaches the port registers 80.0 ps earlier
at SS than release 1.3's, so a parent balanced to release 1.3 must follow it
(``doc/integration.rst``). Its 19 figures are copied from the clone into
``runs/signoff.csv``.
The bench of this run is that of b6e958a. Later commits add
``mark_retry_update`` and ``mark_land_update`` to the extra bench and to
the end of the ``retry`` run; run 71 (sign-off's function checks alone on
that bench) caught 100% and 100% of the mutants with 99.8% and 99.4%
coverage, and run 72 (``.ci/run``) passed.

Not run in this sign-off: ``make model`` (outside ``make signoff``), which
passed on its own as a whole (six models, 4 minutes 7 seconds on eight
threads).
