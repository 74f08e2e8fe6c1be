Run 48: make signoff of release 1.2
===================================

Run 48 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
3bb7c7a in the clone at ``/work/rel12`` that ran run 47, beside the folder
of the locked limits. Commit 3bb7c7a has the RTL, constraints and flow of
7bba628 and differs from it in documents, run records, pictures and
``patience = 8`` (commit 62e7d95). Every stage of ``make`` found the
contents of its inputs unchanged, so the synthesis, layout, GDS and views of
run 47 stood, the project's own checks ran again, and ``signoff run`` ran at
six jobs.

It took 6 hours 29 minutes and ended ``SIGNOFF PASS``: 28 checks passed with
the lock compared, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. Release 1.2 is signed off on commit 3bb7c7a.

The timing audit of mode func at SS, which timed out in run 47, started 62
minutes into the run and took five hours, with 191,429 lines in its table.
A query from an input port took 2.5 to 5.7 s in that single-threaded
session, and one to an output well under a second, and the rate fell
whenever other jobs loaded the machine. A session of the same timer on
release 1.1's final layout and parasitics, beside it, took 4.0 to 5.1 s for
the same input ports, so the audit is not slower on the 1.2 netlist. Release
1.1's audit took 142 minutes on a quieter machine. A whole sign-off of this
design therefore needs six to seven hours.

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

``make check-bounds`` passed its 18 runs as in run 47.

The lines of ``signoff run``, each cut at 170 characters::

    signoff run signoff/metadata_unit.toml -j 6 --record
    signoff 1.6d: metadata_unit (block, asap7); logs in /var/cache/metadata_unit/rel12_build/signoff/metadata_unit
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 102 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 125 s
    PASS  structure    7 of 7 items passed, 187 s
            note: unread inputs that are listed: 34
    PASS  placement    4 of 4 items passed, 207 s
    PASS  bench        16 of 16 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 408 s
            note: 8 points in constant functions, or in code that constants switch off, are not counted
            note: lines: 99.8% by the design's own bench alone, which is what binds at a release
            note: branches: 99.6% by the design's own bench alone, which is what binds at a release
    PASS  grid         7 of 7 items passed, 609 s
    PASS  equiv        6 of 6 items passed, 713 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
    PASS  crossings    8 of 8 items passed, 740 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 3505 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 3573 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 3588 s
    PASS  corners      11 of 11 items passed, 3605 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        36 of 36 items passed, 3610 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  macros       11 of 11 items passed, 3862 s
    PASS  rtl          7 of 7 items passed, 4095 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 575 of 120374 compare points rest on 20000 random cycles (banks[1].u_bank.buffer[0].row_n[32], banks[1].u_bank.buffer[3].row_n[0], banks[2
    PASS  power        4 of 4 items passed, 5424 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      24 of 24 items passed, 6257 s
    PASS  ir           2 of 2 items passed, 6751 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  drc          3 of 3 items passed, 7866 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 102378 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 7931 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 21504 s
    PASS  clocks       16 of 16 items passed, 21510 s
    PASS  constrained  19 of 19 items passed, 21512 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 21521 s
    PASS  routing      5 of 5 items passed, 23059 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_cycle=4 bench_stream_sectors_per_cycle=1 bench_aligned_stream_sectors_per_cycle=1 bench_hit_latency_cycles=6 bench_cycles=17315 bench_short_til
    SIGNOFF PASS metadata_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run: setup +7.0 ps at SS, hold +3.2 ps at FF and +11.7 ps at
SS, port registers within 21.0 ps of the ``clk`` mean arrival of 446.8 ps
at SS (329.4 ps at TT, 264.6 ps at FF), clock-pin slew 38.9 ps at TT, IR
drop 1.18% on VDD and 2.16% on VSS, 234.6 mW at the workload, 1,834,764 um
of wire. Its 19 figures are copied from the clone into ``runs/signoff.csv``.
