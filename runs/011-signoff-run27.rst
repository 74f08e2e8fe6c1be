Run 27: make signoff from a clean checkout
==========================================

Run 27 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
7a1b08b in a fresh clone with an empty ``build/``. It rebuilt the macro
set, synthesis (111,958 cells), the layout on the frozen outline through the
ECO and GDS, ran the project's own checks and the hand-off views with their
read-back, and then ``signoff run`` at six jobs. The layout is that of run
26, byte for byte (the same final DEF). The build and checks took about 15
minutes and ``signoff run`` 3 hours 21 minutes, 3 hours 36 minutes in all.

The project's own checks::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    pass utilization 62.89% on the floorplan DEF, the outline frozen at 62%
    pass scan chains of 2214 2215 ... 2215 85 flops
    floorplan check: passed
    SCAN PASS: 17 chains, 2579 cycles
    SHADOW PASS: 8 banks, 3390 cycles
    XPROP PASS: 4060 cycles checked after reset
    LOCKSTEP PASS: 32 upsets
    timing slow: 92 arcs at 23 ports, worst difference 0.77 ps (tolerance 2.0 ps)
    timing typical: 92 arcs at 23 ports, worst difference 0.74 ps (tolerance 2.0 ps)
    timing fast: 92 arcs at 23 ports, worst difference 0.64 ps (tolerance 2.0 ps)
    VIEWS PASS

The last lines of ``signoff run``, with the lock line shortened::

    signoff run signoff/metadata_unit.toml -j 6 --record
    signoff 1.6d: metadata_unit (block, asap7); logs in build/signoff/metadata_unit
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (nothing compared; see below)
    PASS  design       14 of 14 items passed, 71 s
    PASS  size         2 of 2 items passed, 82 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 169 s
            note: unread inputs that are listed: 34
    PASS  bench        16 of 16 items passed, 204 s
    PASS  coverage     3 of 3 items passed, 365 s
            note: 8 points in constant functions, or in code that constants switch off, are not counted
    PASS  crossings    8 of 8 items passed, 511 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 780 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
    PASS  placement    4 of 4 items passed, 1452 s
    PASS  grid         7 of 7 items passed, 1637 s
    PASS  lvs          7 of 7 items passed, 1730 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          7 of 7 items passed, 1778 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 564 of 109844 compare points rest on 20000 random cycles (banks[0].u_bank.buffer[1].row_n[0], banks[0].u_bank.buffer[3].row_n[0], banks[1].u_bank.buffer[2].row_n[0] and 561 more)
    PASS  macros       11 of 11 items passed, 2220 s
    PASS  parasitics   3 of 3 items passed, 2366 s
    PASS  electrical   13 of 13 items passed, 2367 s
            note: neither Liberty nor the SDC limits fanout
    PASS  power        4 of 4 items passed, 2370 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  slack        36 of 36 items passed, 2381 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2383 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 2806 s
    PASS  ir           2 of 2 items passed, 3376 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 4171 s
    PASS  drc          3 of 3 items passed, 4174 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 91972 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  exceptions   3 of 3 items passed, 11222 s
    PASS  clocks       16 of 16 items passed, 11225 s
    PASS  constrained  19 of 19 items passed, 11226 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 11230 s
    PASS  routing      5 of 5 items passed, 11979 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_lookups_per_cycle=4 bench_stream_sectors_per_cycle=1 bench_aligned_stream_sectors_per_cycle=0.99 bench_hit_latency_cycles=5 bench_cycles=17231 bench_short_tile_sectors_per_cycle=0.46 synth_cells=1.1196e+05 die_area_um2=59254 core_area_um2=57148 cell_area_um2=23512 wire_length_um=1.5666e+06 power_mw=226.22 period_ns=0.714 setup_slack_ns=0.004275 hold_slack_ns=0.003655 timed_endpoints=1.494e+05 exceptions=16 excepted_endpoints=6376 max_delays_ns=10.714
    SIGNOFF PASS metadata_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

============================== ============================
Figure                         Run 27
============================== ============================
Setup slack at SS              +4.3 ps
Hold slack at FF (func, shift) +3.7 / +3.7 ps
Hold slack at SS               +8.1 ps
Setup slack at TT and FF       +81.8 / +119.9 ps
Port registers to mean arrival 19.6 ps
Clock-pin slew at TT           46.1 ps
Clock latency at SS            353 ps
IR drop, worst rail            1.67%
Power at the workload (TT)     226.2 mW
Synthesized cells              111,958
Placed cells                   131,571
Cell area                      23,511.9 um2
Die area                       59,254.1 um2
Wire length                    1,566,601 um
Router markers, drc violations 0, 0
Lookups and sectors a cycle    4.00 and 1.00
Aligned sectors a cycle        0.99
Hit latency, workload          5 cycles
Workload length                17,231 cycles
Mutants caught                 100% of all, 100% of control
Line and branch coverage       99.8% and 99.8%
============================== ============================

By class, setup and hold were the only violations that needed a fix, the
read stream's adder and the margin of the SRAM reads (record 010). Slew,
capacitance and fanout passed in the electrical check, the router left no
marker and drc found no violation, the kit has no antenna rules, and the IR
drop stayed under the limit on both rails, so none of them needed a change.

The lock check had nothing to compare, because the clone stood outside the
folder whose parent holds the locked limits. ``signoff run --only lock`` in
the project folder passed on commit 6de723f, whose limits file is that of
7a1b08b. The run wrote its figures to ``runs/signoff.csv`` (``--record``),
so record had nothing to judge.

Not run here: the landing checks, which run 28 made on the same commit, and
a second whole sign-off without ``--record`` to compare its figures with the
file.
