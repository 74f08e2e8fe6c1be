Runs 14 to 17: sign-off of run 13, hold aim, sign-off of run 15
===============================================================

Run 14 is the whole ``signoff run`` on the layout of run 13 (commit
870cb6b, configuration of commit 1209f31, nothing pending), from a second
checkout beside the project folder, at eight jobs. It passed every check
it finished but one:

=========== ======================================== ==========
Check       Result                                   Time (s)
=========== ======================================== ==========
lock        pass                                     0
size        pass                                     76
design      pass, 14 of 14                           108
structure   pass                                     147
bench       pass, 16 of 16                           159
placement   pass                                     171
coverage    pass, 3 of 3                             267
crossings   pass, 8 of 8                             504
equiv       pass                                     608
grid        pass                                     1470
lvs         pass                                     1580
rtl         pass                                     1784
macros      pass                                     2091
power       pass                                     2097
electrical  pass, 13 of 13                           2208
parasitics  pass                                     2208
slack       fail, 34 of 36                           2218
corners     pass, 11 of 11                           2218
gatesim     pass, 24 of 24                           2639
ir          pass (VDD 1.14%, VSS 1.58%)              2861
mutants     pass, 2 of 2                             2877
drc         pass, 3 of 3                             3152
=========== ======================================== ==========

Worst slacks by mode and corner, from its timing reports (ps):

====== ====== ====== ======
Mode   Corner Setup  Hold
====== ====== ====== ======
func   SS     +6.1   +10.2
func   TT     +85.8  +8.0
func   FF     +124.4 -0.3
shift  SS     +5420  +10.2
shift  FF     +5679  -0.3
====== ====== ====== ======

The slack check's lines::

    FAIL  slack        34 of 36 items passed, 2218 s
            fail hold/func/FF: -0.000339 ns (at least 0), u_read_stream0.middle_data_n[271]$_DFF_P_/QN
                 to u_read_stream0.u_exit.skid_data[271]$_DFF_P_/D; 3 of 71329 endpoints miss
            fail hold/shift/FF: -0.000339 ns (at least 0), same ends

Setup meets at every corner in both modes: the clock-gate and crossbar
changes closed it. The three hold misses are register-to-register ends with
no logic between them, where the exit buffer's skid registers hang behind
their own gate and are clocked 35 ps after the middle registers that launch
(``clkbuf_2_1__f__028285_``, a BUFx4f, takes 44 ps there at FF). The flow's
session read +4.1 ps on the same ends, 4.4 ps better than sign-off, as run
9 found 3.3 ps on the write streams' exit buffers.

The clocks, sdc, constrained and exceptions checks had not ended after 38
minutes more, in two single-threaded audits of the slow corner that had
walked every register pin and about a third of the ports. The run was
stopped there to leave time for a whole run on the next layout, so run 14
gave no verdict on them, nor on goals, faults, levels or record.

Run 15 rebuilt the layout from the same netlist with the ECO's hold aim at
8 ps. The stages up to routing came out as in run 13, and the ECO added 503
hold buffers (130,904 cells), with setup at +2.5 ps and hold at +8.1 ps in
the flow. The gate, the floorplan checks, the withdrawn-shape check and the
scan shift pass on it.

Run 16 is the whole sign-off run on the layout of run 15 (configuration of
commit 2e125e0, nothing pending), at eight jobs. Every check that judges the
design passed; the run failed on ``record`` alone, because the project had
no ``runs/signoff.csv`` for it to compare the figures with::

    PASS  slack        36 of 36 items passed, 2233 s
    PASS  drc          3 of 3 items passed, 3439 s
    PASS  exceptions   3 of 3 items passed, 9816 s
    PASS  clocks       16 of 16 items passed, 9817 s
    PASS  constrained  19 of 19 items passed, 9818 s
    PASS  sdc          21 of 21 items passed, 9822 s
    PASS  routing      5 of 5 items passed, 10460 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for metadata_unit: run once with --record, and commit it
    SIGNOFF FAIL metadata_unit (not signed off): 28 passed; failed: record;
            not applicable: frozen, antenna, rebuilt, levels, faults

The other passing checks are lock, size, design, structure, bench (16 of
16), placement, coverage (3 of 3), grid, crossings (8 of 8), equiv, lvs,
macros, electrical, parasitics, corners (11 of 11), gatesim (24 of 24), rtl,
power, ir and mutants (2 of 2). Its figures::

    synth_cells=110717 die_area_um2=59254 core_area_um2=57148 cell_area_um2=23089
    wire_length_um=1.5714e+06 power_mw=216.93 period_ns=0.714
    setup_slack_ns=0.006081 hold_slack_ns=0.00295 timed_endpoints=1.4618e+05
    exceptions=16 excepted_endpoints=6336 max_delays_ns=10.714
    bench_lookups_per_cycle=4 bench_stream_sectors_per_cycle=1 bench_hit_latency_cycles=5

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

The clocks check's worst lines::

    port_skew/func/SS/clk | 0.019069 ns (at most 0.0357), u_read_stream1.u_entry.skid_data[8]$_DFF_P_/CLK
                            at 0.334, mean 0.3149; 0 of 4775 port registers over
    slew/func/TT          | 45.018 ps (at most 60); 0 of 34718 pins over

The hold aim of 8 ps in the ECO left +2.9 ps at FF in sign-off, so the gap
on these ends was 5.2 ps this time. The IR drop was 1.14% on VDD and 1.58%
on VSS, and the drc deck ran on 128 of the die's 638 windows, as it draws
them. The two audits of the slow corner (func and shift), which the clocks, sdc,
constrained and exceptions checks wait for, took about two hours of the 2
hours 54 minutes that the run took.

The figures were then written to ``runs/signoff.csv`` by runs of the same
configuration with ``--record`` and ``--only`` (size and placement, then
bench, power, slack and routing), on the same layout. The timing audits were
not run again for it, so the sdc figures (``timed_endpoints``,
``exceptions``, ``excepted_endpoints``, ``max_delays_ns``) are not in the
file, and the next whole run, with ``--record`` where figures move, decides
the record check.

Run 17 is the landing checks of commit 2e125e0 on a fresh clone with a bare
environment, beside run 16 (27 minutes 53 seconds, no failure): design,
bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) pass, ``lock`` is
N/A there because the clone has no locked copy beside it; the layout came
out as run 15 (setup +2.5 ps, hold +8.1 ps, no router marker), and the gate,
the floorplan check, the early sign-off (sdc, constrained, exceptions,
placement) and the equivalence of the final netlist with the RTL pass.
