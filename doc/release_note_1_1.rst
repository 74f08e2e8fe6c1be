Release note 1.1
================

Release 1.1 of the metadata unit is a functional ECO of release 1.0 on the
same outline, pins, keep-out, supplies and macro placement, so a parent that
has placed release 1.0 can take it in place. It is the design of commit
a2c6b68 and rests on run 41, ``make signoff`` of that commit in a fresh
clone beside the locked limits, with an empty ``build/``, which ended
``SIGNOFF PASS`` with the lock compared (record 014 in ``runs/``). Later commits change documents, run records and
the bench and probes of ``make check-bounds``, and no RTL, constraint or
flow file.

The ECO
-------

In release 1.0 some requests could wait without bound under traffic that the
interface allows. A client that kept changing one bank's tags held off that
bank's fill for good, since a fill waits for an empty tag queue, and fills
every 20 cycles on a bank whose other cycles the clients took held a record
for good. Each bank now keeps an age for each kind of internal work that only
its own issue restarts. Work and replays that have waited long go ahead of
all other internal work, and a fill or victim read that has waited 31 cycles
holds every client's ready low until it has issued. A record, verify or
mark-raw that has waited 31 cycles in the retry register reserves the
entries, tag slots and buffer rows that it may need, and replays, victim
reads, L2 reads and tag slots go oldest first. :doc:`bank` (Ages and hold)
gives the rules, and :doc:`design_review` rows 23 to 25 and the review of the
bounded-service change the findings behind them.

Bounds to size from
-------------------

============================ ====================================================
Item                         Release 1.1 (release 1.0 in brackets)
============================ ====================================================
Hit, BUSY and ERROR answers  4 to 7 cycles after acceptance (unchanged)
MISS answers                 within 1,531 cycles of the L2 port's take of the
                             read response, whatever the other traffic (407,
                             only while no request changed the bank's tags and
                             no other work of the bank went first)
Every ready low              at most 6 cycles in a row for a throttle, 18 with
                             a bank's hold (6, no hold)
Record, verify, mark-raw     issued within 170 cycles of reaching its bank with
                             the retry register empty (no bound)
BUSY                         also for a client request that would take a new
                             entry, tag slot or buffer row while a work request
                             has waited 31 cycles in the bank's retry register
                             (new case)
============================ ====================================================

A client must still track its 16 ids. A request that misses stays
outstanding for the L2's read latency, the wait for the L2 port and at most
1,531 cycles after its read response.

The parent's view
-----------------

``make check-abstract`` compared the abstract and final DEF of run 41 with
lists made from release 1.0. The outline, the 3,534 signal pins by name,
direction, use, layer and shape, VDD and VSS, the M8 and M9 obstructions,
the keep-out and the 24 macros are unchanged. The pins are drawn from the
1.0 plan (``flow/pin_plan_1_0.txt``). The obstructions below M8 are the
block's own wires and cells and changed with the new layout. They stay inside
the outline and out of the keep-out, and the parent routes over the block on
M8 and M9 only, as before. The timing models keep their 92 arcs at 23 ports.

Timing, power and IR
--------------------

============================ ================== ==================
Figure (sign-off)            Release 1.1        Release 1.0
============================ ================== ==================
Setup at SS                  +9.9 ps            +4.3 ps
Hold at FF                   +5.0 ps            +3.7 ps
Clock latency at SS          327 ps             353 ps
Port registers to the mean   19.2 ps            19.6 ps
Power at the workload (TT)   229.5 mW           226.2 mW
IR drop, worst rail          1.84%              1.67%
Synthesized cells            116,727            111,958
============================ ================== ==================

The parent must match its clock at the block's pins to the new latency
(:doc:`integration`, Clocks and latency). The timing models of ``make
views`` read back within 0.73 ps of flat timing.

Each SRAM's clock is now aimed at the register that its worst read reaches
(record 012), where release 1.0 aimed it 50 ps ahead of its bank's mean.

Release 1.0 stays buildable: ``git checkout 7a1b08b`` and ``make signoff``
in a clean clone rebuild it, and its abstract and final DEF are the
reference lists of ``make check-abstract``.

What is open
------------

* R1: four streams in step on the bank sequence keep 0.98 sectors a cycle at
  worst, because verify slots free in verdict order, and streams whose lines
  alias onto one bank fall to 0.96, 0.61 and 0.47 for two, three and four.
  The merge of the two records of one line is not built, and by the
  arithmetic of :doc:`streams` it would not carry four streams on one bank.
* Seven textual mutants of the new logic survive the bench and ``make
  check-bounds``, each changing only timing inside the bounds that the runs
  reach, and sign-off's mutant 90 survives its own draw although
  ``victim_churn`` of ``make check-bounds`` catches it (:doc:`verification`).
* The Murphi pipeline model has none of the new rules, and the cost of holds
  under clients that change their own bank's tags in every cycle is not
  measured.
* The SRAM views are typical only, so the timing of every path through a
  macro is an estimate.
* Found after the release (review S16): the 170-cycle work bound above does
  not hold. Late work can wait without bound behind replays that issue as
  the late channel takes the side register, and ``+test=late_chain`` keeps
  a record waiting 307 cycles at its bank with 60 pairs of misses.
