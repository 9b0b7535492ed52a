Release 3.0: sign-off of both outlines from a clean clone
=========================================================

Release 3.0 is commit 0686686: the narrow outline (runs 033 to 035) beside
the 4:1 block of release 2.2. The runs below were made in a clean clone of
that commit beside the project folder, with ``build`` linked to an empty
cache folder:

- ``make signoff PNR_THREADS=8``, which built release 2.1's levels, ECO 2 on
  them and the narrow outline, ran the six sign-offs and the project checks
  on all three sets of layouts,
- ``signoff run --release`` on both narrow configurations, started once the
  narrow lane had signed off,
- ``make handoff``, ``make compare-release`` with release 2.2's hand-off
  (clean clone of d7a4956, run 032) as ``REFERENCE_HANDOFF``, and ``make
  mask-changes``.

Clean clone
-----------

``make signoff`` passed every step in 1 h 54 min 40 s (5.4 GB at most)::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rxdsp_lane_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rxdsp_lane_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top_eco2: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rxdsp_top_narrow: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck, xcheck-netlist,
        scan-shift, flat-timing, gray-table, clock-check, slew-netlist, loop-latency
   PASS eco2-check-lane, eco2-check-top, eco2-xcheck ... eco2-loop-latency (11)
   PASS narrow-check-lane, narrow-check-top, narrow-outline-shapes, narrow-xcheck-netlist,
        narrow-scan-shift, narrow-flat-timing, narrow-gray-table, narrow-clock-check,
        narrow-slew-netlist, narrow-loop-latency

The narrow outline's figures, from these runs:

============================  ==========================  ==========================
Figure                        rxdsp_lane_narrow           rxdsp_top_narrow
============================  ==========================  ==========================
Outline                       720.00 x 1258.74 um         3000.00 x 1481.76 um
Power (typical)               30.14 mW                    143.67 mW
Setup / hold (sign-off)       +0.301 / +0.019 ns          +0.098 / +0.005 ns
Static IR drop                0.060 %                     0.126 %
DRC, LVS                      0, pass                     0, pass
Placed utilization            0.599                       0.580 of band and channels
Spare coverage, worst         93.4 um                     191.7 um
Global route overflow         3 tracks on 3 gcell edges   14 tracks on 14 gcell edges
============================  ==========================  ==========================

Flat timing of the narrow outline: func +0.044 / +0.049 ns (setup slow, hold
fast), shift +16.775 / +0.036 ns. Gray buses: delay 3.038 ns and spread
0.635 ns at most at the slow corner (``doc/gray_buses_narrow.rst``). Clock
insertion at the slow corner: smp 2.13 ns, rxclk 2.99 ns, txclk 2.28 ns,
skew at most 0.493 ns across the block. Loop latency 6.671 cycles at most.
Scan shift 3,656 bits in the lane and 21,940 in the block. The slew test on
the signed-off netlists passed at both outlines (``doc/netlist_slew.rst``).

Release bars
------------

``signoff run --release`` in the clone::

   SIGNOFF PASS rxdsp_lane_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top_narrow: 31 passed; not applicable: frozen, rebuilt, faults

The clone stayed clean (``git status`` empty).

Hand-off
--------

``make handoff`` built both outlines' views in 10 min 39 s, each manifest
naming 068668681f9d::

   handoff: 32 views in build/handoff, listed in build/handoff/MANIFEST.tsv
   handoff: 32 views in build/handoff_narrow, listed in build/handoff_narrow/MANIFEST.tsv

The 4:1 block against release 2.2
---------------------------------

``make compare-release REFERENCE_HANDOFF=.../r22_build/handoff``::

   views: 0 differ, 0 missing, 0 extra, 32 equal, of 32
   figures: 0 differ, 0 missing, 2 extra, 3543 equal, of 3545
   views: 0 differ, 0 missing, 0 could not be compared, 32 equal, of 32 in .../r22_build/handoff and build/handoff
   FAILED: this build differs from release 2.2 or could not be compared with it

Every view of release 2.2 is equal by digest (GDS with its time stamps
zeroed) and layer by layer against release 2.2's own hand-off, and every
figure of release 2.2's sign-off runs and project checks is equal. The
target failed on two notes that release 2.2's runs did not give, one in
each ECO configuration's faults check: "the project is over 3 GB, so its
copies lack 320 built files of over 1 MB". The build folder passed 3 GB
with the narrow outline's layouts, and the fault runs copy the project. The
note tells of the build folder and not of the design, and the faults'
verdicts are compared as items (equal), so the figures extractor now leaves
that one kind of note out, with the reason in ``flow/lib/release_figures.py``
(commit fc0493e). Run again from main on the clone's build, with the
same reference hand-off, the comparison passed::

   figures: 0 differ, 0 missing, 0 extra, 3543 equal, of 3543
   views: 0 differ, 0 missing, 0 could not be compared, 32 equal, of 32 in .../r22_build/handoff and /work/r30/build/handoff
   compare-release: the views and figures of this build are those of release 2.2

``make compare-release-bad`` in the same clone (47 s) refused each faulty
copy for its own reason: a moved pin in the lane's LEF, a box added on
Metal5 in the lane's GDS, the top's GDS cut short, a missing constraint
file, a changed power figure and a missing setup slack.

``make mask-changes`` (release 2.1's GDS against release 2.2's)::

   masks: rxdsp_lane 8/0 (Metal1.drawing): XOR 0 um2, shapes 831308 and 831310 (the shapes added or taken away lie within others)
   masks: rxdsp_lane 10/0 (Metal2.drawing): XOR 37.7572 um2 in 29 polygons
   masks: rxdsp_lane 19/0 (Via1.drawing): XOR 0.2812 um2 in 8 polygons
   masks: rxdsp_lane 29/0 (Via2.drawing): XOR 1.1476 um2 in 32 polygons
   masks: rxdsp_lane 30/0 (Metal3.drawing): XOR 24.6306 um2 in 12 polygons
   masks: rxdsp_lane, 4 of 34 layers differ
   masks: rxdsp_top 10/0 (Metal2.drawing): XOR 334.1875 um2 in 212 polygons
   masks: rxdsp_top 19/0 (Via1.drawing): XOR 2.1929 um2 in 76 polygons
   masks: rxdsp_top 29/0 (Via2.drawing): XOR 10.1498 um2 in 282 polygons
   masks: rxdsp_top 30/0 (Metal3.drawing): XOR 231.0588 um2 in 116 polygons
   masks: rxdsp_top, 4 of 38 layers differ

Continuous integration
----------------------

``.ci/run`` passed in 955 s (15 min 55 s) in another clean clone of 0686686
with an empty ``HOME``, the narrow outline's placement, its floorplan checks
with both faulty channels and the early sign-off of both narrow levels
included::

   floorplan check refused the wide channel and the channel without VSS, as it must
   SIGNOFF PARTIAL rxdsp_lane_narrow (not signed off): 4 passed; not applicable: placement
   SIGNOFF PARTIAL rxdsp_top_narrow (not signed off): 4 passed; not applicable: placement

Not run or not met
------------------

- The narrow top's global route keeps 14 tracks of overflow (run 034).
- ``compare-release`` at the release commit fails on the two notes above.
  It passes with the extractor that leaves them out, which came after the
  release commit.
- The narrow top's rows in ``runs/signoff.csv`` come from run 035's layout
  before the ``cfg_data[25]`` delay cells. The clone's record check passed
  against them.
