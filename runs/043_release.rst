Release 4.2: both outlines from the sources without the copy's and FIFO's reset
===============================================================================

Release 4.2 is commit 4913434: the RTL of run 042 (16-row transmit copy and
skew FIFO words without reset), the bench's slip checks, and the lane's
four-state bench mended below. Each run was made in a clean clone beside
the project folder, with ``build`` linked to an empty cache folder:

- ``make signoff PNR_THREADS=8 SIGNOFF_RECORD=--record``, which built both
  outlines, ran the four sign-offs with ``--record`` and the project checks
  on both outlines,
- ``signoff run --release`` on all four configurations, each started once
  its own run had ended,
- ``make handoff``, ``make gray-table-doc narrow-gray-table-doc``, ``make
  slew-table`` and the pictures.

First clone, 2c8b56e
--------------------

The four sign-offs passed, with the figures below, and so did every project
check but ``make xcheck-netlist`` and ``make narrow-xcheck-netlist``::

   run xcheck on build/rxdsp_lane/final.v alone
   xcheck: FAIL at 187500 ps: fifo_rd_data is xxxxxxxxxxxxxxx
   ...
   xcheck: FAIL, 17 faults

The lane's own four-state bench plays the top and read the FIFO 16 words
behind the pointer from the release of the resets, so in its first 16
rxclk cycles it read words that had never been written, which have no reset
now. The top's netlist check, with the real top, passed. Commit 4913434
makes the bench check the read data from the first read of a written word
(580 of 600 edges) and fail if there is none.

The check's bad input tied the reset of the top's alignment flag, and on
the new top netlist the check passed it: that netlist clears the flag from
the reset state of its inputs while the clocks run in reset. The bad input
now ties bit 13 of pair a's DFE tap 10, whose clock gate stays closed in
reset; ``make xcheck-netlist-bad narrow-xcheck-netlist-bad`` refused it on
both new top netlists and on release 4.1's (``rx_dec of pair 0 is xxx``),
and refused the lane's untied reload request as before.

``make signoff`` of the first clone took 6,118 s and exited with 2 on
those two checks. ``signoff run --release`` passed on all four
configurations (``rxdsp_lane`` 31 passed, ``rxdsp_top`` 32,
``rxdsp_lane_narrow`` 30, ``rxdsp_top_narrow`` 31), and ``make handoff``
built both outlines' views. ``flow/lib/compare_views.py`` against release
4.1's hand-off (run 041) found 0 differences in outline and pins for the
lane and top abstracts of both outlines.

Release clone, 4913434
----------------------

``make signoff`` ran every step in 6,398 s and exited with 0::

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

The tree held no list of open items, and the runs compared against the
figures just recorded. The last ``--release`` run ended 9,222 s after the
start.

The four final DEFs equal the first clone's and those of the main build of
run 042 by sha256, and every sign-off figure and the recorded
``runs/signoff.csv`` equal the first clone's. The Gray tables, the slew table
and the pictures were made in this clone once its project checks had
passed.

============================  ======================  ======================  ======================  ======================
Figure                        rxdsp_lane              rxdsp_top               rxdsp_lane_narrow       rxdsp_top_narrow
============================  ======================  ======================  ======================  ======================
Power (typical)               30.22 mW                145.32 mW               30.34 mW                144.08 mW
Setup / hold (sign-off)       +0.078 / +0.006 ns      +0.092 / +0.021 ns      +0.048 / +0.021 ns      +0.007 / +0.055 ns
Static IR drop                0.067 %                 0.139 %                 0.084 %                 0.088 %
Cells (synthesis)             20,861                  27,304                  20,872                  27,441
Cell area (sign-off)          383,343 um2             514,567 um2             377,426 um2             504,721 um2
Mutants                       28, 19 of 20            29, 20 of 20            28, 19 of 20            29, 20 of 20
Global-route overflow         1 track                 410 tracks              1 track                 47 tracks
============================  ======================  ======================  ======================  ======================

Against release 4.1 (run 041): lane power 30.22 mW (29.96) and 30.34 mW
(30.38); lane hold +0.006 ns (+0.022) in the 4:1 lane; narrow top setup
+0.007 ns (+0.091); top IR drop 0.139 % (0.098) in the 4:1 block. The
``--release`` runs compared against the figures just recorded. Against
release 4.1's record the narrow lane's run of run 042 failed on
``timed_endpoints`` (12,723 against 13,347), the 624 reset pins that are
gone.

Project checks: flat func +0.045 / +0.034 ns (4:1) and +0.176 / +0.073 ns
(narrow); loop latency 6.745 and 6.758 cycles at most; rxclk insertion 3.69
and 3.52 ns, smp 2.22 and 2.45 ns; skew in a lane 0.351 and 0.370 ns
(txclk), across the block 0.617 (txclk) and 0.689 ns (rxclk); Gray bus
worst 3.046 / 0.730 ns and 2.899 / 0.720 ns; placed utilization of the
lanes 0.600 and 0.597 and of both bands 0.597; spare coverage 95.5 and
98.5 um in the lanes, 183.7 and 191.1 um in the tops.

Hand-off
--------

``make handoff`` (716 s) wrote 32 views of each outline into
``build/handoff`` and ``build/handoff_narrow`` with their manifests, named
release 4.2. The views name ``491343481def-dirty``, since the tree then
held the recorded ``runs/signoff.csv`` and the generated tables, as in run
041.

- ``flow/lib/compare_views.py`` against release 4.1's hand-off (run 041): 0
  differences in outline and pins for the lane and the top abstracts of both
  outlines.
- ``make slew-table``: fill 11 to 21 of 32 and latency 41 cycles on the
  netlists of both outlines, as in release 4.1.

CI
--

``.ci/run`` passed with an empty HOME in clean clones of 2c8b56e (24 min
28 s, beside the first clone's sign-off runs) and of 4913434 (22 min 25 s,
beside the release clone's).
