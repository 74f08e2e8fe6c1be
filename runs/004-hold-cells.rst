Run 6: delay cells for hold, and timing on real wires
=====================================================

Run 6 used the run 2 netlist. Three findings decided the next steps.

The final timing of run 4 had no wires. Extraction alone gives the layout
timer no parasitics until a SPEF is written and read back, so run 4's +19.7
and -42.2 ps were timed on bare pins. The finish, ECO and gate scripts now
write and read a SPEF for each corner. On real wires hold is met in the
flow's own session and setup is not.

Most of the 11,678 hold buffers of run 4 came from port registers. Input
delays count from the mean-arrival reference pin, whose latency is derated
early while the register's clock is derated late, with no common-path credit
between them; on a tree of about 350 ps that costs 21 ps at FF against a
one-buffer path. Hold repair now uses the kit's delay cells, and input port
buffers whose registers miss hold became delay cells where setup had 60 ps
to spare.

Sign-off's constraints failed setup by -549 ps on the reset pins: their
input delay counted from the reference pin added its 370 ps of latency to a
bound meant to ignore latency, and the netlist, older than the reset bypass
fix, still let ``rst_n`` into bank logic. The resets now carry no input
delay (commit 7525e8d).

================================ ============ ============
Figure                           Run 4        Run 6
================================ ============ ============
Cells after the tree             134,455      116,445
Hold cells                       15,738       8,735
Final cells                      138,895      125,023
Overflow after repair            51 tracks    27 tracks
Setup WNS, SPEF, flow SDC        n/a          -87.6 ps
Hold WNS, SPEF, flow SDC (fast)  n/a          +7.5 ps
IR estimate (slow, activity 0.1) 7.2 / 8.0%   8.7 / 9.7%
================================ ============ ============

The setup misses start at the banks' side registers and cross the die
through the work and result routers in one cycle, which the RTL of commit
8243149 registers; run 6 predates it. Still open: the overflow at the
keep-out's corners on M6, the IR drop, whose estimate rests on vectorless
activity and overstates sign-off's workload figure, and the clock checks.
