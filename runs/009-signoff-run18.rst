Runs 18 and 19: tests for the surviving mutants, whole sign-off, landing checks
================================================================================

Bench for the survivors
-----------------------

Sign-off's mutant draw in run 16 left six survivors (listed in
``doc/verification.rst``). Each was run on all twelve bench runs in a scratch
build of the bench against sign-off's mutated netlist of run 16, with its
mutant select, and the bench of commit 8147889 adds a test for each:

* the reopen of a miss entry, in every bank and every entry, through an upset
  fill row under a record (the tag model's hook now acts once for each of
  sixteen tags);
* a lookup granted in the cycle after a tag parity error, in every bank;
* each client alone under a late-answer bound of 64 cycles, and one bank's
  late answer under a flood from the other seven, bounded at 48 cycles;
* a ``STATUS`` read that starts 0 to 4 ``pclk`` cycles after ``presetn``
  rises.

In that scratch build each survivor then fails exactly one run (``errors``
three times, ``fills_under_hits`` twice, ``apb_reset`` once), and the build
with no mutant selected passes all twelve. On seeds 1 to 9 of the RTL the
longest late-answer waits were 39 cycles (client alone) and 32 (flood); the
two mutants of the late path gave 93 and 76 to 100. The twelve runs take
about 24 s on the RTL, against 16 s before; ``errors`` grew from 7,000 to
23,000 cycles.

Run 18: whole sign-off
----------------------

A whole run on commit 3ebd648 (the bench before these tests) was started
and stopped after 30 minutes, so that the verdict would cover the new
bench. Run 18 is the whole ``signoff run`` of commit 8147889 with
``--record``, on the layout of run 15 (netlist and GDS of commit 2e125e0,
RTL of 870cb6b), from a second checkout beside the project folder, at eight
jobs. It took 2 hours 52 minutes, most of it in the two single-threaded
timing audits that the clocks, sdc, constrained and exceptions checks wait
for. Its last lines::

    PASS  exceptions   3 of 3 items passed, 8988 s
    PASS  clocks       16 of 16 items passed, 8990 s
    PASS  constrained  19 of 19 items passed, 8990 s
    PASS  sdc          21 of 21 items passed, 8995 s
    PASS  routing      5 of 5 items passed, 9864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS metadata_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks are lock, size, design (14 of 14), structure,
bench (16 of 16), coverage (99.8% of lines, 99.8% of branches), grid,
crossings (8 of 8), equiv, lvs, rtl, placement, macros, parasitics,
electrical (13 of 13), slack (36 of 36), corners (11 of 11), gatesim (24 of
24), power, ir and drc (3 of 3, on 128 of the die's 638 windows, as the
deck draws them). The mutants check caught 30 of 30 over all modules and
20 of 20 in control logic, and proved one more equivalent::

    PASS  mutants      2 of 2 items passed, 2634 s
            all:     100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The layout is that of run 16, and the figures equal its figures::

    synth_cells=110717 die_area_um2=59254 core_area_um2=57148 cell_area_um2=23089
    wire_length_um=1.5714e+06 power_mw=216.93 period_ns=0.714
    setup_slack_ns=0.006081 hold_slack_ns=0.00295 timed_endpoints=146178
    exceptions=16 excepted_endpoints=6336 max_delays_ns=10.714
    bench_lookups_per_cycle=4 bench_stream_sectors_per_cycle=1 bench_hit_latency_cycles=5
    bench_cycles=10144 bench_aligned_stream_sectors_per_cycle=0.95
    bench_short_tile_sectors_per_cycle=0.46

Worst slacks by mode and corner (ps), from the slack check's items:

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +6.1   +15.4
func   TT     +87.1  +10.4
func   FF     +125.3 +2.9
shift  SS     +5416  +15.4
shift  TT     +5585  +10.4
shift  FF     +5678  +2.9
====== ====== ====== ======

Clock-pin slew at TT was 45.0 ps (at most 60) and the worst port register
sat 19.1 ps from the mean arrival (at most 35.7). The static drop was 1.14%
on VDD and 1.58% on VSS. ``runs/signoff.csv`` now holds all nineteen
figures, the four of the sdc check among them, which the partial runs
after run 16 had left out.

Run 19: landing checks
----------------------

Run 19 is ``.ci/run`` on a fresh clone of commit 8147889 with a bare
environment, while run 18 was in its audits: 18 minutes 12 seconds, no
failure. Design, bench (16 of 16), coverage (3 of 3) and mutants (2 of 2)
pass; the layout came out as run 15 (setup +2.5 ps, hold +8.1 ps, no router
marker), and the gate, the floorplan check, the early sign-off and the
equivalence of the final netlist with the RTL pass.
