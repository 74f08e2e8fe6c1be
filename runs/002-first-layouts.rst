Runs 3 and 4: first layouts
===========================

The flow ran at full size through detailed routing on the run 2 netlist, on
the designed floorplan (mirrored bank tiles, keep-out at 40% of the width and
half the height, pins by side) at 4 threads.

Run 3 reached detailed routing with setup at -117 ps and 142,132 cells. The
worst paths at placement (-172 ps before repair) were RTL paths: ``l2_req_ready``
through logic into a clock-gate enable, bank outputs crossing the die to the
L2 port and the record queues in one cycle, and the H1 paths into the SRAM
address pins, which lose 50 ps to the early SRAM clock. Global routing
overflowed by 96 tracks on 89 edges, mostly on M4 and M6 around the keep-out.

For run 4 the global-route adjustments went to 0.15 on M4 to M7, a 15 um ring
around the keep-out was held to 10% density during global placement, and the
M5-to-M8 via stacks were cut to four rows, which leaves smaller M6 pads.
Flops behind one clock gate were chained together, which cut the hold
buffers from about 24,500 to 11,678.

============================ ============= =============
Figure                       Run 3         Run 4
============================ ============= =============
Setup WNS at global route    -117.4 ps     -54.2 ps
Setup WNS, extracted         n/a           +19.7 ps
Hold WNS, extracted          n/a           -42.2 ps
Overflow after repair        71 tracks     51 tracks
Router markers               0             0
Cells at the end             142,132       138,895
IR estimate (slow, 0.1)      n/a           7.2% VDD, 8.0% VSS
============================ ============= =============

Still open after run 4: the overflow, hold on extracted wires (244 misses at
SRAM ``wd_in`` pins, scan inputs and port registers), the IR estimate against
the 3% limit (hot spots of 25 to 46 mV in the tile channels beside the data
arrays), 48 supply pins of the SRAM clock buffers left on no net (found by
``checks/route_check.tcl``), and the cell count, which is past what a whole
sign-off run can hold on this machine. The RTL paths above go back to the RTL.
