Runs 53 to 55: layouts of release 1.3
=====================================

Release 1.3 changes the RTL in two places. A record of a tile that the work
router takes after the tile's raw verify cancels the verify's mark-raw
(review V2), through two guards in each verify queue and cancel bits in the
retry controller. A tag write waits 15 cycles for a free bank cycle before it
throttles the clients, where it waited two, so that records to clean lines
keep four lookups a cycle. Each run is ``make finish THREADS=8`` on the
outline, pins and macro placement of release 1.0.

Run 53 (RTL of 4010dbe) compared the guards against ``record_valid &
record_ready``, the router's grant, which comes late. The layout ended at
-42.1 ps after the ECO with 7.64 ns of TNS, from -56.5 ps at global route.
The worst ends were spread over the crossbar's input registers, the banks'
H2 compares, the record queue's send register and the L2 request outputs::

    u_crossbar.waiting_new[1]$_SDFF_PP0_/D                   -42.07
    l2_req_data[127] (output)                                -34.62
    banks[5].u_bank.u_shadow/h2_buffer_match$_DFF_P_/D       -34.41
    u_record_queue1.u_send_gate.u_cell/ENA                   -29.41
    u_record_queue1.send_data[9]$_DFF_P_/D                   -28.71

The record queue ends are the ones that the change loaded: the grant of
each record queue fanned out to fourteen 32-bit compares. The clock tree
also came out with the crossbar's port registers early on the mean arrival
(308 ps against a mean of 370 ps at the capture of the worst end), which no
RTL change asked for. Commit dc8cca4 registers the takes and their keys
once at the top (66 flip-flops), and the guards and cancel bits compare the
copy a cycle later. A record taken in the cycle of the verify's own take
names another bank, so the delay loses no case, and a mark-raw offers no
request in the cycle after a record was taken for its bank, until its
cancel bit has seen that record. ``mark_raw_race``, ``mark_raw_queued`` and
``raw_guard_wait`` pass on it.

Run 54 laid out the netlist that synthesis at max effort gave on the RTL of
5f93e45 (120,647 cells, against 124,464 at the default effort), to see
whether the size bar of 120,000 could be met that way. It was stopped after
global routing: -478.8 ps after placement, -456.1 ps after the tree and 166
tracks of overflow. Its worst path ran from the read stream's entry buffer
into the CRC fold through inverters of 170 to 280 ps each, across the die.

Run 55 (RTL of dc8cca4) is the release layout:

=========================== ============ ============
Stage                       Run 53       Run 55
=========================== ============ ============
Placement                   -19.2 ps     -135.3 ps
Clock tree                  -127.7 ps    -478.2 ps
Global route                -56.5 ps     -8.9 ps
After the ECO               -42.1 ps     +15.2 ps
Hold after the ECO          +7.4 ps      +8.1 ps
Overflow at the last route  54 tracks    44 tracks
Router markers              n/a          0
Cells                       146,383      148,911
SLVT share                  13.1%        16.25%
=========================== ============ ============

The placement and tree figures are the flow's own, before repair, and
swing widely between netlists that differ by a few hundred cells, so the
runs are judged at global route. ``make check-slvt`` on run 55's final
database gives 24,193 SLVT cells of 148,911, 16.25%. Synthesis of dc8cca4
gives 125,101 cells (124,700 without buffers and ties, sign-off's count),
and the netlist fills 66.96% of the frozen outline at the floorplan.

Not run on these layouts in the flow: sign-off (run 58 is the whole
``make signoff`` of 0c13567, which carries this RTL).
