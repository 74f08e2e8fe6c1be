Run 41: make signoff of release 1.1
===================================

Run 41 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit
a2c6b68 in a fresh clone at ``/work/rel11``, beside the folder of the
locked limits, with ``build/`` an empty folder. It rebuilt the macro set,
synthesis (116,727 cells), the layout with the pins of release 1.0 (the same
final DEF as run 40, byte for byte), the GDS and the views, ran the
project's own checks, and then ``signoff run`` at six jobs. It took 3 hours
53 minutes and ended ``SIGNOFF PASS`` with the lock compared. Commit a2c6b68
is release 1.1. The later commits change documents, run records and the
bench and probes of ``make check-bounds`` (the directed runs
``starved_retry`` and ``victim_churn``, the victim probe and the tag bound of
495 cycles); run 41 ran the check-bounds of a2c6b68, with the tag bound at
230 cycles and without those two runs.

The project's own checks, with the bounds run's result lines shortened to
the longest wait of each kind::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    floorplan check: passed
    floorplan check: passed
    SCAN PASS: 17 chains, 2628 cycles
    SHADOW PASS: 8 banks, 3390 cycles
    XPROP PASS: 4060 cycles checked after reset
    LOCKSTEP PASS: 32 upsets
    timing slow: 92 arcs at 23 ports, worst difference 0.71 ps (tolerance 2.0 ps)
    timing typical: 92 arcs at 23 ports, worst difference 0.73 ps (tolerance 2.0 ps)
    timing fast: 92 arcs at 23 ports, worst difference 0.60 ps (tolerance 2.0 ps)
    VIEWS PASS
    abstract: 3536 pins, 106 obstructions on M8 and M9 compared, 92636 below held to the outline and out of the keep-out; placement: 24 macros
    ABSTRACT PASS
    +test=workload: pass, tag 5 fill 16 work 24 miss 39 
    +test=one_bank: pass, tag 12 fill 39 work 0 miss 67 
    +test=misses: pass, tag 5 fill 8 work 0 miss 24 
    +test=fills_under_hits: pass, tag 5 fill 16 work 0 miss 45 
    +test=retry: pass, tag 8 fill 21 work 38 miss 102 
    +test=lockstep: pass, tag 0 fill 1 work 0 miss 14 
    +test=errors +tag_upset=ABCDE: pass, tag 2 fill 1 work 1 miss 12 
    +test=core_reset: pass, tag 5 fill 8 work 19 miss 32 
    +test=apb_reset: pass, tag 3 fill 1 work 1 miss 14 
    +test=resets_together +verilator+rand+reset+2: pass, tag 0 fill 3 work 1 miss 12 
    +test=ordering: pass, tag 2 fill 21 work 11 miss 68 
    +test=streams: pass, tag 0 fill 3 work 6 miss 0 
    +test=starved_record: pass, tag 2 fill 21 work 37 miss 48 
    +test=tag_churn: pass, tag 11 fill 41 work 0 miss 50 
    +test=late_worst: pass, tag 7 fill 33 work 0 miss 145 

The last lines of ``signoff run``::

    PASS build/synth/metadata_unit.v: no 256x128 cell or instance
    PASS build/layout/6_final.v: no 256x128 cell or instance
    PASS build/layout/6_final.gds: no 256x128 cell or instance
    signoff 1.6d: metadata_unit (block, asap7); logs in /var/cache/metadata_unit/rel11_build/signoff/metadata_unit
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 69 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 116 s
    PASS  structure    7 of 7 items passed, 147 s
            note: unread inputs that are listed: 34
    PASS  bench        16 of 16 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 345 s
            note: 8 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 588 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
    PASS  placement    4 of 4 items passed, 1353 s
    PASS  lvs          7 of 7 items passed, 1464 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    8 of 8 items passed, 2064 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  rtl          7 of 7 items passed, 2264 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
            note: not a full proof: 571 of 112196 compare points rest on 20000 random cycles (banks[2].u_bank.buffer[1].row_n[0], banks[2].u_bank.buffer[3].row_n[0], banks[3].u_bank.buffer[2].row_n[0] and 568 more)
    PASS  power        4 of 4 items passed, 2567 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  electrical   13 of 13 items passed, 2590 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 2595 s
    PASS  slack        36 of 36 items passed, 2604 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 2604 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 2711 s
    PASS  ir           2 of 2 items passed, 3562 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 22 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 3723 s
    PASS  drc          3 of 3 items passed, 4803 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
            note: 90897 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4826 s
            note: survivor 90 (control): rtl/bank_control.v:1072: banks[6].u_bank.u_shadow.victim_age[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 5)
    PASS  exceptions   3 of 3 items passed, 11985 s
    PASS  clocks       16 of 16 items passed, 11986 s
    PASS  constrained  19 of 19 items passed, 11987 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 11992 s
    PASS  routing      5 of 5 items passed, 12734 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS metadata_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ============================ ============================
Figure                         Run 41 (release 1.1)         Run 27 (release 1.0)
============================== ============================ ============================
Setup slack at SS              +9.9 ps                      +4.3 ps
Hold slack at FF               +5.0 ps                      +3.7 ps
Hold slack at SS               +7.1 ps                      +8.1 ps
Setup slack at TT and FF       +82.0 / +116.1 ps            +81.8 / +119.9 ps
Port registers to mean arrival 19.2 ps                      19.6 ps
Clock-pin slew at TT           38.4 ps                      46.1 ps
Clock latency at SS            327 ps                       353 ps
IR drop, worst rail            1.84%                        1.67%
Power at the workload (TT)     229.5 mW                     226.2 mW
Synthesized cells              116,727                      111,958
Placed cells                   137,038                      131,571
Cell area                      24,308.5 um2                 23,511.9 um2
Die area                       59,254.1 um2                 59,254.1 um2
Wire length                    1,613,617 um                 1,566,601 um
Router markers, drc violations 0, 0                         0, 0
Lookups and sectors a cycle    4.00 and 1.00                4.00 and 1.00
Aligned sectors a cycle        1.00                         0.99
Workload length                17,161 cycles                17,231 cycles
Mutants caught                 100% of all, 95% of control  100% of all, 100% of control
Line and branch coverage       99.8% and 99.4%              99.8% and 99.8%
============================== ============================ ============================

The one control mutant that survived sign-off's draw, number 90
(``victim_age[2]`` of bank 6's shadow stuck at zero), is caught by the
directed run ``victim_churn`` of ``make check-bounds`` since commit 8b99e74,
which sign-off's mutants check does not run (see the test plan, Victim
reads). The control bar of 14 of 20 was met with 19.

The abstract, the pins, the supplies, the M8 and M9 obstructions, the
keep-out and the macros are those of release 1.0 (``ABSTRACT PASS``). The
views read back within 0.73 ps of flat timing. The run wrote its figures to
``runs/signoff.csv`` (``--record``), so record had nothing to judge.

Not run here: a second whole sign-off without ``--record`` to compare the
figures with the file, and sign-off of the commits after a2c6b68, which
change no RTL, constraint or flow file.
