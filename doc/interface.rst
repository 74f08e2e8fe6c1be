Metadata unit interface
=======================

The metadata unit (``metadata_unit``) serves the compression metadata of one
render backend. Four clients look tiles up through a crossbar that hashes each
request onto one of ``BANKS`` banks. Two write streams from the compressor and
two read streams to the decompressor pass through the unit, and every tile on
them is checked by CRC-32 against its metadata. Misses go to the GPU L2 over a
128-bit port, and configuration and fault counters sit behind APB.

This page gives what can be seen at the ports and through the registers. It is
written so that a testbench can be built from it alone. All ports are
registered inside the unit, so no input reaches an output in the same cycle.

Clocks and resets
-----------------

=========== ====== ===========================================================
Port        Dir    Description
=========== ====== ===========================================================
clk         in     Core clock, 1.40 GHz (714 ps). Every port except APB is
                   sampled and driven on its rising edge.
pclk        in     APB clock, 100 MHz, asynchronous to ``clk``.
rst_n       in     Core reset, active low. Asserted and released at any time.
presetn     in     APB reset, active low. Asserted and released at any time.
=========== ====== ===========================================================

Both resets are taken through synchronizers on both edges, so the logic only
ever sees a synchronous reset. Assertion takes effect three cycles of its own
clock after the pin falls and release three cycles after it rises. Both clocks
must run while either reset is asserted. While neither reset is asserted and
no APB transfer is in progress, ``pclk`` may stop.

================ ==============================================================
Reset            Minimum assertion
================ ==============================================================
``rst_n``        64 ``clk`` cycles (45.7 ns). This covers the core's
                 three-stage synchronizer, the two-stage one that carries
                 the core's reset into the ``pclk`` domain and four ``pclk``
                 cycles, so the APB side always sees a core reset.
``presetn``      4 ``pclk`` cycles (40 ns).
================ ==============================================================

A core reset clears every register in the ``clk`` domain and ends every
transfer in flight. Requests already accepted from clients, sectors inside the
streams and records or verifies in the queues are dropped without a response
or status. During the reset every ready and valid output of the core is low.
After the release the unit first writes every tag row of every bank as
invalid, which takes 256 cycles, and discards L2 responses until it sees
``l2_idle`` high (see L2 port). Only then do the client, stream and L2 request
ports come up. With ``l2_idle`` already high, the first request can be
accepted at the 262nd rising ``clk`` edge that samples ``rst_n`` high. The
APB counters and sticky faults are in the core domain and are cleared by a
core reset.

An APB reset alone ends the APB transfer in progress and clears the APB side
of the crossing. Core registers keep their contents. A write whose request
had already crossed into the core completes there.

Client ports
------------

There are four client ports, c = 0 to 3, on the north edge.

========================== ====== ===== ======================================
Port                       Dir    Width Description
========================== ====== ===== ======================================
``client{c}_req_valid``    in     1     Request valid.
``client{c}_req_ready``    out    1     The unit takes the request in this
                                        cycle if valid is also high.
``client{c}_req_addr``     in     40    Byte address of the tile.
``client{c}_req_op``       in     2     Operation (table below).
``client{c}_req_id``       in     4     Request id, returned in the response.
``client{c}_req_data``     in     48    Metadata for UPDATE, else ignored.
``client{c}_rsp_valid``    out    1     Response valid. There is no ready, so
                                        the client must accept it.
``client{c}_rsp_id``       out    4     Request id.
``client{c}_rsp_status``   out    3     Status (table below).
``client{c}_rsp_data``     out    48    Metadata, zero for BUSY and ERROR.
========================== ====== ===== ======================================

A tile is 256 bytes. Bits 7 to 0 of the address are ignored, bit 8 selects the
even or odd tile of a line, and bits 39 to 9 are the line address
``line[30:0]``. The tile number used by the streams is ``addr[39:8]``.

Metadata of one tile, as carried on ``req_data``, ``rsp_data`` and in the
stream records:

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
3:0     mode         Compression mode; ``4'hF`` is RAW (uncompressed copy).
7:4     sectors      Number of 32-byte sectors of the compressed tile, 0 to 8.
15:8    clear_index  Clear colour index.
47:16   crc          CRC-32 of the tile as stored.
======= ============ ==========================================================

======= ============ ==========================================================
op      Name         Action
======= ============ ==========================================================
0       LOOKUP       Return the tile's metadata.
1       UPDATE       Write ``req_data`` as the tile's metadata. The line
                     becomes dirty. Write allocate on a miss.
2       FLUSH        Write the line back to L2 if dirty and keep it, clean.
3       INVALIDATE   Write the line back to L2 if dirty, then drop it.
======= ============ ==========================================================

========= ======== ============================================================
status    Name     Meaning
========= ======== ============================================================
0         HIT      The line was cached. LOOKUP and UPDATE return the tile's
                   metadata (for UPDATE as written). FLUSH and INVALIDATE have
                   been executed, and a needed write-back has been queued.
1         MISS     The line was not cached. LOOKUP and UPDATE are answered
                   once the fill has arrived, with the metadata as for HIT.
                   FLUSH and INVALIDATE of a line that is not cached do
                   nothing and are answered MISS at the same time as a hit.
2         BUSY     Not executed. The miss queue was full, the line's miss
                   entry had no room, the set is held by a miss to another
                   line, or the bank's write buffer or tag write queue had
                   no free slot for the row or tag change that the request
                   needs, or these are reserved for a record, verify or
                   mark-raw that has waited long (see Work requests). The
                   client sends the request again.
3         ERROR    The tag row failed its parity check, or the metadata row
                   had an uncorrectable error. ``fault_uncorrectable`` is set.
4 to 7    (none)   Never returned.
========= ======== ============================================================

Handshake and latency
~~~~~~~~~~~~~~~~~~~~~

A request is accepted on a rising edge where ``req_valid`` and ``req_ready``
are both high. ``req_ready`` is a register. It is low in the cycle after a
request of this client lost arbitration, so a client has at most one request
that is accepted but not yet granted. It is also low while the core is in
reset or initializing, and while the unit makes room for its own work
(throttling). A throttle lowers the ready of every client until the bank
that asked for a cycle has had one. Requests already accepted are still
granted, oldest first, so up to four of them can hold that bank first, and
ready stays low for at most six cycles in a row. A bank whose fill or victim
read has waited 31 cycles holds every ready low until that operation has
issued (a hold, see MISS answer bound), which keeps ready low for at most 12
cycles, or 18 in a row with a throttle just before it. When both wait, the
hold ends after the later of the two. A throttle that makes
room for a late answer lowers only that client's ready, for at most four
cycles. A client may change or drop a request while ready is low.

Each request is answered exactly once, on ``rsp_valid``. A HIT, BUSY or
ERROR from the pipeline is valid four to seven cycles after the edge that
accepted the request (four when the request wins arbitration in the cycle it
arrives). Every HIT is therefore answered within seven cycles. A request that
missed is answered later, once the L2 has returned its line. The answer is
MISS, or ERROR with zero data when the filled row of a LOOKUP is
uncorrectable or the tag row fails its parity check at the replay, and it
comes within 1,531 cycles of the line's read response (see MISS answer bound
below).

Arbitration and ordering
~~~~~~~~~~~~~~~~~~~~~~~~

The bank of a line is ``line[2:0] ^ line[5:3] ^ line[8:6]`` (with ``BANKS`` = 8;
at 4 banks it is ``line[1:0] ^ line[3:2] ^ line[5:4]``). A bank takes one
client request per cycle and grants the oldest of its waiting and arriving
requests. Between requests of equal age the lower client number wins. A
request therefore waits at most three cycles.

Requests of all clients to one bank execute in grant order, so:

* Two clients on one tile: the one granted first executes first. An UPDATE
  granted before a LOOKUP is seen by the LOOKUP.
* Requests to a line under miss: a LOOKUP or UPDATE to the same line joins the
  miss entry (up to two requests an entry, the first included) and is
  answered MISS after the fill, in join order, with joined UPDATEs applied in
  order. A third is answered BUSY. A request to another line of the same set
  is answered BUSY until the miss entry has finished (fill written and, for a
  dirty victim, the write-back acknowledged).
* An UPDATE granted before a miss that evicts its line is part of the
  victim's write-back. One granted after it is answered BUSY.
* FLUSH or INVALIDATE of a line under miss is answered BUSY.
* FLUSH or INVALIDATE of a dirty line needs a free miss entry for the
  write-back, and is answered BUSY when none is free. Other requests to the
  set are answered BUSY until the write-back's acknowledge has passed the L2
  port's response queue and reached the bank, and for one cycle after. The
  bank takes the acknowledge within 44 cycles of the edge at which the port
  takes it, because one read response ahead of it can wait 43 cycles for its
  bank's fill register.

Tag changes
~~~~~~~~~~~

An UPDATE of a clean line, a FLUSH or INVALIDATE of a dirty line and an
INVALIDATE of a clean line change the line's tag row, and so does a record or
mark-raw of a clean line. Each bank queues these changes by set in a tag write
queue of four slots. A change to a set that already has a slot uses that
slot. The slot is taken in the second cycle after the grant, and a request
granted one cycle later already sees it. The bank writes the oldest slot to
the tag array in every cycle in which no client request is granted to it,
ahead of every internal operation except work or a replay that has waited
long (see MISS answer bound), and a fill or victim read issues only while
the queue is empty.
A client request that needs a new slot while all four are taken is answered
BUSY and has no effect.

For example, with every client on bank 0 and a grant in every cycle, four
UPDATEs of clean lines of four sets take the four slots, and a fifth UPDATE
of a clean line of another set, granted right behind them, is answered BUSY.
An UPDATE of a line that is already dirty, or of one of the four queued sets,
is still a HIT.

Requests to different banks are independent and their responses can come in
any order. Internal work (records, verifies, mark-raw, fills) uses bank cycles
that no client request needs, so its order against client requests on one
tile is free. A client that must see a record first waits for its
``compressor{w}_done_valid``.

MISS answer bound
~~~~~~~~~~~~~~~~~

A MISS answer is given within 1,531 cycles (1.09 us) of the edge at which the
L2 port takes the line's read response, for either request of a miss entry,
whatever the other traffic: clients that change the bank's tags in every
cycle, fills as fast as the L2 allows, all four clients on one bank. We count
to the edge at which the client samples the answer. When a tag parity error
makes the entry read its line a second time, the count starts at the second
read response.

The bound comes from four rules of the bank, which :doc:`bank` gives in full.
Every kind of internal operation has an age that only its own issue restarts.
A fill or victim read that has waited 31 cycles holds every client's ready
low, and the bank then issues nothing but tag writes, the fill and the victim
read until it has issued. A replay that has waited 15 cycles goes ahead of
every other internal operation except a record, verify or mark-raw that has
waited 31. Replays, victim reads and L2 reads take the oldest miss entry
first. Each step below is taken at its worst.

============================================== ========= =====================
Step                                           Cycles    Rule
============================================== ========= =====================
Read response into the bank's fill register    86        The port holds two
                                                         responses in order
                                                         and passes its head
                                                         on when the head's
                                                         bank has room. The
                                                         head can be for the
                                                         same bank, and each
                                                         waits up to 43
                                                         cycles.
Fill written                                   42        31 cycles to the
                                                         hold, then 11.
A late answer already in the side register     122       Two cycles into it,
taken                                                    120 to be taken.
Replays of older entries and of the entry      8 x 152   At most three older
itself, each with its late answer taken        + 15      entries of two
                                                         requests, then its
                                                         own two. Each replay
                                                         within 29 cycles of
                                                         an empty side
                                                         register (15 more
                                                         for the first), two
                                                         cycles into it, and
                                                         121 until the late
                                                         channel has taken
                                                         it.
Answer sent to the client                      48 + 2    Four return queue
                                                         entries at 12 cycles
                                                         each, then the
                                                         response register.
Total                                          1,531
============================================== ========= =====================

A replay waits for a cycle without a client request, which the throttle
gives within 5 cycles, for a hold of the bank (at most 12 cycles), for one
record, verify or mark-raw that has waited 31 cycles and goes first (its
result leaves the side register within 11 cycles), and for one cycle if the
entry picked a cycle ahead no longer wants a replay. The side register counts
as empty only when H2 holds no replay or work either, so two operations never
share it. While such work is late, a replay that has not waited 15 cycles
does not issue even in a cycle in which the late channel takes the side
register. The register is then empty at the next edge, and the late work
goes first in the next cycle that the hold and the throttle allow. That is
the one late work counted above, and the next work request needs another 31
cycles to go late.

Each bank holds one late answer at a time, so a replay waits until the late
answer before it has been taken. The late channel offers one bank a cycle in
round-robin order, so at most seven other banks go before it, and it offers
only while every client's return queue has room for the answer. A return
queue without room gives up its head within 12 cycles (below) and the next
offer comes three cycles later, so one take follows another within 15
cycles.

A client's return queue holds at most three answers ahead of a new one. Its
head leaves in a cycle in which the client has no other response. While the
client gets a response in every cycle, the head asks for a throttle once it
has waited four cycles, the client's ready is then low for at most four
cycles, and its free response cycle comes three cycles after that, so each
entry leaves within 12 cycles of becoming the head.

Work requests
~~~~~~~~~~~~~

A record, verify or mark-raw that has reached its bank issues there within
170 cycles: 31 until it goes first, up to 122 until a late answer has left
the side register that late answers and results share, up to 12 of a hold
and 5 until the throttle gives a cycle without a client request. Its result
is in the side register two cycles later, and the work router takes it within
9 cycles. Only one late answer counts, because a late work request holds
back every replay that is not late itself, and a late replay gives way to
it, so nothing loads the register again once that answer has been taken.
Each source offers its oldest request, and the router gives each
bank's landing register to the five sources in turn.

A work request that misses allocates a miss entry and gets its result after
the fill, like a MISS answer. One that meets BUSY waits in the bank's retry
register until an entry finishes or a tag slot or buffer row drains, and then
runs again. Once it has waited there for 31 cycles, the bank reserves what
it may need: a client request that would take a new miss entry, tag slot or
buffer row is answered BUSY until the work request has left the retry
register. Joins, hits that need nothing new and tag parity rewrites are not
held back. Clients can therefore no longer take each entry that frees ahead
of it, and it completes once the entries and slots ahead of it have finished,
each within the bounds above, plus 170 cycles.

L2 requests
~~~~~~~~~~~

A miss entry reads its victim within 42 cycles of the victim register being
free and then asks for its line. The bank holds one L2 request at a time, a
read ahead of a write-back, and the port offers the banks its input in turn,
one a cycle, so a request leaves the unit within eight takes of the port
while ``l2_req_ready`` is high. A write-back holds the victim register until
the L2 has taken it.

A client must be able to track 16 outstanding requests, one for each id. The
unit can hold 64 MISS requests (four entries of two requests in each bank), so
it never limits a client below its 16 ids, and a client with misses to
several lines can have all 16 answered MISS. A request that misses stays
outstanding for the L2's read latency, the wait for the L2 port, and up to
1,531 cycles after its read response.

Streams
-------

There are two write streams, w = 0 and 1, from the compressor (west) to the
memory fabric (east), and two read streams, r = 0 and 1, from the fabric
(east) to the decompressor (west). A sector is one 256-bit beat. Each stream
moves one sector per cycle when its output is ready.

================================= ===== ===== =================================
Port                              Dir   Width Description
================================= ===== ===== =================================
``compressor{w}_valid``           in    1     Sector valid.
``compressor{w}_ready``           out   1     Sector taken.
``compressor{w}_data``            in    256   Sector data.
``compressor{w}_last``            in    1     Last sector of the tile.
``compressor{w}_tile``            in    32    Tile number (``addr[39:8]``).
``compressor{w}_mode``            in    4     Mode, sampled with the last
                                              sector.
``compressor{w}_clear_index``     in    8     Clear index, sampled with the
                                              last sector.
``compressor{w}_done_valid``      out   1     The record of a tile has taken
                                              effect.
``compressor{w}_done_tile``       out   32    Its tile number.
``fabric_write{w}_valid``         out   1     Sector valid.
``fabric_write{w}_ready``         in    1     Sector taken.
``fabric_write{w}_data``          out   256   Sector data, unchanged.
``fabric_write{w}_last``          out   1     Last sector.
``fabric_write{w}_tile``          out   32    Tile number.
``fabric_read{r}_valid``          in    1     Sector valid.
``fabric_read{r}_ready``          out   1     Sector taken.
``fabric_read{r}_data``           in    256   Sector data.
``fabric_read{r}_last``           in    1     Last sector of the tile.
``fabric_read{r}_tile``           in    32    Tile number.
``fabric_read{r}_raw``            in    1     The sector belongs to the
                                              tile's raw fallback copy.
``decompressor{r}_valid``         out   1     Sector valid.
``decompressor{r}_ready``         in    1     Sector taken.
``decompressor{r}_data``          out   256   Sector data, unchanged.
``decompressor{r}_last``          out   1     Last sector.
``decompressor{r}_tile``          out   32    Tile number.
``decompressor{r}_raw``           out   1     Raw copy flag.
``decompressor{r}_status_valid``  out   1     Verify status of one tile.
``decompressor{r}_status_tile``   out   32    Its tile number.
``decompressor{r}_status_code``   out   2     Status code (table below).
================================= ===== ===== =================================

Sectors leave in the order they arrive, with data, last, tile and raw
unchanged. ``tile`` must stay the same for all sectors of a tile. The stream
holds sectors only while its output is not ready, or after a last sector
whose record or verify cannot be posted (the queue is full, or a read stream
already has sixteen verifies outstanding). In the second case up to four more
sectors are taken before ``ready`` falls, and the post waits until the queue
has room, so no record or verify is lost. A read stream also lowers ``ready``
in the cycle after it has taken the last sector of its nineteenth open tile,
counted from the last sector at the pin to the tile's status, and raises it
in the cycle after the next status.

The CRC of a tile is the CRC-32 of IEEE 802.3 (reflected, polynomial
``0x04C11DB7``, initial value and final XOR all ones, as in zlib's crc32) over
its bytes in order, where a sector contributes ``data[7:0]`` first and
``data[255:248]`` last. The sector count of a tile is the number of sectors up
to and including the one with ``last``. A tile of more than eight sectors
counts as eight for the metadata.

Write streams
~~~~~~~~~~~~~

At the last sector of a tile, a write stream posts a record (tile, mode,
clear index, sector count, CRC) to its sixteen-entry record queue. The record
writes the tile's metadata like a client UPDATE, with write allocate on a
miss. When it has taken effect, so that every later lookup and verify sees
it, ``compressor{w}_done_valid`` is high for one cycle with its tile. Each
record gets exactly one done, and dones of one stream may come out of record
order. A record also ends any retry in progress for its tile (see below).
The compressor must not read a tile back, and clients must not rely on its new
metadata, before its done.

Two records of one tile on the same write stream take effect in post order,
also when the first meets BUSY at its bank and is sent again by the unit, so
the tile ends with the record posted last. The order of records of one tile
on different write streams is free.

Read streams and retry
~~~~~~~~~~~~~~~~~~~~~~

At the last sector of a tile, a read stream posts a verify (tile, CRC, sector
count, raw flag) to its sixteen-entry verify queue. The verify reads the tile's
metadata (with a fill on a miss) and the retry controller turns the result
into one status per tile, given on ``decompressor{r}_status_*`` in the order
the tiles arrived on that stream. Up to sixteen verifies a stream may be
outstanding, so a read stream holds at most nineteen tiles between their last
sector and their status (sixteen verifies, the one that waits to be posted and
two more one-sector tiles).

A verify passes when the stored CRC and sector count equal the computed ones
and the metadata row was readable. An unreadable row (tag parity error or
uncorrectable data) fails the verify. For a raw read it is handled as a
stored-RAW tile that fails, since its stored mode is unknown. The retry controller has a four-entry
table of tiles under retry, shared by both read streams. An entry stays until
a verify or a record of its tile, or a core reset, so the decompressor must
read every RETRY tile again.

=========================================== ===== ==============================
Case                                        Code  Effect
=========================================== ===== ==============================
Not raw, verify passes                      0 OK  Entry of the tile freed.
Not raw, fails, tile not in the table       1     Entry made. The decompressor
                                            RETRY reads the tile again.
Not raw, fails, tile not in table, table    2     Counted as table full.
full                                        FALL-
                                            BACK
Not raw, fails, tile in the table           2     Entry freed. The decompressor
                                            FALL- reads the raw copy.
                                            BACK
Raw, stored mode is not RAW                 0 OK  Mark-raw: the metadata
                                                  becomes mode RAW, sector
                                                  count 8, clear index 0,
                                                  the computed CRC.
Raw, stored mode RAW, verify passes         0 OK  Entry freed.
Raw, stored mode RAW, fails, not in table   1     Entry made (or code 3 if the
                                            RETRY table is full).
Raw, stored mode RAW, fails, in the table   3     Entry freed. The raw copy is
                                            ERROR bad as well.
=========================================== ===== ==============================

Verify results of one read stream are taken in tile order, so when two
verifies of one tile on the same stream both fail, the older one gets RETRY
and the newer one FALLBACK. Records, verifies and mark-raw follow the client
rules in their bank: they join a miss entry of their line, and one that
finds its set held or the miss queue full is sent again by the unit itself,
with no status of its own.

A mark-raw takes effect some time after its OK status and gives no notice
of its own. It is decided from the row that the raw verify read, so it must
not replace an update of the tile that came later. A bank applies the
updates of one tile in the order that it starts them, and a client UPDATE
or a record of the tile that the bank starts after the work router took the
raw verify cancels the mark-raw, wherever the mark-raw waits. The row then
keeps that update's metadata. At the ports this gives two rules:

* The metadata of a client UPDATE accepted after the raw read's status is
  never replaced by the mark-raw.
* The metadata of a record whose done comes after the raw read's status is
  never replaced by the mark-raw, because a record taken before the verify
  has given its result at the bank before the verify could.

For an UPDATE accepted before the status, or a record whose done comes
before it, the outcome is free: the row ends with that update's metadata or
with RAW. A later raw read of the tile that finds the update's mode marks
the tile again.

Raw verifies take check slots as other verifies do, so a stream of raw
tiles that do not mark keeps the rate of other tiles of eight sectors,
misses included. A raw verify that marks keeps its slot until its mark-raw
leaves the retry controller, and each tile that marks adds a mark-raw at its
bank, so raw tiles that all mark do not keep one sector a cycle behind
misses. With both read streams carrying such tiles, every line missing,
beside four clients at 4.00 lookups a cycle and both write streams, the
read streams measured 0.88 to 1.00 sectors a cycle and the write streams
0.76 to 0.92 in their lowest window of 1,000 cycles (run 74,
``+test=workload +raw_marks`` on ``+seed`` 1 to 8, :doc:`verification`, Raw
reads that all mark).

A tile that has fallen back once keeps its RAW metadata, and every later raw
read of it is checked against the stored CRC. A record for a tile removes its
table entry, so the next verify of the new contents starts afresh. When both
read streams carry the same tile, whichever verify reaches the retry
controller first is taken first, so that order is free.

Memory fabric and decompressor side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fabric_write{w}`` and ``decompressor{r}`` are valid/ready outputs and keep
data stable while valid is high and ready low.

L2 port
-------

================== ===== ===== ===============================================
Port               Dir   Width Description
================== ===== ===== ===============================================
``l2_req_valid``   out   1     Request valid.
``l2_req_ready``   in    1     Request taken.
``l2_req_write``   out   1     1 for a write-back, 0 for a line read.
``l2_req_addr``    out   31    Line address.
``l2_req_data``    out   128   Line for a write-back (zero for a read).
``l2_req_id``      out   5     ``{bank[2:0], entry[1:0]}`` of the miss entry.
``l2_rsp_valid``   in    1     Response valid.
``l2_rsp_ready``   out   1     Response taken.
``l2_rsp_write``   in    1     1 for a write acknowledge, 0 for read data.
``l2_rsp_id``      in    5     Id of the request answered.
``l2_rsp_data``    in    128   Line for a read.
``l2_idle``        in    1     High when the L2 holds no response for this
                               unit, neither queued nor in flight.
================== ===== ===== ===============================================

A line in L2 holds the two encoded metadata rows of its tiles side by side:
bits 63 to 0 are the even tile's row and bits 127 to 64 the odd tile's, in
the row format below. The unit sends at most one read and one write for each
miss entry, and each needs exactly one response with the request's id. A
write-back is sent only after the line's rows have been read, and a miss entry
is reused only after both its responses have arrived. Requests of the banks
are taken in round-robin order. While ``l2_req_valid`` is high and
``l2_req_ready`` low, the request on ``l2_req_*`` stays unchanged.

After a core reset the unit takes every L2 response and drops it until
``l2_idle`` has been high for one cycle, so a response to a request from
before the reset is never taken as a fill. The L2 must not be told about the
reset.

Metadata rows
~~~~~~~~~~~~~

A row is a (64,57) SEC-DED code word. The 57 data bits are the 48 metadata
bits (bits 47 to 0 as above) followed by nine zero bits. Row bit ``p`` for
``p`` = 1 to 63 is Hamming position ``p``; positions that are powers of two
hold check bits, and the others hold data bits 0 to 56 in rising order of
``p``. Check bit ``2^k`` makes the XOR of all positions with bit ``k`` set
even. Row bit 0 makes the XOR of all 64 bits even. A single flipped bit is
corrected and counted. Two flipped bits are uncorrectable.

APB
---

================= ===== ===== ================================================
Port              Dir   Width Description
================= ===== ===== ================================================
``apb_psel``      in    1     Select.
``apb_penable``   in    1     Access phase.
``apb_pwrite``    in    1     Write.
``apb_paddr``     in    12    Byte address; bits 1 and 0 are ignored.
``apb_pwdata``    in    32    Write data.
``apb_pready``    out   1     Transfer ends.
``apb_prdata``    out   32    Read data.
``apb_pslverr``   out   1     Error, with pready.
================= ===== ===== ================================================

Transfers follow APB (AMBA 3). A core register takes a few ``clk`` and about
three ``pclk`` cycles, because each access crosses into the core domain by a
request and acknowledge handshake with held data. An access to an unmapped
address, or to a core register while the core is in reset, ends at once with
``apb_pslverr``. The APB side takes the core's synchronized reset through a
two-flop synchronizer. That reset falls at the third rising ``clk`` edge that
samples ``rst_n`` high, and core registers are served again after the second
rising ``pclk`` edge that follows (the third when the first sample resolves
late). This is long before the unit is up, and STATUS reads 0 until then.
While the APB side itself is in reset, including the three ``pclk`` cycles
of its synchronizer after ``presetn`` rises, ``apb_pready`` is held low, so
an access started then is extended and not lost. Reads of write-only bits
give zero.

====== ============== ====== ==================================================
Offset Name           Access Description
====== ============== ====== ==================================================
0x000  ID             RO     ``0x4D55_0000 | BANKS``. In the APB domain, so it
                             reads while the core is in reset.
0x004  STATUS         RO     Bit 0: the unit is up (tag sweep done, L2 drained).
0x008  FAULT          RW1C   Bits 7 to 0: sticky lockstep error of each bank.
                             Bit 8: sticky uncorrectable error. Writing 1
                             clears a bit.
0x00C  INJECT         WO     Writing with bit 8 set flips the request valid
                             seen by the shadow copy of bank ``[2:0]`` for
                             one cycle. A bank number of ``BANKS`` or more
                             does nothing.
0x010  SCRATCH        RW     32 bits, no function. In the core domain, so a
                             core reset clears it and an APB reset keeps it.
0x020  CORRECTED      RC     Rows with a corrected single error. Each LOOKUP,
                             verify or replayed LOOKUP that reads such a row
                             on a hit counts once. The victim read of a
                             write-back does not count.
0x024  UNCORRECTABLE  RC     Rows with an uncorrectable error, counted as for
                             CORRECTED, and every tag parity error.
0x028  TAG_PARITY     RC     Tag rows with a parity error.
0x02C  LOCKSTEP       RC     Cycles in which a bank's comparator differed.
0x030  CRC_FAIL       RC     Verifies that failed.
0x034  RETRY          RC     RETRY statuses.
0x038  FALLBACK       RC     FALLBACK statuses.
0x03C  TABLE_FULL     RC     First failures that found the retry table full.
0x040  RAW_ERROR      RC     ERROR statuses (raw copy bad).
====== ============== ====== ==================================================

Counters are 32 bits, saturate at all ones and add every event of a cycle
(two banks counting in one cycle add two). RC means that reading returns the
count and writing any value clears it.

Faults
------

======================== ===== ===== ==========================================
Port                     Dir   Width Description
======================== ===== ===== ==========================================
``fault_lockstep``       out   8     Sticky lockstep error of each bank (FAULT
                                     bits 7 to 0).
``fault_uncorrectable``  out   1     Sticky uncorrectable error (FAULT bit 8).
======================== ===== ===== ==========================================

Each bank's lookup and state logic runs twice. The shadow copy sees every
input two cycles late and its outputs are compared with the primary's, two
cycles late as well. The first cycle in which they differ sets the bank's
sticky bit, which reaches ``fault_lockstep`` within six cycles of the event
that caused it. A tag parity error or an uncorrectable metadata row sets
``fault_uncorrectable``. On a tag parity error the unit sends no write-back or
fill for that line, and rewrites its tag row as invalid.

Test
----

============== ===== ===== ===================================================
Port           Dir   Width Description
============== ===== ===== ===================================================
``scan_en``    in    1     Scan shift enable. Low in functional operation.
``test_mode``  in    1     Test mode. Low in functional operation. When high,
                           the resets come straight from their pins.
``scan_in``    in    17    Chain inputs: 16 core chains and one APB chain
                           (bit 16).
``scan_out``   out   17    Chain outputs. Low until the chains are stitched.
============== ===== ===== ===================================================
