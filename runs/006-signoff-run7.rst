Runs 9 and 10: first whole sign-off, and the landing checks of 61345e6
======================================================================

Run 9 is the first whole ``signoff run``, on the layout of run 7 (netlist of
commit 8243149) with the configuration of commit 38ec3cc, at four cores. It
ran from a second checkout outside the project folder, so ``lock`` had no
locked copy to compare with and printed N/A; in the project folder it
passes. The function checks in it judge the RTL and bench of 38ec3cc, which
still had the two bench misses that 495543d mended, so its bench, coverage,
mutants and gate-simulation lines say nothing about the current RTL.

Lines of the report::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        33 of 37 items passed
            fail setup/func/SS: -0.046441 ns, banks[2].u_bank.u_tag.u_macro/rd_out[11]
                 to banks[2].u_bank.u_side_gate.u_cell/ENA; 132 of 70584 endpoints miss
            fail hold/func/FF: -0.002185 ns, u_write_stream1.middle_data_n[269]
                 to u_write_stream1.u_exit.skid_data[269]; 26 of 70580 endpoints miss
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
            VDD 6.18 mV worst (0.88 %), VSS 8.71 mV worst (1.24 %)
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL:
                 fault_lockstep[0] set with no fault injected (cycle 73)

Sign-off agrees with the flow's one-corner reading of run 7 on setup (-46.4
against -44.5 ps) and finds hold 2.2 ps short at FF on 26 ends of the write
streams' exit buffers, where the flow read +1.1 ps. The slack row of the
pending list then named the flow's corner (``setup/func/slow``) and failed as
a row under which nothing fails; it now reads ``setup/func/*``. The static drop passes at the workload's activity, with the supplies fed
over their 22 M9 pin shapes, far under the flow's vectorless estimate. Gate
simulation failed every run from random starts on the false lockstep error
of the RTL of 8243149, which 495543d mends; it has not yet run on the
mended RTL. The drc, clocks, sdc, constrained and exceptions checks of this
run had not ended when the session's work stopped, and the run was stopped
unfinished, so it gave no verdict.

Run 10 is the landing checks of commit 61345e6 on a fresh clone with a bare
environment (17 minutes 42 seconds, exit 0): lock, design, bench (16 of 16),
coverage (3 of 3) and mutants (2 of 2) pass; the layout reached the ECO with
no router marker, setup at -82.1 ps (listed) and hold at +1.2 ps; the gate,
the floorplan check and the early sign-off pass, and the final netlist is
proved equal to the RTL. The overflow at the last global route was 23 tracks
against one in run 8: the netlist changed by the status-code reset, and the
router closed it with no marker.
