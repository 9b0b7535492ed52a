Clean clone of 9c0852c, and the pins it showed moved
=====================================================

``make signoff`` ran from a clean clone of commit 9c0852c beside the project
folder, with ``build`` linked to an empty cache folder and the lock compared.
Every step passed in 2,790 s:

::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck,
        xcheck-netlist, scan-shift, flat-timing, gray-table, clock-check,
        slew-netlist, loop-latency

Its layouts equal run 024's: both final DEFs and the top's netlist are byte
for byte the same, and the GDS files differ only in the date fields of their
library and structure headers (1,016 bytes). The top's drc, which run 024
left out, passed here. ``signoff run --release`` passed on the lane
(``SIGNOFF PASS rxdsp_lane``), and the clone stayed clean.

``make handoff`` then built the 32 views, and ``make compare-views`` against
release 1.1's hand-off (built at 16aff6e) failed:

::

   rxdsp_lane: size 1024.8 x 884.52 um, 132 pins, 211 pin shapes
   compare: 122 differences between .../lef/rxdsp_lane.lef and build/handoff/lef/rxdsp_lane.lef
   rxdsp_top: size 4219.2 x 1054.62 um, 275 pins, 396 pin shapes
   compare: 243 differences between .../lef/rxdsp_top.lef and build/handoff/lef/rxdsp_top.lef

The outlines are equal, but the pin placer placed 122 lane pins and 243 top
pins afresh for the new netlists within their edge regions (the lane's
``txclk`` at x 590.84 um against 516.92 um). Release 2.0 must keep release
1.1's pins, so this layout is not the release. ``make compare-views-bad``
refused a copy with one pin moved, as it must. The top's release run was
stopped there.

Fix: both levels take every signal pin from a list written from release
1.1's abstracts by ``flow/lib/pins_from_lef.py`` (``flow/rxdsp_lane/pins.tcl``
and ``flow/rxdsp_top/pins.tcl``, commit 3d72707). The floorplan fails on a
port that the list lacks or a listed pin that is no port. The lane's new
abstract equals release 1.1's in size and pins (``compare: 0 differences``).
