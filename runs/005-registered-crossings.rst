Runs 7 and 8: registered crossings, then less throttling
========================================================

Run 7 placed and routed the netlist of commit 8243149, whose RTL registers
the bank signals that cross the die (L2 requests, work, results) and the
``l2_req_ready`` input at the edge. The flow now stops hold padding at ends
that meet (a margin of -1 ps on global routes, 1 ps in the ECO, and routed
repair only at missing ends), which saved 3,300 delay cells, and a 10.8 um
M9 pitch lowered the vectorless IR estimate from 8.7/9.7% to 6.7/7.3%. A
full reroute after repair and half the reserve on M4 and M6 left one track
of overflow on one M4 edge in the north band, which the router closed with
no marker.

Timed as sign-off times it (one corner a session, sign-off's constraints
read after the SPEF):

=========== ============ ========= ===================== ===================
Corner      Setup WNS    Hold WNS  Clock-pin slew, worst Port register gap
=========== ============ ========= ===================== ===================
slow        -44.5 ps     +3.5 ps   62.4 ps               15.7 ps
fast        +118 ps      +1.1 ps   48.2 ps               16.8 ps
typical     +71 ps       +2.9 ps   52.8 ps (limit 60)    15.5 ps
=========== ============ ========= ===================== ===================

Shift mode met setup and hold at every corner. Of the setup misses at the
slow corner, 110 end at clock-gate enables driven from SRAM read data (the
gate is clocked about 90 ps ahead of the macro and needs 51 ps of setup), 112
at SRAM inputs, 194 between registers (45 from the client inputs through
about eight levels of crossbar logic) and 101 from SRAM outputs.

Run 8 is the landing check of commit 495543d, whose RTL throttles less and
lets a bank take work in more cycles. The throughput rose (3.60 to 3.94
lookups a cycle), and setup fell to -69.9 ps after the ECO: the worst ends
are again clock-gate enables in the read streams and the banks (side,
retry, buffer and slot gates) and the crossbar grants. The landing gate
passed with the setup row listed in ``signoff/pending``.

Setup is not closed. The cause is logic depth into clock-gate enables and
into the crossbar grant, which the layout cannot shorten; the next step is
in the RTL (enables from registers, the grant hash split from the age
compare).
