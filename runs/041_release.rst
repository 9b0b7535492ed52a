Release 4.1: the narrow outline laid out again, from a clean clone
==================================================================

Release 4.1 is commit c03e2ec: release 4.0's RTL, constraints and outlines,
with the narrow lane's tie cells, spare grid and SRAM clock margin of run 040.
The runs below were made in a clean clone of that commit beside the project
folder, with ``build`` linked to an empty cache folder:

- ``make signoff PNR_THREADS=8 SIGNOFF_RECORD=--record``, which built both
  outlines, ran the four sign-offs with ``--record`` and the project checks
  on both outlines,
- ``signoff run --release`` on all four configurations, each started once
  its own run had ended,
- ``make handoff``, ``make gray-table-doc narrow-gray-table-doc``, ``make
  slew-table`` and the pictures.

Clean clone
-----------

``make signoff`` ran every step in 5,989 s and exited with 0::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, record
   SIGNOFF PASS rxdsp_lane_narrow: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rxdsp_top_narrow: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck, xcheck-netlist,
        scan-shift, flat-timing, gray-table, clock-check, slew-netlist, loop-latency
   PASS narrow-check-lane, narrow-check-top, narrow-outline-shapes, narrow-xcheck,
        narrow-xcheck-netlist, narrow-scan-shift, narrow-flat-timing, narrow-gray-table,
        narrow-clock-check, narrow-slew-netlist, narrow-loop-latency

``signoff run --release``::

   SIGNOFF PASS rxdsp_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS rxdsp_lane_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS rxdsp_top_narrow: 31 passed; not applicable: frozen, rebuilt, faults

The tree held no list of open items (``signoff/pending`` is gone), and the
runs compared against the figures just recorded. Their wall times: make
signoff 5,989 s; the last ``--release`` run (the 4:1 top) ended 9,328 s
after the start.

============================  ======================  ======================  ======================  ======================
Figure                        rxdsp_lane              rxdsp_top               rxdsp_lane_narrow       rxdsp_top_narrow
============================  ======================  ======================  ======================  ======================
Power (typical)               29.96 mW                143.88 mW               30.38 mW                144.49 mW
Setup / hold (sign-off)       +0.059 / +0.022 ns      +0.108 / +0.019 ns      +0.118 / +0.033 ns      +0.091 / +0.027 ns
Static IR drop                0.081 %                 0.098 %                 0.076 %                 0.085 %
Cells (synthesis)             20,916                  27,134                  20,866                  27,349
Cell area (sign-off)          381,938 um2             512,760 um2             380,893 um2             503,895 um2
Mutants                       28, 19 of 20            29, 20 of 20            28, 19 of 20            29, 20 of 20
Global-route overflow         3 tracks                672 tracks              2 tracks                22 tracks
============================  ======================  ======================  ======================  ======================

The 4:1 lane and top were rebuilt to run 039's final DEF and their figures
are run 039's, but for the top's control mutants (20 of 20: the bench check
``rxclk_write_landing`` now catches mutant 109). The narrow top's synthesis
gives 27,349 cells (27,211 in run 039): it reads the lane's new timing view.

Project checks on the narrow outline against run 039: placed utilization
0.598 (0.602), band 0.594 (0.596); smp skew 0.311 ns (0.600), insertion
2.41 ns (2.07); flat func +0.137 / +0.075 ns (+0.195 / +0.068); Gray bus
worst 2.873 / 0.809 ns (2.848 / 0.666); loop latency 6.733 cycles (6.673);
spare coverage 97.4 um (92.7). The 4:1 block's equal run 039's.

Hand-off
--------

``make handoff`` (829 s) wrote 32 views of each outline into
``build/handoff`` and ``build/handoff_narrow`` with their manifests, named
release 4.1. The views name ``c03e2ec24231-dirty``, since the tree then
held the recorded ``runs/signoff.csv``, as in run 039.

- ``flow/lib/compare_views.py`` against run 039's hand-off: 0 differences in
  outline and pins for the lane and the top abstracts of both outlines.
- The 4:1 lane's and top's ``final.def`` equal run 039's by sha256.
- ``make slew-table``: the slew results of both outlines are those of run
  039 (fill 12 to 21 of 32, latency 40 cycles); only the commit changed.

CI
--

``.ci/run`` in another clean clone of c03e2ec with an empty HOME passed in
19 min 55 s, run beside the release's last two ``--release`` runs.
