rxclk root and the lane's last hold ends
========================================

After the port strip went in (run 009), the project's clock check failed:
rxclk reached the band's registers 6.41 to 6.46 ns after the block pin at the
slow corner, against the 5.1 ns cap, where run 007 had 3.91 to 3.94 ns. The
flat timing failed in functional mode too, on a scan path into a lane's FIFO
read register (-0.571 ns hold), because the lanes' rxclk registers now sat
2.6 ns later than their neighbours in the band.

The rxclk mux, which roots the band's tree, stood at the south pin in the
b-c channel. The tree builder warned that it could not keep the forced buffer
spacing (CTS-0945, cells up to 348 um apart) and built 1,273 buffers against
620 before, with chains of single-fanout buffers along the strip and up the
channel. We moved the mux to the bottom row of the centre slice, at the top of
the b-c channel, which is where the plan puts the root, and dropped the forced
spacing, which the tree builder here does not need.

==============================  ================  ================
Top, slow corner                Mux at south pin  Mux in the slice
==============================  ================  ================
rxclk tree buffers              1,273             about 600
rxclk latency, band registers   6.41 to 6.46 ns   2.25 to 2.32 ns
Flat insertion, whole block     6.25 to 6.58 ns   2.43 to 2.67 ns
Routed setup WNS (slow)         +0.418 ns         +0.244 ns
Routed hold WNS (fast)          +0.095 ns         +0.063 ns
Flat func hold (slow)           -0.571 ns         +0.182 ns
==============================  ================  ================

The lane's whole run had one miss left: shift hold at the fast corner from
``phase_code`` into the phase output register, -0.0104 ns on 7 bits. The
routed repair stage now puts a delay cell on those capture pins as it already
did on the tester's toggles, and ``--only slack`` then passed all 36 items.

Still open at the top: shift-mode hold at the tester inputs and across the
partition boundary (flat shift hold -1.167 ns at slow, -0.549 ns at fast),
which needs the test clock balanced on extracted wires.
