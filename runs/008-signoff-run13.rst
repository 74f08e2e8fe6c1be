Runs 14 to 16: sign-off of run 13, hold aim, sign-off of run 15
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

Run 16 is the whole sign-off run on the layout of run 15, with nothing
pending, started at 18:42. Its result is added here when it ends.

Run 17 is the landing checks of commit 2e125e0 on a fresh clone with a bare
environment, beside run 16 (27 minutes 53 seconds, no failure): design,
bench (16 of 16), coverage (3 of 3) and mutants (2 of 2) pass, ``lock`` is
N/A there because the clone has no locked copy beside it; the layout came
out as run 15 (setup +2.5 ps, hold +8.1 ps, no router marker), and the gate,
the floorplan check, the early sign-off (sdc, constrained, exceptions,
placement) and the equivalence of the final netlist with the RTL pass.
