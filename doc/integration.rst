Integration notes
=================

The metadata unit goes into the GPU as one hard block per render backend.
This page is for the engineer who places it, feeds its supplies and closes
timing around it. Ports and registers are in :doc:`interface`, and the
design in :doc:`specification`. The clock, power and IR figures are those of
release 1.4, from run 69, the ``make signoff`` of commit b6e958a from a clean
checkout (record 022 in ``runs/``), and the others name their run. Releases
1.0 to 1.3 had the same outline, pins and macros.

Outline and pins
----------------

The block is 210.816 um wide and 281.070 um tall (59,254 um2), with the
long edges east and west. It is placed R0 or MX, so that its stream pins
face the compressor and decompressor on the west and the memory fabric on
the east.

========== ====== ==================================== =================
Edge       Pins   Interfaces                           Layers
========== ====== ==================================== =================
West       1,326  ``compressor{w}`` (672),             M4 (767), M6 (559)
                  ``decompressor{r}`` (654)
East       1,166  ``fabric_write{w}`` (582),           M4 (687), M6 (479)
                  ``fabric_read{r}`` (584)
North      608    ``client{c}`` (152 each)             M5 (354), M7 (254)
South      434    L2 (304), APB (81), faults (9),      M5 (261), M7 (173)
                  scan and test (36), ``clk``,
                  ``pclk``, ``rst_n``, ``presetn``
========== ====== ==================================== =================

The abstract gives each pin's place. ``clk`` sits at the middle of the
south edge, where the block's clock trunk starts.

Keep-out and routing over the block
-----------------------------------

A 25 x 25 um square centred at (84.33, 140.53) um is kept free of cells,
wires and power on every layer, for the thermal sensor that the parent
places there. The abstract leaves it open on every layer. The block routes
signals on M2 to M7 and carries its power mesh on M8 and M9, so the parent
may route over the block on M8 and M9 between the mesh straps and nowhere
below. The abstract's obstructions cover M1 to M7 and the mesh.

Clocks and latency
------------------

``clk`` (714 ps) and ``pclk`` (10 ns) are asynchronous. The port budgets of
the constraints count from the mean clock arrival at the block's registers,
so the parent must match its own clock at the block's pins to that mean.
The mean arrival from the ``clk`` pin, which the parent sees as the block's
clock latency, is (sign-off of release 1.4, run 69):

========== ============= ============= =============
Clock      SS            TT            FF
========== ============= ============= =============
``clk``    338.3 ps      253.7 ps      206.2 ps
``pclk``   69.9 ps       51.3 ps       40.6 ps
========== ============= ============= =============

Port registers lie within 18.1 ps of that mean at SS, against the 35.7 ps
(5% of the period) that sign-off allows. The input and output budgets of
each interface are those of the limits in ``signoff/``, from 40% of the
period for the stream ports to 50% for the fabric ports.

The streams' entry and exit buffers are fenced into the edge columns of
their pins (record 015 in ``runs/``), and each buffer's clock gate drives
flops along the whole edge, which is what makes the ``clk`` latency this
long. Release 1.3 had a mean of 418.3 ps at SS (run 58), so a parent that
balanced its clock to release 1.3 must move it by 80.0 ps at SS.

Resets and start-up
-------------------

============== =========================== ===================================
Input          Minimum assertion           Notes
============== =========================== ===================================
``rst_n``      64 ``clk`` cycles (45.7 ns) Both clocks must run. Covers the
                                           core's three-stage synchronizer
                                           and the two-stage one into
                                           ``pclk``.
``presetn``    4 ``pclk`` cycles (40 ns)   Clears the APB side only.
``l2_idle``    high for one cycle          After a core reset the unit drops
                                           every L2 response until it sees
                                           ``l2_idle`` high.
============== =========================== ===================================

With ``l2_idle`` already high, the first client request can be accepted at
the 262nd rising ``clk`` edge that samples ``rst_n`` high, because every bank
writes its 256 tag rows first.

Scan and test
-------------

There are 16 core chains and one APB chain (``scan_in[16]``,
``scan_out[16]``), 2,263 or 2,264 flops in each core chain and 85 in the
APB chain. The flops are mux-D with inverting outputs, so a chain inverts
its data once for every stage. In scan shift ``scan_en`` and ``test_mode``
are held at 1 and both clocks run at 10 ns, which is the ``shift`` mode of
the constraints. With ``test_mode`` high the resets come straight from their
pins. In functional operation both are held at 0.

Supplies and IR drop
--------------------

VDD and VSS are pins on the M9 straps of the block's M8 and M9 mesh, which
the GPU's grid feeds from above. At the workload's activity the block draws
237.6 mW at TT (sign-off's power check, SRAMs at the power that the
specification gives), and the static drop inside the block is at most 1.64%
(on VSS; 1.18% on VDD), against the 3% limit of each rail. The parent's grid
must therefore keep its own drop to the block's pins within the rest, about
1.36% of 0.7 V on the worse rail.

Release change
--------------

The withdrawn 256x128 shape, the macro set that replaced it and what that
changed for the integrator are in :doc:`release_note`. Two placement facts
matter here as well. Each bank's data macros stand stacked with 2.16 um
between them, and every macro is placed R0 or MY with its pins facing its
bank's logic channel.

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
corner agreed to 0.01 ps, the rest differed by at most 0.91 ps at SS (the
setup arc of ``fabric_read1_valid``), and the clock-to-output arcs of the
model read about 0.1% long. On the layout of run 41 the worst differences
are 0.71 ps at SS, 0.73 ps at TT and 0.60 ps at FF (0.77, 0.74 and 0.64 ps
on that of run 27). The faults that the
check is there for are far larger. A model written without the extracted
parasitics, as the views script did before, had the setup arc of
``client0_req_valid`` at SS 66 ps too high and its hold arc 105 ps too low.
2 ps is a quarter of the 8 ps hold uncertainty, so an arc within it cannot
turn a hold check at the top that the uncertainty covers.

The final netlist of run 15 held 114 repair cells (105 ``rebuffer`` inverters and 9
``load_slew`` buffers) whose outputs drive nothing, left behind by timing
repair. They are placed and powered but serve no function. No check of the
project finds such cells, and the netlist of run 27 was not counted. After
the SPEF of run 15 was read, the timer reported 2,145
drivers without parasitics: 2,125 ``CON`` and 4 ``SN`` outputs that nothing
reads, 14 outputs of those repair cells and 2 other cell outputs.

The timer warns that the model leaves out path exceptions given with
``-through`` or ``-to``. In the functional constraints these are the APB
crossings, which start and end inside the block, so no port arc depends on
them.

Parent's view across releases
-----------------------------

Release 1.1 is a functional ECO of release 1.0, which the parent has already
placed, so the block must look to the parent exactly as before. That covers
the outline, every pin by name, direction, use, layer and shape, the VDD and
VSS pins, the obstructions on M8 and M9, the keep-out and the place and
orientation of every SRAM macro. ``make check-abstract`` compares the
abstract and the final DEF of the build with lists made from the views and
final DEF of release 1.0, and ``make signoff`` runs it after ``make views``.
:doc:`verification` gives the runs on faulty copies.

The obstructions below M8 are the block's own cells and wires, shape by
shape, and change with every layout. Since the parent routes over the block
only on M8 and M9, the check compares them only to the outline and to the
keep-out, which they must stay out of. Note that the abstract leaves gaps
between those shapes on M2 to M7, as it did in release 1.0, so a parent
router that is not held to M8 and M9 over the block could route through
them, and could then meet a wire of a later release there.
