Runs 29 to 32: the SRAM clocks aimed at their own capture registers
====================================================================

Record 010 traced the thin SRAM read margin of release 1.0 to the clock stage.
Each SRAM's clock buffer was hung on the net that brought it closest to 50 ps
(``macro_clock_lead``) ahead of the mean clock arrival of its whole bank. The
registers that the read data reaches are not that mean. The answer and side
words sit behind their own clock gates, and the arrival that the old aim
reached missed its target by up to 20 ps. The lead over the register of the
worst read ranged from 28 to 70 ps at global route (run 29). The ECO then had
to work the worst reads.

``flow/cts.tcl`` now finds the capture registers from the timing graph once
the tree stands. For each macro it enumerates the paths from the data outputs
and takes the clock pin of the register at the end of the worst one, leaving
out reads into other macros. The buffers first go on the lowest ungated net of
that register's clock path, because all 24 buffers on the root net delay the
whole tree by about 250 ps and nothing measured in that state can be trusted.
One round then takes, among the eight nets with the best estimate, the one
that brings the macro closest to 50 ps ahead of that register. Two more
rounds take, among the eight nets around the same aim, the net that gives the
best setup slack of the macro, the worse of its reads and of the paths into
its address, data and enable inputs, among the nets that keep hold at those
inputs at ``eco_hold_margin`` (8 ps) or more. Where no net does, the one with
the best hold is taken. As before, 1 ps is charged for every 5 um of wire to
the net's driver.

Candidate nets are judged by their slack rather than by the arrival they give,
because the slack also counts what the read loses to OCV below the net where
the macro's clock and its register's clock part. A tap far up the tree gives
more lead but less of it survives the derates. Two early versions of the
change started their rounds with all buffers on the root net. Their figures
are not reported, because both ran at once into one folder and their logs
cannot be told apart. A third took its candidates only from the clock path of
the capture register and hung several macros on trunk nets, whose load delayed
the capture registers by up to 90 ps in the next round. It was stopped there.

Both runs take the placed database of run 27 (commit 7a1b08b, the 1.0 RTL)
at eight threads and stop after the last global route of ``flow/route.tcl``
and its timing on global routes. Run 29 is that route on run 27's own clock
stage database. Run 30 is the new clock stage (commit 71d389f) and the same
route. The SRAM figures come from a timing session opened right after the
route, with the worst path from a macro's data outputs at SS and the worst
hold at its inputs at FF.

========================================== ============ ============
Figure at global route                     Run 29 (1.0) Run 30
========================================== ============ ============
Setup WNS, all paths (SS)                  -26.4        -7.4
Setup TNS (ns)                             -0.514       -0.016
Hold WNS (FF)                              +1.0         +1.1
Worst setup from an SRAM output (SS)       -12.9        +1.4
Worst setup into an SRAM input (SS)        -14.7        -7.4
Worst hold at an SRAM input (FF)           +4.2         +5.1
Hold buffers inserted on global routes     1,610        1,554
Delay cells in the layout (HB1 to HB4)     2,624        2,562
Setup WNS after the clock stage            -43.9        -13.2
Setup TNS after the clock stage (ns)       -7.402       -0.079
Overflow at the last global route          56 tracks    44 tracks
Cells                                      129,753      129,888
SLVT share                                 14.4%        16.6%
========================================== ============ ============

Slacks are in ps from the flow's own timer on global-route parasitics. The
hold buffers are those of the hold repair (1,605 and 1,545) and of the hold
pass inside the setup repair (5 and 9). The delay cells include the 1,019 port
delay cells of the clock stage in each run. Run 29 repeats the figures of run
27's route log to the cell.

The worst read of release 1.0 was bank 4's odd data macro into the side
word, whose clock arrives through the side gate (run 29, SS)::

     346.09 ^ banks[4].u_bank.u_odd.u_macro/clk (fakeram_256x64)
     585.89 v banks[4].u_bank.u_odd.u_macro/rd_out[28] (fakeram_256x64)
     988.34 ^ banks[4].u_bank.u_side_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
    1036.20 ^ banks[4].u_bank.side_word_n[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -12.95   slack (VIOLATED)

In run 30 the same macro's clock arrives 39 ps earlier, while the side
gate's clock stays where it was. The worst read meets, but gains 14 ps and
not 39. Its data path is another bit's, and how much of the move the
derates took was not broken down::

     306.65 ^ banks[4].u_bank.u_odd.u_macro/clk (fakeram_256x64)
     546.45 v banks[4].u_bank.u_odd.u_macro/rd_out[45] (fakeram_256x64)
     988.09 ^ banks[4].u_bank.u_side_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
    1031.91 ^ banks[4].u_bank.side_word_n[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.37   slack (MET)

The worst end of run 30 is now an input of bank 1's tag macro (-7.4 ps),
whose clock came 12 ps earlier than before. The repair on global routes had
ended at -2.6 ps on a client port path, and the full reroute that follows it
took the rest. In run 29 the repair ended at -3.4 ps on bank 4's odd read.

SRAM clocks against the register of each macro's worst read, at global
route. Arrivals are the late ones at SS in ps, and the lead is the capture
register's arrival less the macro's.

======== ======= ======= ===== ======= ======= ======= ===== =======
Macro    Run 29                        Run 30
-------- ----------------------------- -----------------------------
Bank     SRAM    Capture Lead  Read    SRAM    Capture Lead  Read
======== ======= ======= ===== ======= ======= ======= ===== =======
0 even   326.7   387.4   60.7  +8.2    347.8   386.1   38.3  +5.1
0 odd    318.9   387.3   68.4  +26.3   344.4   386.2   41.8  +18.5
0 tag    323.4   374.6   51.2  +3.5    306.4   379.3   72.9  +5.6
1 even   347.0   376.7   29.7  +11.7   317.0   375.9   58.9  +27.1
1 odd    339.0   376.7   37.7  +26.6   318.2   375.9   57.7  +33.9
1 tag    323.9   369.8   45.9  +1.9    311.7   373.7   62.0  +21.5
2 even   346.3   376.0   29.7  +10.1   324.7   375.0   50.3  +18.3
2 odd    344.3   376.0   31.7  +21.0   322.2   375.0   52.8  +29.9
2 tag    313.8   384.1   70.3  -6.4    320.2   386.6   66.4  +14.6
3 even   331.8   379.1   47.3  +16.6   321.9   378.9   57.0  +26.3
3 odd    312.1   379.1   67.0  +47.1   319.8   378.9   59.1  +36.9
3 tag    314.9   370.6   55.7  +10.0   310.1   370.6   60.5  +12.2
4 even   342.6   377.0   34.4  +19.0   301.6   372.4   70.8  +22.4
4 odd    346.1   377.0   30.9  -12.9   306.7   372.4   65.7  +1.4
4 tag    319.0   379.2   60.2  +3.3    317.7   378.6   60.9  +7.5
5 even   336.6   379.4   42.8  +15.0   316.6   379.5   62.9  +19.8
5 odd    342.7   378.1   35.4  +1.0    309.1   379.5   70.4  +20.6
5 tag    344.7   373.2   28.5  +2.3    309.8   379.3   69.5  +20.9
6 even   334.1   374.4   40.3  +2.2    323.8   374.9   51.1  +21.0
6 odd    322.9   374.4   51.5  +3.1    319.6   374.9   55.3  +16.3
6 tag    317.6   374.6   57.0  +2.5    315.6   374.7   59.1  +9.5
7 even   332.5   374.6   42.1  +17.4   322.4   373.7   51.3  +11.8
7 odd    320.7   374.1   53.4  +9.7    315.4   373.7   58.3  +10.7
7 tag    318.8   374.6   55.8  +1.0    321.1   374.5   53.4  +10.2
======== ======= ======= ===== ======= ======= ======= ===== =======

Read is the worst setup slack from the macro's data outputs. The lead alone
does not give the slack, because the paths and the shared part of the tree
differ from macro to macro. Bank 0's data macros got a later clock and less
read slack. At the clock stage no net near their aim kept 8 ps of hold at
their inputs, so the net with the best hold was taken. Hold at the
inputs of every macro stayed at 5.1 ps or more at FF, against 4.2 ps before.

Run 31 is ``make finish`` of commit 71d389f at eight threads from the
placed database of run 27. Its clock stage and global route gave run 30's
figures to the cell, so run 30 stands for that stage. The router left no
marker, and the ECO closed the layout with more room than release 1.0:

============================== ============== ==============
After the ECO                  Run 27 (1.0)   Run 31
============================== ============== ==============
Setup WNS before the ECO (SS)  -14.2          +0.6
Hold WNS before the ECO (FF)   -6.2           -3.8
Setup WNS (SS)                 +5.3           +11.2
Hold WNS (FF)                  +8.0           +8.0
Cells                          131,571        131,307
SLVT share                     14.3%          16.5%
============================== ============== ==============

These are the flow's own figures on extracted wires. Run 27's are those of
its flow, before sign-off.

Run 32 is sign-off's timing alone on the layout of run 31 (``signoff run
--only slack,corners``). Both checks passed, 36 of 36 and 11 of 11 items::

    PASS  slack        36 of 36 items passed, 1462 s
    PASS  corners      11 of 11 items passed, 1462 s
    figures: period_ns=0.714 setup_slack_ns=0.011655 hold_slack_ns=0.005073

=================================== ============== ==============
Sign-off timing, functional mode    Run 27 (1.0)   Run 32
=================================== ============== ==============
Setup WNS (SS)                      +4.3           +11.7
Hold WNS (FF)                       +3.7           +5.1
Worst SRAM read (SS)                +4.3           +16.3
Worst SRAM read in the flow         n/a            +18.8
=================================== ============== ==============

The worst end in sign-off is now a client port path
(``client0_req_addr[12]`` into ``u_crossbar.waiting_new[3]``), and the worst
SRAM read is bank 1's tag macro into ``u_primary/entry_ack[0]``. Sign-off,
which extracts its own parasitics, reads the worst SRAM read 2.5 ps below
the flow's session on the final database and its SPEF, where record 010 had
6.2 ps. Hold at
FF reads 2.9 ps worse in sign-off than in the flow (+8.0 ps), against 4.3
ps on run 27. The flow's SRAM figure comes from a session that read the
final database and its SPEF with the flow's constraints, as the ECO does.
Run 27 has no such figure.

The hold guard decided little. In the last round of run 30 no net near the
aim kept 8 ps of input hold for seven of the eight tag macros and for bank
0's two data macros, because hold is read there before any repair, so those
nine took the net with the best hold. After the repair of the clock stage
the same inputs met hold (bank 7's tag macro at +23.0 ps at FF), and the
repair on global routes left every SRAM input at +5.1 ps or more. The
guard would be better read after the clock stage's own repair, which was
not tried.

Not run: gate simulation, equivalence, DRC, LVS, IR and every check of
sign-off but slack and corners on the layout of run 31, and the whole
sign-off, so the new clock stage is not signed off. The global route figures
rest on the flow's estimate of wires, and every figure on the SRAM views,
which are typical only, so the SRAM paths are estimates. The ECO margins
that record 010 set against sign-off's reading were left as they are.
