Narrow outline: the top's floorplan and closure, decision runs
==============================================================

The narrow top is 3000.00 x 1481.76 um with the lanes at 759.78 um from
x = 0.42 um and a band of 57 rows (``make outline-narrow``). It is built
with ``make top OUTLINE=narrow`` on the narrow lane's views, on 4 threads,
in about a minute and a half from synthesis to GDS. Quick checks ran
``signoff run signoff/rxdsp_top_narrow.toml --only`` with slack, clocks,
electrical, grid, ir, placement, routing and antenna.

Channel straps
--------------

The 75.6 um TopMetal1 pattern leaves the channels without VSS, and the grid
step stops where no strap of a net reaches the port strip. Each channel gets
a VDD strap at a third of its width and a VSS strap at two thirds, found from
the lanes' edges (``channel_straps``): 733.68 and 746.94, 1,493.46 and
1,506.72, and 2,253.24 and 2,266.50 um. The floorplan check counts one strap
of each net in every channel and measures each channel at 39.78 um against
40 um with no tolerance. ``make check-channels-bad OUTLINE=narrow`` feeds it
a top with lane d moved east by 0.24 um (a 40.02 um channel) and one without
the b-c channel's VSS strap, and the check refuses each for that reason
alone.

First closure
-------------

The first routed top passed grid, antenna, electrical and routing, and
failed slack in two places:

* ``output_setup/func/slow``: -0.308 ns, ``u_lane_b/scan_out[2]`` to
  ``scan_out[6]``. The lanes' scan ports stood in the centre slice, so lane
  b's scan outputs crossed 300 um of band through a hold delay cell
  (0.93 ns with 66 fF of wire) within the 4.0 ns bound. The ports that are
  wired straight to a lane's north pin (scan ends and smp resets) now sit on
  the north edge right above that pin, on the nearest free track.
* ``hold/shift/fast``: five ends missed by up to 0.010 ns (``apb_pwdata``
  into the APB registers, ``tx_sym_valid``). The routed shift repair keeps
  0.02 ns in hand in the narrow top.

After these the quick checks passed slack at every mode and corner.

Global route
------------

=====================================================  ==========================
Top built on                                           Overflow (tracks on edges)
=====================================================  ==========================
first lane pins, ports of the lanes' scans in centre   18 on 18
lane pins 3 and 4 tracks apart, scan ports above       165 on 93 (2 short)
lane pins 4 and 8 tracks apart, top pins 3 tracks      14 on 14
lane north pins 5 tracks apart (trial)                 23 on 20
release 2.1's 4:1 top, for comparison                  467 on 232 (13 short)
=====================================================  ==========================

The remaining overflow is one or two horizontal tracks on gcell edges in the
band's lowest 80 um above lanes c and d and at the centre slice (Metal3 and
Metal5), and one edge in lane a's strip. The band holds 0.78 of its rows'
area in cells, against about 0.69 in release 2.1, since the channels stay
keep-outs. Spreading the lanes' north pins further moved the overflow but
did not remove it. Detailed routing ended with no violation, so the top was
routed with this overflow, which stays open as a miss of the plan's first
judgment (design review N1).
