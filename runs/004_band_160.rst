Band of 43 rows
===============

The top's own logic grew to about 25,600 cells once the DFE summed taps 3 to
12 a cycle early, against the plan's 14,500. With scan and repair it placed at
455,137 um2. A band of 29 rows (109.62 um) gave 81 % over the band and
channels and overflowed global routing at the channel mouths (run 003), and
40 rows still overflowed.

We take the band from the top's placed area at 60 % and refit the lane to it
by the shape rule ``W = H + B - 30 um``:

========================  ====================  ====================
                          Band 29 rows          Band 43 rows
========================  ====================  ====================
Band height               109.62 um             162.54 um
Lane outline              995.04 x 914.76 um    1024.80 x 892.08 um
Lane utilization, freeze  51.9 %                51.6 %
Die                       4100.16 x 1024.38 um  4219.20 x 1054.62 um
Aspect                    4.00                  4.00
Band and channels         559,231 um2           792,838 um2
Top utilization           81.2 %                57.4 %
Lane WNS, placed          +0.285 ns             +0.326 ns
Top WNS, placed           +0.028 ns             +0.008 ns
========================  ====================  ====================

``make check-lane check-top`` passes on both levels with these settings. The
floorplan check also tripped on two faults of its own, which were fixed: a
bracket error in the band height measurement, and a minimum-area patch that
the grid generator leaves on Metal5 at the top edge, which it had counted as
a strap layer.

Global routing of the top was not run on this floorplan yet. The top's worst
path is in the DFE decision stage, and both levels' hold is judged only after
the clock tree.
