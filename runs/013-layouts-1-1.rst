Runs 33 to 40: layouts of the release 1.1 RTL
=============================================

The bounded-service RTL went through eight layouts on the frozen outline,
each ``make finish THREADS=8`` (the first two at four threads) from a fresh
synthesis in the project's own build, with the ECO of release 1.0. Each miss
was traced to its path before the next run, and six of the seven fixes are
in the RTL, at the logic that put the path over. The slacks are the flow's,
at SS for setup and FF for hold, with the worst endpoint of the last ECO.

=== ========== ============= ========== ========== =============================================
Run Commit     Global route  Final      Hold       Worst end after the ECO, and the change that followed
=== ========== ============= ========== ========== =============================================
33  234e3cb    -11.8         +4.3       +8.1       First layout of the ages, late work and hold
34  3c578bc    -80.7         -64.2      +8.1       SRAM reads into the answer and side words and
                                                   the miss entries. Clock stage of record 012
                                                   merged.
35  303e11e    -23.1         -3.2       +8.1       Tag SRAM through the parity tree into
                                                   ``entry_ack``. A free entry's progress flags
                                                   are cleared in every cycle (e0b5383).
36  e0b5383    -55.9         -37.7      +8.1       ``fabric_read1_valid`` into the read stream's
                                                   entry ready (-37.7) and the shadow's
                                                   ``h2_buffer_match`` through the new replay pick
                                                   (-30.7). Open-tile room from registers
                                                   (b74f9d8), victim and replay picks a cycle
                                                   ahead (4644d28).
37  b74f9d8    -2.7          +8.9       +8.0       None, but ``make check-abstract`` found 3,496
                                                   pins moved. Pins from the 1.0 plan (408bd3a).
38  408bd3a    -26.5         -15.5      +8.1       ``l2_rsp_valid`` through the response count's
                                                   adder. Count from registers (1df39b0).
39  1df39b0    -26.9         -5.7       +7.3       Bank 1's tag write data through the new tag
                                                   queue pick. Queue pick a cycle ahead
                                                   (a2c6b68).
40  a2c6b68    -40.2         +14.6      +8.0       None; ``make check-abstract`` and the
                                                   floorplan check pass
=== ========== ============= ========== ========== =============================================

The RTL of runs 34 to 36 added logic in front of three paths that were
already near the clock: the oldest-entry pick in front of the H1 request
select, and the tag queue's pick in front of the tag row. Picking one cycle
ahead, among the entries or slots that stay, takes that logic off them, at
the cost of a cycle in the rare case where the pick no longer wants or a slot
was queued in the cycle before. The bounds of ``doc/interface.rst`` allow
for it. The two port paths had met in release 1.0 by a few picoseconds. With
a new placement they did not, so their arithmetic now stands in front of the
pin, and the pin only selects.

Run 37 placed its pins by edge, as release 1.0 had, from the new netlist, so
they all moved. ``flow/pins.tcl`` now draws each signal pin from
``flow/pin_plan_1_0.txt``, which ``scripts/pin_plan.py`` wrote from the final
DEF of release 1.0, and the floorplan's pins of run 38 equal the plan to the
unit. Runs 38 to 40 have the pins of release 1.0.

Run 40, the layout of commit a2c6b68::

    figures global_route: setup WNS -40.2, TNS -61.3, hold WNS 0.2, TNS 0.0
    figures final: cells 137038, cell area 24308.5 um2, utilization 67.61%, SLVT 18.0%
    figures final: setup WNS 14.6, TNS 0.0, hold WNS 8.0, TNS 0.0
    abstract: 3536 pins, 106 obstructions on M8 and M9 compared, 92636 below held to the outline and out of the keep-out; placement: 24 macros
    ABSTRACT PASS
    pass utilization 64.07% on the floorplan DEF, the outline frozen at 62%
    floorplan check: passed

Synthesis of that commit gives 116,727 cells (36,304 registers) and meets the
clock by 8 ps by its own estimate. Run 40 was not put through sign-off
itself. Run 41, ``make signoff`` of the same commit from a fresh clone, is
the release run.

Not checked: the final slack at TT, the SLVT share of runs 33 to 39 beyond
the figures above, and whether the layout's result moves with a netlist
change that touches none of its paths. Runs 34, 36 and 38 show that such
moves of 20 to 60 ps happen here.
