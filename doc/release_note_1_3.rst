Release note 1.3
================

Release 1.3 of the metadata unit is a functional ECO of release 1.2 on the
same outline, pins, keep-out, supplies and macro placement, so a parent that
has placed release 1.0, 1.1 or 1.2 can take it in place. It is the design of
commit 0c13567, whose RTL is that of dc8cca4. It is not signed off, because
sign-off's size check fails: synthesis gives 124,700 cells against the bar
of 120,000, 1.5 times the 80,000 that the requirements plan, and
``signoff/pending`` lists it. Run 58 is the whole ``make signoff`` of
0c13567 beside the locked limits.

The ECO
-------

Four changes reach the ports. Each has its row in :doc:`design_review`.

============================ ====================================================
Item                         Release 1.3 (release 1.2 in brackets)
============================ ====================================================
Mark-raw and records (V2)    A record of the tile that the router takes after
                             the raw verify cancels the mark-raw, and a record
                             whose done comes after the raw read's status is
                             never replaced (a later mark-raw could write RAW
                             over any record)
Raw verifies a stream        at most two between send and verdict; a third
                             raw tile waits (sixteen)
Work request at its bank     within 170 cycles without conditions (no bound
                             behind a chain of replays, S16)
Lookups while records dirty  4.00 a cycle (3.71 to 3.82)
clean lines
Tag write bound              985 cycles (495)
Statuses, dones, record      unchanged
order
============================ ====================================================

A decompressor that reads long runs of raw tiles should expect one sector a
cycle only while each raw verify takes at most 16 cycles from its send to
its verdict, by the count in :doc:`interface`. A client UPDATE of a tile
that is being read from its raw copy has no order against the mark-raw, as
before.

The parent's view
-----------------

The outline, pins, supplies, obstructions, keep-out and macros are those of
release 1.0. ``make check-abstract`` and the view read-back run in ``make
signoff`` (run 58).

Timing and size
---------------

============================ ================== ==================
Figure                       Release 1.3        Release 1.2
============================ ================== ==================
Setup at SS, flow's timer    +15.2 ps (run 55)  +5.7 ps (run 46)
Hold at FF, flow's timer     +8.1 ps (run 55)   +7.6 ps (run 46)
Global route, flow's timer   -8.9 ps            -1.4 ps
SLVT share of routed cells   16.25%             n/a
Synthesized cells            125,101            123,374
Placed and routed cells      148,911            146,692
============================ ================== ==================

What is open
------------

* Sign-off's size check, as above.
* The order of a client UPDATE and a mark-raw of one tile is free, and the
  bench's model does not follow it. No run builds it.
* Streams on one bank stay a bank conflict. The SRAM views are typical
  only, so the timing of every path through a macro is an estimate.
