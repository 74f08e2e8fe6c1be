Metadata unit specification
===========================

The metadata unit (``metadata_unit``) holds the compression metadata of one
render backend and checks every compressed tile that passes through it. The
GPU has four render backends, each with its own unit, placed between the
backend's tile compressor and decompressor on one side and the GPU memory
fabric on the other. Four clients look tiles up through a crossbar that hashes
each request onto one of eight banks. A bank is a direct-mapped, write-back
cache of metadata lines, backed by the GPU L2 over a 128-bit port. Four 256-bit
sector streams pass through the unit, and each has a CRC-32 engine, so the CRC
of every written tile is recorded and that of every read tile is verified. A
retry controller answers a failed verify. Configuration and fault counters sit
behind APB.

The unit is built flat on ASAP7 at 1.40 GHz as one level, with 24 SRAM macros
and about 80,000 standard cells. What is seen at the ports and registers is
given in :doc:`interface`, and the modules and their signals in
:doc:`blocks`.

Memory release
--------------

The first plan gave each bank one 256x128 data macro. The current memory
release no longer has that shape, so each bank now has two ``fakeram_256x64``
data macros (one for the even and one for the odd tile of a line) and one
``fakeram7_256x32`` tag macro, 16 and 8 in all. The RTL reaches them only
through the wrappers ``sram_256x64`` and ``sram_256x32``.

A build step copies the macro set from the installed kit into the build folder
and leaves ``fakeram_256x128`` out, so no later step can pick it up. A project
check reads the netlist and the GDS and fails if either names a 256x128 macro.
The check is run once on a netlist that names the shape, to see it fail.

The split also has a use. A lookup reads only the macro that holds its tile,
so a buffered row write can go to the other data macro in the same cycle (see
Bank operations).

Addresses and hash
------------------

A tile is 256 bytes, eight sectors of 32 bytes. A line holds two neighbouring
tiles, so the line address is ``addr[39:9]`` and ``addr[8]`` selects the tile.
The bank is an XOR fold of the low line bits, which spreads strided tiles over
all banks. The fold can be undone from bank and set, so the tag needs no extra
bits and the line is rebuilt for a write-back from bank, set and tag. The
fields at both bank counts are listed in :doc:`blocks` (Address fields).

Here is one address worked through at eight banks.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Address
     -
     - ``0x12_3456_7900``
   * - Tile
     - ``addr[39:8]``
     - ``0x1234_5679``
   * - Line
     - ``addr[39:9]``
     - ``0x091A_2B3C``
   * - Odd tile
     - ``addr[8]``
     - 1
   * - Bank
     - ``line[2:0] ^ line[5:3] ^ line[8:6]`` = 4 ^ 7 ^ 4
     - 7
   * - Set
     - ``line[10:3]``
     - ``0x67``
   * - Tag
     - ``line[30:11]``
     - ``0x12345``
   * - Rebuilt ``line[2:0]``
     - bank ^ ``set[2:0]`` ^ ``set[5:3]`` = 7 ^ 7 ^ 4
     - 4, so the line is ``0x091A_2B3C`` again
   * - Tag row, valid and clean
     - tag, valid at bit 20, parity at bit 22
     - ``0x0011_2345`` (eight ones, so the parity bit is 0)

Rows and SEC-DED
----------------

A tag row holds the tag, valid, dirty and an even parity bit over them. An all
zero row is therefore invalid with good parity, which is what the sweep after
reset writes. A data row holds one tile's metadata (mode, sector count, clear
index and CRC, 48 bits) under a (64,57) SEC-DED code, with the nine spare data
bits zero. The exact bit positions are in :doc:`blocks` (Tag row) and
:doc:`interface` (Metadata rows). The L2 holds a line as the two encoded rows
side by side, so a line is exactly one 128-bit beat of the L2 port and the
code is never recomputed on a fill or a write-back.

Hit pipeline
------------

Arbitration is decided in the cycle a request reaches the pins, in front of
the client port register, and the grant is registered with the request. A
granted request is answered four cycles after it is granted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Ends in
   * - H0
     - Request at the pins, bank hash, arbitration among waiting and arriving
       requests (oldest first, then the lower client number), next ready
     - Client port register with its grant (north band)
   * - H1
     - Request select to the bank and transport, address and enables drive
       the tag macro and one data macro
     - SRAM input latch
   * - H2
     - SRAM read, tag parity and compare, SEC-DED check and correction, hit,
       BUSY or ERROR decision
     - Bank result register
   * - H3
     - Transport north, answer select for each client
     - Client response register (north band)

The port's ready for the next cycle is registered from the grant, so a client
whose request lost arbitration holds its next one and never has more than one
request accepted but not granted.

A request waits at most three cycles, for the following reason. Take a request
R of client c accepted at edge t and not granted there. Every request accepted
after t is younger than R, so only requests accepted at or before t can be
granted ahead of it. Each of the three other clients has at most one such
request, so at most three requests rank ahead of R. The bank grants a client
request in every cycle in which one waits, because internal work only takes
cycles that no accepted request needs. R is therefore granted at t + 3 at the
latest, and its hit is answered within 4 + 3 = 7 cycles of acceptance, port
registers included.

When internal work has waited too long, the bank raises ``need_cycle`` and the
crossbar lowers the client ready signals, so throttling happens before
acceptance and never delays a request already taken. How long ready stays low
is still open. One cycle opens a free bank cycle only when no request waits for
that bank, and with three requests waiting it takes four.

Each client is granted at most once per cycle, so hit responses never meet at
H3. A MISS answer waits in a small return queue of its client for a cycle with
no H3 response for that client, and the same throttling opens one if it waits
too long.

Bank operations
---------------

A bank is a write-back, write-allocate cache with a miss queue of four lines.
A lookup that misses allocates an entry, sends the dirty victim (if any) and
the read of the new line to the L2 port, and leaves the pipeline, so hits and
further misses go on. A second request to the same line joins the entry. A
request that misses with the queue full, or that meets its set held by a miss
to another line, is answered BUSY in its normal slot, and the client sends it
again. The fill writes the tag row and both data rows in one SRAM cycle and
answers the requests that joined its entry. An entry is freed only when both
the write-back acknowledge and the fill have arrived, so a later miss on the
victim line always reads what was written back. The order of requests that
meet on one line is given in :doc:`interface` (Arbitration and ordering), and
the Murphi pipeline model checks it.

An update (a client UPDATE, a stream record or a mark-raw) reads and compares
the tag in its granted cycle and puts the row write into the bank's write
buffer. The buffer drains to a data macro in any cycle in which the lookup of
that cycle reads the other one. The tag row is written only when valid or
dirty changes. Reads see the write buffer by forwarding, so a LOOKUP granted
after an UPDATE returns the new metadata even while the row write is still in
the buffer. The plan merged the records of the two tiles of one line that
arrive together into one operation. The RTL does not: each record is an
operation of its own with its own done, so two streams on one line take two
work cycles of its bank (see Known limits).

On a tag parity error the bank trusts neither the tag nor the dirty bit. It
sends no write-back or fill, answers ERROR, sets ``fault_uncorrectable`` and
rewrites the row as invalid. A dirty line in that row is lost, and a later
verify of its tiles fails and falls back to the raw copy.

After every core reset each bank writes its 256 tag rows as zero, one a
cycle, and all banks sweep together. The data rows are left as they are. A
lookup reads its data row in the same cycle as the tag, but the SEC-DED result
counts only on a tag hit, and a row that hits has been written by a fill
first. With ``l2_idle`` already
high the first request can be accepted at the 262nd rising ``clk`` edge that
samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Step after ``rst_n`` rises
     - ``clk`` cycles
   * - Release through the reset synchronizer
     - 3
   * - Tag sweep
     - 256
   * - Drain check, bank up flags combined, ready registers loaded
     - 3
   * - First request accepted
     - 262

Shadow lockstep
---------------

Each bank's ``bank_control`` is instantiated twice. The shadow gets every
input, SRAM read data included, through two registers, and its outputs are
compared every cycle with the primary's outputs delayed by two registers. A
mismatch sets the bank's sticky lockstep error, drives
``fault_lockstep[bank]`` and counts. The INJECT register flips the request
valid seen by one bank's shadow for one cycle, so the comparator can be
tested in the field and the bench can force a fault into every shadow.

The two copies are logically equal, so a sequential optimizer could prove the
shadow redundant and remove it together with the comparator. Synthesis
therefore keeps both copies and the delay registers, with keep attributes in
the RTL and the synthesis tool's register-keeping settings.

Streams and CRC-32
------------------

Each ``crc_stream`` passes 256-bit sectors through valid/ready skid buffers at
one sector per cycle and taps each sector into a CRC-32. The 256-bit data
term is a pipelined XOR tree (``crc32_fold``) ahead of the feedback, so only a
32-bit matrix product sits in the loop. A stream holds only while its output
is not ready, or at a last sector while its queue is full or (on a read
stream) sixteen verifies are outstanding.

At the last sector a write stream posts a record to its sixteen-entry record
queue, and a read stream posts a verify to its sixteen-entry verify queue.
Both go through ``work_router`` to the tile's bank. A record that has taken
effect raises ``compressor{w}_done_valid``, and until then neither the
compressor nor a client may rely on the new metadata.

The five work sources (two record queues, two verify queues and the mark-raw
queue) each offer their oldest request, which goes in a cycle when no client
uses its bank. With the clients on four distinct random banks every cycle, a
bank is free in half the cycles, so a source completes about one request
every two cycles. A stream at one sector per cycle posts one request per tile,
so two-sector tiles are the break-even. We plan four sectors as the shortest
tile for which all four streams keep one sector per cycle while clients run
four lookups per cycle, which leaves the queues room for bursts. The workload
runs tiles of four to eight sectors, with the four streams two banks apart,
and the ``ordering`` run records what one-sector tiles reach.

One sector a cycle holds for every stream while the streams walk the bank
sequence, as tiles of consecutive lines do, with all four of them in step. A
queue keeps sixteen entries in post order, and eight check slots that a
result frees as soon as it is checked (a mark verdict keeps its slot until
its mark-raw leaves), so a request that waits for a busy
bank holds back only the entries behind it (:doc:`streams`, Queue depth).
Streams that stay on one bank, which needs lines that alias
in the bank hash, bring it N/6 work requests a cycle against the 1/3 that a
bank takes with clients on four random banks. One such stream holds one
sector a cycle, two sit at break-even (0.96) and three and four fall to 0.61
and 0.47, as the arithmetic predicts. The plan's merge of the two records of
one line is not in the RTL. It would move the break-even from two streams
on one bank to three, and four would need the verifies merged as well and
would still sit at break-even. :doc:`streams` (Streams in step) gives the
arithmetic and the runs, ``+test=workload +streams_in_step=N`` with and
without ``+streams_one_bank`` on seeds 1 to 9.

Retry controller
----------------

The retry controller turns every verify result into one status per tile, in
tile order per read stream, for up to sixteen outstanding verifies a stream.
It has a four-entry table of tiles under retry, shared by both read streams.
The codes and every case are in :doc:`interface` (Read streams and retry). In
short, a first failure gets RETRY, a second FALLBACK, and the raw copy that
follows marks the tile RAW with its computed CRC, unless the tile's bank
starts a client UPDATE or a record of the tile after the router took the raw
verify. Such an update cancels the mark-raw, because the bank writes it
after the verify read the row. The verify keeps its check slot and a guard
that watches the bank's update starts until the mark-raw leaves the retry
controller, and the bank voids a mark-raw that a client UPDATE passes inside
it (:doc:`bank`, Mark-raw). A raw read of a tile that is already RAW is
checked against the stored CRC, with one RETRY and then ERROR.

A full table never holds a read stream, because the re-reads that would free
its entries can sit in the fabric behind the tiles it would hold. A first
failure that finds the table full is answered FALLBACK at once and counted.
Mark-raw needs no entry, since the ``raw`` flag on the stream triggers it. A
record for a tile removes its entry, so the next verify of the new contents
starts afresh.

L2 port
-------

The L2 port takes the banks' requests in round-robin order and routes each
response to its bank and miss entry by id. A miss entry sends at most one read
and one write, and a write-back leaves only after the line's rows have been
read.

After a core reset the L2 can still hold responses to requests from before
it, and such a response would otherwise fill a new miss with the wrong line.
The port therefore takes and drops every response until ``l2_idle`` has been
high for a cycle, and only then lets the unit come up. The drain runs during
the tag sweep, so it adds no time when the L2 is already idle.

APB and registers
-----------------

APB is 32 bits wide with a 12-bit address, in the ``pclk`` domain. The
register map is in :doc:`interface` (APB). Core registers are reached
through a request and acknowledge handshake with held data. The ID register
sits on the APB side, so it reads while the core is in reset, and an access to
a core register during a core reset ends at once with ``apb_pslverr``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 714 ps (1.40 GHz)
     - 10 ns, asynchronous
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1 (case analysis at sign-off)

Clock gates are the kit's ICG cells behind ``clock_gate``, with the test
enable on ``scan_en``, at least one for each bank pipeline and one for each
stream. Scan is mux-D with the kit's SDFH flops, whose output inverts. Core
and APB registers go on separate chains (16 core chains and one APB chain),
stitched by location after the first global placement, and no chain ends on
the first stage of a synchronizer. The scan outputs are tied low in the RTL
until stitching.

A gate's clock pin arrives ahead of the registers it gates, the more so the
more registers it gates, and its enable has a setup time of its own. An
enable that waits on an input pin or on deep logic is therefore kept off the
gate. A register that can hold nothing still needed (an empty skid entry) is
clocked in every cycle in which it is empty. Otherwise the gate opens on
registers through at most two gates, and the exact load selects at the D pins
between the new value and the one held. Where the load must stay on the gate,
because the register holds exactly while a ready pin is low (the L2 request
register), the register is split into slices of at most 28 flops, each with
its own gate near the end of the tree.

The flow's own constraints leave ``scan_en`` free as a 4 ns input. With it held
at 1 the timer passes no edge through an ICG, so the registers behind the
gates would get no shift timing and no hold repair in the flow.

Resets
------

Both resets are active low and asserted asynchronously. Each passes through a
three-flop synchronizer on both edges (``reset_sync``), so every register sees
a timed synchronous reset, as the kit's scan flops have no asynchronous reset
and an untimed assertion path would reach them otherwise. With ``test_mode``
high the resets come straight from their pins.

A core reset alone clears the ``clk`` domain and ends every transfer in
flight without a response. The core's synchronized reset also passes through
a two-flop synchronizer into the ``pclk`` domain, so the APB side clears its
half of the handshake and answers core registers with ``apb_pslverr`` until
that synchronizer has seen the reset end (:doc:`interface`, APB). Core
registers are served from then on, and STATUS reads 0 until the unit is up.
An APB reset alone ends the APB transfer in progress and clears the APB side
of the handshake. Core registers keep their contents, and a write that had
already crossed completes. The APB side holds ``apb_pready`` low until its
synchronizer has released, so an access that starts in the first three
``pclk`` cycles after ``presetn`` rises is extended, not lost.

The minimum lengths follow from the synchronizers. A reset must be sampled low
by enough edges of each clock that it reaches, so that at least one edge
clears the logic behind it even when the first and last samples resolve the
wrong way.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needs
     - Minimum
   * - ``presetn``
     - Four ``pclk`` edges while low. One can be lost to metastability at each
       end and the three stages then still give the logic at least one edge in
       reset.
     - 4 ``pclk`` cycles (40 ns)
   * - ``rst_n``
     - The same four ``pclk`` edges for the APB side of the handshake, which is
       40 ns or 56 ``clk`` cycles. The core synchronizer needs only four
       ``clk`` edges inside that time.
     - 64 ``clk`` cycles (45.7 ns), which leaves 8 cycles (5.7 ns) of margin

Floorplan
---------

The outline is a 4:3 rectangle with its long edges east and west, set by 62%
starting utilization over macros and standard cells together. The standard
cell area is an estimate (80,000 cells at about 0.125 um2 on average after scan
and repair) until the first synthesis gives it, and the outline is frozen at
RTL freeze. The sizes below are those of the core area, and the die adds a
margin of 2.16 um on every side that keeps the rows on the track grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Data macros
     - 16 x 16.72 x 42.00 um = 16 x 702.24 um2
     - 11,236 um2
   * - Tag macros
     - 8 x 8.36 x 42.00 um = 8 x 351.12 um2
     - 2,809 um2
   * - Macros
     -
     - 14,045 um2
   * - Standard cells
     - estimate, not yet measured
     - 10,000 um2
   * - Outline
     - (14,045 + 10,000) / 0.62
     - 38,782 um2
   * - Width (north and south edges)
     - sqrt(38,782 x 3 / 4)
     - 170.5 um
   * - Height (east and west edges)
     - 38,782 / 170.5
     - 227.4 um
   * - Macro share of the outline
     - 14,045 / 38,782
     - 36%

A bank is a tile 35.1 um wide (data stack 16.72, logic channel 10, tag 8.36)
and 84 um tall (two data macros stacked). Every second tile is mirrored, so
the tag macros of banks 0 and 1 sit back to back, and so do the data stacks of
banks 1 and 2 and the tag macros of banks 2 and 3. Four tiles then take
140.3 um with no channel between them, and the 30.2 um left of the width gives
a column of 15.1 um at each long edge for the stream port registers. Every
macro's pins sit on one M4 edge, and each macro faces its bank's channel. A
macro west of its channel is therefore MY and one east of it R0, and no other
orientation is used.

.. list-table::
   :header-rows: 1

   * - Band, south to north
     - Height
     - Contents
   * - South band
     - 10 um
     - L2 port, APB registers, faults, test pins, ``clk`` entry
   * - South row
     - 84 um
     - Banks 4 to 7, west to east
   * - Middle band
     - 37.4 um
     - Thermal keep-out, four stream pipelines and CRC engines, work router,
       retry controller
   * - North row
     - 84 um
     - Banks 0 to 3, west to east
   * - North band
     - 12 um
     - Client ports, hash, arbitration, response router

The middle band is what the height leaves, 227.4 - 2 x 84 - 12 - 10 = 37.4 um.
The 25 x 25 um keep-out (all layers, placement and routing) is centred at 40%
of the width and half the height, so it spans x = 55.7 to 80.7 um and
y = 101.2 to 126.2 um. That leaves 7.2 um of band below it and 5.2 um above. If
the first synthesis gives more cell area, the edge columns and the middle band
grow while the tiles stay as they are (13,000 um2 of cells gives
180.9 x 241.2 um, 20.3 um columns and a 51.2 um middle band).

The write streams' CRC trees sit in the band west of the keep-out and the read
streams' east of it, where their sectors enter, so each fold taps its data
close to the input port register and only the passing sectors cross the
keep-out.

Pins per edge, from the port list in :doc:`interface`:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length
     - Pins per um
   * - West
     - ``compressor{w}`` (336 each), ``decompressor{r}`` (327 each)
     - 1,326
     - 227.4 um
     - 5.8
   * - East
     - ``fabric_write{w}`` (291 each), ``fabric_read{r}`` (292 each)
     - 1,166
     - 227.4 um
     - 5.1
   * - North
     - ``client{c}`` (152 each)
     - 608
     - 170.5 um
     - 3.6
   * - South
     - L2 (304), APB (81), faults (9), test (36), clocks and resets (4)
     - 434
     - 170.5 um
     - 2.5

East and west pins go on M4 and M6 (36.4 tracks per um together) and north and
south pins on M5 and M7 (the same), so the busiest edge uses 16% of its
tracks. The west column holds 1,326 port registers, about 480 um2 of scan flops
(0.36 um2 each) against the 2,130 um2 that the column takes at 62%.

Every stream bit (1,166 with handshakes) must cross the vertical line through
the keep-out. Over the macros only M5 to M7 are free, and M6 is the only
horizontal one among them.

.. list-table::
   :header-rows: 1

   * - Where the line is crossed
     - Tracks
   * - Middle band beside the keep-out, 12.4 um on M4 (48 nm) and M6 (64 nm)
     - 258 + 194 = 452
   * - Tile rows, 2 x 84 um on M6, less at most 10% for the sparse M6 straps
     - 2,360
   * - Together, for 1,166 bits
     - 2,812 (41% used)

The band alone cannot carry the streams, so at least 714 bits climb over the
tile rows on M6 and use about 30% of the free M6 there. M2 in the band is left
to the band's own cells, and the north and south bands are kept for the
client and L2 buses. Repeaters for the wires over the rows go in the tile
channels, and the longest span with no cells below it is 33.4 um (two data
stacks back to back).

The request buses fan out from the north band to all eight banks and the
result buses return the same way, vertically through the tiles on M5 and M7.
A south tile carries the most, its own and its northern partner's L2 buses
(297 bits each) and its own request, answer and late answer buses (203), about
800 bits against about 910 tracks of M5 and M7 over its macros. In the middle
band the keep-out covers most of the column of banks 1 and 5, so the 500
vertical bits between them (bank 5's client buses and bank 1's L2 buses) pass
it in the 5.5 um and 4.6 um beside it, about 650 tracks on M3, M5 and M7, or
detour into the next columns. The congestion map of the first global route
shows whether both hold. It is not yet measured.

Channels between macros that face each other are at least 10 um wide, and
macros that are not in one channel abut back to back, so the placer never sees
a narrow gap. Every other gap next to a macro gets a placement blockage. Note
that the flow's tap insertion can leave rows shorter than 14 um beside a macro
without taps, and the channels are 10 um wide, so the floorplan script places
the channel taps itself and the floorplan check counts them.

Clock plan
----------

The ``clk`` pin sits at the middle of the south edge (x = 85.3 um), and a
trunk runs north to the centre of the outline. It passes 4.6 um east of the
keep-out and crosses the south row over the back-to-back data stacks of banks
5 and 6, 84 um with no place for a buffer. From the centre the tree branches
to both tile rows and the three bands and is balanced to the bank registers.
Port registers at all four edges are kept within 30 ps of the mean clock
arrival, because the port budgets count from it, and the slew at every clock
pin stays within 60 ps at the typical corner.

The SRAM clock pins are tapped about 50 ps ahead of the registers that their
read data reaches. The read in H2 then starts 50 ps early and gets that much
more time, and the macro inputs get 50 ps of hold margin, which they need
because the macros ask 50 ps of hold. H1 pays for it with 50 ps less, which it
can spare. The offset is made of buffer delay and shrinks at FF, so hold at
the macro inputs is watched at the fast corner. The clock stage aims each
macro at the register of its worst read and then takes the nearby tap that
gives the macro the best setup, its reads and its inputs together, while hold
at its inputs keeps 8 ps at FF. The answer and side words behind their gates
are the usual captures of the data macros. At global route the leads came to 38 to 73 ps (run 30
in ``runs/``). ``pclk`` has its own small tree in the south band.

Timing budget
-------------

All budgets are at SS with 5% OCV, 21 ps of setup uncertainty and 8 ps of hold
uncertainty. The SRAM Liberty is typical only, so its 218 ps clock-to-output
is derated by 10% to about 240 ps. These are the times available. The placed
figures come from the first placement and are not yet measured.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fixed parts
     - Left for logic and wire
   * - H0
     - 714 - 321 (client input delay) - 21
     - 372 ps for the input buffer, hash (two XOR levels), bank decode,
       arbitration across the north band (up to 170 um there and back) and the
       port register setup
   * - H1
     - 714 - 50 (early SRAM clock) - 50 (SRAM setup) - 21
     - 593 ps for clock-to-output, the request select and up to 340 um from
       the north band to the farthest SRAM pin of the south row
   * - H2
     - 714 + 50 (early SRAM clock) - 21 - 240 (SRAM) - 285 (SEC-DED)
     - 218 ps for the data macro select, the answer decision, 5% OCV and the
       result register setup, about 150 ps of margin expected. Tag parity and
       compare (about 225 ps) run in parallel with SEC-DED.
   * - H3
     - 714 - 21
     - 693 ps for clock-to-output, up to 340 um back to the north band and
       the answer select of each client
   * - Stream input
     - 714 - 286 (compressor) or 357 (fabric) - 21
     - 407 or 336 ps from pin to the edge column register
   * - Stream crossing
     - 714 - 21
     - 693 ps for up to about 250 um from one edge column to the other,
       around the keep-out, repeated in the tile channels
   * - CRC fold
     - 714 - 21
     - 693 ps a stage for a 256-to-32 XOR tree of seven levels, cut into
       two stages
   * - CRC feedback
     - 714 - 21
     - 693 ps for the 32-bit matrix product (about five XOR levels, about
       225 ps)
   * - Stream output
     - 714 - 286 (decompressor) or 357 (fabric) - 21
     - 407 or 336 ps from the edge column register to the pin

H2 is the hard cycle, and H1 and H3 carry the longest wires. The bank's three
macros must stay next to their channel, because H2 holds the read, the compare
and the correction in one cycle.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Load at full rate
     - Power
   * - 16 data macros at 1.5 mW
     - 24 mW
   * - 8 tag macros at 1.0 mW
     - 8 mW
   * - Standard cells (estimate until the first power run on the netlist)
     - 50 mW
   * - Total, about 117 mA at 0.7 V
     - 82 mW

The static drop must stay within 3% on each rail, 21 mV at 0.7 V. The grid
has M1 and M2 rails under the rows, M5 straps (also over the macros, to reach
their M4 supply stripes), sparse M6 straps and an M8 and M9 mesh that carries
the supply pins, where the GPU grid feeds the block. M6 over the tile rows
stays sparse because the stream bits need it, and M7 is left to signals.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share of the 21 mV
   * - M8 and M9 mesh from the pins
     - 5 mV
   * - M5 and M6 straps
     - 6 mV
   * - M1 and M2 rails between M5 straps
     - 6 mV
   * - Margin
     - 4 mV

The standard cells draw about 2.9 uA per um2 over the 24,737 um2 that the
macros leave. A VDD rail feeds two rows (0.54 um), and M1 and M2 together have
about 28 ohm per um, so a rail fed from both ends drops 6 mV over a strap pitch
of about 33 um at the average density, or 23 um at twice that. We place M5
straps at 5.4 um, which keeps the rails near 0.3 mV even at twice the average
density and puts at least one strap pair over every tag macro and three over
every data macro. The IR figure comes from the first routed layout and is not
yet measured.

Size and ``BANKS``
------------------

This is the estimate before synthesis. The first synthesis will correct it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - 8 banks at about 5,000, half in the shadow and its delay registers
     - 40,000
   * - 4 streams at about 4,500
     - 18,000
   * - Crossbars and ports
     - 6,000
   * - Retry controller, work router, L2 port, APB and the rest
     - 6,000
   * - Total before scan and repair
     - 70,000

Repair buffers and the kept shadow registers bring this towards the planned
80,000. ``BANKS`` stays 8 unless synthesis gives more than about 110,000
cells, the most that sign-off takes in one level on ASAP7. If the count stays
far from 80,000, the planned size is corrected here, and nothing is padded or
cut.

The synthesized figures correct the estimate (runs 1 and 2 and the
synthesis of commit 8243149, all at the synthesis tool's estimate at SS):

.. list-table::
   :header-rows: 1

   * - Part
     - Planned
     - Synthesized
   * - One bank, shadow and delay registers included
     - 5,000
     - 7,812
   * - One stream with its queue
     - 4,500
     - 6,800 to 7,300
   * - Retry controller and work router
     - 3,000
     - 4,200
   * - Crossbar, response router, L2 port, APB
     - 6,000
     - 10,600
   * - Whole unit
     - 70,000 to 80,000
     - 105,252 (34,346 registers)

The banks hold more state than planned (two control copies of 412 registers
each, 460 delay-register bits, the miss entries and the victim and fill
lines), and the streams register every sector at both edges and mid-way. The
planned size of the unit is therefore about 105,000 cells before scan and
repair. That is under 110,000, so ``BANKS`` stays 8.

The timing changes after the first layouts (commits fd75d57 and 4b0f205)
added the select registers of the write buffer and tag queue rows, the
encoded buffer bits and the stream buffers' hold selects, and synthesis of
commit 4b0f205 gives 110,591 cells (34,714 registers). The planned size is
corrected to about 111,000 cells before scan and repair. That is at the
110,000 that sign-off takes in one level, so ``BANKS`` stays 8.

The standard-cell area at the floorplan, scan flops included, is
19,944 um2 (run 4), not 10,000, so 62% utilization gives an outline of
207.144 x 276.210 um. The tiles keep their size, and the tile channels
(18.1 um), the edge columns and the middle band take the rest.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 495543d. The layouts of that netlist
missed setup at clock-gate enables fed from the tag compare and from input
ports, and at the crossbar grant, which the layout cannot shorten (see
``runs/``). Commits fd75d57 and 4b0f205 changed the RTL for those reports,
and the RTL is frozen again at commit 4b0f205. From then on an RTL change
needs a reason from a report, a review or a failing test. Commit 870cb6b
changed the crossbar after the freeze, for the last setup misses of run 12
at its port registers (run record 007), and left the outline as it was
(62.19% at the floorplan of run 15). Commits 65c4fc4 and 8f05a7d moved the
bank's occupancy registers into ``bank_control``, for row 17 of
:doc:`design_review`, and commit dd947c1 took the read stream's count of
open tiles off the path from the ``fabric_read`` valid pins, for the setup
miss of run 21 (run record 010). Commits d930a17, 67c7ac3, 506fc5b and
cc13423 changed the work router, the record and verify queues and the bank's
throttle after the freeze, for row 16 of :doc:`design_review` and the
workload windows that failed on it. Synthesis of commit 09fbcfe gives
111,969 cells (35,424 registers) against 110,717 (34,718) for commit
6100672, and the layout estimate meets the clock by 6 ps against 2 ps
before. With all of these changes, synthesis in run 27 (commit 7a1b08b)
gives 111,958 cells. The planned size is therefore about 112,000 cells,
still near the 110,000 that sign-off takes in one level, so ``BANKS`` stays
8. On the frozen outline that netlist fills 62.89% of the core at the
floorplan (runs 23 and 27 in ``runs/``), against the 62% that set the
outline, because the outline stays as it was frozen. The floorplan check
therefore holds the die to the frozen outline, and holds the utilization to
62% within half a point only while no outline is frozen.

Release 1.1 changed the RTL again as a functional ECO, on the same outline,
pins and macro placement: the bounded-service scheduling of the banks (row
23 of :doc:`design_review` and findings S1 and S7 of its review), and three timing
changes that the layouts of that RTL asked for (a free miss entry's flags
cleared in every cycle, the victim, replay and tag queue picks made a cycle
ahead, the read stream's open-tile room and the L2 port's response count
from registers alone). Synthesis of commit a2c6b68 gives 116,727 cells
(36,304 registers), so the planned size is corrected to about 117,000
cells, above the 110,000 that sign-off takes
in one level. ``BANKS`` stays 8, because the interface and the throughput
targets rest on eight banks, and the whole sign-off runs at six jobs to
stay within memory. On the frozen outline that netlist fills 64.07% of the
core at the floorplan.

Release 1.2 changed the RTL again on the same outline, pins and macro
placement: sixteen entries in each record and verify queue (rows 26 and 27
of :doc:`design_review`), and two timing changes that its layouts asked for
(the bank's answer words chosen by the operation alone, the L2 port's
output gates opened on registers alone and the record queue's head decoded
apart from the post, row 29). Synthesis of the release commit 7bba628 gives
123,374 cells (39,030 registers), so the planned size is corrected to about
123,000 cells. ``BANKS`` stays 8 for the reasons above. On the
frozen outline that netlist fills 66.54% of the core at the floorplan
(run 46).

Release 1.3 changes the RTL on the same outline, pins and macro placement:
a replay that is not late waits while work is late, through one register
with the hold (row 30), each event counter selects its upper 24 bits by the
carry of its low byte (row 31), the guards of raw verifies and the cancel
bits of the mark-raw path (V2), and a tag write that waits 15 cycles before
it throttles the clients. Synthesis of commit dc8cca4 gives 125,101 cells
(39,263 registers), so the planned size is corrected to about 125,000
cells. That is above the 120,000 that sign-off's size check allows against
the requirement's 80,000, which ``signoff/pending`` lists. ``BANKS`` stays 8
for the reasons above. On the frozen outline that netlist fills 66.96% of
the core at the floorplan (run 55).

After release 1.3 the RTL changes again on the same outline, pins and macro
placement, for two faults of the mark-raw change (rows 34 and 35 of
:doc:`design_review`). Each bank registers the client UPDATE or record that
its H1 starts, each verify queue keeps a guard on every check slot in place
of two guards that watched the router's record takes, a marking verify
keeps its slot until its mark-raw leaves the retry controller, and the bank
voids a mark-raw that a client UPDATE passes in its landing or retry
register (commits 9acb515 and d570044). Each ring entry keeps the slot it
was sent under, because a held slot's entry number can come round again
(commit 9e7a6fb). Synthesis of commit 9e7a6fb gives 129,918 cells (40,016
registers), so the planned size is corrected to about 130,000 cells, still
above the bar of 120,000 in ``signoff/pending``. ``BANKS`` stays 8 for the
reasons above. On the frozen outline that netlist fills 68.40% of the core
at the floorplan (run 63).

The outline is frozen with the RTL, from the netlist of commit 4b0f205
(run 12):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Standard cells, scan flops counted
     - floorplan of run 12
     - 21,231.2 um2
   * - Macros
     - 16 x 702.24 + 8 x 351.12
     - 14,044.8 um2
   * - Core at 62%
     - (cells + macros + taps) / 0.62, 4:3, rows on the track grid
     - 206.496 x 276.750 um
   * - Die
     - core plus a 2.16 um margin on every side
     - 210.816 x 281.070 um

The die is written into ``flow/settings.tcl`` and no longer follows the
netlist. The first freeze gave 208.872 x 278.370 um for 20,555.8 um2 of
cells.

Known limits
------------

* The first raw read of a tile is not checked against anything, because the
  raw copy has no recorded CRC until that read marks the tile RAW. A corrupt
  first raw read is stored as the tile's CRC, and later good raw reads then end
  in ERROR.
* A tag parity error loses the dirty metadata of its line, up to two tiles,
  as described under Bank operations.
* Records of the two tiles of one line are not merged into one operation,
  as the plan had it, so a bank that two or more streams name at once takes
  one work request for each tile. One sector a cycle then holds only for the
  stream alignments given under Streams and CRC-32.
* A bank's hold keeps every ready low for up to 12 cycles, 18 with a
  throttle before it, and a work request that waits in the retry register
  makes its bank answer BUSY to client requests that would take a new entry,
  tag slot or buffer row.
* A throttle holds ready low for at most six cycles, a raw verify of an
  unreadable row is handled as a stored-RAW tile that fails, and FLUSH or
  INVALIDATE of a line under miss is answered BUSY, as :doc:`interface`
  states.
