Runs 20 to 26: the layout rebuilt for the changed RTL, and the ECO
==================================================================

Each run is ``make finish`` and the project's own checks (withdrawn shape,
floorplan at both stages, scan shift, shadow faults, four-state reset,
lockstep upsets) from an empty ``build/`` at eight threads, on the frozen
outline of 210.816 x 281.070 um. The whole chain from synthesis to GDS took
about 12 minutes each time.

Run 20 rebuilt commit 98d8cda, whose RTL is that of run 15. Every stage
gave run 15's figures again, to the cell (130,904 cells, setup +2.5 ps and
hold +8.1 ps after the ECO), so the flow repeats exactly at a fixed thread
count and the snapshots of run 15 stand for a rebuild.

Run 21 added the occupancy registers in ``bank_control`` (commit 84c0033).
Synthesis gave 110,790 cells, and the layout missed setup by 9.3 ps after the
ECO on six ends, all of them the ``ready`` register of a read stream's entry
buffer behind its ``fabric_read`` valid pin::

    fabric_read0_valid (in)                        694.9
    input68665/Y (BUFx6f_ASAP7_75t_SL)             716.2
    _110644_/CON (FAx1_ASAP7_75t_SL)               833.1
    _110646_/CON (FAx1_ASAP7_75t_SL)               863.2
    _110648_/SN (FAx1_ASAP7_75t_SL)                920.6
    u_read_stream0.u_entry.ready$_SDFF_PP0_/D      960.3
    data required time                             951.0
    slack (VIOLATED)                                -9.3

The full adders are the read stream's count of open tiles. The pin's
``last_taken`` went through the count's adder and the compare with eleven
before it reached ``up`` and the entry's ``ready``, about 240 ps behind a
port budget of 357 ps. It met timing in the layout of run 15, with little
to spare, so any new placement could miss it. The
ECO reported that no further repair gained more than it cost.

Run 22 (the RTL of commit dd947c1) compares the count for both outcomes from registers
and lets the pin select one, which leaves the same function. The ECO then
met setup at +0.3 ps with hold at +8.0 ps.

Run 23 (commit 5f8107e) adds the throughput changes of row 16 in
``doc/design_review.rst``: eight record slots in each write stream, the work
router's early offer, the verify queue's post rule and the 31-cycle wait.

========================== ========= ========= ========= =========
Figure                     Run 20    Run 21    Run 22    Run 23
========================== ========= ========= ========= =========
Synthesized cells          110,717   110,790   110,639   111,958
Floorplan utilization      62.19%    62.29%    62.28%    62.89%
Placed WNS (ideal clocks)  -3.7      +8.8      -2.1      -12.9
After the tree             -11.7     -22.9     -30.5     -43.9
Global route               -4.8      -14.3     -22.5     -26.4
After the ECO, setup       +2.5      -9.3      +0.3      +2.5
After the ECO, hold at FF  +8.1      +8.0      +8.0      +8.0
Overflow at the last route 6 tracks  14 tracks 27 tracks 56 tracks
Routed cells               130,904   129,261   128,905   131,452
Utilization after the ECO  65.47%    65.48%    65.42%    66.19%
========================== ========= ========= ========= =========

Slacks are in ps from the flow's own timer, setup at SS and hold at FF. The
overflow is what the last global route left for the router, which closed it
with no marker each time.

Run 24 read the layout of run 23 with sign-off's timing and electrical
checks alone (``--only slack,electrical``). Electrical passed, 13 of 13.
Setup at SS missed by 3.7 ps on five ends, where the flow's timer had read
+2.5 ps, and hold at FF was +3.7 ps::

    banks[5].u_bank.u_odd.u_macro -> banks[5].u_bank.answer_word_n[26]   -3.7
    banks[5].u_bank.u_odd.u_macro -> banks[5].u_bank.answer_word_n[46]   -1.3
    u_crossbar.port_tag[1][18] -> banks[6].u_bank.u_primary/h2_prev_tag  -1.1
    banks[5].u_bank.u_odd.u_macro -> banks[5].u_bank.answer_word_n[15]   -0.7
    banks[1].u_bank.u_tag.u_macro -> banks[1].u_bank.u_primary/entry_ack -0.6

Sign-off had read setup 3.6 ps better than the flow on the layout of run 13,
and here it reads 6.2 ps worse, on SRAM reads into the answer register,
whose gated clock arrives 22 ps before the macro's. The ECO aimed setup at
zero and hold at 8 ps. Run 25 aims setup at 8 ps as well.

Run 25 (commit 0f2c4f4 with the ECO's setup margin at 8 ps) rebuilt the
layout. The routed database was that of run 23, since the margin acts only
in the ECO. The repair reached +3.8 ps of setup and then stopped, with no
cheaper step left, and hold repair, which keeps every end's setup margin,
ended at +2.1 ps after 1,404 delay cells. Sign-off had read hold 4.3 ps worse
than the flow on run 23, so that layout would have failed hold.

From the routed database of run 25 we then ran the ECO stage alone, with
three settings:

=============================== ========== ========== ==========
ECO                             Setup      Hold       Cells
=============================== ========== ========== ==========
Setup margin 0 (run 23)         +2.5       +8.0       131,452
Setup margin 8 (run 25)         +3.8       +2.1       131,159
Setup margin 4                  +3.7       +7.7       131,403
Setup margin 0, worst paths     +5.3       +8.0       131,571
asked for 2% more once met
=============================== ========== ========== ==========

The last keeps hold repair free and spends area on the worst paths only
after the clock is met, so it takes setup further without taking hold
slack. It is now the ECO of the flow (commits a67168a and 7a1b08b). Run 26
is that ECO at eight threads, as ``make`` runs it. It gave the same figures
as the run at six threads.
Sign-off's timing check alone (``--only slack``) read that layout at +4.3
ps of setup at SS and +3.7 ps of hold at FF in the functional mode, with
+81.8 and +119.9 ps of setup at TT and FF. The whole sign-off of the same
commit from a clean checkout is run 27 (record 011).

Not run on runs 20 to 26: the whole sign-off, gate simulation and the
drc, LVS and IR checks, which run 27 makes.

The ECO change treats the symptom more than the cause. On the worst path of
run 24 the answer register's gated clock arrived 22 ps before the SRAM's
clock, because the clock stage hangs each SRAM 50 ps ahead of the mean of
its whole bank, and the answer and side registers behind their gates sit
early in that spread. Aiming each SRAM at the registers that its read data
reaches would give those paths the lead that the specification plans. That
change to ``flow/cts.tcl`` was not tried, since it moves the whole tree and
needs another whole sign-off run.
