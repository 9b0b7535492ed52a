Lane from placement to GDS
==========================

The lane now goes on from placement through the clock tree, global and detailed
routing, a repair stage on the routed database, fill and the GDS merge, and
its views (LEF and one Liberty a corner) are written from the final database.
Every stage after placement repairs the slow and the fast corner together,
with the SRAM's fast view at -55 C and the cells' at -40 C.

Clock tree
----------

Each test mux is moved beside its clock pin before the tree is built, so smp
starts at the south pin and rxclk and txclk at the north pins, and test_clk
takes the long wire to the smp mux. Leaves drive at most 8 pins. The tree
builder balanced the SRAM clock pins about 0.25 ns ahead of the flops by
itself, and moving each pin up the tree gained up to another 0.19 ns within
the 0.6 ns cap.

========  =====================  ============  ==============
Clock     Latency, slow (ns)     Skew, slow    Skew, fast
========  =====================  ============  ==============
smp       1.590 to 1.711         0.121         0.072
rxclk     0.616 to 0.621         0.005         0.002
txclk     1.117 to 1.160         0.043         0.021
========  =====================  ============  ==============

After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the registers' mean arrival. Hold repair at 0.1 ns
then took 66 buffers, most of them on the ADC capture inputs (-0.625 ns at the
fast corner before repair) and on the SRAM address pins.

Pins over the supply via stacks
-------------------------------

The first detailed route left five markers, all at the north edge::

    Short  cfg_data[9]  VSS  (466.52, 891.94) - (466.72, 892.08)  Metal4
    Short  fifo_rd_data[8]  VSS  (844.52, 891.94) - (844.72, 892.08)  Metal4

The TopMetal1 straps are joined to the edge rails by via stacks that stand on
Metal4, and the pin placer had put pins on them. The pin step now leaves out
the edge spans under every upright strap, of both supplies (VSS at the offset
and VDD half a pitch along), and the route is clean.

Result
------

=====================  ==========  ==========
Figure                 Slow        Fast
=====================  ==========  ==========
WNS (ns)               +0.268      +0.706
TNS (ns)               0.000       0.000
Worst hold (ns)        +0.133      +0.044
=====================  ==========  ==========

Global routing ended with no overflow (tightest spot at 79 %), detailed
routing with no marker and check_antennas with none. The standard cells take
363,945 um2 routed, against 348,827 um2 placed. The whole flow, placement to
views, takes about 40 s on 8 threads.
