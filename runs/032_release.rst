Release 2.2: sign-off from a clean clone
========================================

Release 2.2 is commit d7a4956: ECO 2 (run 031) on release 2.1's routed
lane and top. The runs below were made from clean clones of that commit
beside the project folder, with ``build`` linked to an empty cache folder:

- ``make signoff PNR_THREADS=8``, which built release 2.1 at both levels
  from main's RTL and flow, applied ECO 2 to both databases and ran the four
  sign-offs and the project checks on both releases' layouts,
- ``signoff run --release`` on both ECO configurations in that clone,
- ``make handoff`` and ``make compare-views`` against release 2.1's hand-off,
  built by ``make handoff`` in a clean clone of d083327 (run 030),
- ``.ci/run`` in another clean clone, with an empty ``HOME``.

Clean clone
-----------

``make signoff`` passed every step in 5,934 s (98 min 54 s, 8 router
threads):

::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rxdsp_lane_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rxdsp_top_eco2: 33 passed; not applicable: rebuilt
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck,
        xcheck-netlist, scan-shift, flat-timing, gray-table, clock-check,
        slew-netlist, loop-latency
   PASS eco2-check-lane, eco2-check-top, eco2-xcheck, eco2-xcheck-netlist,
        eco2-scan-shift, eco2-flat-timing, eco2-gray-table, eco2-clock-check,
        eco2-outline-shapes, eco2-slew-netlist, eco2-loop-latency

The ECO levels' final DEFs are the working build's, byte for byte, and the
record check of each ECO configuration passed against the figures that the
working build recorded (d7a4956).

=========================  ====================  ====================
Figure                     rxdsp_lane_eco2       rxdsp_top_eco2
=========================  ====================  ====================
Frozen items               15 of 15, 0 changes   15 of 15, 0 changes
Cells added, removed,      0, 0, 0, 0            0, 0, 0, 0
moved, resized
Nets rerouted (goal)       6 (at most 6)         11 (at most 11)
Setup / hold slack         +0.288 / +0.001 ns    +0.048 / +0.027 ns
Power (typical)            29.77 mW (30.4)       142.90 mW (152.0)
IR drop                    0.072 %               0.091 %
DRC, router markers        0, 0                  0, 0
Coverage, lines/branches   100 / 98.5 %          100 / 99.3 %
Mutants, all / control     27 of 30, 19 of 20    28 of 30, 20 of 20
Faults                     2 of 2 caught         2 of 2 caught
equiv, rtl                 pass, pass            pass, pass
=========================  ====================  ====================

The faults were caught as planned: at the lane release 2.1's bench on the
ECO fails ``phase_in_reset`` (``afe_phase 64``), and release 2.1's DEF under
the patched bench fails it too (``afe_phase 0x00``); at the top release 2.1's
DEF fails ``apb_id_write`` (``write 0x000 pslverr 0 expected 1``).

The project checks on the ECO layouts: the spares in use are reported
(lane ``spare_g0007_inv_0`` and ``spare_g0008_inv_0``; top the mux2, inv_2,
a21oi and buf_2 of g0032), flat timing func +0.078 / +0.059 ns and shift
+17.456 / +0.019 ns, the loop latency at most 6.724 cycles (pair a; pair b,
whose worst bit is ``afe_phase_b[6]``, 6.701), the slew test passes on the
signed-off ECO netlists, and every chain shifts (3,656 and 21,940 bits).

Release bars
------------

``signoff run --release`` in the clone:

::

   SIGNOFF PASS rxdsp_lane_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rxdsp_top_eco2: 33 passed; not applicable: rebuilt

The clone stayed clean (``git status`` empty).

Hand-off
--------

``make handoff`` built 32 views in 374 s, each naming d7a49560297c, from
the ECO databases and their sign-off runs (``# release 2.2: rxdsp_top from
build/eco2/rxdsp_top and rxdsp_lane from build/eco2/rxdsp_lane``). ``make
compare-views`` against release 2.1's hand-off::

   compare: 0 differences between .../r21_build/handoff/lef/rxdsp_lane.lef and build/handoff/lef/rxdsp_lane.lef
   compare: 0 differences between .../r21_build/handoff/lef/rxdsp_top.lef and build/handoff/lef/rxdsp_top.lef

Continuous integration
----------------------

``.ci/run`` passed in 768 s (12 min 48 s) in a clean clone of d7a4956 with
an empty ``HOME``. The patched bench of ECO 2 ran on the patched sources::

   PASS  bench        21 of 21 items passed, 131 s

What was not run
----------------

- The kit's stricter antenna deck on the ECO GDS, as for release 2.1.
- A comparison of whole masks between the releases' GDS. The masks that
  change are read from the frozen check, which holds the base layers and
  every layer from Metal4 up, and from the layers of the rerouted nets
  (run 031); the drawings of ``make eco2-pictures`` compare the first five
  metals inside their windows only.
