Runs 11 to 13: clock-gate enables from registers
================================================

The landing checks of commit 61345e6 (run 10) left setup at -82.1 ps after
the ECO, on 634 ends. Sorted by endpoint, the ends worse than -30 ps were 76
clock-gate enables, 10 SRAM inputs and 29 register inputs behind the client
ports:

========================================== ======== ====== ======================
End                                        Slack    Ends   Start
========================================== ======== ====== ======================
write stream exit buffer, main gate        -81.9    2      ``fabric_writeN_ready``
read stream entry buffer, skid gate        -69.2    2      ``fabric_readN_valid``
bank retry gate                            -68.8    8      tag array data
bank side gate                             -66.7    8      tag array data
crossbar grant                             -60.9    32     ``clientN_req_addr``
bank miss-slot gates                       -58.2    48     tag array data
odd data array write data                  -52.1    13     drain pick, encoder
bank answer gate                           -50.5    7      tag array data
========================================== ======== ====== ======================

The clock pin of a gate is reached 100 ps (a gate of 50 registers) to 240
ps (289 registers) before its registers, and ENA needs about 50 ps of setup,
so an enable from the tag compare or from an input port loses 150 to 300 ps
against a register's D pin. The tree is as the flow builds it (latency 378
to 402 ps, 24 ps of skew); a try with the tree builder's skew on purpose
(``exp_us``, not kept) shortened the tree by 70 ps but left the gates
further ahead of their registers and read -118.8 ps after the tree.

Run 11 (commit fd75d57) gates the bank's H2 registers by what stands in H2,
keeps the late decision as a select at D where a register in use can be
overwritten, stores the write buffer rows encoded, keeps each miss entry's
tag parity, and gives the decoder's array select a register of its own. The
outline was sized from the netlist again (210.384 x 280.530 um at 62.13%).
After the ECO: -49.5 ps, TNS -1.02 ns, the worst ends all outside the banks
(stream buffers, crossbar, L2 port), the worst bank end -15.9 ps.

Run 12 (the merge that follows commit 4b79bdd) adds the same rule for the
stream buffers, the retry controller's mark-raw queue and the L2 port, a
crossbar that compares hash bits straight from the pins and builds grants
from one-hot vectors, and a work router whose first result offer is an OR
tree. The placement stage now repairs setup on ideal clocks, with the SRAM
clock pins at the 50 ps lead that the tree stage builds, and the ECO aims
hold at 4 ps.

========================== ============= ============= =============
Figure                     Run 10        Run 11        Run 12
========================== ============= ============= =============
Synthesized cells          105,535       110,316       110,591
Outline (die, um)          208.9 x 278.4 210.4 x 280.5 210.8 x 281.1
Placed WNS (ideal clocks)  -243.0        -186.0        -21.3
After the tree             -98.3         -74.7         -14.9
Global route               -85.7         -52.5         -22.3
After the ECO, setup       -82.1         -49.5         -8.7
After the ECO, TNS (ns)    -12.04        -1.02         -0.06
After the ECO, hold at FF  +1.2          +1.0          +4.0
Overflow at the last route 23 tracks     4 tracks      5 tracks
Router markers             0             0             0
========================== ============= ============= =============

Run 10's placed figure is before any setup repair, which its placement stage
did not have. After run 12 the only failing ends are twelve crossbar
registers behind the client ports (``age`` -9.9 ps, ``req_ready`` -9.6 ps,
``grant`` -1.7 ps, timed on the ECO's SPEF). Their clock pins are reached
63 ps before the register that the port budgets count from, once the derates
are applied, so the next run moves their clock edge later where their own
paths have room.

A step in the tree stage that put a buffer ahead of those registers' clock
pins (``exp_cts``, not kept) moved none of them: the tree already clocks
them 19 ps after the mean arrival on the late side, and a buffer of about
15 ps would have left them under 2 ps inside the 35.7 ps (5% of the period)
that sign-off allows port registers. A
try that raised the repairs' price of area (``exp_eco``, not kept) left the
ECO at -8.7 ps, with the router reporting that the path had no cheaper fix.
Run 13 (commit 870cb6b) takes the arbitration result off two of the three
kinds of register instead: the age counts without it, since it is read only
while a request waits, ready is a register ANDed with the waiting bits after
the flops, and the waiting bit is held in two halves so that the late result
loads without a select. The outline is frozen again, at 210.816 x 281.070
um from the netlist of 4b0f205.

========================== ===========
Figure                     Run 13
========================== ===========
Synthesized cells          110,717
Floorplan utilization      62.19%
Placed WNS (ideal clocks)  -3.7
After the tree             -11.7
Global route               -4.8
After the ECO, setup       +2.5
After the ECO, hold at FF  +4.1
Overflow at the last route 6 tracks
Router markers             0
SLVT share                 16.2%
========================== ===========

The gate, the floorplan check (both stages), the withdrawn-shape check and
the scan shift of the final netlist (17 chains, 2,529 cycles) pass on run
13. The whole sign-off run on it is record 008.

Placed timing of run 13, as the placement stage reads it after its repair
(ideal clocks, the SRAM clock pins at -50 ps)::

    tns max -5.16
    wns max -3.73
    worst slack min 0.08

A fresh session that reads the saved ``3_place.odb`` with the same
settings reads the placement worse, -29.7 ps, and the CTS stage starts from
that reading. Its worst ends::

    banks[1].u_bank.u_primary/entry_ack[3]$_DFFE_PP_/D   -29.71
    u_l2_port.response_count[1]$_SDFF_PP0_/D             -27.72
    banks[2].u_bank.answer_word_n[21]$_DFF_P_/D          -26.06
    banks[2].u_bank.side_word_n[21]$_DFF_P_/D            -26.05
    u_l2_port.l2_rsp_ready$_SDFF_PP0_/D                  -21.33
    banks[3].u_bank.fill_line[127]$_DFF_P_/D             -20.09

Both readings are within the -36 ps that the plan allows at placement; the
cause of the difference was not found.

First global route of run 13 (and of run 15, which repeats it). The
resources and the overflow as the router's passes took it down::

    Layer  Direction  Resources  Derated  Reduction
    M2     H          1327682    947632   28.63%
    M3     V          2020862    1499413  25.80%
    M4     H          1545729    1410344   8.76%
    M5     V          1891819    1560338  17.52%
    M6     H          1541645    1364614  11.48%
    M7     V          1588424    1231508  22.47%
    Overflow of the first routes: 39888 tracks on 23812 gcell edges
    after 13 extra passes:        30 tracks on 30 gcell edges
    after repair:                 14 tracks on 14 gcell edges
    at the last global route:     6 tracks, closed by the detailed router

The 13 edges that still overflow after the first global route each lack one
track, 12 of them horizontal. Eleven stand in a column at x = 118 to 124 um
(y = 86 to 193 um), beside a bank channel east of the keep-out, and two at
x = 88 um (y = 184 and 191 um); ``reports/congestion.rpt`` lists them.
