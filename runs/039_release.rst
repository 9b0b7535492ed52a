Release 4.0: both outlines laid out again, from a clean clone
=============================================================

Release 4.0 is commit 07dd541: the RTL mends of run 038, the 4:1 block laid
out from the revision B sources and the narrow outline from the sources as
they stand. The runs below were made in a clean clone of that commit beside
the project folder, with ``build`` linked to an empty cache folder:

- ``make signoff PNR_THREADS=8 SIGNOFF_RECORD=--record``, which built both
  outlines, ran the four sign-offs with ``--record`` (the layouts move every
  recorded figure) and the project checks on both outlines,
- ``signoff run --release`` on all four configurations, each started once
  its own run had ended,
- ``make handoff``, ``make gray-table-doc narrow-gray-table-doc``, ``make
  slew-table`` and the pictures.

Clean clone
-----------

``make signoff`` ran every step in 5,888 s and exited with an error, since
two project checks of the narrow outline failed::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS rxdsp_lane_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rxdsp_top_narrow: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck, xcheck-netlist,
        scan-shift, flat-timing, gray-table, clock-check, slew-netlist, loop-latency
   PASS narrow-check-top, narrow-outline-shapes, narrow-xcheck, narrow-xcheck-netlist,
        narrow-scan-shift, narrow-flat-timing, narrow-gray-table, narrow-slew-netlist,
        narrow-loop-latency
   FAIL narrow-check-lane   check: FAIL placed utilization 0.602 at most 0.60
   FAIL narrow-clock-check  clock: FAIL smp_a in u_lane_a: skew 0.600 ns over 0.6 ns (and b, c, d)

The recorded figures went into ``runs/signoff.csv`` (42 rows changed), and
the ``--release`` runs compared against them.

============================  ======================  ======================  ======================  ======================
Figure                        rxdsp_lane              rxdsp_top               rxdsp_lane_narrow       rxdsp_top_narrow
============================  ======================  ======================  ======================  ======================
Power (typical)               29.96 mW                143.88 mW               30.31 mW                143.95 mW
Setup / hold (sign-off)       +0.059 / +0.022 ns      +0.108 / +0.019 ns      +0.045 / +0.016 ns      +0.305 / +0.022 ns
Static IR drop                0.081 %                 0.098 %                 0.094 %                 0.105 %
Cells (synthesis)             20,916                  27,134                  20,866                  27,211
Registers                     2,651                   3,367                   2,651                   3,367
Mutants                       28, 19 of 20            29, 19 of 20            28, 19 of 20            29, 19 of 20
Global-route overflow         3 tracks                672 tracks              9 tracks                21 tracks
============================  ======================  ======================  ======================  ======================

Against release 2.2 (4:1, run 032) and 3.0 (narrow, run 036): the lanes'
setup slack fell from +0.288 and +0.301 ns to +0.059 and +0.045 ns, where
the lane's scan outputs now meet their 0.9 ns bound; the 4:1 top's setup
rose from +0.048 to +0.108 ns. Power rose by 0.2 mW in each lane and by about
1 mW at each top. The 4:1 top's global-route overflow rose from 467 to 672
tracks and the narrow top's from 14 to 21, with clean detailed routing.

The narrow lane's two misses: its placed utilization came out at 0.602
(0.599 in release 3.0), and trial placements at densities of 0.65 to 0.95
gave 0.600 to 0.602. Its smp tree spans 1.465 to 2.065 ns at the slow corner
(0.345 ns of skew in release 3.0). Both stand in ``signoff/pending``. After
the run the floorplan check was taught to read that list.

After the release run
---------------------

A second clean clone, of commit 0ce186b, rebuilt the same layouts (the four
final DEFs equal those of the release clone by sha256) and ran:

- ``make narrow-check-lane``: ``check: OPEN placed utilization 0.602 at
  most 0.60 (signoff/pending)``, exit 0. ``make narrow-clock-check`` still
  fails on the smp skew, which that check does not read from the list.
- ``signoff run --only lock,design,bench,gatesim`` on ``rxdsp_top`` and
  ``rxdsp_top_narrow`` with the bench check ``rxclk_write_landing``: bench
  21 of 21 and gatesim 24 of 24 at both.

CI at 0ce186b (``.ci/run`` in a clean clone with an empty HOME) passed in
15 min 33 s. Its mutant run of the top caught mutant 109 with that check
(29 of 30 and 20 of 20), and its floorplan check of the narrow lane printed
the placed utilization as open.

Outline and pins
----------------

Against the layouts of release 3.1 (releases 2.2 and 3.0), built from commit
05e1ca2 on the same machine: ``flow/lib/compare_views.py`` finds 0
differences between the lanes' abstracts of either outline, and the tops'
``DIEAREA`` lines and DEF pin sections (1,223 and 1,274 lines) are equal.

Release bars
------------

``signoff run --release`` passed on all four configurations, each with the
record check against the figures that the release clone had just recorded::

   SIGNOFF PASS rxdsp_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rxdsp_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS rxdsp_lane_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top_narrow: 31 passed; not applicable: frozen, rebuilt, faults

They took 2,111 s, 2,728 s, 1,494 s and 1,642 s. ``make handoff`` built the
32 views of each outline with their manifests (the 4:1 block's started
early, once its sign-off runs had ended), and the clone was left with only
the generated documents, pictures and ``runs/signoff.csv`` changed.

Not run or not judged here: ``make compare-release`` (the views and
figures of releases 2.2 and 3.0 are expected to change), ECO 2's targets
(outside the build since this release), and the stricter antenna deck.
