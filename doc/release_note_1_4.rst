Release note 1.4
================

Release 1.4 of the metadata unit is a functional ECO of release 1.3 on the
same outline, pins, keep-out, supplies and macro placement, so a parent that
has placed release 1.0 to 1.3 can take it in place. It is the design of
commit b6e958a, whose RTL is that of 9e7a6fb. It is not signed off, because
sign-off's size check fails: synthesis gives 129,640 cells by sign-off's
count against the bar of 120,000, 1.5 times the 80,000 that the
requirements plan, and ``signoff/pending`` lists it. Run 69, the whole
``make signoff`` of b6e958a beside the locked limits, ended ``SIGNOFF
OPEN`` with 27 checks passed and the size check as the only failure (record
022 in ``runs/``).

The ECO
-------

Two changes reach the ports, both in the mark-raw path. Each has its row in
:doc:`design_review`.

============================ ====================================================
Item                         Release 1.4 (release 1.3 in brackets)
============================ ====================================================
Mark-raw and client UPDATEs  A client UPDATE of the tile that the bank starts
(row 34)                     after the router took the raw verify cancels the
                             mark-raw, so an UPDATE accepted after the raw
                             read's status is never replaced (a mark-raw could
                             write RAW over it)
Mark-raw and records         unchanged at the ports: a record whose done comes
                             after the status is never replaced
Raw verifies a stream        held by check slots as other verifies are (at
(row 35)                     most two between send and verdict)
Raw tiles behind misses      1.00 sectors a cycle (0.42 to 0.45), for raw
                             tiles that do not mark
Raw tiles that all mark,     0.88 to 1.00 sectors a cycle on the read streams,
behind misses                0.76 to 0.92 on the write streams, lowest windows
                             (not measured on release 1.3)
Statuses, dones, record      unchanged
order, bounds
============================ ====================================================

A raw verify that marks keeps its check slot until its mark-raw leaves the
retry controller, so raw reads that all mark do not keep one sector a cycle
behind misses. With both read streams carrying them and every line missing,
the read streams measured 0.88 to 1.00 sectors a cycle and the write streams
0.76 to 0.92 in their lowest window, with 4.00 lookups a cycle (run 74 on
this release's RTL, :doc:`verification`, Raw reads that all mark).

The parent's view
-----------------

``make check-abstract`` compared the abstract and final DEF of run 69 with
the lists of release 1.0 and passed. The outline, the 3,534 signal pins,
VDD and VSS, the M8 and M9 obstructions, the keep-out and the 24 macros are
unchanged. The timing models keep their 92 arcs at 23 ports and read back
within 0.72 ps of flat timing.

Timing, power and IR
--------------------

============================ ================== ==================
Figure (sign-off)            Release 1.4        Release 1.3
============================ ================== ==================
Setup at SS                  +17.7 ps           +11.2 ps
Port registers to the mean   18.1 ps            30.1 ps
Clock-pin slew at TT         37.6 ps            41.4 ps
Hold at FF                   +4.5 ps            +3.1 ps
Hold at SS                   +5.9 ps            +13.6 ps
Global route, flow's timer   -6.9 ps            -8.9 ps
IR drop, worst rail          1.64%              1.85%
SLVT share of routed cells   15.78%             16.25%
Synthesized cells            129,918            125,101
Placed and routed cells      154,525            148,911
============================ ================== ==================

Sign-off's mean ``clk`` arrival at the port registers is 338.3 ps at SS,
253.7 ps at TT and 206.2 ps at FF, 80.0 ps earlier than in release 1.3, so a
parent that balanced its clock to release 1.3 must follow it
(:doc:`integration`, Clocks and latency). Power at the workload is
237.6 mW at TT.

What is open
------------

* Sign-off's size check, as above.
* Streams on one bank stay a bank conflict. The SRAM views are typical
  only, so the timing of every path through a macro is an estimate.
