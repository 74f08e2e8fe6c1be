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

``make views`` writes these into ``build/views`` from the final database:

=========================== ===================================================
File                        Content
=========================== ===================================================
``metadata_unit.gds``       Layout, kit cells merged, SRAMs as black boxes
``metadata_unit.lef``       Abstract: pins on M4 to M7, supplies on M9
``metadata_unit_slow.lib``  Timing model at SS (written in a session of its own)
``metadata_unit_fast.lib``  Timing model at FF (written in a session of its own)
``metadata_unit.v``         Final netlist, scan chains stitched
``metadata_unit_*.spef``    Parasitics per corner
``metadata_unit.sdc``       Functional constraints
=========================== ===================================================

The SRAM macros have typical timing views only, so every figure on a path
through them is an estimate. The block is not signed off; ``signoff/pending``
and the README list what is open.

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
