Verification
============

The top-level testbench (``metadata_unit_tb``) drives every port of
``metadata_unit`` at full size (``BANKS`` = 8) and checks every output against
a transaction-level reference model. Both were written from :doc:`interface`
alone, with :doc:`blocks` used only for the tag row layout, so that where the
RTL and the interface page disagree the bench reports it. The bench runs in
Verilator (``--binary --timing``) and in the simulator, from the project root,
once for each run named by a ``+test=`` plusarg. Every run ends with
``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the first failed
check.

Structure
---------

================================= ===========================================
File                              Contents
================================= ===========================================
``model/metadata_model.sv``       Reference model: address fields, CRC-32 and
                                  SEC-DED as class methods with their
                                  self-tests, L2 contents, metadata per tile,
                                  the state of every set and miss entry, the
                                  predicted outcomes of client requests, the
                                  retry table rules and counter bounds.
``tb/metadata_bench_pkg.sv``      Agents: client ports with the arbitration
                                  model, stream inputs and outputs, the L2
                                  behind its port, and the shared bench state.
``tb/metadata_tests.sv``          The runs, as tasks of one class, and the
                                  APB, reset and register tasks they use.
``tb/metadata_unit_tb.sv``        Top module: clocks, pins, the instance
                                  ``dut``, the cycle loop, the APB master and
                                  the checks of reset and fault outputs.
``tb/bench.f``                    File list of the four files above.
``tb/schedule_probes.sv``         Probes of the service bounds inside the
                                  banks, the work router and the record
                                  queues, bound in by sign-off's extra bench
                                  and by ``make check-bounds`` (see Service
                                  bounds).
================================= ===========================================

The bench reads ``+period_ns`` for ``clk`` and runs ``pclk`` at 10 ns, with a
first edge at 3.3 ns, so the phase between the clocks drifts through every
value during a run. It takes ``+seed`` (default 1). For debugging, ``+trace``
prints every request, grant, response and L2 transfer, and ``+keep_going``
reports failed checks and runs on to the end, where the run still fails. The
bench does not reach inside ``dut``, use DPI or write files, apart from the
probes of the extra bench (see Service bounds). A watchdog
ends a run after 400,000 ``clk`` cycles (``+watchdog`` changes it).

All pin work happens in one loop at the falling edge of ``clk``. The loop reads
the outputs that the last rising edge registered, updates the model, and then
drives the inputs for the next rising edge, so every handshake is decided in
the bench before the edge that takes it. Latencies are counted in rising edges
from the edge that accepted a request to the edge at which the client samples
the response, which is one edge after the unit's response register loads it.
The test tasks run in a class, which keeps Verilator from inlining them into
every caller, and reach the pins through events and flags of the shared bench
state. The APB master is a second loop on the falling edge of ``pclk`` that
takes queued transfers one at a time.

Reference model
---------------

The model holds the logical metadata of every tile. A tile that was never
written has the value that the L2 holds for it, and the L2 contents start from
a hash of the line address, encoded as the two SEC-DED rows of the line. A
write-back updates the L2 contents when the L2 takes the request, so after a
core reset the model's metadata is exactly what reached the L2.

For each bank the model keeps the state of all 256 sets (line, valid, dirty)
and its miss entries, each with the line it fills, the victim it writes back
and the arrival of its L2 responses. A client request is predicted at its
grant edge, which the bench computes from the arbitration rule of the
interface: one grant per bank and edge, the oldest request first and the lower
client on equal age. From the grant the model gives the outcomes that are
allowed, each with the status, the data and the change of state that goes with
it. A HIT, BUSY or ERROR must then arrive exactly four edges after the grant.

The model also bounds each bank's tag write queue as :doc:`interface` (Tag
changes) describes it. It keeps the edges at which the bank had a grant and
the tag change that each granted request may have queued, and replays them
from a recent starting point to find the fewest and the most slots taken in
the second cycle of a request. A request that needs a new slot may be
answered BUSY only when the most is four, and must be when the fewest is
four. Two things widen the range. Which slot a free cycle writes is not
given, so after a drain every queued set may or may not still hold its slot.
Internal work of a bank that has had records, verifies or mark-raws may add
one slot of unknown set, but only into a queue that may be empty. An UPDATE
of a line that the model holds dirty still needs a slot while a record of
that line is in flight, because the record may not have taken effect. For a
look ahead of the client agents, grants that are not known yet may take the
cycle but queue nothing.

Some outcomes depend on when the unit finishes internal work, which the
interface leaves open. A fill can be written some time after its data arrived,
and a miss entry of a client is taken as finished only 64 cycles after its last
waiter has been answered and its responses have arrived. In that window the
model allows both outcomes (for example BUSY or a new MISS on another line of
the set) and settles on the one it sees. The client agents only send a request
whose outcome is fixed for any grant in the next four edges, unless a test
places a request on purpose, so such windows stay short.

The retry model is a four-entry table shared by both read streams. Each status
is checked against the rules of the retry table in :doc:`interface`, in tile
order per stream, and a pair of statuses in one cycle on both streams is taken
in whichever order explains them. A verify compares against every value the
tile could hold at that moment (see below), and the table follows the code
that was seen.

The model's own functions are checked at the start of every run: CRC-32 of
``"123456789"`` is ``0xCBF43926`` and of a zero sector ``0x190A55AD``, four
SEC-DED rows against values computed independently, and every single and double
flip of eight rows is corrected or flagged. A failed self-test ends the run with
``BENCH FAIL``.

Checks in every run
-------------------

* Each response belongs to an outstanding id of its client, arrives exactly
  once and has the predicted status and data. HIT, BUSY and ERROR arrive four
  edges after the grant, so within seven of acceptance. BUSY and ERROR carry
  zero data. A MISS answer comes after its fill arrived, and joined requests of
  one client are answered in join order.
* Every MISS answer comes within ``MISS_ANSWER_LIMIT`` (1,498) cycles of
  its fill, and one still owed after that many cycles fails the run at once.
  Each run prints its longest wait as ``bound miss: max N of 1498``. A second
  read after a tag parity error restarts the count. The bound is that of
  :doc:`interface` (MISS answer bound) for release 1.1, which holds without
  conditions on other traffic. The interface now gives 1,531 cycles, and the
  bench still holds the 1,498 of an earlier derivation. On release 1.0 the
  bound was 407 cycles, under two conditions, and over all twelve runs on
  seeds 1 to 5 the longest wait was 158 cycles (``one_bank``, seed 1). With
  the throttle of all four return queues held off, the flood of
  ``fills_under_hits`` fails that check (see Results).
* In two phases of ``fills_under_hits`` the bench also holds late answers to
  tighter bounds of its own, set from the longest waits seen: 64 cycles
  while its client alone has a hit response in almost every cycle
  (``LATE_WAIT_LIMIT``), and 48 cycles for one bank's answer while seven
  other banks flood the late channel (``FLOOD_WAIT_LIMIT``). They stay
  because they catch the two faults below, which the interface bound lets
  pass. On seeds 1 to 9 the longest waits were 39 and 32 cycles. With the
  return queue's throttle of client 3 held off, the first bound fails at 93
  cycles; with bank 3 left out of the late channel's round-robin mask, the
  second reads 76 to 100 cycles on seeds 1 to 3 and fails.
* Ready is low in the cycle after a request of that client lost arbitration.
  A throttle that lowers every ready lasts at most six cycles in a row, and one
  that lowers a single client's ready without a lost request at most four.
* Streams pass every sector unchanged and in order (data, last, tile, raw), and
  ``fabric_write`` and ``decompressor`` keep valid and their sector while
  ready is low. Each record gets exactly one done for a tile with a record
  open, each verify one status in tile order, and a read stream never holds
  more than nineteen tiles between their last sector and their status
  (sixteen outstanding, the one that waits to be posted and two more
  one-sector tiles).
* Every L2 request is one that the model expects: a read of a line that missed,
  or a write-back of a dirty victim or flushed line with both rows equal to the
  model's metadata. The id names the line's bank, a miss entry keeps one id for
  its read and write, an id is not reused before both responses of its last use
  arrived, and a read carries zero data. Every expected request is seen before
  the run ends.
* ``fault_lockstep`` and ``fault_uncorrectable`` rise only after an event that
  can set them, rise within a few cycles of one that must, stay high until
  cleared and are never unknown.
* From the fourth cycle of a core reset until the unit is up, every ready and
  valid output is low (``l2_rsp_ready`` may rise after the release to drain the
  L2). The first request can be taken 262 cycles after ``rst_n`` rises (one
  cycle either way) when ``l2_idle`` is high, and never before ``l2_idle`` was
  seen high.
* APB accesses to unmapped addresses end at once with ``apb_pslverr``, accesses
  to core registers during a core reset end at once with ``apb_pslverr``, and
  no access fails while the core is up. ``ID`` reads ``0x4D55_0008`` even during
  a core reset.
* At the end every id has been answered, every record and verify has its done
  or status, the L2 holds no response, and ``ID``, ``STATUS``, ``INJECT``,
  ``FAULT``, ``SCRATCH`` and all nine counters read what the model expects.
* ``scan_en`` and ``test_mode`` hold each level for at least 14 cycles, the
  shift period over which the flow's constraints time their paths. With
  ``+test_pin_step=3`` the bench moves ``scan_en`` every three cycles, and the
  ``misses`` run then fails at cycle 4 with this check's message.

Free orders and open outcomes
-----------------------------

Where :doc:`interface` leaves an order free, the model accepts every allowed
outcome and no other.

* A record or mark-raw in flight leaves the old and the new metadata of its
  tile visible until its done, or until a lookup or write-back shows the new
  value. Lookups, verifies and write-backs may see either.
* A record and a verify of one tile at the same time may give either code, and
  both read streams on one failing tile give RETRY on one and FALLBACK on the
  other.
* Counts that the interface leaves open raise only an upper bound (see
  Readings of the interface), and a counter read settles the bound on the
  value read.

Runs
----

Each run is one entry of the bench's plusargs. Run times are those of
Verilator on this machine with ``+period_ns=0.714``. For the runs that now
stop at a failed check (see Results), the time is that of the whole run with
``+keep_going`` or, for ``resets_together``, from a zero start. All twelve take
about 25 s together.

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 12

   * - Run
     - What it drives and checks
     - Review rows
     - Time
   * - ``+test=workload``
     - Four clients on four distinct banks every cycle, LOOKUP and UPDATE
       hits after a warm-up, all four streams at one sector per cycle on
       tiles of four and eight sectors, and every ready high in nine windows
       of 1,000 cycles, drawn from the seeds 1 to 9 in turn, that give the
       figures. The windows follow a lead-in of 1,000 cycles of the same
       traffic, and the four streams start their tiles two banks apart. Then
       lookups of every recorded tile after its done, 1,000 cycles with the
       four streams starting on one bank sequence, and 2,000 cycles with
       readies at 70 to 85%, misses, write-backs and flushes. With
       ``+clean_lines`` the write streams instead get 256 lines each, made
       resident by a LOOKUP but left clean, and two windows of 1,000 cycles
       after a lead-in of 200 measure while their first records dirty those
       lines. These windows have the same 4.00 and 1.00 checks, a window in
       which a write stream has run out of clean lines fails, and the run
       ends with lookups of the recorded tiles. With ``+raw_misses`` both
       read streams instead carry raw copies whose verifies miss on every
       other line, with the same 4.00 and 1.00 checks in two windows (see
       Raw reads behind misses). With ``+raw_marks`` they carry raw copies
       of tiles stored in compressed modes, so that every verify marks,
       behind misses on every line, and four windows print the rates
       without holding them (see Raw reads that all mark).
     - 1, 2, 5, 15, 16
     - 1.7 s
   * - ``+test=one_bank``
     - All four clients on bank 0 in every cycle for 800 cycles, then on
       banks 0 and 5 with gaps, then several clients on one tile in one
       cycle. Grant order, exact latencies and ready after a loss. Then a
       burst that fills the tag write queue: all four clients send UPDATEs of
       clean lines of sixteen other sets on bank 0 back to back, so that no
       cycle is free for tag writes until the throttle acts. At least one
       must be answered BUSY, and every outcome of the burst must have been
       the model's only one (5 BUSY of 16 on seeds 1 to 5). Then lookups of
       all sixteen tiles (a BUSY UPDATE had no effect), an INVALIDATE burst
       on the same lines, and each UPDATE again, flushed and read back
       through the L2.
     - 1, 2
     - 0.8 s
   * - ``+test=misses``
     - Miss storm on three lines per set with UPDATE, FLUSH and INVALIDATE,
       L2 responses 40 to 240 cycles late and out of order, request ready at
       60%. Write-backs against the model, BUSY on a full miss queue and held
       sets, joins, then every line read back, and four bursts that check the
       round-robin order of the banks at the L2 port.
     - 3, 9
     - 1.6 s
   * - ``+test=fills_under_hits``
     - Hits every cycle on distinct banks while 8% misses fill, so late MISS
       answers must find free response cycles. Then each client alone for
       1,500 cycles, a request every cycle with 1% misses, under the late
       answer bound of 64 cycles; then three clients each with ten misses
       on seven banks and hits after them, and client 1's miss on bank 3
       under the flood bound of 48 cycles.
     - 4
     - 2.0 s
   * - ``+test=retry``
     - Pass, RETRY then OK, RETRY then FALLBACK, mark-raw and its metadata,
       raw reads of a RAW tile (OK, RETRY, ERROR), a burst of five failures
       (FALLBACK at once, TABLE_FULL), a raw failure with the table full,
       eight mark-raws close together while clients keep their banks busy,
       five raw reads behind one that misses under a 300-cycle L2, which
       fill the mark-raw queue while bank 5 serves only lookups, a record
       clearing an entry, one tile on both streams, statuses in tile order
       on both, counters read and cleared. Then twelve one-sector raw reads
       that fill the mark-raw queue behind a busy bank, each tile stored as
       RAW afterwards. Then two raw reads whose mark verdicts wait behind a
       slow miss while write streams 0 and 1 each record one of the two
       tiles, and both tiles must keep their records. The run ends with the
       rounds of ``update_after_mark``, ``mark_slots``,
       ``mark_retry_update`` and ``mark_land_update``.
     - 6, 11
     - 6.2 to 6.6 s
   * - ``+test=lockstep``
     - For each bank, hits on that bank while ``INJECT`` flips its shadow's
       request valid: exactly that bit of ``fault_lockstep``, ``FAULT`` and
       ``LOCKSTEP`` rise, ``LOCKSTEP`` stops counting, the bit clears by
       W1C, and the traffic stays correct. Then the victim case of
       ``victim_churn`` on bank 6, in which the primary holds and no fault
       may rise, and the case of ``late_chain`` on bank 2, in which a late
       record holds back replays and no fault may rise either, with the
       record's done within 190 cycles of its post.
     - Exit criterion 2, 30
     - 2.4 s
   * - ``+test=errors +tag_upset=ABCDE``
     - Single flipped bits at nine row positions in fills (CORRECTED), two
       flipped bits (ERROR answer, UNCORRECTABLE, ``fault_uncorrectable``, a
       HIT of the other tile, ERROR on a re-read, refill), verifies of an
       uncorrectable row (RETRY, FALLBACK, then OK), and tag parity errors on
       dirty lines through the tag model's test hook: a client request gets
       ERROR with no write-back or fill, the dirty data is lost and the next
       access misses, and records that meet the error, on a cached line and
       in the fill of a missing one, still take effect. The record in an
       upset fill row is repeated in every bank and every miss entry (the
       lower entries held by lookups under a 150-cycle L2), so that each
       entry reopens once. A lookup of the line sent after the second L2 read
       joins the reopened entry in every bank. In every bank, a lookup
       granted in the cycle after a tag parity error misses (the rewrite as
       invalid is forwarded from the tag write queue) instead of meeting the
       error again.
     - 7, 12
     - 3.6 s
   * - ``+test=core_reset``
     - Three core resets of 64 cycles in mid-traffic on every port, with an
       APB access in flight and L2 responses outstanding that the L2 keeps
       and delivers after the release with ``l2_idle`` low. Requests and
       sectors wait at the ports and must be taken in the first cycle
       ready rises. A 600-cycle reset with APB accesses in its middle, and
       ``STATUS`` read as 0 during the tag sweep.
     - 7, 13, 14
     - 1.3 s
   * - ``+test=apb_reset``
     - ``presetn`` alone for four cycles at the setup, the first access cycle
       and each waiting cycle of a write and a read of core registers, with
       clients running. ``SCRATCH``, ``ID``, ``STATUS``, ``FAULT`` and the
       counters afterwards, address bits 1 and 0 ignored, unmapped
       addresses. Then ``presetn`` alone five times, with a ``STATUS`` read
       that starts 0 to 4 ``pclk`` cycles after it rises and must end
       without ``apb_pslverr``.
     - 14
     - 2.4 s
   * - ``+test=resets_together +verilator+rand+reset+2``
     - From a random start state, both resets together, ``rst_n`` alone and
       ``presetn`` alone at their minimum lengths, started at each of 72
       ``clk`` cycles of an APB write of ``SCRATCH`` (each kind every third
       cycle), with accesses waiting at every port for the first cycle after
       the reset.
     - 7, 14
     - 4.7 s
   * - ``+test=ordering``
     - One-sector tiles on all four streams at full rate, four clients on the
       lines of one set with a slow L2, the three counterexample cases of the
       protocol models (join in the fill cycle with fills after 0 to 4
       cycles, forwarding while the write buffer drains, a verify that
       misses on a dirty victim with the write acknowledge held), FLUSH and
       INVALIDATE of lines that are not cached, record against verify of one
       tile, both read streams on one tile, and an eleven-sector tile.
     - 5, 9
     - 0.9 s
   * - ``+test=streams``
     - Tiles of one to ten sectors with readies at 60% and valid at 75%, the
       write streams walking conflicting lines so that records miss and
       evict dirty lines, slow L2, outputs stalled for 120 cycles and then
       released.
     - 5, 6
     - 0.7 s

The random start of ``resets_together`` comes from Verilator's
``+verilator+rand+reset+2``. In the simulator the same run takes the random
two-state start of the unit given on its command line (see ``tools/``), and
without it the run starts from unknown values.

Figures
-------

The figures are printed as ``FIGURE`` lines. Those of the workload are the
ones sign-off reads. All come from the default seed (``+seed=1``), and the
two workload rates are the lowest of the nine windows.

================================ ===== ============ ===================
Figure                           Value Run          Target
================================ ===== ============ ===================
lookups_per_cycle                4.00  ``workload`` at least 4.0
stream_sectors_per_cycle         1.00  ``workload`` at least 1.0
aligned_stream_sectors_per_cycle 1.00  ``workload`` recorded, no target
hit_latency_cycles               6     ``workload`` at most 7
hit_latency_cycles               7     ``one_bank`` at most 7
short_tile_sectors_per_cycle     0.47  ``ordering`` recorded, no target
================================ ===== ============ ===================

The workload's hit latency was 5 cycles up to release 1.1. With the bench of
release 1.2 it is 6, and the RTL of release 1.1 gives 6 with that bench as
well, so the cycle comes from the traffic: the workload now writes every
line of its working set in one burst before its lead-in, and the client
agent keeps a directed request on the pins until it is taken.

Both rates are truncated to two decimals, so a rate just below a target is
never printed as meeting it. The lookup rate counts accepted requests in a
window. The stream rate is the lowest of the four streams, counted at their
inputs with every output ready. In the windows the bench presents a request
on every client and a sector on every stream in every cycle, apart from
client cycles in which no request with a fixed outcome was at hand (none on
``+seed`` 1 to 39).

Each window reseeds the draws of the cycle loop with its own seed when it
opens, and the run then goes on from a value drawn from ``+seed`` before the
first window, so the later phases still differ from seed to seed. A line per
window gives its seed, first cycle, both rates, the ready-low cycles of each
client and the held cycles of each stream. The run fails with a check of the
model when any window gives less than 4.00 lookups or 1.00 sectors a cycle.
On the RTL of commit 6100672 it failed with ``+seed`` 1 to 9, with 2 of the
81 windows below 4.00 lookups and 29 below 1.00 sectors.

The lead-in and the bank offsets of the streams set what the windows measure.
The first UPDATE of each clean line of the working set queues a tag write,
which needs a cycle in which no client uses that bank, and the bank asks the
crossbar to throttle every client after two cycles of waiting (15 cycles
since commit 49400b8, see :doc:`bank`). With
``+lead_in=64`` these first writes fall into the first window, which then
gives 3.90 to 3.96 lookups a cycle on ``+seed`` 1 to 9, while the other eight
windows give 4.00 and 1.00. The aligned window starts the four streams on one
bank sequence. The read streams stay on it, because their tile lengths follow
a fixed pattern, and the write streams drift off it. The window is a recorded
figure without a target. It gives 0.99 with the default seed and 1.00 with
``+seed`` 2 to 9 on commit 09fbcfe, against 0.95 with seed 1 before. Over
seeds 1 to 5 the lookup rate was 3.56 to 3.60 and the stream rate 0.95 to 0.98
on the RTL of commit 8243149, and 3.94 to 3.96 and 0.97 to 0.99 on that of
495543d, both with the earlier single window. The one-sector rate was read
from the ``ordering`` run with ``+keep_going``, because that run now stops at
a failed check.

Results against the RTL
-----------------------

At commit 6f787a5 all twelve runs pass with ``+seed`` 1 to 5, from zeros, from
all ones and from random starts in Verilator, and from unknown values in the
simulator. At commit 23d5914 (the RTL of 870cb6b) all twelve pass with
``+seed`` 1 to 5 in Verilator, and with seed 1 from all ones and from random
starts; the simulator's four-state run was not repeated there, and sign-off's
bench and gate simulation run the twelve again. With the lead-in and the
stream offsets (the bench of the commit that follows fd75d57), the single
window of that bench gave 4.00 lookups and 1.00 stream sectors a cycle with
the default seed, and 3.99 to 4.00 and 0.98 to 1.00 over ``+seed`` 1 to 9. At
commit 09fbcfe all twelve runs pass with the default seed and ``+seed`` 2 to 5
in Verilator, and the workload passes with ``+seed`` 1 to 39, so all 351 of
its windows give 4.00 lookups and 1.00 sectors a cycle. The twelve also pass
there from all ones (``+verilator+rand+reset+1``) and from random starts 7 and
23 (``+verilator+rand+reset+2``), each with the default seed, and the workload
passes in the simulator from unknown values with seed 1. The other runs were
not repeated in the simulator. The longest HIT latency is 7 cycles
(``one_bank``, ``misses``, ``retry``) and 5 in the workload.

At commit 8f05a7d, with the occupancy registers in ``bank_control``, all
twelve runs pass in Verilator with the default seed and with ``+seed`` 2 to
5. The output of the workload with each of these seeds is the same, line for
line, as on the RTL of commit f1d8f52 (3.99 to 4.00 lookups and 0.98 to 1.00
sectors a cycle), because the change moves registers without changing any
cycle. The other starts and the four-state runs were not repeated there.

With the tag write queue in the model, the burst that fills it in
``one_bank`` and the MISS answer bound of :doc:`interface`, all twelve runs
pass with ``+seed`` 1 to 5 in Verilator on the RTL of 870cb6b, and
sign-off's design and bench checks pass on them. The workload figures are
those above for seed 1, and 3.99 to 4.00 lookups and 0.98 to 0.99 sectors on
seeds 2 to 5, the same as without these changes. The longest wait of a MISS
answer after its fill in each run, over seeds 1 to 5:

====================== ============
Run                    Longest wait
====================== ============
``one_bank``           76 to 158
``ordering``           28 to 61
``fills_under_hits``   36 to 54
``retry``              19 to 47
``workload``           30 to 39
``misses``             25 to 35
``core_reset``         27 to 38
others                 at most 13
====================== ============

The interface bound was seen to fail on an RTL copy with the throttle of all
four return queues held off. There the flood of ``fills_under_hits`` left
the late answers of clients 0, 2 and 3 and of bank 3 about 2,900 cycles
after their fills, until the flooding traffic stopped, and the run failed
with ``answered 2908 cycles after its fill, more than the interface's 407``.
The phases of each client alone then read 138 to 175 cycles, which the
interface bound lets pass and the bench's bound of 64 does not.

Run 27, ``make signoff`` of commit 7a1b08b from a clean checkout, ran the
twelve runs in sign-off's bench (16 of 16 items) and its gate simulation on
the final netlist (24 of 24), and its mutant draw caught 100% of all
modules and 100% in control logic, with line and branch coverage at
99.8% and 99.8%. The workload gave 4.00 lookups and 1.00
sectors a cycle in its lowest window, and the hit latency was 5 cycles
in the workload and at most 7 in every run.

Earlier findings of this bench and what became of them:

* **Occupancy registers outside the lockstep compare.** The bank level kept
  its own copy of the H2 occupancy and the decoder's array select, so a fault
  there went unseen. The registers now sit in ``bank_control`` and are
  compared (see :doc:`bank`), and ``make check-lockstep`` (see Own checks)
  upsets each of them.

* **False lockstep error after a reset from a random start.** The comparator
  matched address fields that neither copy used. It now compares each field
  while the primary's own enable says it is used (commit 495543d).
* **A read stream took too many tiles.** Each read stream now counts its open
  tiles from the last sector to the status and holds at eleven (495543d).
* **UPDATE of a cached line answered BUSY** when the write buffer or tag
  write queue was full. :doc:`interface` now lists that as a reason for BUSY,
  and a full write buffer takes an update into the row that drains. The
  model now bounds the tag write queue and accepts BUSY where it may be full
  (see Reference model), and ``one_bank`` fills it on purpose. With the
  model as it was before, ``one_bank`` fails in that burst at cycle 4189
  with ``status 2, expected 0`` for the fifth UPDATE, and it fails the same
  way with the model's queue set to five slots. The model still does not
  accept BUSY for a full write buffer, which no run has met.
* **Unknown status codes after reset.** ``check-xprop`` found
  ``decompressor0/1_status_code`` unknown until the first status; the codes
  now reset (6f787a5).

Mutants
~~~~~~~

Sign-off's draw at commit 495543d with the bench of commit caeb418 caught 26
of 30 mutants over all modules and met the control-logic bar. The stream and
client tag bases were raised then, which caught a stuck bit of the work
landing register that had survived. The draw of run 16 (the RTL of commit
2e125e0) still left six survivors, each of which now has a test. Each was
run on all twelve runs of the current bench, built with sign-off's mutated
netlist of run 16 and its mutant select, and each fails exactly one run:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Survivor of run 16
     - Failing run
     - Check that fails
   * - ``bank_control.v:623``, the reset condition inverted in the replay
       count of bank 4's primary, so that entry 1 does not restart its count
       when it reopens
     - ``errors``
     - ``fault_lockstep[4]`` with no fault injected (reopen of every entry)
   * - ``bank_control.v:617``, entry 2's reopen stuck off in bank 6's shadow
     - ``errors``
     - ``fault_lockstep[6]`` with no fault injected (same case)
   * - ``bank_control.v:436``, the forwarded state bit inverted in the tag
       parity check of bank 5's primary
     - ``errors``
     - ERROR where MISS is expected, for the lookup in the cycle after a tag
       parity error
   * - ``return_queue.v:93``, client 3's throttle never raised
     - ``fills_under_hits``
     - late answer 93 cycles after its fill, above the bound of 64
   * - ``round_robin.v:21``, bank 3 left out of the late channel's mask
     - ``fills_under_hits``
     - late answer of bank 3 above the flood bound of 48
   * - ``sync_bit.v:15``, the reset value of the APB side's copy of the core
       reset state inverted
     - ``apb_reset``
     - ``apb_pslverr`` on a ``STATUS`` read that starts right after
       ``presetn`` rises, with the core up

With this bench, sign-off's mutants check in the whole run 18 (commit
8147889) caught 30 of 30 mutants over all modules and 20 of 20 in control
logic, and proved one more equivalent. On the RTL of commit 8f05a7d, with
the occupancy registers in ``bank_control``, sign-off's mutants and coverage
checks alone (``--only mutants,coverage`` at commit ba75797) gave the same
30 of 30 and 20 of 20, with one proved equivalent, and coverage passed.

With the tag write queue in the model and the MISS answer bound, sign-off's
design, bench and mutants checks alone (``--only design,bench,mutants``)
caught 30 of 30 and 19 of 20, and the check passes. The survivor is
``retry_controller.v:74``, ``mark_room`` stuck at 1. The verdict register
then finishes a held mark-raw verdict while the two-entry mark-raw queue is
full. The back entry is not clocked while it is full, so that mark-raw is
lost (and when the front leaves in the same cycle, the back one is sent
twice). The tile gets its OK status but is never stored as RAW. Run 18's
bench caught it in ``retry`` with seed 1. With the new model the clients of
that run send a different sequence (client 0 sends 95 requests instead of
113 with seed 1), and a copy of the RTL with ``mark_room`` tied to 1 passes
``retry`` with the default seed and fails it with seed 2, where the random
bank 5 and 7 traffic happens to fill the queue. An earlier directed case of
three mark-raws, the first on a busy bank and two on free banks right after
its status, did not catch it either. Most likely the first mark-raw went
straight into the bank's landing register, which the verify before it had
just left, so the queue never held two.

The ``retry`` run now ends with a case that fills the queue on purpose. All
four clients send lookups to bank 3 in every cycle, so that the bank's
internal work issues only when it throttles the clients. Each read stream
then reads six tiles from their raw copies, one sector each, whose lines
were made resident before and are not stored as RAW. The first two of each
stream are on bank 3 and the other four on other banks. The second bank 3
mark-raw waits in the queue for the bank, while the verifies of the tiles
behind it have already hit, so their verdicts come one a cycle and fill the
queue. The case expects OK for all twelve and then looks up every tile and
expects mode RAW, eight sectors, clear index 0 and the raw copy's CRC. A
copy of the RTL that prints every cycle with a mark-raw verdict held and the
back entry full shows 46 such cycles in this case, on three tiles, with
seeds 1 to 5, and none in the older case with seed 1.

Results in Verilator with the bench of commit 2b43a6b, which adds the
case:

================================ ================ ============================
Build                            ``+seed``        Result
================================ ================ ============================
RTL, ``retry``                   default, 1 to 5  pass
RTL, the other eleven runs       default, 2 to 5  pass
``mark_room`` tied to 1,         default, 1 to 5  fail (seed 2 in the older
``retry``                                         case, others in the new one)
Same, new case alone             default, 1 to 5  fail, tile 9e000ca6
================================ ================ ============================

The mutant's failure with the default seed is::

  BENCH FAIL: tile 9e000ca6 never showed metadata b9f2cdee008f (cycle 7007, 5002998)

"New case alone" is a scratch copy of the tests in which ``retry`` runs
only the new case. A mark-raw sent twice writes the same metadata again, so
no check at the ports can see it, and the case checks only that every tile
is stored as RAW.

Sign-off's lock, design and bench checks (``--only lock,design,bench``) pass
on commit 8d0ac0a, and ``retry`` takes 5,704 cycles there instead of 3,828.
The case raises the longest wait of a MISS answer after its fill in
``retry`` to 56 to 87 cycles over seeds 1 to 5 (54 with seed 1 before it),
which is still within the 407 cycles of the bound. Sign-off's mutants check
was not run again on this bench.

On the RTL and bench of commit 09fbcfe, ``signoff run --only
coverage,mutants`` passed both checks, but mutant 93 of the control draw
survived: ``retry_controller.v:74``, ``mark_room`` stuck at 1, which lets a
third mark-raw overwrite the queue's back entry. Banks now take work every
second cycle, so the mark-raw burst of ``retry`` no longer filled the
two-entry queue. The raw reads behind a slow miss (commit 3b524c8) fill it
for about 25 cycles, and the run then fails on the lost mark-raw, built
with sign-off's mutated netlist and its mutant select. With that bench,
``signoff run --only lock,design,bench,coverage,mutants`` passes all five
checks: 30 of 30 mutants over all modules and 20 of 20 in control logic
caught, one more proved equivalent.

Own checks
~~~~~~~~~~

Three short simulations sit beside the testbench. ``make check-scan`` shifts a
random sequence, different for each chain, through all 17 scan chains of the
routed netlist, with ``scan_en`` and ``test_mode`` high and both clocks at 10
ns, from unknown state with the kit's cell models and cell timing off. For
every chain it finds the lag after which ``scan_out`` repeats ``scan_in``,
inverted when the lag is odd because every SDFH stage inverts. The lag must
equal the chain length that the stitching reported, and the lengths must add up
to the scan flops of the netlist. On the layout of run 8 the core chains hold
2,144 or 2,145 flops and the APB chain 85, 34,394 in all. ``make check-xprop``
runs the RTL from unknown register and memory contents with each reset at its
minimum length, then about 4,000 cycles of tag sweep, traffic on every port and
idle, and every valid, ready, status, fault and APB response output must be
known in every cycle after reset. The scan and four-state checks were seen to
fail on bad input: the scan check on a netlist with a cut link, a stuck link, a
flop taken out of a chain and two swapped scan inputs, the four-state check on
RTL copies without the reset of ``rsp_valid`` or ``rsp_status``.

Shadow faults on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``lockstep`` run flips the shadow's request valid through ``INJECT``,
which is an input of the shadow copy. ``make check-shadow`` puts the fault
inside the copy instead, in the routed netlist (``SHADOW_NETLIST``, by default
``build/layout/6_final.v``). First ``checks/shadow_sites.tcl`` reads the
netlist and, for each bank b, looks for a register of
``banks[b].u_bank.u_shadow`` by the instance names that synthesis keeps. It
takes the first of these that it finds:

==================== ==========================================================
Register             Why a fault must be seen
==================== ==========================================================
``sweep_count[8]``   It is the copy's ``up`` output, compared in every cycle
                     outside reset.
``need_cycle``       A registered output, compared in every cycle.
``answer_valid``     A registered output, compared in every cycle.
``event_tag_parity`` A registered output, compared in every cycle.
==================== ==========================================================

The list keeps the check working when the register set of ``bank_control``
changes, and the script prints the register, cell and net that it picked for
each bank. It fails when the netlist is missing, when a statement of it
cannot be parsed, when it holds more than one module or no bank, and when a
bank has none of the four registers.

The testbench (``tests/cases/shadow_fault_tb.sv``) holds every functional input
idle, with ``l2_idle`` high, and resets the core for 64 cycles. Once
``client0_req_ready`` has risen after the tag sweep, it takes the banks in
turn. It forces the output net of the bank's register to the complement of its
value for two cycles and then releases it. ``fault_lockstep`` must then equal
exactly that bank's bit, within eight cycles of the force and still 32 cycles
after it, and must read zero at the end of the next core reset and before the
next bank's force. The run is four-state from unknown values, with the kit's
cell models and cell timing off, and takes about 3,400 cycles. The query takes
about 13 s and the simulation about 3 s. The testbench draws nothing at random,
so the seed does not change the run.

On the final netlist of run 15 (commit 2e125e0), the layout that run 18
signed off, the script picks ``sweep_count[8]`` in all eight banks and each
bank's bit rises four cycles after the force, with no other bit. The check
was seen to fail on bad input:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Result
   * - The generated module expects bank 4's bit for the register of bank 3
     - ``fault_lockstep 00001000, expected 00010000``
   * - The generated module forces ``answer_word_n[0]`` of bank 3 instead, a
       datapath register outside the compare
     - ``fault_lockstep 00000000, expected 00001000``
   * - Netlist with ``u_shadow`` renamed
     - ``bank 0 has no shadow register among`` the four
   * - Netlist with an ``always`` statement added
     - ``statement 20 not parsed``
   * - Netlist path that does not exist
     - make has no rule for the netlist

The first two are edited copies of the generated ``sites.sv``, run with the
command of the make target, and the others go through ``make check-shadow``
with ``SHADOW_NETLIST`` set.

With ``sweep_count[8]`` renamed in the netlist, the script picks
``need_cycle`` in every bank and the check passes, as it should.

The check forces one register a bank, and only registers that are compared
outputs. It does not show that a fault in deeper state, such as a miss entry
flag, reaches the compare, and it runs with no traffic. The force acts on
the flop's output net for two cycles, not on the value held inside the cell,
so it models a wrong output for those cycles.

``make check-views`` reads the hand-off views back, as
:doc:`integration` describes, and passed on the views of the layout of run
15, with all 276 timing arcs within 0.91 ps of flat timing. It was seen to
fail on copies of those views with one fault each: an abstract with the pin
``client0_req_valid`` renamed, the pin ``compressor0_valid`` moved to the east
edge, the direction of ``apb_psel`` turned to output, and an M3 obstruction
inside the keep-out; a GDS whose top cell places a ``fakeram_256x128``; an
SS model with the rising setup arc of ``l2_rsp_valid`` 5 ps higher; and a
shift SDC with ``scan_en`` held at 0 and the delays of ``l2_rsp_data[3]``
left out; and a TT model with the pin ``apb_pslverr`` renamed. Each fault
gave its own failure line and the check exited 1. A missing view or flat
timing file stops it with an error.

``make check-lockstep`` upsets the H2 occupancy registers (``stage_full``,
``stage_side``, ``stage_work`` and ``stage_odd``) of each bank's primary
``bank_control``. It runs the RTL in the four-state simulator from unknown
state, waits until ``STATUS`` shows the unit up, and then flips each of the
32 registers once, at a falling edge, while the unit is idle. The register
loads its own value again at the next rising edge, so the fault lasts one
cycle and changes no other state. After 12 cycles exactly that bank's bit of
``fault_lockstep`` and ``FAULT`` must be set, ``LOCKSTEP`` must read 1, and a
write of the bit to ``FAULT`` must clear it. The testbench reaches into the
bank by hierarchical name, which sign-off's testbench may not do, so this is
a check of its own and does not run on netlists.

On the RTL of commit f1d8f52, where these registers were copies at the bank
level outside the compare, the testbench of commit 74bf4e5 (with the
bank-level names) fails at its first upset, and with the stop taken out it
finds all 32 upsets unseen::

    LOCKSTEP FAIL: fault_lockstep is 00000000 after upsetting register 0 of bank 0 (451962)

On commit ed2eb15 it passes all 32. The upsets are made only in an
idle unit, because flipping ``stage_full`` off under a request would corrupt
that request's answer. A fault that arrives under traffic reaches the
comparator by the same path, but no run tries it.

Abstract against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-abstract`` holds the parent's view of the block to that of
release 1.0, as :doc:`integration` describes. It runs
``checks/abstract_list.py`` in its compare mode on the abstract
(``ABSTRACT_LEF``, by default ``build/views/metadata_unit.lef``) and the final
DEF (``ABSTRACT_DEF``, by default ``build/layout/6_final.def``). The script
writes both as sorted lists into ``build/checks/abstract`` and compares them
with ``checks/abstract_1_0.txt`` and ``checks/placement_1_0.txt``.
Coordinates are written in microns without trailing zeros and compared
exactly. Obstructions on M8 and M9, where the parent may route, are compared
shape by shape. Those below are the block's own wires and cells, which change
with every layout, so each must only lie inside the outline and outside the
keep-out (the placement blockage of the 1.0 list). A macro is any CLASS BLOCK
master of the kit's macro LEFs. Every
difference gets a line of its own, and the last line is ``ABSTRACT PASS`` or
``ABSTRACT FAIL``. The script exits 1 on a difference. It exits 2 when a file
is missing or empty, when the abstract ends early and on any statement that it
cannot parse, because an attribute it does not know would otherwise go
uncompared.

Both lists are generated files. ``make abstract-lists`` wrote them from the
abstract and final DEF of the sign-off build of release 1.0 (run 27, commit
7a1b08b), and the first line of each says so. The abstract list holds the
size, origin, class and foreign name, 3,536 pins with 3,578 port shapes and
the 106 obstruction shapes on M8 and M9. The placement list holds the die
area, the 21 blockages of the keep-out and the 24 macros.

We ran the compare with the command of the make target on copies of the 1.0
files, unchanged and with one fault each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - The 1.0 abstract and DEF, unchanged
     - ``ABSTRACT PASS``, exit 0
   * - ``client0_req_valid`` moved east by one M5 track (48 nm)
     - ``pin client0_req_valid moved: port 1 M5 RECT 138.048 280.986 138.072
       281.07 -> port 1 M5 RECT 138.096 280.986 138.12 281.07``, then
       ``ABSTRACT FAIL: 1 difference``, exit 1
   * - An M8 obstruction 80 nm taller
     - ``obstruction removed: M8 RECT 4.752 28.76 5.04 29.56`` and
       ``obstruction added: M8 RECT 4.752 28.76 5.04 29.64``, then
       ``ABSTRACT FAIL: 2 differences``, exit 1
   * - The DEF with ``banks[2].u_bank.u_even.u_macro`` moved east by one
       site (54 nm)
     - ``macro banks\[2\].u_bank.u_even.u_macro moved: fakeram_256x64 FIXED
       105.402 225.6 FN -> fakeram_256x64 FIXED 105.456 225.6 FN``, then
       ``ABSTRACT FAIL: 1 difference``, exit 1
   * - The height 54 nm larger
     - ``size changed: SIZE 210.816 281.07 -> SIZE 210.816 281.124``, exit 1
   * - ``apb_psel`` renamed
     - ``pin apb_psel removed`` and ``pin apb_sel added``, exit 1
   * - An M8 polygon added to the obstructions
     - ``obstruction added: M8 POLYGON 1 1 2 1 2 2 1 2``, exit 1
   * - An M9 strap of the obstructions 80 nm longer
     - ``obstruction removed: M9 RECT 93.16 2.151 97.96 127.17`` and
       ``obstruction added: M9 RECT 93.16 2.151 97.96 127.25``, exit 1
   * - An M5 obstruction moved by one track
     - ``ABSTRACT PASS``, exit 0, as intended
   * - An M4 obstruction moved into the keep-out
     - ``obstruction in the keep-out: M4 RECT 80 140 80.2 140.2``, then
       ``ABSTRACT FAIL: 1 difference``, exit 1
   * - An antenna statement added to a pin
     - ``ERROR ParseError: line 1423: not parsed in pin: ANTENNAGATEAREA 0.05
       LAYER M5``, then ``ABSTRACT FAIL: input not read``, exit 2
   * - The abstract cut after 50,000 lines, an empty abstract, a missing
       abstract, a missing DEF, a missing reference list
     - ``ERROR`` with the cause, ``ABSTRACT FAIL: input not read``, exit 2

``make check-abstract`` itself ran with these variables set on the
unchanged files (``ABSTRACT PASS``) and on the moved pin, where it printed the
difference and failed. Its prerequisite ``views`` was held back with
``make -o views``, because no layout had been built for it then. Since then
it has run on the layouts of release 1.1: runs 40 and 41, the sign-off of
release 1.1, both gave ``ABSTRACT PASS`` (3,536 pins and 106 obstructions on
M8 and M9 compared, every shape below them inside the outline and out of the
keep-out, and the 24 macros where release 1.0 placed them).

Service bounds
--------------

Release 1.1 bounds every wait of a bank's internal work, so that no legal
traffic holds a request off for good. The bench holds the unit to four
bounds, kept as ``BOUND_*`` in ``tb/metadata_bench_pkg.sv``, each the one
that :doc:`interface` and :doc:`bank` derive.

================ ====== ===================================================
Bound            Cycles What must happen within it
================ ====== ===================================================
``BOUND_TAG``    985    A queued tag row is written to the tag array.
``BOUND_FILL``   42     A read response in a bank's fill register is written.
``BOUND_VICTIM`` 42     A wanted victim read issues, counted from the victim
                        register being free.
``BOUND_WORK``   170    A work request held at the bank (``work_held``) is
                        issued, counted from the retry register being empty.
``BOUND_MISS``   1531   A MISS answer reaches its client after the edge at
                        which the L2 port took the line's read response
                        (``MISS_ANSWER_LIMIT``).
================ ====== ===================================================

The MISS bound is checked at the ports in every run of the bench, as above.
The first three need state inside the unit, which sign-off's bench may not
reach and which a netlist does not keep. We therefore check them with
probes of their own in ``tb/schedule_probes.sv``, which ``bind`` puts into
every ``bank`` (reading its primary ``bank_control``), into ``work_router``
and into both ``record_queue`` instances. A probe that sees a bound broken
prints ``BENCH FAIL`` with the bank and the wait, and stops the run with
``$error``. Every run prints its largest wait of each kind (``bound fill:
max 37 of 42``).

The probes and the directed runs below form sign-off's extra bench
(``[[extra_bench]]`` in ``signoff/metadata_unit.toml``), a second bench of
the top ``metadata_unit_tb`` with the same files and
``tb/schedule_probes.sv``. Sign-off runs it in its coverage and mutants
checks, but not in its bench check and not at a release (see Sign-off's
extra bench). ``make check-bounds`` builds the same bench in Verilator and
runs every run of ``design.json`` and of the extra bench, once each on
``+seed`` 1. It reads the RTL only, and ``make signoff`` and the landing
checks run it.

Two assertions of the probes answer findings R6 and R7 of
:doc:`design_review`. At the work router, every result that a bank's
result register gives up must be popped under the offer of its own source
queue, each queue is offered at most one bank at a time, and an offered
bank's valid result must belong to that queue (R6). At each record queue,
records go to the banks in post order and a result frees only a slot that
holds a sent record (R7). At the ports the bench still checks that every
done names a tile with a record open, once per record, which is all the
order that :doc:`interface` gives for dones.

A third assertion holds the reserve of :doc:`bank` (Ages and hold). While a
bank's ``reserve`` is set, a client request in H2 must not allocate a miss
entry, write a buffer row that it does not forward, or write a tag slot that
it does not forward, unless the write is the rewrite after a tag parity
error. The model at the ports cannot check this, because it accepts BUSY and
the normal outcome alike while a reservation may be active.

Directed runs
~~~~~~~~~~~~~

Five runs build the cases of the scheduling change, and a sixth measures
finding R1. ``design.json`` already holds the twelve runs that sign-off
allows, so these six, with ``late_chain``, ``record_order``, the five
mark-raw runs and the workload's clean-line and raw-miss windows of the
sections below (fifteen in all), are the runs of the extra bench, and
``make check-bounds`` runs them too.

The records of ``starved_retry`` meet BUSY and wait in the retry register,
which the other runs rarely reach with the reserve set. A record of bank 5
gets the first entry that frees after the reserve (31 cycles in the retry
register) and then misses itself. Each of the two misses needs a victim read
(42 cycles, as for a fill), a write-back acknowledge and an L2 read of at
most 14 cycles each in this run, and its replay, for which we take the
longest MISS wait of the run (M) instead of ``BOUND_MISS``. Then the record
issues within ``RECORD_DONE_LIMIT`` (190). The record of bank 6 waits for the
reserve, one tag slot (``BOUND_TAG``) and the same 190 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - What it drives
     - Passes when
   * - ``+test=starved_record``
     - A miss to bank 5 every 20 cycles from client 3, among random hits of
       its own, while clients 0 to 2 send random hits to bank 5 in every
       cycle. A record of a resident line of bank 5 is posted 100 cycles
       in.
     - The record's done comes within ``RECORD_DONE_LIMIT`` (190) cycles of
       its post, which is ``BOUND_WORK`` and 20 cycles for the path around
       the bank. On a quiet bank the path takes 10.
   * - ``+test=tag_churn``
     - Every client sends UPDATEs (even lines) and INVALIDATEs (odd lines)
       of clean lines in all 256 sets of bank 6, twelve at a time, each sent
       again after BUSY. Forty cycles in, a LOOKUP of a new line of bank 6
       misses and waits for its fill.
     - The MISS answer comes within ``BOUND_MISS``.
   * - ``+test=late_worst``
     - All four entries of bank 3 miss together (three joined pairs, then
       the pair under test in entry 3), and pairs to other sets of bank 3
       follow every two cycles, so the lower entries keep refilling. The
       other clients send a request in every cycle to all banks, 20%
       UPDATEs and 40% misses on the other banks, which loads the late
       channel and their return queues and changes tags. Client 1 fills the
       cycles between its pairs with random hits on the other seven banks.
     - Both answers of entry 3 come within ``BOUND_MISS``. The run prints
       each wait against the bound.
   * - ``+test=starved_retry``
     - Every client keeps twelve UPDATEs to bank 5 outstanding, alternately
       of a new line (a miss) and of one of four resident lines, and eight
       records of lines that bank 5 does not hold are posted one at a
       time. Then the clients churn the tags of bank 6 as in ``tag_churn``,
       and a record of a clean resident line of bank 6 is posted 40 cycles
       in.
     - Each record of bank 5 is done within 31 + 2 (70 + M) + 190 cycles
       of its post, where M is the longest MISS wait after a fill seen so
       far in the run. The record of bank 6 is done within
       ``RETRY_SLOT_LIMIT`` (451) cycles.
   * - ``+test=victim_churn``
     - On bank 4 and then on bank 6, three clients keep 12 UPDATE hits each
       outstanding while client 1 misses on a set whose line it made dirty,
       among random hits of its own on the other banks.
     - The victim read issues within ``BOUND_VICTIM`` (probe), and the
       lockstep comparator of the bank stays quiet while the hold acts.
   * - ``+test=workload +streams_in_step=4``
     - The workload with the four streams in step on one bank sequence
       (see Aligned streams), with ``+seed`` 1.
     - The checks of every run. The rate itself is held by ``make
       check-streams``.

Directed requests
~~~~~~~~~~~~~~~~~

A client agent sends the requests that a run queues (directed requests)
ahead of its random traffic. Up to commit 8065e03 it lost the directed
requests of a client that also sent random traffic, in two ways. A
directed request that was not taken at once, or that became uncertain
while ready was low, was dropped like a random one as soon as the queue
behind it was empty. And in the cycle in which a directed request left the
queue, a random request could replace it, because Verilator 5.046 reused
the agent's first test of ``presenting`` for the second one after the pop.
The runs worked round it. Client 3 of ``starved_record`` sent its hits one
request at a time, clients 1 of ``late_worst`` and ``victim_churn`` sent no
random traffic, and ``fills_under_hits`` started the random traffic of its
flood only once the flood's last directed request was taken.

The agent now marks a request taken from the queue as directed and keeps it
on the pins until it is taken, and it makes its random pick only inside the
branch in which no directed request left the queue. Every run ends with a
new check that every directed request of every client was taken, apart from
one withdrawn by a core reset. The agent of commit 8065e03 with that check
and the new runs (``+seed`` 1) fails all three runs that now mix traffic::

    BENCH FAIL: 1 checks failed, the first: client 3: 60 of 71 directed requests were never taken (cycle 3239, 2313300)
    BENCH ERROR at cycle 10172: client 1: 2 of 151 directed requests were never taken
    BENCH ERROR at cycle 11713: client 1: 2008 of 2063 directed requests were never taken

The first is ``starved_record``, in which all 60 misses of the case were
lost, so its record met no fills and passed its own bound. In
``victim_churn`` and ``late_worst`` the misses under test were lost and
the runs also failed on ``not answered``.

Directed runs against their RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the new agent and the mixed traffic, each directed run still fails on
the RTL that it was written against. These ran on ``+seed`` 1 only, with
the bench as sign-off builds it and, where a probe is the check, with
``tb/schedule_probes.sv``. The probes do not build on release 1.0, which has
no ``reserve``, so for ``tag_churn`` a scratch copy of the probes tied that
input low. The two mutants are copies of ``rtl/bank_control.v`` of
release 1.1 outside ``rtl/``, with its line numbers, taken by both bank
controls of every bank.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Run
     - RTL
     - First failure
   * - ``starved_record``
     - release 1.0 (commit 7a1b08b)
     - ``starved record: no done 191 cycles after its post, bound 190``
   * - ``late_worst``
     - release 1.0
     - ``client 1 id 12 LOOKUP tile 610012d6 (bank 3 set 45): no MISS
       answer 1532 cycles after its fill, bound 1531``
   * - ``tag_churn``
     - release 1.0, with the probes
     - ``banks[6].u_bank.bound_probe.over: fill register waits 43 cycles,
       bound 42``. Without the probes the run passes, with the MISS answer
       615 cycles after its fill.
   * - ``victim_churn``
     - ``victim_age`` bit 2 held at zero (line 1085), with the probes
     - ``banks[4].u_bank.bound_probe.over: victim read waits 43 cycles,
       bound 42``
   * - ``starved_retry``
     - ``reserve`` never set (line 1092, ``up & &retry_age_next`` to
       ``1'b0``)
     - ``starved retry: record 1 has no done 562 cycles after its post,
       bound 561``

``make check-bounds`` on commit ca42f8b, the merge of the new verify
queue, passes all eighteen runs on ``+seed`` 1, and its build passes the
six runs of the extra bench on ``+seed`` 2 to 5 as well. The twelve runs
of commit 5747ebb pass on ``+seed`` 1 to 5 in the build of sign-off's
bench.

Results on release 1.0
~~~~~~~~~~~~~~~~~~~~~~

We ran the bench of this section on the RTL of release 1.0 (commit
7a1b08b, unchanged at 108db2a), in two builds: the bench as sign-off builds
it, and the bench with the probes. Each build ran the twelve runs of
``design.json`` and the three directed runs on ``+seed`` 1 to 5. These runs
were made with the preliminary ``BOUND_MISS`` of 1,500 cycles and with the
407 of release 1.0 held back in the directed runs, whose traffic breaks its
conditions.

Without the probes, the twelve runs pass on all five seeds. Of the
directed runs, ``starved_record`` fails on all five seeds, ``late_worst``
on seeds 1, 2, 4 and 5, and ``tag_churn`` passes::

    starved record: done 10 cycles after its post on a quiet bank
    BENCH FAIL: starved record: no done 141 cycles after its post, bound 140 (cycle 1142, 815388)
    BENCH FAIL: client 1 id 5 LOOKUP tile 610012d7 (bank 3 set 45): no MISS answer 1501 cycles after its fill, bound 1500 (cycle 2895, 2067030)

With ``+keep_going`` on seed 1, the answers of entry 3 in ``late_worst``
came 1,284 and 2,598 cycles after the fill. On seed 3 they came after 563
and 972 cycles, so that seed passes on release 1.0.

In ``tag_churn`` the fill waited 603 cycles and the MISS answer came 610
cycles after the fill, inside the preliminary 1,500 cycles but far beyond
the 407 of release 1.0. The wait cannot grow much further there, because
every tag change uses up a clean line and, with all internal work held
behind the tag write queue, no line becomes clean again. The churn ends
after 759 cycles, once the 256 sets have been changed. The run fails in the
probe build, on the tag slot first::

    BENCH FAIL: metadata_unit_tb.dut.banks[6].u_bank.bound_probe.over: tag slot 2 waits 41 cycles, bound 40

With the stop lifted (``+verilator+error+limit+100000``) the same run shows
the fill register at 603 cycles and one tag slot at 753. The tag write queue
drains its lowest slot first, so a higher slot waits for as long as the
lower ones are refilled. The rules of release 1.1 keep the tag queue of
release 1.0, so ``BOUND_TAG`` may still fail here on the new RTL.

With the probes, ``starved_record`` fails at the work bound on every seed::

    BENCH FAIL: metadata_unit_tb.dut.banks[5].u_bank.bound_probe.over: held work request (0 cycles behind a blocked retry) waits 121 cycles, bound 120

The probes also fail three of the twelve runs, which is a finding against
the bound and not a fault of those runs. ``streams`` fails on all five
seeds and ``core_reset`` on seeds 1, 3, 4 and 5, each with a work request
held behind a retry whose set is held by a miss entry, for as long as the
L2 takes to answer (40 to 200 cycles in ``streams``)::

    BENCH FAIL: metadata_unit_tb.dut.banks[0].u_bank.bound_probe.over: held work request (121 cycles behind a blocked retry) waits 121 cycles, bound 120

``retry`` fails on seed 4 with a held work request that waited 121 cycles
with no retry blocked. We did not find its cause. The rules of release 1.1
let new work wait behind a retry that is blocked, so unless the derived
``BOUND_WORK`` counts the L2's latency, ``streams`` and ``core_reset``
will keep failing it. The other runs pass on all seeds, with the largest
waits below on seed 1.

================================= ===== ===== ===== =====
Run (seed 1, probe build)         Tag   Fill  Work  MISS
================================= ===== ===== ===== =====
``workload``                      5     13    27    40
``one_bank``                      19    59    0     179
``misses``                        5     7     0     34
``fills_under_hits``              5     16    0     53
``retry``                         8     27    96    69
``ordering``                      8     21    9     49
Largest of ``errors``,             2     3     1     12
``apb_reset``, ``lockstep`` and
``resets_together``
================================= ===== ===== ===== =====

Results on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

On the bench of commit ed1f259, with the bounds still preliminary, the probe
build failed ``streams`` on all five seeds and ``core_reset`` on seeds 2 to
5 at a work bound of 120, with a new work request held behind a retry whose
set was held by a miss entry (189 to 209 cycles in ``streams``, 102 to 244
in ``core_reset``). New work waits while the retry register holds one, so
the derived work bound counts from the retry register being empty, and the
retry itself is bounded by the reservation of :doc:`bank`. ``make
check-bounds`` on commit a2c6b68, with the derived bounds, passes every run
on ``+seed`` 1. The largest waits:

================================= ===== ===== ===== =====
Run (seed 1, probe build)         Tag   Fill  Work  MISS
================================= ===== ===== ===== =====
``workload``                      5     16    24    39
``one_bank``                      12    39    0     67
``retry``                         8     21    38    102
``ordering``                      2     21    11    68
``streams``                       0     3     6     0
``starved_record``                2     21    37    48
``tag_churn``                     11    41    0     50
``late_worst``                    7     33    0     145
Largest of the other six runs     5     16    19    45
================================= ===== ===== ===== =====

The fill waits of ``one_bank`` and ``tag_churn`` come within one to three
cycles of the derived 42, which the hold sets. ``late_worst`` is the worst
case of the MISS bound that we built, and it stays far below the bound,
which adds every step at its worst. The record of ``starved_record`` has its
done 41 to 44 cycles after its post on seeds 1 to 5 (140 allowed).

Victim reads
~~~~~~~~~~~~

Sign-off's own mutant draw on commit dba1141 (the landing checks' run of
``--only lock,design,bench,mutants,coverage``) left survivor 90 in control
logic, ``victim_age[2]`` of bank 6's shadow stuck at zero, which keeps the
victim age from ever reaching 31. No probe measured a victim read's wait,
and no run kept the write buffer busy while a dirty victim waited. The probes
now hold a wanted victim read to ``BOUND_VICTIM`` from the victim register
being free, and the directed run ``+test=victim_churn`` has three clients
keep 12 UPDATE hits each outstanding on bank 4 while client 1 misses on a
set whose line it made dirty. On the RTL the victim read waits 37 to 40
cycles on ``+seed`` 1 to 3, which is the hold at work, and the MISS answer
comes 117 to 120 cycles after the miss. A copy of ``bank_control.v`` whose
victim age keeps bit 2 at zero fails on all three seeds::

    BENCH FAIL: metadata_unit_tb.dut.banks[4].u_bank.bound_probe.over: victim read waits 43 cycles, bound 42

The run now repeats the case on bank 6, among random hits of client 1 on
the other banks. In sign-off's draw the mutant sits in bank 6's shadow
alone, so the primary raises its hold after 31 cycles and the shadow does
not, and the comparator reports it at the ports. Sign-off's mutants check
with the extra bench (commit 2546115, on the RTL of release 1.1) caught it
there::

    90,control,caught,metadata_unit_tb.test=victim_churn,"rtl/bank_control.v:1072: banks[6].u_bank.u_shadow.victim_age[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 5)"
    BENCH FAIL: fault_lockstep[6] set with no fault injected (cycle 4072, 2907408)

Sign-off's extra bench
~~~~~~~~~~~~~~~~~~~~~~

We tried the probes and the six runs as an ``[[extra_bench]]`` of the top
``metadata_unit_tb``. Sign-off accepts that form, with no message, and
builds it in two ways:

* In the coverage check it runs on the RTL, so the probes are bound in and
  print their waits. The extra runs cover one more branch
  (``bank_control.v:1061``, the victim age held at 31), 468 of 470. We did
  not try whether a run that fails there fails the coverage check.
* In the mutants check it runs on sign-off's mutated netlist, which is
  flattened into one module ``metadata_unit``. The ``bind`` statements then
  find no ``bank``, ``work_router`` or ``record_queue`` instance under
  ``dut``, and every run prints ``bound tag, fill and work: not measured, no
  probes in this build``. Sign-off raises no error for it. There the runs
  catch mutants only through the checks at the ports, as with mutant 90.

Sign-off notes that the extra bench counts for neither check at a
release. There the draw is judged on the twelve runs alone, and on commit
2546115 that gave ``control: 95.0% by the design's own
bench alone``, with mutant 90 a survivor. The ``lockstep`` run therefore
ends with the victim case on bank 6, which sees the same mutant at the
ports. On commit 5747ebb sign-off's mutants check caught 30 of 30 and 20 of
20 in control logic, with one more proved equivalent, and gave 100% for
both by the twelve runs alone. Mutant 90, now at line 1074 after the merge,
failed ``lockstep``::

    90,control,caught,test=lockstep,"rtl/bank_control.v:1074: banks[6].u_bank.u_shadow.victim_age[2] stuck at 0 (Yosys's $dff, pin Q, bit 2 of 5)"
    BENCH FAIL: fault_lockstep[6] set with no fault injected (cycle 8332, 5949048)

The probes reach inside ``dut``, so they cannot join the twelve runs, and
``make check-bounds`` stays the only build that shows every probe on every
run. The coverage check on the same commit gave 1,046 of 1,048 lines and
486 of 488 branches, the same two lines and one branch of
``event_counter.v`` and one of ``bank_control.v`` (line 1064 after the
merge) left as before.

Mutants of the assertions
~~~~~~~~~~~~~~~~~~~~~~~~~

Each assertion was seen to fail on one mutant, a copy of one RTL file with
one change, built outside ``rtl/`` with the probes. Line numbers are those
of commit 108db2a.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Mutant
     - Change
     - First failure (``workload``, seed 1)
   * - ``work_router.v:188``, result offers
     - the source compare of ``result_coming`` dropped, so a bank with a
       result coming is offered to every queue
     - ``pop_probe.broken: queue 0 takes bank 4's result of source 2
       (ready 1)``
   * - ``record_queue.v:113``, direct send
     - ``& ~waiting`` dropped, so a new post can go straight to the send
       register past older records
     - ``order_probe.broken: slot 1 sent ahead of slot 2, posted before
       it``

The bench without the probes also fails both mutants, later and at the
ports (``compressor1 done for tile 9e000811, which has no record open`` and
``compressor0 has 4 records without done``). A first R6 mutant, which took
``~result_ready[b]`` out of the same line so that a bank being taken can be
offered again at once, passed ``workload`` and ``ordering`` with the probes,
and we did not look at it further.

Aligned streams
~~~~~~~~~~~~~~~

For finding R1, ``+test=workload +aligned_writes`` ends its window of
streams on one bank sequence with nine windows of 1,000 cycles, drawn from
the window seeds 1 to 9. The write streams then take the tiles of their
plan in order, with the tile lengths of the read streams (4 and 8 sectors in
the read streams' fixed pattern), and a tile whose record is still open is
waited for instead of skipped. Without the plusarg the workload is as
before. On release 1.0 every stream moved 1,000 sectors in every window,
except ``decompressor1`` in the window of seed 6 with 999, on every
``+seed`` from 1 to 5. On release 1.1 (commit ed1f259) the lowest window
moved 997 sectors on ``decompressor1`` (``+seed`` 2 and 4), and 40 of the
45 windows moved 1,000 on all four streams. Each of these windows now counts
the cycles in which all four streams present tiles of one bank, and the run
fails when a window has fewer than two thirds of its cycles aligned. On
commit a186ed8 the runs of ``+seed`` 1 and 2 both fail it. The first window
of ``+seed`` 1 had 0 of 1,000 cycles aligned, and with ``+seed`` 2 the first
three had 850, 751 and 748 and the fourth 583, where the run stopped. These
windows therefore do not show the load of finding R1.

``+streams_in_step=N`` measures that load instead. After the aligned window
the streams are planned afresh with 16 lines each, the first N of w0, r0, w1
and r1 on one bank sequence and the others two banks apart, or each group on
a single bank with ``+streams_one_bank``. All four streams then take the
tile of one index, with the read streams' lengths. A stream that has fallen
a tile behind takes the index of the stream furthest ahead, and one that
would start more than half a tile late takes the index after it, so no
stream drifts onto another bank. After a lead-in of 1,000 cycles the run
measures nine windows of 1,000 cycles from the window seeds 1 to 9. Each
window prints the sectors of every stream, the held cycles, the dones and
statuses of each bank and the cycles in which the group names one bank and
no other stream names it. The same alignment check applies, and a stream at
most half a tile (4 cycles) out of step still leaves 8 of the 12 cycles of a
line aligned. The run itself sets no bar on the rate. The figures of
``+seed`` 1 to 9 are in :doc:`streams` (Streams in step).

``make check-streams`` is the bar for finding R1. It runs ``+test=workload
+streams_in_step=4`` on the bank sequence (without ``+streams_one_bank``)
on ``+seed`` 1 to 9, four runs at a time, and fails unless every run passes
and every stream moves 1,000 sectors in each of the nine windows of every
run. ``make signoff`` and the landing checks run it. The extra bench runs
the same case on ``+seed`` 1, under the checks of every run but without the
bar. On the RTL of release 1.1, with the bench of commit dd86fa9, the check
failed on eight of the nine seeds, with one to four short windows each.
Only ``+seed`` 5 passed. The short windows of ``+seed`` 1 were::

    streams in step (group of 4), seed 2: 1.00 1.00 1.00 0.99 sectors a cycle (w0 w1 r0 r1), sectors 1000 1000 1000 995 of 1000, 4000 lookups
    streams in step (group of 4), seed 4: 1.00 1.00 0.99 0.99 sectors a cycle (w0 w1 r0 r1), sectors 1000 1000 995 993 of 1000, 4000 lookups
    streams in step (group of 4), seed 5: 1.00 1.00 1.00 0.99 sectors a cycle (w0 w1 r0 r1), sectors 1000 1000 1000 997 of 1000, 4000 lookups
    streams in step (group of 4), seed 9: 1.00 1.00 0.99 0.99 sectors a cycle (w0 w1 r0 r1), sectors 1000 1000 999 991 of 1000, 4000 lookups
    seed 1: FAIL, 9 windows, 4 below 1.00

The lowest window of all was 0.98 on ``decompressor1`` (``+seed`` 2). On
commit ca42f8b, which merges the verify queue of R1 (a check slot freed
once its result is checked, with a sixteen-entry verdict store behind the
slots), every stream moved 1,000 sectors in every window on all nine seeds,
and the check passed in 76 s.

Held L2 responses
~~~~~~~~~~~~~~~~~

For finding S14 of :doc:`design_review`, ``+test=held_responses`` measures
what a hold of one bank costs the L2 responses of the other banks. Client 1
sends two misses to bank 6 and then one each to banks 1, 3 and 5. The L2
answers them in order and in consecutive cycles, at least 24 cycles after
the requests. The first pass sends the misses alone. In the second, clients
0, 2 and 3 first change the tags of clean lines of bank 6, three requests
outstanding each, so that bank 6's first fill waits in its fill register
until the bank holds (:doc:`bank`, Ages and hold). The tag changes stop once every ready has been low for more
than six cycles. Bank 6's second response then waits at the head of the
port's two-entry response queue, bank 1's waits behind it, and the port
refuses the others at its pins. The run prints for each miss the cycles its
response waited at the pins after it was due and the MISS wait after the
port took it. It fails when the five reads are never pending together, when
no hold is seen, when a response of another bank waits no longer than in the
first pass, or when the MISS wait of one grows by more than the 86 cycles of
the first step of the MISS bound (:doc:`interface`, MISS answer bound). It
is not in sign-off's list and takes about 0.9 s.

============= ================== ==================
Miss          Cycles at the pins MISS wait after
              (alone, churned)   the take (alone,
                                 churned)
============= ================== ==================
Bank 6, first 0, 0               10, 60
Bank 6, next  0, 0               14, 62
Bank 1        0, 0               10, 47
Bank 3        1, 38              9, 9
Bank 5        1, 38              9, 9
============= ================== ==================

The figures are the same on ``+seed`` 1 to 3, with the bench of commit
bf7cf30 on the RTL of release 1.1 and on its own RTL, which is that of
075d56e, and on commits 5bbd37e and bf44681. The hold kept every ready low for 9 cycles. A temporary probe of
``l2_port`` on 075d56e saw bank 6's second response wait 38 cycles at the
head of the queue, against the 43 cycles that the bound allows each of the
two responses of its step. The response of bank 1, taken behind it, was
answered 37 cycles later than alone, within the 86 cycles. The responses of
banks 3 and 5 waited 38 cycles at the pins and were then answered as fast as
alone. That wait comes before the take, so the MISS bound, which counts from
the take, does not contain it, and :doc:`interface` does not say how long
``l2_rsp_ready`` may stay low. By the port's rules a refused response is
taken in the cycle after the head leaves, so within 44 cycles of the head's
arrival.
Before the L2 gave the five reads in consecutive cycles (commit dce150d),
bank 6's responses came 7 cycles apart, its second waited 33 cycles at the
head and bank 1's answer grew by 28 cycles.

A first form of the run kept twelve tag changes outstanding a client, as
``tag_churn`` does, and went on changing tags after the hold. It stopped at
a check of the model: an UPDATE of a clean line of bank 6 was answered BUSY
where the model allowed only HIT. A temporary probe saw bank 6 issue a late
replay just before that grant, in a cycle without a client request while its
tag write queue held a slot. The model's view of the queue drains a slot in
every such cycle, but since release 1.1 a late replay or late work takes the
cycle ahead of the tag write, so the view can be one slot short. This
weakness of the model stays open. The run avoids it by stopping the tag
changes at the hold.

Two records of one tile
~~~~~~~~~~~~~~~~~~~~~~~

For finding V9 of :doc:`design_review`, ``+test=record_order`` posts two
one-sector records of one tile back to back on write stream 0, with
different contents, so that the first meets BUSY and waits in its bank's
retry register while the second reaches the bank behind it. In the first
phase every client keeps twelve UPDATEs of bank 5 outstanding, half of them
misses, as in ``starved_retry``, so the bank's four entries stay taken, and
eight pairs of lines that bank 5 does not hold are posted one pair at a
time. In the second phase client 1 sends a LOOKUP that misses under a
200-cycle L2 and holds a set of bank 3, and four cycles after its grant a
pair of another line of that set is posted, four times. Once every pair has
both dones and the unit is quiet, a LOOKUP of each tile must return the
second record, which is the post order of :doc:`interface` (Write streams).

The two dones carry the same tile, so the ports cannot show which record
took effect first. A fourth probe of ``tb/schedule_probes.sv``, bound into
every ``bank``, therefore keeps the update requests (records and mark-raws)
in the order they reach the landing register. Each one that writes its row
into the write buffer, on its first pass or on a replay after a fill, must
be the oldest landed update of its tile. The probe also counts the cycles in
which the landing register holds a record of the same tile and stream as the
record in the retry register, and the run fails when a phase never reaches
that case. It therefore needs the probes, and ``make check-record-order``
builds the bench with them and runs it on ``+seed`` 1 to 5. The figures are
from the bench and probes of commit dbed331 on the RTL of commit 7bba628.

======= ============= ========== ============ =======
Seed    Pairs reached Pairs      Cycles       Update
        (bank 5)      reached    behind the   effects
                      (bank 3)   retry        checked
======= ============= ========== ============ =======
1       8 of 8        4 of 4     1,327        24
2       8 of 8        4 of 4     1,315        24
3       8 of 8        4 of 4     1,300        24
4       8 of 8        4 of 4     1,254        24
5       8 of 8        4 of 4     1,346        24
======= ============= ========== ============ =======

Every run passes, so the finding is not a fault of the RTL. A bank issues no
new work while its retry register holds a request (``work_go`` in
``bank_control.v``), so the second record waits in the landing register
until the first has left, which takes about 60 cycles a pair on bank 5 and
the 200 cycles of the L2 read on bank 3. With the probes bound in, the
twelve runs of ``design.json`` and the six of the extra bench pass on
``+seed`` 1 (commit f513b34), with 4,657 update effects checked in
``workload`` and 8,127 in the in-step workload. None of the eighteen
reaches the case.

We saw both checks fail once. A scratch copy of ``bank_control.v`` and
``bank.v`` of commit 7bba628, outside ``rtl/``, lets new work issue past a retry register that
is not blocked and ahead of it (lines 329, 355 and 356), and loads the retry
fields only on BUSY (``bank_control.v`` line 969, ``bank.v`` line 453).
With the probes the run fails on ``+seed`` 1 to 3 in the first pair::

    BENCH FAIL: metadata_unit_tb.dut.banks[5].u_bank.update_probe.broken: update 6a81dae9ed13 of set 132 tag 9e000 odd 0 from source 0 took effect ahead of 2a7b0be0c31c from source 0, which reached the bank first

Without the probes the same copy loses the first record of a pair (``has 1
of 2 dones``, bench of commit 3f96341). A scratch copy of the bench that
posts the two records in the other order fails at the ports on the RTL::

    BENCH FAIL: record order: tile 9e000842 holds 2a7b0be0c31c after both dones, the second record wrote 6a81dae9ed13 (cycle 5026, 3588564)

A third phase was tried and left out. The clients churned the tags of bank 6
as in ``tag_churn``, so that a record of a clean resident line met BUSY on a
full tag write queue. One pair reached the case (52 cycles), but the run
then stopped on ``+seed`` 1 to 3 at the model's short view of the tag write
queue after late work (see Held L2 responses)::

    BENCH FAIL: client 2 id 1 UPDATE tile 9e000b6c (bank 6 set 182): data 000000000000, expected 2d9fbd12eb0f (cycle 10559, 7539126)

So a BUSY from a full tag write queue or write buffer is not run with a
second record behind it. In the RTL the retry register and the hold of new
work are the same for every cause of BUSY, but that was read, not run.
Records of one tile on both write streams
are not run either, since :doc:`interface` leaves their order free.

Mark-raw against records of its tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For finding V2, three runs build the order of :doc:`interface` (Read streams
and retry) between a mark-raw and the records of its tile. Each checks the
tile with a LOOKUP once the unit is quiet, and the probes of the extra bench
show that the run reached its case. A run that never reaches it fails. A
fourth run holds a client UPDATE to the same kind of order. The mark-raw is
decided from the row that the raw read's verify read, so it must never
replace an UPDATE accepted after the raw read's status. For an UPDATE
accepted at or before the edge of the status, the row may end with either.
A fifth run holds the UPDATE to that order while the verify queue's ring
has come round to the entry number of a check slot that a marking verify
still holds. Two more runs build the voids that the bank applies itself
(:doc:`bank`, Mark-raw): a client UPDATE that passes a mark-raw waiting in
the bank's retry register, and a mark-raw that lands in a free bank cycle
just after an update of its tile has started.

* ``+test=mark_raw_race`` first posts a one-sector record of a bank 4 tile
  and, after its done, a raw read of the tile. The verify reads the record,
  so the tile must end RAW. A raw read of a bank 6 tile then marks it RAW,
  and a record that follows once RAW is seen must stand. Last, under a
  300-cycle L2, stream 0 reads a bank 2 tile that misses and the bank 6 raw
  copy again. That verdict is mark and waits in its verify entry behind the
  miss. Sixty cycles later write stream 0 posts a record of the tile, whose
  done must come before the raw read's status, and the tile must hold the
  record.
* ``+test=mark_raw_queued`` keeps bank 3 busy with client lookups, as the
  mark-raw queue runs of ``retry`` do, and reads the raw copies of tiles of
  banks 3, 3, 0 and 1 on stream 0. The two bank 3 mark-raws hold the bank's
  landing register and the queue front, the bank 0 mark-raw waits in the
  queue back and the bank 1 verdict in the retry controller's verdict
  register. Once the bank 0 status is out, records of the bank 0 and bank 1
  tiles are posted on the two write streams. The codes must be 0000, both
  bank 3 tiles must end RAW and the other two must hold their records. The
  probe must see an update of a tile started at its bank while the tile's
  mark-raw waits in the verdict register, and another while one waits in
  the queue back.
* ``+test=raw_guard_wait`` reads, under a 300-cycle L2, the raw copies of
  two tiles that miss, the raw copy of a tile stored RAW with another CRC,
  a good tile and a bad copy. The third raw verify must be sent while the
  first two wait for their fills. Twenty cycles after the third post, a
  record of the first tile is posted. The codes must be 00101 in that
  order, the first tile must hold the record, the second must end RAW and
  the third must keep its stored metadata. The probe counts the cycles in
  which more than two raw verifies of the stream are between their send and
  their verdict, and the run fails when it counts none.
* ``+test=queued_update`` is ``mark_raw_queued`` with client 0's UPDATE of
  the bank 0 tile in place of write stream 0's record, sent while that
  tile's mark-raw waits in the mark-raw queue. The tile must hold the
  UPDATE's data.
* ``+test=queued_second`` is ``mark_raw_queued`` with a record of the second
  bank 3 tile on write stream 1 as well. The record takes the bank's landing
  register ahead of the queue front and starts there in the cycle or two
  before the tile's mark-raw lands, and the tile must hold the record.
* ``+test=update_after_mark`` keeps bank 4 busy with lookups from clients 1
  to 3 and reads the raw copy of a bank 4 tile that a client UPDATE left in
  a compressed mode, so its verdict is mark and the mark-raw waits for a
  free cycle of the bank. Client 0 holds an UPDATE of the tile until the
  status is on the pins and presents it 0, 1, 2, 3, 5, 8, 13, 21 or 34
  cycles later, one delay a round on a fresh tile. In a tenth round the
  lookups go to bank 5 and the UPDATE is presented at once, so it is
  granted in the first edge after the status. After each round the traffic
  stops, and 190 cycles after the unit is quiet a LOOKUP of the tile must
  return the UPDATE's data. The run ends with reads of the UPDATEs' copies,
  which must pass. It fails when an UPDATE was not accepted after its
  status or not answered HIT, or when the tenth UPDATE was not granted in
  the edge after the status.
* ``+test=mark_slot_reuse`` keeps bank 3 busy with lookups from clients 1
  to 3 and posts 18 tiles on stream 0, with nothing open on the stream
  before them. The first two are one-sector raw copies of two bank 3 tiles
  stored in compressed modes. Both mark, and the first mark-raw holds the
  bank's landing register while the second waits in the queue front and
  keeps check slot 1. Fifteen one-sector tiles of banks 0, 1, 2, 4, 5 and 7
  follow, each stored with its own CRC so that its verify passes. The last
  is the raw copy of a bank 6 tile stored in a compressed mode. Its post is
  the seventeenth after the first, so in the sixteen-entry ring it has the
  second tile's entry number, and it is sent under slot 0 and marks. Client
  0 holds an UPDATE of the bank 6 tile until the last status and presents
  it at once, with a LOOKUP of the second bank 3 tile behind it. The codes
  must all be 0. The LOOKUP must return the tile's stored metadata and not
  RAW, which shows that the second mark-raw still waited after the UPDATE
  was accepted. Once the traffic has stopped and the unit is quiet, 190
  cycles later a LOOKUP of the bank 6 tile must return the UPDATE's data,
  both bank 3 tiles must end RAW, and a read of the UPDATE's copy must
  pass. The run fails as well when the UPDATE was not accepted after the
  status or not answered HIT. In the probe build, ``slot_reuse_probe``
  watches each verify queue. At every marking verdict it compares the slot
  that the verdict names with the slot that the verify was sent under, and
  a mismatch is a probe failure. It also counts the verdicts whose entry
  number another held slot still carries. The run fails when none was
  counted, and a build without the probes prints that the slots were not
  measured.
* ``+test=mark_retry_update`` keeps bank 4 busy with lookups from clients
  1 to 3 and reads the one-sector raw copy of a bank 4 tile that a client
  UPDATE left dirty in a compressed mode. Client 0 holds a FLUSH of the
  tile until the status and presents it at once, and the L2 holds back
  every write acknowledge, so the write-back entry keeps the tile's set.
  The mark-raw waits in the landing register until the bank makes a cycle
  for it, meets the held set and is answered BUSY into the retry register.
  The L2 acknowledges 36, 44 or 52 cycles after the status, one value a
  round on a fresh tile, and once the acknowledge has been taken client 0
  presents an UPDATE of the tile. The FLUSH must be answered HIT with one
  L2 write, the UPDATE must be accepted after the status, granted after the
  acknowledge and answered HIT, and 190 cycles after the unit is quiet a
  LOOKUP must return the UPDATE's data. In the probe build,
  ``mark_void_probe`` counts the retries of a mark-raw that a client UPDATE
  of its tile passed in H1, from the mark-raw's own H2 cycle on, and how
  many of them ran as a LOOKUP. The run fails when none was counted.
* ``+test=mark_land_update`` leaves bank 6 to itself, so a mark-raw could
  issue there in the cycle it lands. In six record rounds stream 0 reads
  the one-sector raw copy of a bank 6 tile left dirty in a compressed mode,
  and write stream 0 posts a one-sector record of the tile 5 to 10 cycles
  later, one offset a round on a fresh tile. A record done after the raw
  read's status must stand, one done before it may leave the record or
  RAW, and at least one record must be done after its status. In six
  UPDATE rounds client 0 holds an UPDATE of the tile until the status and
  presents it at once, while write stream 0 records another bank 6 tile at
  the same offsets. That record's credit can keep the mark-raw at the
  router for a cycle, so the mark-raw lands in the cycle after the UPDATE
  started. The UPDATE must be accepted after the status and answered HIT,
  and the tile must then hold the UPDATE's data and the other tile its
  record. In the probe build, ``mark_void_probe`` counts the mark-raws that
  land in a cycle in which the bank could have issued them (no client
  request, no hold, a free side register, and no tag write, fill, victim
  read, replay or retry ahead of the work) with a start of their tile one
  cycle before (``update_seen``) or two cycles before (``update_seen_2``).
  The run fails when either count stays at zero.

In the model, a record that is still open at a mark-raw status of its tile
cancels that mark-raw, so its metadata stands from its done on. A record
done before the status leaves RAW and its own metadata both allowed until
one is seen or a later write settles the tile. A client UPDATE is ordered
against the mark-raw by the edge that accepted it. One accepted after the
status edge replaces the allowed values, so a mark-raw that lands after it
is flagged. The bench applies a grant before the status of the same cycle,
so an UPDATE granted in the first edge after the status is already in the
model when the status arrives, and the mark-raw then replaces nothing. One
accepted at or before the status edge but granted after it leaves RAW
allowed beside its data. ``update_after_mark`` reaches the first two. No
run grants an UPDATE after a status that came after its acceptance, so the
third rule was read and not run.

``make check-mark-raw`` runs the mark-raw runs above on ``+seed`` 1 to 5 in
the probe build, and sign-off's extra bench runs them too. On the RTL and
bench of commit 58aa798 we built the probe bench (``make order-bench``) on scratch
copies of the RTL in which one part of the cancel is removed or changed,
and ran the first four of them, ``+test=workload +raw_misses``, ``retry`` (which ends
with the rounds of ``update_after_mark``) and ``record_order`` on ``+seed``
1 to 3. Every seed gave the same result, and the unchanged RTL passes every
run. A run passes when its log has ``BENCH PASS`` and no ``BENCH FAIL`` or
``%Error``.

=============================================== ============= =============== ============== ================= =============== ===== ============
Copy                                            mark_raw_race mark_raw_queued raw_guard_wait update_after_mark ``+raw_misses`` retry record_order
=============================================== ============= =============== ============== ================= =============== ===== ============
RTL as is                                       pass          pass            pass           pass              pass            pass  pass
``guard_hit`` tied to 0                         fail          fail            fail           pass              pass            fail  pass
``front_cancel`` tied to 0                      fail          fail            fail           pass              pass            fail  pass
Marking slot freed at its result                fail          fail            fail           pass              pass            fail  pass
Slot never released (``released`` held at 0)    pass          pass            pass           fail              pass            fail  pass
Slot released in the cycle of the pop           pass          pass            pass           pass              pass            pass  pass
``work_void`` never set                         pass          pass            pass           fail              pass            fail  pass
No first-cycle wait in the landing register     pass          pass            pass           pass              pass            pass  pass
``update_seen_2`` left out of the landing check pass          pass            pass           pass              pass            pass  pass
``retry_void`` never set                        pass          pass            pass           pass              pass            pass  pass
``record_start`` left out of ``update_seen``    fail          fail            fail           pass              pass            fail  pass
``client_update`` left out of ``update_seen``   pass          pass            pass           pass              pass            pass  pass
Two raw verifies of a stream in flight at most  pass          pass            pass           pass              fail            pass  pass
=============================================== ============= =============== ============== ================= =============== ===== ============

In the copy whose marking slot is freed at its result, ``slot_marked`` is
never set and the release is not used, so every verdict carries slot 0. The
last copy puts back the limit of release 1.3, under which a raw verify is
not sent while two raw verifies of its stream are between send and verdict.
Without the guard's cancel, ``mark_raw_race`` and ``retry`` fail on their
own checks, and the other two runs on the model's check of a LOOKUP::

  BENCH FAIL: mark-raw race: tile 9e000d2c holds 757cebb8008f after the record's done and the mark-raw, the record wrote a2b38b400140, and the next two reads of the record's copy gave codes 1 and 2 (cycle 1196, 853944)
  BENCH ERROR at cycle 869: client 0 id 3 LOOKUP tile 9e000eae (bank 0 set 234): data 7a0f16d6008f, expected 91ebad3ef319

With every verdict on slot 0, ``raw_guard_wait`` fails because the record
of the first tile, whose guard is slot 0, also cancels the mark-raw of the
second tile, which then never shows RAW. Without the release, eight marking
verifies of ``update_after_mark`` hold every slot of stream 0 and the ninth
raw read gets no status. Without ``work_void`` the first round of
``update_after_mark`` ends RAW, in the run itself and at the end of
``retry``. Under the old limit the read streams of ``+raw_misses`` move 431
sectors in the first window.

Five copies passed every run of the table. Releasing the slot in the
cycle of the pop changes no outcome, because the front reads its cancel
only up to the cycle in which it leaves. We take the release register to be
there for timing, since ``pop`` depends on ``mark_ready``, which comes late
from the work router. The other four removed a cancel that the rule of
:doc:`interface` (Read streams and retry) needs in some order of events
that none of those runs built.

* Without ``client_update`` in ``update_seen``, a client UPDATE cancels a
  mark-raw only while it waits in the landing or retry register.
  ``queued_update`` builds the order that needs it: client 0 sends an
  UPDATE of the bank 0 tile in place of write stream 0's record of
  ``mark_raw_queued``, while that tile's mark-raw waits in the mark-raw
  queue. It passes on the RTL and fails on this copy with the tile RAW at
  the LOOKUP (``+seed`` 1).
* ``update_seen_2`` is needed for an update of the tile that starts in the
  cycle before the mark-raw leaves the queue front, which the guard's
  registered seen bit does not show yet. ``queued_second`` builds it: write
  stream 1 also records the second bank 3 tile of ``mark_raw_queued``, the
  record takes the landing register ahead of the queue front, and the
  mark-raw lands a cycle or two after the record starts, where only the
  second registered start matches. It passes on the RTL and fails on this
  copy (``+seed`` 1).
* The first-cycle wait matters only when the bank could take the mark-raw
  in the cycle it lands, after an update of its tile started in the two
  cycles before. In the scratch copies that build the bank 3 record the bank
  took the mark-raw two or more cycles after it landed. ``mark_land_update``
  builds the case on a free bank, for a record that starts two cycles before
  the mark-raw lands and for a client UPDATE that starts one cycle before.
  It passes on the RTL and fails on this copy (see Voids inside the bank).
  A record never starts one cycle before, because its credit comes back only
  in the cycle after it starts, and a client UPDATE two cycles before is not
  built. The Murphi mark-raw model fails its order check without the wait
  (:doc:`protocol_models`).
* ``retry_void`` is needed when a mark-raw meets BUSY and a client UPDATE of
  its tile starts while it waits in the retry register. ``record_order``
  builds that order for two records (full miss queue and held set), and
  ``mark_retry_update`` builds it for a mark-raw and a client UPDATE, with
  the set held by a write-back entry. It passes on the RTL and fails on this
  copy (see Voids inside the bank). A mark-raw that meets BUSY on a full miss
  queue, a full write buffer or a full tag write queue is not built, and
  neither is a client UPDATE in the mark-raw's own H2 cycle, which the
  control covers with its compare on the H2 fields. The Murphi model fails
  its order check without ``retry_void``.

The copy with the old limit passed ``raw_guard_wait`` because the run's
probe did not work then. The count in ``raw_flight_probe`` was declared with
an initializer inside the ``always`` block, a static variable set to zero
once, so every cycle after the first raw verifies counted and the run
reported 387 cycles on the RTL and on this copy alike. The count is
``automatic`` now (commit 172d310). The run reports 315 cycles on
``+seed`` 1 and fails the copy with the old limit::

  BENCH FAIL: raw guard wait: the third raw verify was never sent while the first two were in flight (cycle 987, 704718)

The same scratch runs found a fault in the slot that a marking verdict
carried. ``verify_queue.v`` of commit d570044 found it by comparing the
entry of each marked slot with the head entry, and a slot stays held until
its release. When a mark-raw waited in the queue front while sixteen more
verdicts of its stream left, the next marking verdict had the same entry
number and carried the OR of both slot numbers, so its mark-raw watched the
wrong guard and the tile ended RAW after a client UPDATE. Each ring entry
now keeps the slot it was sent under (commit 9e7a6fb), and
``mark_slot_reuse`` builds the case (see below).

Sign-off's mutants check on the RTL of commit d570044 drew a mutant that
stops the clock of guard 6's key register on stream 1, and the design's own
bench did not catch it (96.7%), because its raw reads used the low slots
and their mark-raws waited at the bank, where the bank's own compares void
them. The ``retry`` run now ends with ``mark_slots``: on each stream a raw
read behind 0 to 7 reads that miss under a 100-cycle L2 is sent under every
check slot in turn, write stream 1 records other tiles of its bank every
eight cycles so that the mark-raw waits in the queue, and client 0's UPDATE
accepted after the status must stand. On a copy whose guard 6 never loads
its key, ``retry`` fails in the round behind six slow reads on stream 0.

On the RTL of release 1.3 these three runs belonged to sign-off's extra
bench, and the twelve runs of ``design.json`` had no record taken after its
tile's raw verify. In the last draw of sign-off's mutants check on that
RTL, mutant 11 (``metadata_unit.v:628``, ``record_taken[0]`` stuck at 0)
was caught only by ``mark_raw_queued``, so the design's own bench caught 29
of 30. Since commit bb3a5d2 the ``retry`` run ends with a short form of
the last pass of ``mark_raw_race`` on both write streams. Under a 300-cycle L2, stream 0 reads a bank 2 tile that
misses and then one-sector raw copies of a bank 6 and a bank 1 tile, whose
verdicts are mark and wait behind the miss. Sixty cycles after the third
verify is posted, write stream 0 posts a record of the bank 6 tile and
write stream 1 one of the bank 1 tile. Both dones must come before the
first status on stream 0, or the run fails because the case was not built.
The codes must be 000 and each tile must then hold its record. With
``+seed=1`` both records are done at cycle 9284 and the three statuses are
out by cycle 9533.

We built the bench without ``tb/schedule_probes.sv``, as ``design.json``
lists it, on the RTL of release 1.3 and on two scratch copies in which one
bit of ``record_taken <= record_valid & record_ready`` is held at 0, and
ran ``retry`` in Verilator:

============================== =========== ============ ===================
Build                          ``+seed``   Bench of     Bench of bb3a5d2
                                           20bf59e
============================== =========== ============ ===================
RTL                            1 to 5      pass         pass
``record_taken[0]`` held at 0  1 to 5      pass         fail, tile 9e000f24
``record_taken[1]`` held at 0  1 to 5      pass         fail, tile 9e000f2a
============================== =========== ============ ===================

The failure with bit 0 held and ``+seed=1`` is::

  BENCH FAIL: mark-raw records: tile 9e000f24 holds 2eea111e008f, the record that write stream 0 posted during its mark verdict's wait wrote 2636a38df740 (cycle 9590, 6847260)

The tile ends RAW, as the mark-raw left it. With bit 1 held the bank 1 tile
fails in the same way at cycle 9595. The case adds 2,507 cycles to
``retry`` (10,718 instead of 8,211 with ``+seed=1``), and the longest wait
of a MISS answer after its fill is unchanged on seeds 1 to 5. On this
machine, under the load of another long job, ``retry`` took 0.5 to 0.9 s
before and 0.7 to 1.1 s after. With the rounds of release 1.4 the run
takes 59,038 cycles and 6.2 to 6.6 s on ``+seed`` 1 and 2 (probe build, the
machine running a sign-off's timing audit beside it). All twelve runs of ``design.json`` passed with
``+seed=1`` on the bench of commit bb3a5d2, in 18.6 s and 17.4 s together
on two passes, within the bench's 40 s.
``retry`` also passes on ``+seed`` 1 to 3 in the build with the probes. The
other eleven runs were run with ``+seed=1`` only, and neither ``make
check-bounds`` nor sign-off's mutants check was run again on this bench.

Client UPDATEs against a mark-raw on release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of release 1.3 (commit dc8cca4, unchanged up to 5425673),
``update_after_mark`` fails on ``+seed`` 1 to 5 in its first round, with
the bench of the commit that adds it::

  BENCH FAIL: update after mark: tile 9e000a24 holds 208cca17008f (the mark-raw's RAW), the UPDATE accepted 1 cycles after its raw read's status wrote 932aea61b84d (cycle 1069, 763266)

With ``+keep_going`` the rounds end alike on all five seeds:

=================================== ============================== ==========
Round                               UPDATE accepted after status   Tile holds
=================================== ============================== ==========
1 to 8, bank 4 busy                 1, 2, 3, 4, 6, 9, 14, 22       RAW
9, bank 4 busy                      38                             UPDATE
10, bank 4 free                     1 (granted in the next edge)   RAW
=================================== ============================== ==========

The mark-raw of round 9 must have landed before its UPDATE, which was
accepted 38 cycles after the status instead of 35 because client 0's ready
was low for three cycles. A scratch copy of ``retry_controller.v`` that
drops every mark-raw passes the run on ``+seed`` 1 to 5, so the bench and
the model accept a tile that keeps its UPDATE. Each check that the case was built
was seen to fail once on a scratch copy of the bench. An UPDATE sent
without the hold was accepted 55 cycles before the status, and a copy of
the model that writes RAW at every mark status allowed RAW and the UPDATE
for the tenth round's tile::

  BENCH FAIL: update after mark: the model allows 2 values for tile 9e000a24, the first 43c3fbfb008f, and not only the UPDATE's f982bd3ff04d (cycle 1072, 765408)

The run covers read stream 0, bank 4 and the bank after it, and UPDATEs
of cached dirty lines only. An UPDATE that misses, joins a miss entry or
meets BUSY, the mark-raw waiting in a given place (verify queue, verdict
register, mark-raw queue or landing register) and an UPDATE accepted
before the status are not built. It takes 0.1 s.

Held check slots on the RTL of d570044
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In commit d570044 a marking verdict found its check slot by searching the
marked slots for the entry number at the head of the ring. On a scratch
copy of the RTL with the ``verify_queue.v`` of that commit,
``mark_slot_reuse`` fails on ``+seed`` 1 to 5 in the build without the
probes::

  BENCH FAIL: mark slot reuse: tile 9e0009ae holds cf987bbc008f (the mark-raw's RAW), the UPDATE accepted 1 cycles after its raw read's status wrote 3cb05f63a04a (cycle 1316, 939624)

The bank 6 verdict matched slots 0 and 1 and named slot 1, so its mark-raw
watched the guard of the second bank 3 tile and wrote RAW after the UPDATE.
In the probe build the probe stops the run first, on the same five seeds::

  BENCH FAIL: metadata_unit_tb.dut.u_verify_queue0.reuse_probe: the marking verdict of entry 1 names check slot 1, its verify was sent under slot 0

On the RTL of commit 9e7a6fb the run passes on ``+seed`` 1 to 5 in both
builds and in ``make check-mark-raw``, and on ``+seed`` 1 to 40 in the
probe build. On seeds 1 to 5 the last status comes at edges 1030 to 1044,
the UPDATE is accepted one cycle after it, and the probe counts one
verdict, sent under slot 0 beside the held slot 1, that names slot 0, as it
does on all 40 seeds. A run takes 2,427 to 2,483 cycles and 0.15 to 0.28 s. The 27 runs of ``design.json`` and the
extra bench also pass on ``+seed`` 1 in the probe build, run as ``make
check-bounds`` runs them but from the build of ``make order-bench``.
Sign-off's coverage and mutants checks were not run on this bench.

Each check that the case was built was seen to fail on ``+seed`` 1 on a
scratch copy of the bench:

===================================== ============== ==========================================
Copy of the bench                     Build          Failing check
===================================== ============== ==========================================
Fourteen passing tiles                no probes      the last tile is post 16 after the first
Fourteen passing tiles                probes         no marking verdict met a held slot
Bank 3 left idle by the clients       no probes      the second bank 3 tile is RAW after the
                                                     UPDATE
Bank 3 left idle by the clients       probes         no marking verdict met a held slot
UPDATE not held for the status        both           UPDATE accepted 76 cycles before the status
INVALIDATE of the bank 6 tile held    both           UPDATE answered 2 (BUSY), not HIT
ahead of the UPDATE
===================================== ============== ==========================================

The checks for verifies open before the first post, for fewer than 18
statuses and for a bank 3 LOOKUP that returns neither the stored metadata
nor RAW were not seen to fail. The check of the values that the model
allows is the one of ``update_after_mark``, seen to fail there. The run
covers read stream 0 with slot 0 sent beside a held slot 1 whose mark-raw
waits in the queue front. The same case on stream 1, or with the held
mark-raw in the queue back, is not built.

Voids inside the bank
~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 4e2bfa4 we built the probe bench and the bench without
the probes on two scratch copies of ``rtl/``. In the first,
``control_work_valid`` is ``work_held``, so a mark-raw has no first-cycle
wait in the landing register. In the second, ``retry_void`` is held at 0.
We ran ``mark_retry_update`` and ``mark_land_update`` on ``+seed`` 1 to 5
and ``retry`` on ``+seed`` 1 to 3, in both builds. Every seed and both
builds gave the same result:

=============================== ===================== ==================== =========
Copy                            ``mark_retry_update`` ``mark_land_update`` ``retry``
=============================== ===================== ==================== =========
RTL as is                       pass                  pass                 pass
No first-cycle wait             pass                  fail                 fail
``retry_void`` never set        fail                  pass                 fail
=============================== ===================== ==================== =========

With ``+seed=1`` the copies fail with::

  BENCH FAIL: mark land update: tile 9e00088e holds 7163c483008f (the mark-raw's RAW), the record done 4 cycles after its raw read's status wrote 512e23387411 (cycle 1541, 1100274)
  BENCH FAIL: mark retry update: tile 9e000e36 holds 4237dd01008f (the mark-raw's RAW), the UPDATE accepted 39 cycles after its raw read's status wrote d5f66f1c1e48 (cycle 933, 666162)

Without the wait, ``mark_land_update`` stops in its third record round
(record posted 7 cycles after the raw read). A scratch copy of the bench
without the record rounds fails the same copy of the RTL in the UPDATE
round at offset 8 on ``+seed`` 1 to 3::

  BENCH FAIL: mark land update: tile 9e000ace holds 58c57bdf008f (the mark-raw's RAW), the UPDATE accepted 1 cycles after its raw read's status wrote 5fe1724c4a46 (cycle 1774, 1266636)

On the RTL as is, the probe build gives these lines on each of the five
seeds::

  mark retry update: 3 of 3 retries of a mark-raw passed by a client UPDATE of its tile, 3 of them run as a lookup
  mark land update: 6 of 6 records done after their raw read's status
  mark land update: 1 mark-raws landed in a free bank cycle one cycle after an update of their tile started, 2 two cycles after

A trace of ``+seed=1`` showed where they come from. In ``mark_retry_update``
each mark-raw issued 37 cycles after its status, met the write-back entry
and went to the retry register. The UPDATEs were granted 1, 11 and 19
cycles later, and each retry ran as a lookup 8 cycles after its UPDATE's
grant. The first round has no cycle to spare, because the acknowledge was
taken in the cycle in which the mark-raw issued. A longer hold than 52
cycles would bring the UPDATE close to the retry register's reserve, 31
cycles after the mark-raw entered it, which answers the UPDATE BUSY. In
``mark_land_update`` the records posted 7 and 8 cycles after the raw read
started at the bank two cycles before their mark-raws landed, and the
UPDATE behind the record posted 8 cycles after the raw read started one
cycle before. In the other record rounds the guard cancels the mark-raw
before it leaves the retry controller (offsets 5 and 6), or the mark-raw
issues before the record lands (9 and 10). In the other UPDATE rounds the
mark-raw lands in the cycle of the UPDATE's H1, where the landing
register's own compare voids it.

Each check that the case was built was seen to fail on ``+seed=1`` on a
scratch copy of the bench, in the probe build on the RTL as is:

=============================================== ================================================
Copy of the bench                               Failing check
=============================================== ================================================
Tile flushed clean before its round             FLUSH answered HIT with no L2 write
UPDATE presented while the acknowledge is held  UPDATE granted before the acknowledge, BUSY
UPDATE presented 150 cycles after the           no client UPDATE passed a mark-raw in the
acknowledge                                     retry register
Record posted before the raw read               no record done after its raw read's status
Offsets 1 to 6                                  no mark-raw landed in a free bank cycle just
                                                after an update of its tile
UPDATE not held for the status                  UPDATE accepted 13 cycles before the status
=============================================== ================================================

In the third copy every check at the ports passed, and only the probe
showed that the UPDATE came after the retry. So the build without the
probes, which ``design.json`` and sign-off's mutants check use, cannot tell
a ``mark_retry_update`` that misses its case from one that reaches it. The
checks for a missing status or done, for a tile that holds neither the
record nor RAW and for the other tile's record were not seen to fail. The
check of the values that the model allows is the one of
``update_after_mark``.

In the probe build ``mark_retry_update`` takes 4,640 cycles with
``+seed=1`` and 0.24 to 0.28 s on seeds 1 to 5, and ``mark_land_update``
2,707 cycles and 0.38 to 0.48 s. Both are called at the end of ``retry``, which grows from 52,119 to
59,038 cycles on ``+seed=1`` in the build without the probes (4.5 to 5.7 s
before and 5.3 to 6.0 s after on seeds 1 to 3, on a machine shared with a
long sign-off run). Sign-off's coverage and mutants checks were not run on
this bench.

Raw reads behind misses
~~~~~~~~~~~~~~~~~~~~~~~

One sector a cycle per stream is required of raw tiles as of the others,
and :doc:`streams` (Shortest tile) states that with the bench's L2 delays
of 6 to 16 cycles a miss costs nothing that the queues cannot hold.
``+test=workload +raw_misses`` measures both together. After the workload's warm-up
each read stream gets 256 pairs of lines, a line of its own followed by a
line of the same bank and set, and reads the even tile of each as an
eight-sector raw copy. Every tile is stored by a client UPDATE as RAW with
its copy's CRC, the second lines first, so the first lines are cached
dirty and the second lines are in L2. Each second line misses and evicts
the line before it, so every other line read misses, every verify passes
and no mark-raw is made. The clients, the write streams and the L2 are as
in the normal windows. After a lead-in of 1,000 cycles, two windows of
1,000 cycles must each give 4.00 lookups a cycle and 1,000 sectors on
every stream. The run fails as well when a window saw no L2 read of a read
stream's lines, when a raw read did not pass, or when a read stream came
round to its first line again. It prints
``raw_misses_lookups_per_cycle`` and ``raw_misses_sectors_per_cycle``, the
lowest window of the read streams.

On the RTL of release 1.3 the run fails on ``+seed`` 1 to 5::

  BENCH FAIL: raw misses: fabric_read1 took 424 sectors in window 2 of 1000 cycles, below 1.00 a cycle (cycle 8351, 5962614)

The read streams moved 416 to 448 sectors a window, with 26 to 28 L2 reads
of their lines in each window, while the write streams moved 1,000 and the
clients kept 4.00 lookups a cycle. This is the half sector a cycle that
:doc:`interface` (Read streams and retry) derives for raw tiles behind a
miss. A scratch copy of the run with eight-sector tiles that are not raw,
stored in their own mode, and the same misses gave 1,000 sectors in both
windows of ``+seed`` 1 to 3, with 61 to 64 L2 reads a window. Each check
that the case was built was seen to fail once on a scratch copy: a read
stream that came round in the second window, second lines in other sets
(no L2 read in either window) and tiles stored with a wrong CRC (23 raw
reads on each stream did not pass). The run covers one pattern, one raw
tile a line and every other line missing, on both read streams at once. It
takes 1.0 s.

Raw reads that all mark
~~~~~~~~~~~~~~~~~~~~~~~

A raw verify that marks keeps its check slot until its mark-raw leaves the
retry controller (:doc:`streams`, Verify queue), so :doc:`interface` gives
one sector a cycle to raw tiles that do not mark only. ``+test=workload
+raw_marks`` measures raw tiles that all mark, behind misses, and ``make
raw-marks`` runs it on ``+seed`` 1 to 8 with the build of ``make
check-mark-raw`` and prints the lowest window of each seed. After the
workload's warm-up each read stream gets 170 lines and then 170 lines of the
same banks and sets with other tags, and reads both tiles of every line as
eight-sector raw copies. Every tile is stored by a client UPDATE in its own
compressed mode (0 to 14), with four sectors and a CRC that its raw copy
does not give, the first group first, so that the second group evicts it and
every line misses when it is read: the first tile of a line misses, the
second joins its miss, and every verify marks. No tile is read twice. Each
write stream writes the tiles of 32 lines, all cached and dirty, so that it
always has a tile whose record is done; the bench's compressor writes a tile
again only after its done, and with the eight lines of the other windows
the slower dones left the write streams without a tile to write, so the run
would have measured the bench. The clients and the L2 (6 to 16 cycles) are
as in the normal windows. Four windows of 1,000 cycles follow a lead-in of
1,000.

The run prints ``raw_marks_lookups_per_cycle``,
``raw_marks_read_sectors_per_cycle`` and
``raw_marks_write_sectors_per_cycle``, the lowest window, and holds no rate.
It fails when a tile is not stored in its compressed mode or its line is
cached or not cached against the plan before the windows, when a window saw
no L2 read of a read stream's lines, when a read stream came round to its
first line again, when a raw read did not pass, when a tile that was read
is not RAW with its raw copy's CRC or one that was not read is, or when the
lookups of every tile at the end disagree with the model. Each of these
checks was seen to fail once on a scratch copy: the second group stored
first (a line cached), tiles stored RAW, 40 lines a group (the streams came
round in the first window), the second group in other sets with the
residency test off (no L2 read in the window), and reads that are not raw
(627 reads did not pass and no tile was marked).

Run 74 (``make raw-marks`` on e554459, record 023), lowest window of each
seed:

====== ======= ============== ===============
Seed   Lookups Read sectors   Write sectors
====== ======= ============== ===============
1      4.00    1.00           0.89
2      4.00    0.99           0.85
3      4.00    0.93           0.83
4      4.00    0.96           0.83
5      4.00    0.94           0.87
6      4.00    0.88           0.82
7      4.00    1.00           0.92
8      4.00    0.96           0.76
====== ======= ============== ===============

Every sector that a stream lost in a window was a cycle in which the unit
held it with ``ready`` low; no stream was ever without a tile to send. A
write stream with its output ready is held only by a full record queue
(:doc:`interface`, Streams), so sixteen records of a stream
waited for their banks. The read streams lost 0 to 120 sectors a window
and the write streams 0 to 239. Each window saw 55 to 66 L2 reads of a read
stream's lines, one for each line, and 609 to 627 tiles of each read stream
were marked RAW in a run. The clients kept 4.00 lookups a cycle in every
window. A scratch build, not committed, with a counter bound into the retry
controller found its two-entry mark-raw queue full in 3,206 to 3,545 cycles
of the runs of ``+seed`` 3, 6 and 8, whose lead-in and windows, the only
cycles with raw reads, last about 5,000; each marking verdict waits there
for room and keeps its check slot. The run covers one pattern: every tile
marks and every line misses, on both read streams at once. Each run takes
about 4.5 s, and ``make raw-marks`` 47 s with its build on eight threads.

The bench, its model and ``tb/metadata_unit_tb.sv`` support eight banks
only, so none of these runs was tried at ``BANKS`` = 4, although all pick
their banks and lines modulo ``BANKS`` as the other runs do.

Run time
~~~~~~~~

On this machine the twelve runs of ``design.json`` took 24 to 28 s
together without the probes, on seeds 1 to 5 and both releases. On release
1.1 the three directed runs, which pass there, add 2.1 to 2.7 s
(``tag_churn`` 1.2 to 1.8 s, ``late_worst`` 0.5 to 0.7 s and
``starved_record`` 0.4 to 0.6 s), and the measuring run with
``+aligned_writes`` 4.7 to 6.4 s, which is 32 to 35 s for all sixteen,
within the bench's 40 s. On release 1.0, where the directed runs fail,
they took 3 to 5 s. On commit a186ed8 a run with ``+streams_in_step=4`` took
5.4 to 7.1 s, with or without ``+streams_one_bank``, and the default workload
run 3.5 s, as on the RTL before it.
``starved_retry`` takes 1.4 to 1.7 s on ``+seed`` 1 to 5
in the probe build, where the twelve runs of ``design.json`` took 27.2 s
together on ``+seed`` 1 (commit c818e9a), one run at a time. In the build of
sign-off's bench the same twelve runs took 28.9 s one at a time, with the
default seed.

On commit 5747ebb the twelve runs took 27.5 s one at a time on ``+seed`` 1,
with ``lockstep`` at 1.4 s, and the six runs of the extra bench 11.1 s
(``starved_record`` 0.5 s, ``tag_churn`` 1.4 s, ``late_worst`` 0.5 s,
``starved_retry`` 1.7 s, ``victim_churn`` 0.8 s and the in-step workload
6.1 s). Sign-off's checks, each run with ``-j 4`` on a shared machine:

=================================== ======= ========== =======
Commit                              bench   coverage   mutants
=================================== ======= ========== =======
8065e03, twelve runs only           166 s   178 s      530 s
2546115, with the extra bench       186 s   196 s      536 s
5747ebb, merged, ``lockstep`` phase 176 s   189 s      523 s
=================================== ======= ========== =======

The bench check does not run the extra bench, so its time moves only with
the load of the machine.

Readings of the interface
-------------------------

Where :doc:`interface` leaves a point open, the bench takes the reading below.

* ``rsp_data`` of FLUSH and INVALIDATE is not given, so it is not checked.
* A mark-raw verify whose CRC differs from the stored one may or may not count
  in ``CRC_FAIL``. A raw failure with the table full gives code 3 and may or
  may not count in ``TABLE_FULL``.
* The retry table is updated in tile order per stream, at the time of each
  status.
* A lockstep injection into a bank that serves hits every cycle gives a
  transient difference, so ``LOCKSTEP`` must stop counting afterwards and the
  cleared ``FAULT`` bit must stay clear.
* The interface does not give the shortest tile for full stream rate, so the
  workload uses tiles of four and eight sectors, the shortest that
  :doc:`specification` plans.
* The round-robin order of the banks is checked from the third request of a
  burst on, because the first two may already wait in the L2 port's output
  registers.
* A record that meets a tag parity error is not lost: it takes effect once the
  row has been rewritten invalid, as a write-allocate miss, and gets its done.
* The interface gives no time within which a fill is written or a miss entry
  ends, so the model allows both outcomes until 64 cycles after the entry's
  last answer and responses.

Not checked
-----------

* ``scan_out`` is not checked, because it carries the last scan flop once the
  chains are stitched, and ``scan_en``, ``test_mode`` and ``scan_in`` stay low.
* Counter saturation at all ones cannot be reached in a run.
* Stability of ``l2_req_*`` while ``l2_req_ready`` is low, which the
  interface requires, is not checked by the bench.
* The exact cycle at which ``fault_lockstep`` rises is not checked, only that
  it has risen eight cycles after the ``INJECT`` write completed.
* The bound of 407 cycles was derived by reasoning from the RTL's throttle,
  late channel and return queue rules, and the twelve runs reach at most
  158. The two cases in which :doc:`interface` gives MISS answers no bound
  are tried only by the directed runs of Service bounds, which are not in
  sign-off's list.
* Records of one tile on both write streams, whose order :doc:`interface`
  leaves free, are not run.
* A tag parity error that finds the tag write queue full is answered ERROR
  without the rewrite as invalid. The model takes the rewrite as queued, so
  it would expect a miss where the unit meets the parity error again. No run
  meets that case.

Tag test hook
-------------

The tag macro model ``tb/models/fakeram7_256x32.v`` has one test hook for the
``errors`` run. With ``+tag_upset=<hex tag>``, the first write of a row that is
valid and dirty (bits 20 and 21) and holds that tag in bits 19 to 0, or that
tag with any other value in bits 3 to 0, stores bit 0 flipped. Each of the
sixteen tags acts once in each of the eight tag arrays. The bench can then make
a tag parity error on a known dirty line without reaching inside the unit. A
tag acts once because the unit writes the row again when it retries a record,
and a lasting upset would never let that record finish. Rows written invalid,
such as the rewrite after a parity error, are stored as written. The run uses
the given tag for its first cases in banks 2 to 4, the tags ending in 0 to 3
for the reopen of each miss entry, the tag ending in 4 for the join into a
reopened entry and the tag ending in 8 for the forwarded rewrite, in every
bank.

Mutants
-------

Before sign-off's own draw we ran textual mutants of our own over the RTL,
each one operator, constant or inversion in an assignment or condition, with
all twelve runs. They ran in a scratch copy of the bench in which the
read-stream bound above was relaxed and ``resets_together`` started from
zeros, so that the unmutated RTL passes every run there. Each catch is a check
of the list above failing on bad input.

On the current RTL and bench, a draw of 20 gave 19 that build, and 18 of them
were caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
     - Failed check
   * - ``record_queue.v:53``
     - ~ removed
     - ``workload``
     - records without done at the end
   * - ``bank_control.v:333``
     - \| to &
     - ``workload``
     - unexpected L2 read
   * - ``bank_control.v:364``
     - & to \|
     - ``workload``
     - lookup data
   * - ``bank_control.v:362``
     - ~ removed
     - ``workload``
     - lookup data
   * - ``retry_controller.v:179``
     - 0 to 1
     - ``workload``
     - status valid during the reset
   * - ``bank_control.v:870``
     - 1 to 0
     - ``workload``
     - requests never answered
   * - ``core_registers.v:89``
     - 0 to 1
     - ``workload``
     - ``FALLBACK`` counter
   * - ``bank.v:797``
     - \| to &
     - ``lockstep``
     - ``fault_lockstep`` not set after the injection
   * - ``apb_bridge.v:85``
     - 1 to 0
     - ``workload``
     - APB transfer never ends
   * - ``crc_stream.v:87``
     - \| to &
     - ``workload``
     - sectors never sent out
   * - ``bank_control.v:610``
     - 0 to 1
     - ``workload``
     - requests never answered
   * - ``core_registers.v:115``
     - & to \|
     - ``workload``
     - ``fault_lockstep`` without an injection
   * - ``retry_controller.v:193``
     - == to !=
     - ``workload``
     - ``RAW_ERROR`` counter
   * - ``l2_port.v:129``
     - 0 to 1
     - ``workload``
     - ``l2_req_valid`` during the reset
   * - ``bank.v:119``
     - ~ removed
     - ``workload``
     - unexpected L2 read
   * - ``work_router.v:242``
     - \| to &
     - ``workload``
     - done for a tile with no record open
   * - ``response_router.v:130``
     - \| to &
     - ``workload``
     - status four edges after the grant
   * - ``bank_control.v:671``
     - ~ removed
     - ``workload``
     - unexpected L2 read

The survivor, ``work_router.v:193``, turns ``- 1'b1`` into a zero-width
constant and was not looked at further. One more (``metadata_unit.v:154``)
did not build.

Two earlier draws of 22 and 20 mutants ran on the RTL before its last change
and on earlier states of the bench, with 16 and 16 caught. Their survivors
were reset values that the logic replaces before anything uses them, the
order in which the retry controller takes the two read streams (which
:doc:`interface` leaves free), register values while nothing is valid, and
paths in the replay of requests that rejoin a reopened miss entry and in the
carry of a tag error through a retried work item. The records of ``errors``
that meet a tag parity error were added for those paths and now reach the
reopen.

Replay mutants
~~~~~~~~~~~~~~

Five textual mutants of the replay paths had been tried on the RTL of commit
69f7d30 with the bench before commit 8147889, and four of them survived. Their
text was not kept, so we wrote the four again from their description as the
single changes below, each in a copy of ``rtl/bank_control.v`` outside
``rtl/``, which the primary and the shadow control both take, so the lockstep
comparator sees no difference. Each copy ran all twelve runs of the unmodified
bench on the RTL and bench of commit f1d8f52, with the default seed and with
``+seed`` 2 to 5, and each passed all 60 runs. Line numbers are those of
commit f1d8f52.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Mutant
     - Change
     - Outcome
   * - ``bank_control.v:711``, the again flag of slot 0 cleared on reopen
     - ``1'b0`` to ``1'b1``
     - Caught by ``errors`` since commit 0f46646
   * - ``bank_control.v:646``, the write acknowledge flag cleared on reopen
     - ``1'b0`` to ``1'b1``
     - Equivalent
   * - ``bank_control.v:845``, the error carried by a retried work item
     - \| to &
     - Equivalent at the ports of the unit
   * - ``bank_control.v:730``, the error carried by a replayed work item
     - \| to &
     - Equivalent at the ports of the unit

If slot 0's again flag stays set after the reopen, joins into the entry are
refused until slot 0 has replayed after the second fill. A LOOKUP of the line
in that window is then answered BUSY, where :doc:`interface` asks for a join,
since the entry holds one request. The ``errors`` run now sends such a lookup
in every bank, two cycles after the second L2 read of an upset record's line,
and expects MISS after the second fill. From that read on, the model takes the
reopened entry, holding the record, as the set's miss entry. The mutant fails
``errors`` in bank 0, where the model sees BUSY for the joined lookup
(``status 2, expected MISS``), and with ``+keep_going`` the test's own check
then stops the run (``lookup during the reopen answered 2, expected MISS``).
It passes the other eleven runs. The unmodified RTL passes all twelve runs
with the default seed and ``+seed`` 2 to 5. The test also fails when the
second read does not come within 5,000 cycles, which was seen on a scratch
copy of the test that sends no record. The same change to slot 1's flag (line
712) was already caught by ``errors`` with an unexpected L2 read, because the
entry then reopens a second time.

The other three still pass all twelve runs with the bench of commit 0f46646
and the default seed. No input can tell them apart from the RTL:

* A reopened entry has no victim. ``entry_victim`` is cleared on reopen and
  set again only by the next allocation, which also clears ``entry_ack``.
  Without a victim the entry sends no write-back, so
  ``entry_writeback_sent`` stays low and no acknowledge is expected for it,
  and the completion term ``~entry_victim | entry_ack`` is true with either
  value. The write-back of the entry's first use cannot still hold the
  victim register, because the L2 took it before its acknowledge let the
  entry finish.
* The carried error (``h2_error``, ``retry_error`` and ``slot_error``)
  reaches a port only as the late ERROR of a client request or as the result
  error of a verify, because the work router drops it for records and
  mark-raw. For client requests and verifies it is always zero. Every request
  starts with zero. A verify is sent again only after BUSY, which needs its
  set held by a miss entry or a miss with the queue full, while a tag parity
  error needs a set that no entry holds and a failed parity check, which
  rules out a miss. A replayed client request or verify runs again only
  after a miss, for the same reason. So the OR with ``tag_error`` sets the
  carried error only for records and mark-raw, and an AND changes nothing
  at the ports of the unit.

Note that the second point also means that the carried error has no effect at
the unit's ports at all, although :doc:`blocks` gives ``result_error`` of an
update a meaning at the bank. The bench cannot check that flag, and these
registers are logic that no port of the unit sees. The RTL was left as it is.

Mutants of the bounded-service logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 added the ages, the hold, the reservation of the retry register
and the oldest-first picks to ``rtl/bank_control.v``, and the hold to the
ready of ``rtl/client_crossbar.v``. We wrote single-change mutants of that
logic, each in a copy of the file outside ``rtl/``. Both bank controls of a
bank take the same copy, so the lockstep comparator sees no difference.
Line numbers are those of commit e0b5383.

The first seven mutants below ran against the bench of commit e0b5383 in
two builds: the bench as sign-off builds it, with the twelve runs of
``design.json`` on the default seed and on ``+seed`` 2, and ``make
check-bounds`` with its fifteen runs on ``+seed`` 1. All seven passed
everything, so we added the directed run ``starved_retry`` and the reserve
assertion of the probes (see Service bounds). The unmodified RTL passes
``starved_retry`` on ``+seed`` 1 to 5, with the longest record of bank 5
done 180 to 210 cycles after its post (bounds 535 to 565) and the record of
bank 6 done after 93 cycles (bound 451). Every later mutant ran only in
``make check-bounds`` of the new bench, on ``+seed`` 1 with its sixteen runs
and on ``+seed`` 2 with the same sixteen runs from the same build, which
holds the bench of sign-off and the probes. A failure there
names the check, so we can tell the bench's own checks from the probes.


.. list-table::
   :header-rows: 1
   :widths: 24 24 22 30

   * - Mutant
     - Change
     - Caught by
     - Failing check
   * - ``bank_control.v:1067``, reserve never set
     - ``up & &retry_age_next`` to ``1'b0``
     - ``starved_retry`` (new)
     - ``record 1 has no done 564 cycles after its post, bound 563``
   * - ``bank_control.v:536``, reserve not gating ``entry_room``
     - ``& ~reserve_client`` dropped
     - ``starved_retry`` (new)
     - probe: ``a client request takes a miss entry while the bank reserves it``
   * - ``bank_control.v:535``, reserve not gating ``queue_room``
     - ``& ~reserve_client`` dropped
     - ``starved_retry`` (new)
     - probe: ``a client request takes a tag slot while the bank reserves it`` (bank 6)
   * - ``bank_control.v:533``, reserve not gating ``buffer_room``
     - ``& ~reserve_client`` dropped
     - ``starved_retry`` (new)
     - probe: ``a client request takes a buffer row while the bank reserves it``
   * - ``bank_control.v:531``, ``reserve_client`` also refuses replays
     - ``& ~h2_replay`` dropped
     - ``starved_retry`` (new)
     - ``record 0 has no done 526 cycles after its post, bound 525``
   * - ``bank_control.v:1045``, ``retry_age`` restarts on each retry issue
     - ``| op_retry`` added to the restart
     - ``starved_retry`` (new)
     - ``INVALIDATE tile 9e000aea (bank 6 set 174): status 2, expected 0``
   * - ``bank_control.v:1040``, replay late at 31 instead of 15
     - ``replay_age_next[4] | &replay_age_next[3:0]`` to ``&replay_age_next``
     - survives
     - none
   * - ``bank_control.v:335``, hold not blocking replays
     - ``& ~hold`` dropped from ``replay_go``
     - survives
     - none
   * - ``client_crossbar.v:207``, crossbar ignores hold
     - ``& ~|hold`` dropped
     - ``one_bank``, ``tag_churn``, ``late_worst``, ``starved_retry`` (probes)
     - ``fill register waits 43 cycles, bound 42``
   * - ``bank_control.v:1096``, ``need_cycle`` not gated by ``side_free``
     - ``& side_free`` dropped
     - survives
     - none
   * - ``bank_control.v:164``, ``youngest()`` wrong for entry 2
     - ``1'b0`` to ``order[5]``
     - survives
     - none
   * - ``bank_control.v:284``, tag queue drains the lowest slot
     - ``oldest(queue_valid, queue_order)`` to ``first(queue_valid[2:0])``
     - ``starved_retry`` (new, probes)
     - ``tag slot 2 waits 231 cycles, bound 230`` (bank 6); run again
       with the derived bound on the pick made a cycle ahead (``first`` in
       place of ``oldest`` for ``queue_pick``): ``tag slot 2 waits 496
       cycles, bound 495`` on ``+seed`` 1 to 3
   * - ``bank_control.v:296``, victim reads take the lowest entry
     - ``oldest(victim_wanted, entry_order)`` to ``first(victim_wanted[2:0])``
     - survives
     - none
   * - ``bank_control.v:307``, replays take the lowest entry
     - ``oldest(replay_wanted, entry_order)`` to ``first(replay_wanted[2:0])``
     - ``late_worst``
     - ``LOOKUP tile 610012d7 (bank 3 set 45): no MISS answer 1532 cycles after its fill, bound 1531``
   * - ``bank_control.v:1038``, ``work_age`` restarts on any issue, as in 1.0
     - ``op_work | op_retry`` to every ``op_*``
     - ``starved_record``, ``starved_retry`` (probes)
     - ``held work request (and 0 cycles behind the retry register) waits 171 cycles, bound 170``
   * - ``bank_control.v:331``, late work not ahead of tag writes
     - ``~late_go`` to ``~late_replay`` in ``internal_tag``
     - ``starved_retry`` (new)
     - ``INVALIDATE tile 9e0009ae (bank 6 set 154): status 2, expected 0``
   * - ``bank_control.v:719``, flags of a free entry not cleared
     - ``~entry_valid[e]`` to ``1'b0``
     - all sixteen runs, first ``workload``
     - ``work still open`` (entries wait for their L2 request)
   * - ``bank_control.v:1041``, ``fill_age`` raises no hold
     - ``&fill_age_next |`` dropped from ``hold_next``
     - ``one_bank``, ``tag_churn``, ``late_worst``, ``starved_retry`` (probes)
     - ``fill register waits 43 cycles, bound 42``
   * - ``bank_control.v:1036``, ``victim_age`` counts while the victim register is owned
     - ``victim_valid |`` dropped from the restart
     - survives
     - none
   * - ``bank_control.v:863``, ``queue_order`` updated on a forwarded tag write
     - ``& ~queue_forward`` dropped
     - survives
     - none

Six of the first seven fail ``starved_retry`` and pass the fifteen other
runs of ``make check-bounds``, and the seventh (replay late at 31) survives.
Without the reserve the clients of bank 5 take every entry that frees, and a
record waits until the traffic happens to leave one. With the reserve
refusing replays as well, no entry ahead of the retry can finish its
replayed UPDATE, so the record waits as long as the reserve stays set. Where
a client still takes an entry, tag slot or buffer row under the reserve, the
new assertion stops the run at once. The mutant that restarts ``retry_age``
on each issue fails at the ports in the tag churn of bank 6, where the model
allows no BUSY for an INVALIDATE of a clean line, and we did not trace that
case further. Of the later mutants, the crossbar without the hold and a fill
that raises no hold fail the fill bound in the same four runs, the tag queue
drained lowest first fails the tag bound in ``starved_retry`` alone, replays
lowest first fail the MISS bound of ``late_worst`` at the ports, as release
1.0 did, and ``work_age`` restarting on any issue fails the work bound in
``starved_record`` and ``starved_retry``. A tag write beside late work also
fails the tag churn of bank 6 at the ports (``status 2, expected 0``), in
``starved_retry`` alone. A free entry that keeps its progress flags fails
every run. The unmodified RTL passes all sixteen runs of the new ``make
check-bounds`` on ``+seed`` 1, and ``starved_retry`` on ``+seed`` 2 to 5.

Seven mutants survive both benches. None of them is equivalent at the ports
of the unit, because each changes when an internal operation issues, but
each only moves answers inside bounds that our runs do not reach:

* Replay late at 31 (line 1040). A waiting replay still asks for a cycle
  through the starve count after 15 cycles (``starve_miss``), and it still
  issues in the first free cycle without a tag write, fill or victim read.
  It only loses its place ahead of those until it has waited 31 cycles. In
  the MISS bound of :doc:`interface` each of the eight replays then waits up
  to 16 cycles more, so the worst case grows past 1,531 cycles. The largest
  MISS wait in our runs is 145 cycles (``late_worst``). The mutant moves the
  two answers of ``late_worst`` from 126 and 145 to 183 and 202 cycles after
  the fill on ``+seed`` 1, so only a case built on that worst sum would catch
  it.
* Hold not blocking replays (line 335). During a hold a replay can then
  take a cycle without a client request while the tag queue is empty and the
  buffer holds rows. A replayed UPDATE writes a buffer row and a replayed
  LOOKUP reads an array, and either can keep the buffer from draining, so a
  fill or victim read may wait past 42 cycles. No run had a replay pending
  during a hold with the buffer in use long enough. The largest fill wait
  on ``+seed`` 1 was 40 cycles on the mutant and on the RTL.
* ``need_cycle`` without ``side_free`` (line 1096). While late work or a
  late replay waits for the side register, the bank keeps asking for free
  cycles that it cannot use for it. Each throttle still ends once the bank
  has had its cycle, so no ready stays low for more than six cycles in a
  row, and the clients only lose throughput. The bench sets no floor on the
  accepted requests of a phase with a blocked late channel, and in
  ``late_worst`` the mutant accepted as many requests as the RTL.
* ``youngest()`` for entry 2 (line 164). Bit 5 of the order (entry 2 before
  entry 3) keeps its value when entry 2 is allocated. It is set whenever
  entry 3 is allocated and is then never cleared, so entry 2, and tag slot 2
  of the queue order, go ahead of entry 3 and slot 3 for good, as in release
  1.0 for that one pair. Entries 0 and 1 still take their turns, so entry 3
  waits for at most one refilling entry instead of three, and
  ``late_worst``, whose lower entries keep refilling, stays within its
  bound.
* Victim reads lowest first (line 296). The victim register takes one
  victim at a time and keeps it until the L2 has taken the write-back, so
  only entries with a dirty victim or a write-back compete for it. A higher
  entry then waits only while lower entries keep wanting victim reads. Our
  runs do not keep three entries refilling with dirty victims while a
  fourth waits. Note that the probes measure no victim read wait, although
  :doc:`bank` bounds it at 42 cycles, so a late victim read shows only
  through a later fill or answer.

* ``victim_age`` counting while the victim register is owned (line 1036).
  The register stays owned only until the L2 port takes the write-back.
  With the port's ready held low for long while another entry waits for its
  victim read, the age would reach 31 and the hold would keep every ready
  low for more than 18 cycles, which the bench checks. Some runs lower the
  port's ready (``misses`` holds it low for a phase), but on ``+seed`` 1 and
  2 none of them had an entry waiting for its victim read behind a
  write-back held that long.
* ``queue_order`` updated on a forwarded tag write (line 863). A slot that
  takes a second change of its set becomes the youngest. The tag rows
  written are the same, because every request reads the queue by
  forwarding, and only the drain order changes. A slot would wait past
  ``BOUND_TAG`` only if its set were changed again before the three other
  slots drained, again and again. In ``tag_churn`` and ``starved_retry``
  every line is changed once, or again only after BUSY.

These seven stay listed as survivors. Tests for them need the worst cases of
the derivations in :doc:`interface` and :doc:`bank`, which we did not build.

Three more mutants were written but not run, for lack of time: late work
without ``side_free`` (line 327), a late replay beside late work (line 328,
``& ~late_work`` dropped) and ``entry_order`` updated only for misses (line
770, ``allocate`` to ``allocate_miss``).

Two weaknesses of the bench showed up on the way. (A third, that the
clients of ``starved_record`` send their hits to bank 0, was a misreading:
the bench copies ``fixed_bank`` into ``target_bank`` in every cycle, and a
traced run of ``starved_record`` shows all 2,356 of its client requests on
bank 5.) The fill register of ``starved_retry`` waits up to 38 to 40 cycles on the
RTL (``+seed`` 1 to 5), close to ``BOUND_FILL``. The probes measure no
victim read wait.

Protocol models
---------------

The two Murphi models of the 1.0 bank are described in
:doc:`protocol_models`. Release 1.1 changed how a bank schedules its own work
(:doc:`bank`, Ages and hold) and release 1.2 changed the verify queue
(:doc:`streams`), so ``model/murphi`` holds three more models. The order of
a mark-raw against the records of its tile is checked in a sixth,
``mark_raw.m``, which :doc:`protocol_models` describes with its results and
its failing copy without the cancel. ``run.sh`` (``make model``) builds and
checks all six in turn, each under the same limit of 300 s, and then checks
that the copy without the cancel fails.

Service model
~~~~~~~~~~~~~

``service.m`` follows one bank cycle by cycle with its H2 stage. It has two
miss entries, two tag slots, one write buffer row, the fill and victim
registers, the L2 request register, the side register that late answers and
work results share, one work source and the crossbar's ready towards the
bank. The operation select, the ages, ``hold``, ``need_cycle``, the late
selects and the picks made a cycle ahead are written as in
``bank_control``. A client request in H2 either needs a buffer row and a tag
slot (an UPDATE of a clean line) or a new miss entry, with or without a
dirty victim. A work request always hits. The L2 takes requests and answers
reads and write-backs in any order and after any delay, between cycles.

The ages are cut down so that the state space stays small:

=============================================== ======== ========
Figure                                          RTL      Model
=============================================== ======== ========
``need_cycle`` after a tag write waited         15       1
``need_cycle`` after a fill, victim read or     15       2
replay waited
``need_cycle`` after work alone waited          31       3
``replay_age`` that makes a replay late         15       2
``work_age`` that makes work late               31       8
``fill_age`` or ``victim_age`` that holds       31       3
Requests that still reach the bank once ready   4        1
is low
Cycles the side register may stay full          122      1
=============================================== ======== ========

The tag write waited two cycles in the RTL when the model was written. It
now waits 15, like a fill, and the model keeps its wait of 1, which is
shorter than its fill wait of 2. The models were not run again after that
change.

Work goes late at 8 and not at 3. With 3, a work request posted as soon as
the last one issued is late again before the throttle gives a late replay its
free cycle, and in a trial run with a limit of 13 cycles a replay waited past
it behind two late works. In the RTL a replay is late at 15 and work only at
31, so a late replay waits for at most one late work.
The same ratio sets the tag write bound of :doc:`bank` (a tag write waits
behind at most T/31 + 1 late works and T/15 + 1 late replays). The model's
tag wait therefore does not count the cycles that late operations take.

The work bound and a replay's wait are sums of worst steps in
:doc:`interface` (Work requests, MISS answer bound), and the model checks
work and replays against the same sums of its own figures:

========================================== ======== ========
Step of the work bound                     RTL      Model
========================================== ======== ========
Until the request is late                  31       8
Until a late answer has left the side      122      3
register
A hold                                     12       7
Until the throttle gives a free cycle      5        3
Bound                                      170      21
========================================== ======== ========

In the model a replay that issued just before the work went late is in the
side register one cycle later, may wait there one cycle (``SIDE_LIMIT``)
and is taken in the next, so the register is empty after 3 cycles. A hold
high in cycle h lets the one request that was already accepted through,
the two tag slots drain from h+2 with one pick lost to a slot queued in
h+1, the fill and the victim read issue in h+5 and h+6, and the late work
goes in h+7.

A replay of the RTL goes late at 15 and, from an empty side register, then
waits for at most one hold, one late work and one throttle. The model's
replay bound of 38 cycles is 2 until the replay is late, 3 until the side
register is empty, three late works of 3 cycles with a throttle of 3 after
each, two holds of 7 and one pick. It counts two holds and three late works
because the model's hold age is short. A new hold there needs only 3
cycles, less than the 6 of a late work and the throttle behind it, so the
other entry's victim read and then its fill can each raise a hold while the
replay waits, and work goes late again during each hold. In the RTL a new
hold needs 31 cycles, longer than the 17 that can follow a hold (the late
work's 11, a throttle and the pick), so the same case meets one hold. A copy
of the model with the rule and the hold age at 8, which keeps the RTL's
equal hold and work ages, passed with the common bound of 24 but had
42,345,304 states and took 423 s. With the rule of release 1.2 that copy ran 300 s without an
error, so it could not show the fault of review row 30 within the limit,
and the model keeps the hold age at 3 with the wider replay bound.

The model checks these properties:

=================== ===========================================================
Group               Check
=================== ===========================================================
Bounds              A fill, a victim read and a tag write each issue within
                    24 cycles of the start of their wait, and a client's
                    ready is low for at most 24 cycles in a row. 24 is three
                    times the largest age limit, so only a kind that starves
                    can reach it. A work request issues within 21 cycles and
                    a replay within 38, the sums above. Each age counts as in
                    the RTL and restarts only on its own kind's issue.
Oldest first        A victim read, a replay or a tag write never goes to a
                    younger entry or slot while an older one has wanted it
                    since the cycle before. The pick is made a cycle ahead,
                    so an entry that starts to want in the cycle of the pick
                    can be passed once.
No loss             The side register is never loaded while it is full and
                    not taken. A replay goes only to a request that has no
                    answer. Every work request and every client request that
                    missed is held in exactly one place (H2, a miss entry or
                    the side register) until the side register is taken.
Deadlock            The environment can stop issuing at any time. A state in
                    which nothing but a repeat of itself is enabled is a
                    deadlock (rumur's stuttering check).
=================== ===========================================================

Reservation model
~~~~~~~~~~~~~~~~~

``reserve.m`` checks the retry reservation alone. It has two miss entries and
two tag slots, clients that take a new entry or slot whenever one is free,
one work source whose request needs an entry or a slot, and the retry
register with ``retry_age`` and ``reserve`` as in ``bank_control``. The L2 may
let any entry finish in any cycle. A tag write takes a free cycle, late work
goes first, and late work keeps clients from being granted in the next cycle
(the throttle). While ``reserve`` is set, a client request that would take a
new entry or slot is BUSY. The model checks that a reserved retry meets BUSY
at most five times and that every work request is held in exactly one place.
Every entry that finishes and every slot that drains lets the retry run
again, whatever it needs, so each of them can cost one more BUSY, and the
pass already in H2 when ``reserve`` rises counts once. The first version of
the model allowed two and failed: a retry that needed a slot ran late ahead
of the tag write that would have freed one, met BUSY, and ran again after
each entry that finished. That is the RTL's rule, and the bound of
:doc:`interface` (Work requests) already waits for the entries and slots
ahead of the retry, so only the model's count changed.

Verify queue model
~~~~~~~~~~~~~~~~~~

``verify_queue.m`` follows ``verify_queue`` cycle by cycle with six ring
entries and three check slots (16 and 8 in the RTL). Posts fill the ring in
order, each entry is sent in order under the lowest free slot, and the banks
return the results of the outstanding slots in any order, one a cycle. A
result is registered with the entry of its slot, checked in the next cycle,
which sets the entry's verdict and frees the slot, and the verdict of the
oldest entry leaves when the retry controller is ready. Tiles are numbered in
post order. The model checks that verdicts leave in post order, that each
verdict was checked against its own entry's result, that every posted tile
waits in exactly one place (to be sent, in a slot or with its verdict), that
a busy slot holds exactly one verify, and deadlock as above.

Results
~~~~~~~

The figures come from one run of ``model/murphi/run.sh`` with
``MODEL_THREADS=4`` on the project build machine, shared with other jobs, on
commit a939680. That commit gives the service model the replay rule of
review row 30 and its own bounds for work and replays. The whole script took
11 min 52 s, compile included, and passed.

============= =========== ============ ======= ==================================
Model         States      Rules fired  Time    Result
============= =========== ============ ======= ==================================
messages      18,408,282  99,816,609   225 s   No error found
pipeline      5,083,874   41,123,124   117 s   No error found
service       29,169,896  99,042,904   256 s   No error found
reserve       7,680       62,596       0 s     No error found
verify_queue  2,320,588   25,018,839   66 s    No error found
============= =========== ============ ======= ==================================

The service model needs 256 s of its 300 s here, and 280 s in a run of the
model alone with the same threads, so a busier machine or fewer threads can
take it past the limit, and ``run.sh`` then fails it.
Its first run with the rule and the common bound of 24 stopped at
22,073,826 states after 196 s on a replay that waited past 24 cycles, with a
trace of 35 steps. That is the case of the cut-down ages described under
Service model: a victim read and then a fill of the other entry each raise a
hold 3 cycles after they start to wait, a work request goes late during each
hold and goes first after it, and the replay waits behind both. With the
replay bound at 40 and nothing else changed, the model passed with the same
29,169,896 states as the run above.

On the model of release 1.2, which had the common bound of 24 and no replay
rule, the first error found depended on the threads. One run stopped at
14,157,869 states after 93 s on the same replay case, and one before it at
22,719,392 states after 155 s on a work request that waited past its bound,
with a trace of 35 steps (below).

Late work behind replays
~~~~~~~~~~~~~~~~~~~~~~~~

The work bound counterexample of the model of release 1.2 is a case of the
RTL's rules, not of the cut-down ages. Late work needs the side register
empty at the edge (``side_free``), but a replay that is not late needed only
``side_credit``, which also holds in a cycle in which the late channel takes
the side register. In that trace the work request turns late in the cycle in
which a replay issues. Twice after that, the cycle without a client request
in which the late channel takes the answer issues the next replay at once,
so the side register is never empty at an edge and the late work never goes.
A dirty miss then raises a hold for its victim read, and the work request is
still waiting when it reaches 24 cycles.

The work bound of 170 cycles in :doc:`interface` (Work requests) counts one
late answer in the side register and then takes the register as empty, which
a chain of replays issued on the late channel's takes does not allow. The
length of such a chain is set by how fast fills arrive, not by any age, and
the bench run below shows that it has no bound. Commit c3c632b gives
``bank_control`` the rule that a replay that is not late does not issue
while work is late (review row 30), and ``service.m`` has the same rule.
With the rule of release 1.2 and the bounds above, a copy of the model still
stops on the work bound, at 17,957,847 states after 159 s with a trace of
35 steps. The work request turns late in the cycle in which a replay issues,
the late channel's take of that answer issues the next replay, and the take
of the one after that comes with a client request. A dirty miss's hold then
keeps the request waiting until it reaches 21 cycles.

Late work behind replays on the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``+test=late_chain`` builds the chain on bank 2. Client 1 sends a LOOKUP
every three cycles, the even and then the odd tile of a new line of the
bank, so that the second request of each pair joins the miss entry of the
first. The L2 answers every read two cycles after it was taken, in order,
and the other clients are idle. The late channel then takes each late answer
in the cycle after it reaches the side register, and the bank settles into a
period of three cycles: the take of a late answer with a replay issued
beside it, the client request in H1, and a fill. A record of a resident line
of bank 2 is posted 60 cycles into the chain, after a first record on the
quiet bank has shown the path around the bank (10 cycles). The run fails
when the done comes more than ``RECORD_DONE_LIMIT`` (190) cycles after the
post, and with the probes when the held work request waits past
``BOUND_WORK``. Four plusargs change the shape: ``+late_chain_pairs`` (60
pairs), ``+late_chain_step`` (3 cycles), ``+late_chain_delay`` (the L2
delay, 2 cycles) and ``+late_chain_load`` (0), the share of cycles in which
clients 0, 2 and 3 send random requests, 30% of them misses, to the other
seven banks.

On the RTL of release 1.2 (commit 7bba628) with the bench of commit
9fb4182, the run fails on ``+seed`` 1 to 9 in both builds. The build with
the probes stops at the bank and the bench as sign-off builds it at the
ports::

    BENCH FAIL: metadata_unit_tb.dut.banks[2].u_bank.bound_probe.over: held work request (and 0 cycles behind the retry register) waits 171 cycles, bound 170
    BENCH FAIL: late chain: no done 191 cycles after its post, bound 190 (cycle 738, 526932)

The traffic does not depend on the seed, and all nine seeds give the same
figures. With the stop lifted (``+keep_going +verilator+error+limit+1000``)
the probe build measures the whole wait. The same shapes were run on the RTL
and bench of commit c3c632b, which adds the rule that a replay that is not
late does not issue while work is late (review row 30), with the probe build
of ``make check-late-work`` on ``+seed`` 1 to 3 and the stop lifted. Every one
of those runs passes, and the three seeds give the same figures:

===== ===================== ===================== ===================== =====================
Pairs Wait at the bank,     Done after the post,  Wait at the bank,     Done after the post,
      7bba628               7bba628               c3c632b               c3c632b
===== ===================== ===================== ===================== =====================
10    7                     16                    7                     16
20    67                    76                    34                    43
30    127                   136                   34                    43
40    187                   196                   34                    43
60    307                   316                   34                    43
120   667                   676                   34                    43
240   1,387                 1,396                 34                    43
480   2,827                 2,836                 34                    43
960   5,707                 5,716                 34                    43
===== ===================== ===================== ===================== =====================

On release 1.2 each pair adds six cycles to the wait, and the done comes 21
cycles after the last request of the chain in every row, so the record goes
only when the client stops missing and the wait has no bound. A temporary
probe of bank 2 in the run of 120 pairs saw the work request late for 636
cycles. In that time the side register was never empty at an edge,
``need_cycle`` and ``hold`` stayed low, and 211 of the 212 takes of the late
channel had a replay issued beside them. The record issued at the last take,
as ordinary work under ``side_credit``, because no replay was left.

With the rule the wait no longer depends on the chain. From 20 pairs on, the
record issues 34 cycles after it reached the bank (``bound work``), three
cycles after it went late, and its done comes 43 cycles after its post. With
10 pairs the chain has ended before the request goes late, on both RTLs.

Other shapes, each with the stop lifted, on ``+seed`` 1 unless the line
says otherwise:

=================================== ============================= =============================
Shape                               7bba628                       c3c632b
=================================== ============================= =============================
L2 delay 1 to 7 cycles              waits of 303 to 310 cycles    waits of 33 to 34 cycles
L2 delay 8 cycles                   10 to 25 cycles, as ordinary  25 cycles
                                    work at the first take
                                    without a replay
Client step 1, 2, 4, 5 or 6 cycles  1 to 34 cycles, the chain     34, 34, 7, 1 and 1 cycles
                                    breaks early
Load of 2, 5, 10, 25 or 50% on      three of 45 runs fail, at     all 45 pass, waits of 1 to
``+seed`` 1 to 9                    213 (2%, seed 3), 180 (2%,    36 cycles and dones 10 to 45
                                    seed 2) and 172 cycles (10%,  cycles after the post
                                    seed 3), the others wait 1
                                    to 154 cycles
=================================== ============================= =============================

So on release 1.2 the 170-cycle bound of :doc:`interface` (Work requests)
does not hold. One client that sends a pair of misses to a bank every six
cycles, with an L2 that answers within 7 cycles, holds a record off for as
long as it goes on. A scratch copy of the run that posts a verify of the
first record's tile in place of the second record gave 306 cycles at the
bank with 60 pairs and 1,386 with 240 on release 1.2, and failed on the
probe in the same way. A new scratch copy of that kind, built with the
probes, gave the same 306 and 1,386 cycles on the ``bank_control`` of
release 1.2 (``+seed`` 1), and 33 cycles with both chain lengths on commit
c3c632b, where it passes on ``+seed`` 1 to 3 with the verdict 45 cycles
after the verify's post. Mark-raws, which wait in the same landing
register, were run on neither RTL.

The check at the ports was seen to fail on a scratch copy of the run whose
limit was 70 cycles, with 20 pairs, where the unchanged run passes with its
done 76 cycles after the post (``+seed`` 1 to 3)::

    BENCH FAIL: late chain: no done 71 cycles after its post, bound 70 (cycle 618, 441252)

The run also guards the rule itself. In sign-off's mutant draw on commit
c3c632b, mutant 30 takes ``~work_late`` out of ``replay_ready`` in the shadow
``bank_control`` of bank 2, and it survived the twelve runs of
``design.json`` and the extra bench, because no other run has work late at a
bank whose replays issue on the late channel's takes. A scratch copy of the
RTL whose shadow copies have the 1.2 rule fails ``late_chain`` without the
probes on ``+seed`` 1 to 3::

    BENCH FAIL: fault_lockstep[2] set with no fault injected (cycle 590, 421260)

Sign-off's bench takes at most twelve runs, so ``+test=lockstep`` now ends
with the case of ``late_chain`` (commit 42f8a58), as it ends with the victim
case for mutant 90, and ``make check-bounds`` runs it with the probes as
well. The same scratch copy fails the new ``lockstep`` run on ``+seed`` 1 to
3, at cycle 9806 on seed 1 and 9862 on seeds 2 and 3, and the unchanged RTL
passes it with the record's done 43 cycles after its post. ``make
check-late-work`` runs ``late_chain`` alone with the probes on ``+seed`` 1 to
3 (``LATE_WORK_SEEDS``, and ``LATE_WORK_FLAGS`` for plusargs such as the ones
above), and no other target needs it.

The regression on the RTL of commit c3c632b ran on the bench of that commit
and again, where the table says so, on the bench of commit 42f8a58, which
changes only the ``lockstep`` run:

==================================== =========================================== ===========================================
Check                                Bench of c3c632b                            Bench of 42f8a58
==================================== =========================================== ===========================================
Twelve runs of ``design.json``,      36 of 36 pass                               36 of 36 pass
``+seed`` 1 to 3
``+test=workload``, ``+seed`` 1 to 9 ``+seed`` 1 to 3 only, in the twelve runs   81 of 81 windows at 4.00 lookups and 1.00
                                                                                 sectors a cycle, hit latency 5 to 7 cycles
``make check-bounds``                18 of 18 pass                               18 of 18 pass, at most 19 of 495 (tag),
                                                                                 40 of 42 (fill), 41 of 42 (victim), 38 of
                                                                                 170 (work) and 130 of 1,531 (MISS)
``make check-streams``               pass, 81 of 81 windows at 1.00              not run
``make check-late-work``             pass on ``+seed`` 1 to 3, done 43 cycles    not run
                                     after the post, 34 of 170 at the bank
``make check-record-order``          pass on ``+seed`` 1 to 5, 8 of 8 and 4 of   not run
                                     4 pairs reach the case
``make check-mark-raw``              fails on ``+seed`` 1 to 5 (V2, known)       not run
Sign-off's lock, design, bench,      pass, ``SIGNOFF PARTIAL``, mutants 29 of 30 pass, ``SIGNOFF PARTIAL``, mutants 30 of 30
coverage and mutants (``-j 4``)      (mutant 30 survived) and 20 of 20           and 20 of 20, one more proved equivalent
Sign-off's coverage                  1,046 of 1,048 lines, 486 of 488 branches   the same
==================================== =========================================== ===========================================

The runs that were not repeated on the bench of commit 42f8a58 do not use
the ``lockstep`` run. Sign-off's bench check on that bench passed with the
note ``the runs took 44 s in all; over 40 s makes gatesim and mutants slow``,
on a machine shared with another sign-off. Run alone on that machine, the
``lockstep`` run took 2.3 to 2.5 s, of which the late chain takes about
0.5 s.

Register form of the rule
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit c3c632b lengthened the operation select in synthesis, and its layouts
missed at global route (record 018). Commit b7f9fd8 keeps the function and
moves it: hold and late work reach the replay select through one register,
``replay_held``, set from ``hold_next | work_late_next``, and the throttle
counts a replay that waits there as pending, as in release 1.2. The service
model takes the same form in the commit that follows this paragraph
(``replay_go`` needs ``!work_late``, and ``miss_pending`` keeps the replay),
and passed alone with ``MODEL_THREADS=4`` with the same 29,169,896 states and
99,042,904 rules fired, in 273 s. On the RTL of b7f9fd8, ``make
check-late-work`` passed on ``+seed`` 1 to 3 (done 43 cycles after the post,
34 of 170 at the bank) and ``make check-bounds`` passed its 18 runs, and again
with ``late_chain`` and ``record_order`` in sign-off's extra bench (bench of
commit 3abbf18, 20 runs, 34 of 170 for work in ``late_chain``). The other
rows of the table above were not repeated on b7f9fd8.

Faults put in by hand
~~~~~~~~~~~~~~~~~~~~~

The properties were tried on copies of their models with one change each
(two for the fill bound). The run script does not carry them. The service
rows down to the write-back were run on the model of release 1.2, with one
bound of 24 cycles and no replay rule. That model failed on its own, so a
fault there counted as seen only where it stopped on another check or
earlier than the unchanged model, and those rows were not repeated on the
model of commit a939680. The rows after them were run on that commit, which
passes.

======================================= ======= =========== =============================
Fault                                   Model   States      Failing check
======================================= ======= =========== =============================
Slot freed at the send                  verify  4           Every posted tile waits in
                                                            exactly one place
Verdict of the second entry leaves      verify  151         Verdict out of post order
while the oldest has none
Result lost before its check            verify  34          Every posted tile waits in
                                                            exactly one place
Result checked against the oldest       verify  118         Verdict checked against
entry's tile                                                another entry's result
Bank keeps a verify after its result    verify  14          A busy check slot holds
                                                            exactly one verify
Client takes an entry or slot under     reserve 8,849       Reserved retry met BUSY past
``reserve``                                                 its bound
Work result not counted                 reserve 179         Every work request is held
                                                            exactly once
``fill_age`` restarts on a tag write    service 19,528,036  Replay waited past its bound
``replay_age`` restarts on a work       service 19,890,658  Work request waited past its
issue                                                       bound
``work_age`` restarts on a replay       service 11,898,588  Replay waited past its bound
Fill never written and no hold from     service 3,606,507   Fill waited past its bound
``fill_age``
Crossbar ignores ``hold``               service 20,663,980  Victim read waited past its
                                                            bound
Tag slots never written                 service 188,942     Tag write waited past its
                                                            bound
Ready never raised again                service 186,642     Client ready low past its
                                                            bound
Lowest entry picked first               service 321,309     Victim read of a younger
                                                            entry ahead of an older one
Lowest entry picked first for replays   service 4,384,766   Replay of a younger entry
                                                            ahead of an older one
Lowest tag slot picked first            service 6,499       Younger tag slot written
                                                            ahead of an older one
Work issued without side credit         service 4,144       Side register loaded while
                                                            full, an answer is lost
Replay issued without side credit       service 49,869      Replay of a request that was
                                                            answered
Work request dropped in H2              service 166         Every work request is held
                                                            exactly once
Entry freed before its replay           service 770         Every missed client request
                                                            is held exactly once
Write-back never sent                   service 339,375     Deadlock
Replay that is not late issues while    service 17,957,847  Work request waited past its
work is late (the rule of release 1.2)                      bound (21 cycles)
Replay pick never made                  service 16,568,026  Replay waited past its bound
                                                            (38 cycles)
Replays, late or not, wait while any    service 57,223,359  Replay waited past its bound
work request waits                                          (38 cycles), after 526 s
======================================= ======= =========== =============================

Four faults did not show what they aimed at. ``victim_age`` restarting on a
fill, a tag write that waits for a free victim register and a fill without
hold from ``fill_age`` (alone) ran 150 s each without an error. A hold that
never ends stopped on the work bound at 17,262,964 states. ``fill_age``
restarting on another kind's issue was seen only through the replay bound.
The deadlock check was not seen to fail on the reservation or verify queue
model, and the two guards of the service model against a tag slot taken
from a full queue and a buffer row taken from a full buffer were not seen
to fail at all.

On the model of commit a939680 the replays that wait while any work request
waits (two changes, in ``replay_ready`` and the late replay select) ran 300 s
without an error, because a wait of 38 cycles lies deeper than the states
explored in that time. With a time limit of 900 s the same copy stopped on
the replay bound after 526 s, as in the table. A copy on which
``replay_late`` never rises ran 300 s without an error and was not run
longer.

What the new models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The RTL's own bounds (42, 170, 495 and 1,531 cycles). The service model
  checks 24 cycles for fills, victim reads, tag writes and the ready, which
  shows starvation but not the derived figures, and for work and replays the
  sums of its own figures (21 and 38 cycles), which follow the steps of the
  interface's sums but not their numbers. Its replay meets two holds where
  the RTL's meets one.
* Joins (one request an entry), LOOKUPs, UPDATEs of dirty lines, FLUSH,
  INVALIDATE and work requests that miss or need a row in the service model.
  Its write buffer has one row, and rows drain beside every client request.
* The retry register in the service model, and the replays, fills and victim
  reads in the reservation model, where an entry just finishes when the L2
  lets it. The two are checked apart, so a retry that waits behind late
  replays is not covered.
* Tag parity errors and the refetch of a reopened entry, the L2 port's
  response queue, the crossbar's arbitration among clients, and the return
  queues behind the late channel.
* The mark-raw queue and the retry controller behind the verify queue. The
  verify queue model checks order and loss only, not the verdict values.
