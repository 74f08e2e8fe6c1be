Run 58: make signoff of release 1.3
===================================

Run 58 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
0c13567 in a fresh clone beside the folder of the locked limits, with an
empty build folder. It rebuilt synthesis (125,101 cells), the layout (equal
to run 55: +15.2 ps of setup and +8.1 ps of hold by the flow's timer,
148,911 cells), the GDS and the views, ran the project's own checks and then
``signoff run`` at six jobs. It took 3 hours 13 minutes and ended ``SIGNOFF
OPEN``: 27 checks passed, and the size check failed under its row in
``signoff/pending``. Release 1.3 is therefore not signed off.

The size check counts 124,700 synthesized cells, buffers and ties aside,
against its bar of 120,000, which is 1.5 times the 80,000 cells of the
locked limits. The cause and the three synthesis attempts are in the pending
row and in record 019 (run 54). Everything else passed, with the lock
compared.

The timing audit of mode func at SS took 2 hours 35 minutes (192,363 lines),
against five hours in run 48. The machine ran nothing else beside it after
the first 20 minutes, apart from the landing checks of run 59, which ended
before the audit began.

The project's own checks::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    floorplan check: passed
    SCAN PASS: 17 chains, 2813 cycles
    SHADOW PASS: 8 banks, 3390 cycles
    XPROP PASS: 4060 cycles checked after reset
    LOCKSTEP PASS: 32 upsets
    timing slow: 92 arcs at 23 ports, worst difference 0.83 ps (tolerance 2.0 ps)
    timing typical: 92 arcs at 23 ports, worst difference 0.82 ps (tolerance 2.0 ps)
    timing fast: 92 arcs at 23 ports, worst difference 0.67 ps (tolerance 2.0 ps)
    VIEWS PASS
    abstract: 3536 pins, 106 obstructions on M8 and M9 compared, 85809 below held to the outline and out of the keep-out; placement: 24 macros
    ABSTRACT PASS
    seed 1: pass, 9 windows, 0 below 1.00
    (seeds 2 to 9 alike)
    slvt: 6_final.odb: cells 148911, SLVT 24193, LVT 124718, SLVT share 16.25%, limit 32%
    SLVT PASS  SLVT share 16.25% is at most 32%

``make check-bounds`` passed all 24 runs, ``+test=workload +clean_lines``
among them (tag at most 8 of 985 cycles).

The lines of ``signoff run``, each cut at 170 characters::

    signoff run signoff/metadata_unit.toml -j 6 --record
    signoff 1.6d: metadata_unit (block, asap7); logs in /var/cache/metadata_unit/rel13_build/signoff/metadata_unit
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 43 s
            fail cells: 1.247e+05 cells (at most 1.2e+05), buffers and ties aside; 80000 planned [open: 124,700 synthesized cells (buffers and ties aside) against sign-off's 
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  placement    4 of 4 items passed, 185 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 316 s
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.4% by the design's own bench alone, which is what binds at a release
    PASS  equiv        6 of 6 items passed, 317 s
    PASS  crossings    8 of 8 items passed, 387 s
    PASS  lvs          7 of 7 items passed, 1059 s
    PASS  rtl          7 of 7 items passed, 1347 s
    PASS  macros       11 of 11 items passed, 1373 s
    PASS  parasitics   3 of 3 items passed, 1536 s
    PASS  power        4 of 4 items passed, 1536 s
    PASS  electrical   13 of 13 items passed, 1536 s
    PASS  corners      11 of 11 items passed, 1547 s
    PASS  slack        36 of 36 items passed, 1547 s
    PASS  gatesim      24 of 24 items passed, 1849 s
    PASS  ir           2 of 2 items passed, 1879 s
    PASS  drc          3 of 3 items passed, 2545 s
    PASS  mutants      2 of 2 items passed, 2556 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 10164 s
    PASS  clocks       16 of 16 items passed, 10165 s
    PASS  constrained  19 of 19 items passed, 10166 s
    PASS  sdc          21 of 21 items passed, 10169 s
    PASS  routing      5 of 5 items passed, 10702 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN metadata_unit (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run against run 48 (release 1.2):

============================== ============ ============
Figure (sign-off)              Run 58       Run 48
============================== ============ ============
Setup at SS                    +11.2 ps     +7.0 ps
Hold at FF                     +3.1 ps      +3.2 ps
Hold at SS                     +13.6 ps     +11.7 ps
Port registers to the mean     30.1 ps      21.0 ps
``clk`` mean arrival at SS     418.3 ps     446.8 ps
Clock-pin slew at TT           41.4 ps      38.9 ps
IR drop, VDD and VSS           1.32%, 1.85% 1.18%, 2.16%
Power at the workload (TT)     235.7 mW     234.6 mW
Mutants, all and control       100%, 100%   100%, 100%
Coverage, lines and branches   99.8%, 99.4% 99.8%, 99.6%
Synthesized cells              125,101      123,374
Wire                           1,929,590 um 1,834,764 um
============================== ============ ============

The worst setup end at SS is ``l2_req_ready`` to the L2 port's output slice,
and the worst hold end at FF is ``compressor0_tile[16]`` into the write
stream's entry buffer. The port registers' worst arrival is a write stream
entry register at 448.4 ps against the mean of 418.3 ps, within the 35.7 ps
that sign-off allows. Its 19 figures are copied from the clone into
``runs/signoff.csv``.

Not run in this sign-off: ``make model`` (outside ``make signoff``). The
mark-raw Murphi model was run on its own (``doc/protocol_models.rst``).
