Runs
====

Each row is one run that decided something. Slacks are in ps at the slow
corner for setup and the fast corner for hold, from the flow's own timer
unless the record says otherwise. Records of the runs are in this folder.

=== ========================= ============== ======== ========= ======= ========== ===== ============== ========
No. Run                       Stage reached  WNS      TNS (ns)  Hold    Overflow   DRC   Area (um2)     Cells
=== ========================= ============== ======== ========= ======= ========== ===== ============== ========
1   First synthesis           synthesis      -6       n/a       n/a     n/a        n/a   33,137         123,676
2   Synthesis, slimmer bank   synthesis      +1       0         n/a     n/a        n/a   31,293         104,084
3   First layout              detailed route -117     -58.9     +0.7    89 edges   0     23,347 cells   142,132
4   Second layout             final          +19.7    0         -42.2   62 edges   0     23,205 cells   138,895
5   Early sign-off            placement      n/a      n/a       n/a     n/a        n/a   n/a            119,746
6   Layout, delay-cell hold   final          -87.6    -57.7     +7.5    25 edges   0     n/a            125,023
7   Layout of 8243149         final          -44.5    -1.57     +1.1    1 track    0     22,143 cells   121,418
8   Landing checks, 495543d   ECO            -69.9    -8.34     +1.1    1 track    0     22,191 cells   121,964
9   Sign-off of run 7         sign-off       -46.4    -1.43     -2.2    n/a        0     n/a            121,418
10  Landing checks, 61345e6   ECO            -82.1    -12.04    +1.2    23 tracks  0     22,345 cells   123,481
11  Layout of fd75d57         ECO            -49.5    -1.02     +1.0    4 tracks   0     22,872 cells   129,320
12  Layout of 4b0f205         ECO            -8.7     -0.06     +4.0    5 tracks   0     23,153 cells   130,659
13  Layout of 870cb6b         final          +2.5     0         +4.1    6 tracks   0     23,063 cells   130,458
14  Sign-off of run 13        sign-off       +6.1     0         -0.3    n/a        0     n/a            130,458
15  Layout, ECO hold aim 8    final          +2.5     0         +8.1    6 tracks   0     23,089 cells   130,904
16  Sign-off of run 15        sign-off       +6.1     0         +2.9    n/a        0     23,089 cells   130,904
17  Landing checks, 2e125e0   ECO            +2.5     0         +8.1    6 tracks   0     23,089 cells   130,904
18  Sign-off at 8147889       sign-off       +6.1     0         +2.9    n/a        0     23,089 cells   130,904
19  Landing checks, 8147889   ECO            +2.5     0         +8.1    6 tracks   0     23,089 cells   130,904
20  Rebuild of 98d8cda        final          +2.5     0         +8.1    6 tracks   0     23,089 cells   130,904
21  Layout of 84c0033         final          -9.3     -0.02     +8.0    14 tracks  0     23,095 cells   129,261
22  Layout of dd947c1 RTL     final          +0.3     0         +8.0    27 tracks  0     23,060 cells   128,905
23  Layout of 5f8107e         final          +2.5     0         +8.0    56 tracks  0     23,497 cells   131,452
24  Sign-off timing of run 23 sign-off       -3.7     n/a       +3.7    n/a        n/a   n/a            131,452
25  ECO setup margin 8        final          +3.8     0         +2.1    56 tracks  0     23,481 cells   131,159
26  ECO, worst paths further  final          +5.3     0         +8.0    56 tracks  0     23,512 cells   131,571
27  make signoff, 7a1b08b     sign-off       +4.3     0         +3.7    n/a        0     23,512 cells   131,571
28  Landing checks, 7a1b08b   ECO            +5.3     0         +8.0    56 tracks  0     23,512 cells   131,571
29  Global route of run 27    global route   -26.4    -0.51     +1.0    56 tracks  n/a   23,397 cells   129,753
30  SRAM clock aim, 71d389f   global route   -7.4     -0.02     +1.1    44 tracks  n/a   23,425 cells   129,888
31  Layout of 71d389f         final          +11.2    0         +8.0    44 tracks  0     23,514 cells   131,307
32  Sign-off timing of run 31 sign-off       +11.7    0         +5.1    n/a        n/a   n/a            131,307
33  Layout of 234e3cb         final          +4.3     0         +8.1    24 tracks  0     23,982 cells   135,557
34  Layout of 3c578bc         final          -64.2    -5.74     +8.1    60 tracks  0     23,942 cells   134,021
35  Layout of 303e11e         final          -3.2     -0.003    +8.1    66 tracks  0     24,053 cells   135,490
36  Layout of e0b5383         final          -37.7    -3.34     +8.1    9 tracks   0     24,005 cells   135,640
37  Layout of b74f9d8         final          +8.9     0         +8.0    19 tracks  0     24,251 cells   137,536
38  Layout of 408bd3a         final          -15.5    -0.03     +8.1    13 tracks  0     24,130 cells   136,529
39  Layout of 1df39b0         final          -5.7     -0.09     +7.3    17 tracks  0     24,235 cells   137,952
40  Layout of a2c6b68         final          +14.6    0         +8.0    22 tracks  0     24,309 cells   137,038
41  make signoff, a2c6b68     sign-off       +9.9     0         +5.0    n/a        0     24,308 cells   137,038
42  Layout of 7e9dcd3         final          -4.9     -0.08     +8.1    31 tracks  0     25,636 cells   142,823
43  Layout of 55b90c9         final          +0.2     0         +8.1    74 tracks  0     25,738 cells   144,893
44  Layout of ed4d85b         global route   -78.0    -17.80    +1.4    34 tracks  n/a   25,701 cells   143,193
45  Layout of b0e00b0         global route   -36.5    -1.43     +0.4    33 tracks  n/a   25,609 cells   142,750
46  Layout of 1b62d8c         final          +5.7     0         +7.6    46 tracks  0     25,963 cells   146,692
47  make signoff, 7bba628     sign-off FAIL  +7.0     0         +3.2    n/a        0     25,963 cells   146,692
48  make signoff, 3bb7c7a     sign-off       +7.0     0         +3.2    n/a        0     25,963 cells   146,692
49  Layout of c3c632b         final          -27.0    -0.74     +8.1    16 tracks  0     25,944 cells   148,110
50  Layout, c3c632b tree      ECO            -59.2    -27.47    +8.1    n/a        n/a   26,120 cells   149,453
51  Layout of b7f9fd8         final          +8.2     0         +7.8    50 tracks  0     25,713 cells   144,202
52  Landing checks, 3a5d30f   detailed route -19.8    -0.20     -0.2    50 tracks  n/a   25,669 cells   143,478
53  Layout of 4010dbe         final          -42.1    -7.64     +7.4    54 tracks  n/a   25,943 cells   146,383
54  Max-effort netlist        global route   -456.1   -15.84    -34.8   166 tracks n/a   25,765 cells   141,286
55  Layout of dc8cca4         final          +15.2    0         +8.1    44 tracks  0     26,166 cells   148,911
56  Landing checks, 9567ba4   ECO            +15.2    0         +8.1    44 tracks  0     26,166 cells   148,911
57  make signoff, 9567ba4     sign-off       n/a      n/a       n/a     n/a        n/a   26,166 cells   148,911
58  make signoff, 0c13567     sign-off OPEN  +11.2    0         +3.1    n/a        0     26,166 cells   148,911
59  Landing checks, 0c13567   ECO            +15.2    0         +8.1    44 tracks  0     26,166 cells   148,911
60  Layout of 9acb515         detailed route -12.0    -0.09     -2.1    79 tracks  330   27,154 cells   153,991
61  Layout, d570044 draft     final          -0.7     -0.002    +8.1    32 tracks  0     26,834 cells   152,482
62  Layout of d570044         final          +18.5    0         +8.1    77 tracks  0     26,991 cells   153,134
63  Layout of 9e7a6fb         final          +20.8    0         +8.0    118 tracks 0     27,084 cells   154,525
64  Sign-off slack of run 62  sign-off       +23.7    n/a       n/a     n/a        n/a   26,991 cells   153,134
65  Function checks, d570044  sign-off FAIL  n/a      n/a       n/a     n/a        n/a   n/a            n/a
66  Function checks, 1d5c974  sign-off       n/a      n/a       n/a     n/a        n/a   n/a            n/a
67  make signoff, 1d5c974     placement      n/a      n/a       n/a     n/a        n/a   n/a            n/a
68  Function checks, 172d310  sign-off       n/a      n/a       n/a     n/a        n/a   n/a            n/a
69  make signoff, b6e958a     sign-off OPEN  +17.7    0         +4.5    n/a        0     27,084 cells   154,525
70  Landing checks, bc2948e   ECO            +20.8    0         +8.0    118 tracks 0     27,084 cells   154,525
71  Function checks, f92a617  sign-off       n/a      n/a       n/a     n/a        n/a   n/a            n/a
72  Landing checks, f92a617   ECO            +20.8    0         +8.0    118 tracks 0     27,084 cells   154,525
73  Landing checks, f980985   ECO            +20.8    0         +8.0    118 tracks 0     27,084 cells   154,525
74  Raw marks, e554459        bench          n/a      n/a       n/a     n/a        n/a   n/a            n/a
75  Landing checks, 4c0e04c   ECO            +20.8    0         +8.0    118 tracks 0     27,084 cells   154,525
76  Landing checks, af25d88   ECO            +20.8    0         +8.0    118 tracks 0     27,084 cells   154,525
=== ========================= ============== ======== ========= ======= ========== ===== ============== ========

Run 1 and 2 areas include the 24 macros (13,759 um2); the layout areas are
standard cells alone. Run 4's final slacks are read on extracted parasitics
in a fresh session that reads the constraints after extraction, but run 6
found that this session had no wire parasitics (see its record). Run 6's
slacks are on SPEF read back per corner, with the flow's constraints. Run
26's sign-off timing alone read +4.3 ps of setup and +3.7 ps of hold (record
010). Run 27 is ``make signoff`` of commit 7a1b08b from a clean checkout,
which ended ``SIGNOFF PASS`` (record 011); its slacks are sign-off's. Run
28 is ``.ci/run`` on a fresh clone of the same commit with an empty home,
which passed in about 23 minutes beside run 27. Runs 29 and 30 stop after
the last global route, on the placed database of run 27, with the clock
stage of release 1.0 and that of commit 71d389f (record 012). Run 31 is
``make finish`` of commit 71d389f, the 1.0 RTL with the new clock stage,
and run 32 is sign-off's slack and corners checks alone on its layout.
Runs 33 to 40 are the layouts of the release 1.1 RTL in the project's build,
each from a fresh synthesis (record 013); runs 38 to 40 have the pins of
release 1.0. Run 41 is ``make signoff`` of commit a2c6b68 from a fresh clone
beside the locked limits, which ended ``SIGNOFF PASS`` with the lock
compared (record 014); it is release 1.1. Runs 42 to 46 are the layouts of the
release 1.2 RTL in the project's build (record 015). Runs 44 and 45 were
stopped in detailed routing, and their row gives the global route. Run 46
has the stream port fences, and sign-off's slack and corners checks alone
read +7.0 ps of setup and +3.2 ps of hold on its layout. Run 47 is ``make signoff`` of
the release 1.2 candidate 7bba628 from a fresh clone beside the locked
limits (record 016), which rebuilt run 46's layout byte for byte and ended
``SIGNOFF FAIL``, because its clocks, sdc, constrained and exceptions checks
timed out. Run 48 is ``make signoff`` of commit 3bb7c7a, the same RTL and
flow with ``patience = 8``, in the same clone, whose stages found their
inputs unchanged; it ended ``SIGNOFF PASS`` with the lock compared (record
017) and is release 1.2. Runs 49 to 51 are the layouts of the late-work fix of review row
30 (record 018): run 49 is its first form, run 50 the working tree of
c3c632b with the throttle term and the counters of row 31, stopped in the
finish step, and run 51 the register form with the counters, the release
1.3 candidate. Run 52 is ``.ci/run`` on a fresh clone of commit 3a5d30f,
which carries that RTL, with an empty home; it passed in 47 minutes, and its
layout to detailed routing equals run 51's at the same four threads.

Runs 53 to 55 are the layouts of release 1.3 (record 019): run 53 with the
guards of raw verifies compared against the router's late grant, run 54 the
netlist of synthesis at max effort, stopped after global routing, and run 55
with the registered copy of the grant (commit dc8cca4), the release layout. Run 56 is
``.ci/run`` on a fresh clone of 9567ba4 with an empty home and four threads;
it passed in 20 minutes, with the layout of run 55. Run 57, ``make signoff``
of 9567ba4, was stopped 44 minutes in, after its slack, rtl and 13 other
checks had passed, because the bench gained the record case of ``retry``
(commit bb3a5d2) and the sign-off was started again on 0c13567 as run 58. Run
58 ended ``SIGNOFF OPEN`` with only the size check failing, under its row in
``signoff/pending`` (record 020). Run 59 is ``.ci/run`` on a fresh clone of
0c13567 with an empty home and four threads; it passed in 20 minutes, with
mutants at 100% by the design's own bench.

Runs 60 to 63 are the layouts of release 1.4 (record 021); run 60 stopped
on extraction after its detailed route left 330 markers, and its row gives
the global route. Run 61 is the working tree of d570044 before
``stage_mark`` was qualified, run 62 d570044 with the routed repair going on
for small gains (f1c83db), and run 63 the release RTL of 9e7a6fb. Run 64 is
sign-off's slack check alone on run 62's layout, stopped after the slow
corner, whose hold (+11.2 ps at SS) it read but not the fast corner's. Runs
65, 66 and 68 are sign-off's lock, design, bench, mutants and coverage
checks alone: run 65 failed its mutants bench build and a coverage window,
run 66 passed with 96.7% of the mutants caught by the design's own bench,
and run 68 with 100% and 100%. Run 67 is ``make signoff`` of 1d5c974 in a
fresh clone, stopped in placement to carry the bench of run 68. Run 69 is
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of b6e958a in a fresh
clone beside the locked limits, which rebuilt run 63's layout byte for byte
(record 022). Run 70 is ``.ci/run`` on a fresh clone of bc2948e with an
empty home and four threads; it passed in 28 minutes, with the same layout
to the ECO as run 63, mutants at 100% and 100% and coverage at 99.6% and
99.2% by the design's own bench. Run 71 is sign-off's function checks alone
on the bench of f92a617, which adds ``mark_retry_update`` and
``mark_land_update``: mutants 100% and 100%, coverage 99.8% and 99.4% by the
design's own bench. Run 72 is ``.ci/run`` on a fresh clone of f92a617 with
an empty home and four threads, which passed in 21 minutes with the same
layout. Run 73 is ``.ci/run`` on a fresh clone of f980985, whose bench checks the
kept UPDATE in one task, with an empty home and eight threads; it passed in
20 minutes with the same layout and mutants at 100% and 100%. Run 74 is
``make raw-marks`` on e554459, the rates of raw tiles that all mark behind
misses on release 1.4's RTL (record 023): lowest windows of 0.88 to 1.00
sectors a cycle on the read streams and 0.76 to 0.92 on the write streams,
with 4.00 lookups, on ``+seed`` 1 to 8. Run 75 is ``.ci/run`` on a fresh
clone of 4c0e04c, which documents those rates, with an empty home and four
threads; it passed in 25 minutes with the same layout to the ECO as run 63,
mutants at 100% and 100% and coverage at 99.8% and 99.4% by the design's
own bench. Run 76 is ``.ci/run`` on a fresh clone of af25d88, whose bench
shares the UPDATE resend, windows, end checks and lookups of the two
raw-read runs, with an empty home and four threads; it passed in 25 minutes
with the same layout and the same mutants and coverage. That bench printed
the same logs as e554459 for ``+raw_marks`` on ``+seed`` 1 to 8 and
``+raw_misses`` on ``+seed`` 1 to 3, so run 74's figures stand for it.

``layout-routes.png`` shows the signal and clock wires of the final layout of
run 63 (commit 9e7a6fb) over its cells, with the power grid left out. It is drawn by
``flow/picture.tcl`` (``make picture``, the routes view) and committed as a
generated file.
