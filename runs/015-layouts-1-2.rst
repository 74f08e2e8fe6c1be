Runs 42 to 46: layouts of the release 1.2 RTL
============================================

The sixteen-entry record and verify queues went through five layouts on the
frozen outline, each ``make finish THREADS=8`` from a fresh synthesis in the
project's own build, with the pins of release 1.0. From run 43 on, the
routing stage writes the global-route database and its worst ends
(``reports/global_route_ends.rpt``), and each run was judged there first.
Runs 44 and 45 were stopped in detailed routing, because their global-route
paths already named the next fix. The slacks are the flow's, at SS for setup
and FF for hold.

=== ======== ================ ====== ========== ========== ===============================================
Run Commit   Global route     Over-  Before ECO Final      Worst ends, and the change that followed
             WNS / TNS (ps)   flow                setup /
                                                  hold
=== ======== ================ ====== ========== ========== ===============================================
42  7e9dcd3  -24.6 / -3,253.9 31     -38.2      -4.9 /     Bank 5's tag read through parity and compare
                                                +8.1       into the 48 answer and side word selects, all
                                                           27 failing ends. Word chosen by the operation
                                                           alone, kept bit at the output (5d04626).
43  55b90c9  -34.2 / -279.3   74     -12.2      +0.2 /     ``l2_req_ready`` into the L2 port's output
                                                +8.1       gates (+0.2 after the ECO), and at global
                                                           route ``fabric_write1_data[150]`` (-34.2).
                                                           Gates opened on registers (ed4d85b).
44  ed4d85b  -78.0 / -17,804  34     stopped    stopped    Record queue 1's send bank behind the late
                                                           grant (-78.0), the crossbar's
                                                           ``waiting_new`` (-76.9) and write stream 1's
                                                           fabric outputs (-72.8). Head decoded apart
                                                           from the post (b0e00b0).
45  b0e00b0  -36.5 / -1,428.5 33     stopped    stopped    ``fabric_read0`` data into read stream 0's
                                                           entry buffer (-36.5), bank 1's side error
                                                           (-20.7). Stream port registers fenced
                                                           (1b62d8c).
46  1b62d8c  -1.4 / -3.2      46     +8.4       +5.7 /     ``fabric_read0_valid`` and ``l2_req_ready``
                                                +7.6       into their hold multiplexers; no change
=== ======== ================ ====== ========== ========== ===============================================

Runs 42 to 45 each met the clock only through the ECO, if at all, and their
worst global-route ends moved from run to run. They had a cause in common
with the fabric ports of release 1.1 (record 013, run 36): the placer kept
every stream's entry and exit buffers on the compressor's side of the die.
In run 44 write stream 1's exit buffer lay at a mean x of 34 um and its
entry at 6 um, while its ``fabric_write1`` pins are on the east edge at
210.7 um, so each output crossed the die unregistered on a 176 um wire
behind an output budget of 357 ps. In run 41 the same exit buffer lay at a
mean x of 18 um. The macro tiles leave an edge column of 15 um on both sides
for the stream port registers, and nothing held them there. Placement now
fences each stream's entry and exit buffers into an 8 um column at the edge
of their pins (``port_column`` in ``flow/settings.tcl``, 2,384 cells west
and 2,336 east). A trial of the fence at four threads, in a scratch build,
gave -1.4 ps and -3.2 ps of TNS at global route where run 45 had -36.5 and
-1,428.5, and run 46 at eight threads gave the same figures. Its placed
design had a single failing end (-15.3 ps) against 511.2 ps of TNS in run
45.

Run 46 met setup before the ECO (+8.4 ps), and the ECO's hold repair took
2.7 ps of it::

    figures global_route: setup WNS -1.4, TNS -3.2, hold WNS -0.1, TNS -0.1
    figures eco_before: setup WNS 8.4, TNS 0.0, hold WNS -1.0, TNS -1.6
    figures final: cells 146692, cell area 25962.8 um2, utilization 70.50%, SLVT 16.3%
    figures final: setup WNS 5.7, TNS 0.0, hold WNS 7.6, TNS 0.0
    route check: 0 failures
    pass utilization 66.54% on the floorplan DEF, the outline frozen at 62%

Sign-off's slack and corners checks alone on run 46's layout
(``signoff run --only slack,corners``) passed, 36 and 11 items, with
``setup_slack_ns=0.006987 hold_slack_ns=0.003218``: +7.0 ps of setup at SS
(``l2_req_ready`` into the L2 port's output slice) and +3.2 ps of hold. The
margin of release 1.2 rests far less on the repair than that of release 1.1,
whose run 40 went from -40.2 ps at global route to +14.6 ps.

The fence has a cost. Each stream buffer's data flops now lie along the
whole edge column, because the 1.0 pin plan spreads every stream's bits
along its edge, and each buffer entry has one clock gate. The tree builder
reported a ``clk`` latency of 454 to 480 ps after the tree in run 46,
against 330 to 348 ps in run 41, and the two input paths that remain the
worst are a pin that selects the hold multiplexers of a whole column. The
figures at sign-off are in record 016.

Synthesis of the RTL of commit b0e00b0 (run 46) gives 123,374 cells (39,030
registers). Runs 42, 43 and 44 were of 122,538, 123,715 and 123,660 cells.

Not checked: the clocks check of sign-off on run 46 (started and stopped to
leave the machine to the release run), the final slack at TT of runs 42 to
46, and whether a fence column of other width would do better.
