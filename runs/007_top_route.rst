Top from placement to GDS
=========================

The top runs the same stages as the lane on the lane's views from its final
database. The rxclk mux sits at the south pin in the b-c channel and the
txclk and pclk muxes at the north centre. The tree builder takes the lanes'
clock latency from their Liberty views, so the lanes' rxclk pins are clocked
ahead of the band's flops by the lane's own insertion.

Lane pins off the track grid
----------------------------

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_lane_b/cfg_ack (rxdsp_lane).
    444 pins have none ... 54 ports lie on no track of their layer.

Lanes b to d started at 1064.80, 2129.60 and 3194.40 um, which are not
multiples of the 0.42 um Metal4 pitch, so their pins lay between the top's
tracks. Each lane is now placed at the grid point at or west of its nominal
place, which makes every channel 39.90 um (the floorplan check allows 0.5 um).

Channel congestion
------------------

Global routing then overflowed by 21,649, almost all of it vertical in the
channels and growing towards the band (up to 2,174 over a 200 x 100 um tile at
the b-c mouth). The placer had put top logic down the 40 um channels, and its
wires had to climb to the band on the channels' few upright tracks. A second
cause was ours: the antenna diodes beside the lanes' abutted south pins (the
ADC and smp ports) had no row nearby and were legalized far off, so their nets
ran up over the lanes' edges.

We put soft blockages over the channels, so that only tree and repair
buffers may sit there, and left out the diodes (and every repair) on nets
that only join a port to an abutted lane pin. The band is then 66 % full.

=========================  ========  ============  ==============  =========
Run                        Overflow  Hot spot      Metal3 use      Cause
=========================  ========  ============  ==============  =========
logic in the channels      21,649    b-c mouth     69 %            channels
channels kept free         1,799     centre slice  66 %            Metal3
Metal3 adjustment 0.3      202       centre slice  50 %            DFE c, d
port buffers, final        53        band, 103 %   49 %
=========================  ========  ============  ==============  =========

The last congestion lies in the band between the centre slice and slice d,
where the DFE threshold registers of pairs c and d and the held lane words
cross on Metal3 and Metal5. At 103 % of what the router can fill it routed
clean.

The first detailed route was started with 21,649 of overflow by mistake. It
ran 13.6 minutes and left 6,574 markers, and was discarded.

Pins inside the lane's obstruction
----------------------------------

With the overflow gone, detailed routing still left 1,358 markers, 1,336 of
them shorts on Metal4 between top nets and the lanes::

    Short  u_apb.u_sender_lane_b.held[11]  u_lane_b  (1524.92, 891.74) - (1525.12, 892.71)  Metal4

The abstract writer blocks every used layer over the whole lane and 0.63 um
beyond its edges, pins included, so that no wire can reach a pin without a
short. The view step now cuts the obstructions back to the outline and opens
a notch, one spacing wider than the pin, from each pin's inner end to the
edge. Only Metal4, where the pins are, gets notches.

The next route left eleven shorts at the north edge, between pins and the VDD
via stacks. The pin step had left out the spans under the VSS straps only,
while the VDD straps stand half a pitch along. With both left out, the top
routes with no marker.

Result
------

=====================  ==========  ==========
Figure                 Slow        Fast
=====================  ==========  ==========
WNS (ns)               +0.676      +1.445
TNS (ns)               0.000       0.000
Worst hold (ns)        +0.243      +0.063
=====================  ==========  ==========

rxclk reaches the band's flops at 3.85 to 3.87 ns at the slow corner, inside
the 5.1 ns limit, with 0.028 ns of skew. 467 diodes stand beside the lanes'
inputs and the gates that the lanes drive, and check_antennas finds nothing.
The standard cells take 469,747 um2. Detailed routing takes 6 s once global
routing is near clean.
