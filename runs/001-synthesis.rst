Runs 1 and 2: first synthesis
=============================

The first full synthesis (RTL as of 09:48) gave 123,676 cells and 34,395
registers, over the 110,000 cells at which ``BANKS`` would have to drop
below 8. One bank alone was 9,934 cells, twice the planned 5,000, because the
duplicated ``bank_control`` carried wide data (victim tags, the L2 line) that
only needs to be steered, and the shadow's delay registers carried it too.

We moved the wide data into the bank's datapath, so both control copies and
their delay registers carry decisions only, and moved the row encoder from
H2 to the write buffer's drain, which also removed the -94 ps encoder path.
A bank fell to 7,812 cells at the synthesis estimate.

====================== =========== ===========
Figure                 Run 1       Run 2
====================== =========== ===========
Cells                  123,676     104,084
Registers              34,395      33,055
Area with macros (um2) 33,137      31,293
SLVT share             14.4%       11.0%
Setup at 714 ps        -6 ps       +1 ps
====================== =========== ===========

``BANKS`` stays at 8. The standard-cell area is about 17,500 um2, against the
10,000 that the first floorplan assumed, so the outline grows from about
170 x 228 um to 207.1 x 276.2 um at 62% utilization. The figures are the synthesis tool's
layout estimate at SS with the 5% and 10% derates, before scan and layout.
