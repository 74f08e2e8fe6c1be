Integration notes
=================

The metadata unit goes into the GPU as one hard block per render backend.
This page is for the engineer who places it, feeds its supplies and closes
timing around it. Ports and registers are in :doc:`interface`, and the
design in :doc:`specification`.

Release change
--------------

The memory release withdrew the 256x128 SRAM shape that the first plan gave
each bank for its data. Each bank now holds two ``fakeram_256x64`` data
macros (even and odd tile of a line) and one ``fakeram7_256x32`` tag macro,
16 and 8 in the block. A build step takes the macro set from the installed
kit and leaves the withdrawn shape out, and ``scripts/check_no_256x128.sh``
fails on any netlist or GDS that names it (it passes on the final netlist and
GDS of the runs in ``runs/``).

What the change costs the integrator:

* The outline grew to 210.816 x 281.070 um (die, frozen with the RTL of
  commit 4b0f205), against the 170 x 228 um of the first plan, because two
  half-size macros take more edge and channel than one and because the logic
  came out larger than planned (about 111,000 cells). Nearly a quarter of the
  die is macro area.
* Each bank's data macros stand stacked with 2.16 um between them, and every
  macro is placed R0 or MY with its pins facing its bank's logic channel.
* The data arrays are read separately, so a lookup reads one of them and a
  buffered row write can use the other in the same cycle. The hit latency is
  unchanged at seven cycles at most.
* Macro power for IR analysis is 1.5 mW for each 256x64 and 1.0 mW for each
  256x32 at full rate, 32 mW in all.

Views
-----

``make views`` writes these into ``build/views`` from the final database,
one corner or mode a session:

============================== ================================================
File                           Content
============================== ================================================
``metadata_unit.gds``          Layout, kit cells merged. The SRAMs are black
                               boxes (named cells without shapes), because the
                               kit has no layout for them.
``metadata_unit.lef``          Abstract: signal pins on M4 to M7, VDD and VSS
                               on the M9 straps, obstructions on M1 to M7
                               and on the mesh's M8 and M9 vias and straps,
                               the keep-out left open on every layer
``metadata_unit_slow.lib``     Timing model at SS
``metadata_unit_typical.lib``  Timing model at TT
``metadata_unit_fast.lib``     Timing model at FF
``metadata_unit.v``            Final netlist, scan chains stitched
``metadata_unit_*.spef``       Parasitics at each corner
``metadata_unit_func.sdc``     Functional constraints
``metadata_unit_shift.sdc``    Scan shift constraints
============================== ================================================

The SRAM macros have typical timing views only, so every figure on a path
through them is an estimate.

Reading the views back
----------------------

``make check-views`` reads every view once, and ``make signoff`` runs it. The
abstract's pins must match the netlist's ports by name and direction and lie
on the edge of their interface, the keep-out must hold no pin or obstruction
on any layer, and VDD and VSS must be pins on M8 or M9 only. The GDS must hold
no 256x128 cell. The SDC of each mode must set its clock periods (``clk`` at
714 ps in func, both clocks at 10 ns in shift), hold ``scan_en`` and
``test_mode`` at 0 in func and 1 in shift, and give every port but the clocks
a delay. Note that the SRAM macros are empty cells in the GDS, named
but without shapes, because the kit has no layout for them. The kit's
extraction rules have one RC corner, so the SPEF files of the three corners
hold the same parasitics, apart from the last digits of some coupling
capacitances, and the corners differ in their cell libraries only.

Each timing model must have the netlist's ports as its pins, with the same
directions, and it is compared with flat timing at 23 ports that cover the
clients, both stream sides, the L2 port, APB and the fault outputs. For each
input we take the setup and hold arcs and for each output the late and early
clock-to-output arcs, each for a rising and a falling edge, at SS, TT and FF.
The flat figures come from the router's timer on the final database with the
corner's SPEF. Each port is timed from or to the ideal clock edge at ``clk``
or ``pclk``, with no driver, no load and no clock uncertainty, which are the
conditions of the first entry of the model's tables, so the model is read
there. The model leaves uncertainty to the top. Its setup and hold arcs
include the 5% OCV derate and its clock-to-output arcs do not, because the
top derates them like the arcs of any other cell, so the outputs are timed
without the derate.

We allow 2 ps between the model and flat timing. Both come from the same
timer, libraries and parasitics, so they should agree to the 0.01 ps that the
Liberty prints, except where the model folds all paths of a port into one
table for each edge. On the layout of run 15, 66 to 69 of the 92 arcs of each
corner agree to 0.01 ps. The rest differ by at most 0.91 ps at SS (the setup
arc of ``fabric_read1_valid``), 0.76 ps at TT and 0.64 ps at FF, and the
clock-to-output arcs of the model read about 0.1% long. The faults that the
check is there for are far larger. A model written without the extracted
parasitics, as the views script did before, had the setup arc of
``client0_req_valid`` at SS 66 ps too high and its hold arc 105 ps too low.
2 ps is a quarter of the 8 ps hold uncertainty, so an arc within it cannot
turn a hold check at the top that the uncertainty covers.

The final netlist holds 114 repair cells (105 ``rebuffer`` inverters and 9
``load_slew`` buffers) whose outputs drive nothing, left behind by timing
repair. They are placed and powered but serve no function. No check of the
project finds such cells. After the SPEF is read, the timer reports 2,145
drivers without parasitics: 2,125 ``CON`` and 4 ``SN`` outputs that nothing
reads, 14 outputs of those repair cells and 2 other cell outputs.

The timer warns that the model leaves out path exceptions given with
``-through`` or ``-to``. In the functional constraints these are the APB
crossings, which start and end inside the block, so no port arc depends on
them.

Supplies
--------

VDD and VSS are pins on the M9 straps of the block's M8 and M9 mesh, which
the GPU's grid feeds from above. The block uses signal layers up to M7 and
nothing above M7 but the mesh, so the top may route over it on M8 and M9
only between the straps.

Clocks, resets and timing
-------------------------

``clk`` enters at the middle of the south edge. Port budgets count from the
mean clock arrival at the registers, as the constraints state, so the top
must match its own clock arrival at the block pins to that mean. Each reset
must be held for its minimum length with both clocks running (64 ``clk``
cycles for ``rst_n``, 4 ``pclk`` cycles for ``presetn``). After a core reset
the L2 must keep answering until its ``l2_idle`` is high, and ready rises
about 262 cycles after ``rst_n`` is released.

Scan
----

There are 16 core chains and one APB chain (``scan_in[16]``, ``scan_out[16]``)
with mux-D flops whose outputs invert, so a chain inverts its data. In scan
shift ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
10 ns.
