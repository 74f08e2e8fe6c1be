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
================================= ===========================================

The bench reads ``+period_ns`` for ``clk`` and runs ``pclk`` at 10 ns, with a
first edge at 3.3 ns, so the phase between the clocks drifts through every
value during a run. It takes ``+seed`` (default 1). For debugging, ``+trace``
prints every request, grant, response and L2 transfer, and ``+keep_going``
reports failed checks and runs on to the end, where the run still fails. The
bench does not reach inside ``dut``, use DPI or write files. A watchdog ends a
run after 400,000 ``clk`` cycles (``+watchdog`` changes it).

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
* Where a run sets it, a MISS answer comes within a bound after its fill:
  64 cycles while its client alone has a hit response in almost every cycle
  (``LATE_WAIT_LIMIT``), and 48 cycles for one bank's answer while seven
  other banks flood the late channel (``FLOOD_WAIT_LIMIT``). Both are bench
  bounds, not figures of :doc:`interface`, which leaves MISS answers
  unbounded. On seeds 1 to 9 the longest waits were 39 and 32 cycles. With
  the return queue's throttle of client 3 held off, the first bound fails at
  93 cycles; with bank 3 left out of the late channel's round-robin mask, the
  second reads 76 to 100 cycles on seeds 1 to 3 and fails.
* Ready is low in the cycle after a request of that client lost arbitration.
  A throttle that lowers every ready lasts at most six cycles in a row, and one
  that lowers a single client's ready without a lost request at most four.
* Streams pass every sector unchanged and in order (data, last, tile, raw), and
  ``fabric_write`` and ``decompressor`` keep valid and their sector while
  ready is low. Each record gets exactly one done for a tile with a record
  open, each verify one status in tile order, and a read stream never holds
  more than eleven tiles between their last sector and their status (eight
  outstanding, the one that waits to be posted and two more one-sector
  tiles).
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
about 24 s together.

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
       readies at 70 to 85%, misses, write-backs and flushes.
     - 1, 2, 5, 15, 16
     - 1.7 s
   * - ``+test=one_bank``
     - All four clients on bank 0 in every cycle for 800 cycles, then on
       banks 0 and 5 with gaps, then several clients on one tile in one
       cycle. Grant order, exact latencies and ready after a loss.
     - 1, 2
     - 0.5 s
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
       on both, counters read and cleared.
     - 6, 11
     - 0.4 s
   * - ``+test=lockstep``
     - For each bank, hits on that bank while ``INJECT`` flips its shadow's
       request valid: exactly that bit of ``fault_lockstep``, ``FAULT`` and
       ``LOCKSTEP`` rise, ``LOCKSTEP`` stops counting, the bit clears by
       W1C, and the traffic stays correct.
     - Exit criterion 2
     - 0.8 s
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
       entry reopens once. In every bank, a lookup granted in the cycle after
       a tag parity error misses (the rewrite as invalid is forwarded from
       the tag write queue) instead of meeting the error again.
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
aligned_stream_sectors_per_cycle 0.99  ``workload`` recorded, no target
hit_latency_cycles               5     ``workload`` at most 7
hit_latency_cycles               7     ``one_bank`` at most 7
short_tile_sectors_per_cycle     0.46  ``ordering`` recorded, no target
================================ ===== ============ ===================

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
crossbar to throttle every client after two cycles of waiting. With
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

Earlier findings of this bench and what became of them:

* **False lockstep error after a reset from a random start.** The comparator
  matched address fields that neither copy used. It now compares each field
  while the primary's own enable says it is used (commit 495543d).
* **A read stream took too many tiles.** Each read stream now counts its open
  tiles from the last sector to the status and holds at eleven (495543d).
* **UPDATE of a cached line answered BUSY** when the write buffer or tag
  write queue was full. :doc:`interface` now lists that as a reason for BUSY,
  and a full write buffer takes an update into the row that drains. The
  model still does not accept BUSY for a full tag write queue, and
  ``one_bank`` passes only because its traffic does not fill that queue on
  seeds 1 to 5. This is a weakness of the bench.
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
logic, and proved one more equivalent.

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

Two short simulations sit beside the testbench. ``make check-scan`` shifts a
random sequence, different for each chain, through all 17 scan chains of the
routed netlist, with ``scan_en`` and ``test_mode`` high and both clocks at
10 ns, from unknown state with the kit's cell models and cell timing off. For
every chain it finds the lag after which ``scan_out`` repeats ``scan_in``,
inverted when the lag is odd because every SDFH stage inverts. The lag must
equal the chain length that the stitching reported, and the lengths must add
up to the scan flops of the netlist. On the layout of run 8 the core chains
hold 2,144 or 2,145 flops and the APB chain 85, 34,394 in all. ``make
check-xprop`` runs the RTL from unknown register and memory contents with each
reset at its minimum length, then about 4,000 cycles of tag sweep, traffic on
every port and idle, and every valid, ready, status, fault and APB response
output must be known in every cycle after reset. Both checks were seen to
fail on bad input: the scan check on a netlist with a cut link, a stuck link,
a flop taken out of a chain and two swapped scan inputs, the four-state check
on RTL copies without the reset of ``rsp_valid`` or ``rsp_status``.

Readings of the interface
-------------------------

Where :doc:`interface` leaves a point open, the bench takes the reading below.

* ``rsp_data`` of FLUSH and INVALIDATE is not given, so it is not checked.
* A fill row with an uncorrectable error answers its waiting LOOKUP with a late
  ERROR and zero data, after the fill, outside the four-to-seven-cycle bound
  that holds for answers from the pipeline.
* A corrected row is counted once by the request that reads it. A second
  waiter on the same fill, a row that no request reads, and a verify that reads
  a corrected fill may or may not count it again.
* A tag parity error counts in ``TAG_PARITY`` and may also count in
  ``UNCORRECTABLE``, since a tag row with a parity error is a row that cannot
  be corrected.
* A mark-raw verify whose CRC differs from the stored one may or may not count
  in ``CRC_FAIL``. A raw failure with the table full gives code 3 and may or
  may not count in ``TABLE_FULL``.
* The retry table is updated in tile order per stream, at the time of each
  status.
* ``SCRATCH`` may sit in either domain. The bench finds out with a write during
  a long core reset. In the core domain it clears on a core reset and keeps its
  value over an APB reset. In the APB domain it keeps its value over a core
  reset and may clear on an APB reset. A write cut by an APB reset may or may
  not have taken effect. On this RTL it sits in the core domain.
* The first acceptance after a core reset is checked at 262 cycles with one
  cycle either way, because ``rst_n`` is driven at a falling edge.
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
* Stability of ``l2_req_*`` while ready is low is not required by the
  interface and is not checked.
* The exact cycle at which ``fault_lockstep`` rises is not checked, only that
  it has risen eight cycles after the ``INJECT`` write completed.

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
for the reopen of each miss entry and the tag ending in 8 for the forwarded
rewrite, in every bank.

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
reopen. Of five such mutants tried again on the RTL of commit 69f7d30, with
the bench before commit 8147889, one was caught and four survived: the again
flag and the write acknowledge flag of a reopened entry (which has no
victim), and the error carried by a retried or a replayed work item, which
only a verify could report. They were not tried again against the reopen of
every entry that commit 8147889 added, so they stay listed as a weakness of
the bench.
