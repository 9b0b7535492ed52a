Lane size and echo direct taps
==============================

The lane was first synthesized with the planned ``ECHO_DIRECT_TAPS = 24``
(slow corner library, 8 ns clocks, technology LEF for wire loads). It came
out at 21,191 cells, 2,663 of them registers, and 484,886 um2 with the three
SRAMs, against a plan of 17,500 cells. Each direct tap costs about 260 cells
(product select, tree, coefficient step and bank shift).

At 16 taps, the smallest accepted count, the same run gave 19,117 cells,
2,497 registers and 458,404 um2, and the canceller's last stage met 8 ns with
0.26 ns to spare. This is the count nearest to 17,500 in the accepted range,
so the lane is built with ``ECHO_DIRECT_TAPS = 16``.

========  =======  =========  ==========  ============================
Taps      Cells    Registers  Area (um2)  Worst slack at 8 ns (estimate)
========  =======  =========  ==========  ============================
24        21,191   2,663      484,886     +0.15 ns
16        19,117   2,497      458,404     +0.26 ns
========  =======  =========  ==========  ============================

The top with the lane as a black box synthesized to 23,229 cells against a
plan of 14,500. Each of the four DFEs is about 4,560 cells, mostly the 20
threshold registers with their comparators and the eleven-product z sum.
The band therefore needs more height than the plan's 110 um (see the
floorplan record).
