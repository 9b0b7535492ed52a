Release 2.1: sign-off, release runs and hand-off
================================================

Release 2.1 is commit d083327: release 2.0's RTL (frozen at a77db2b),
outline and pins, with the spare cells and the shift hold repair of runs 028
and 029, and the sign-off figures of its layout in ``runs/signoff.csv``. This
run has these parts:

- the working build of the layout (commit 36b9b72, same flow as d083327),
  signed off with ``--record``: the lane whole, the top with ``--only
  size,slack,power,routing,exceptions,constrained,placement`` (the top's
  power counts the lanes only once the lane's whole run says PASS, so the
  top's power was recorded after it);
- ``make signoff`` from a clean clone of d083327 beside the project folder,
  with ``build`` linked to an empty cache folder and the lock compared;
- ``signoff run --release`` at both levels in that clone, then ``make
  handoff`` and ``make compare-views`` against release 2.0's hand-off, built
  this session by ``make signoff`` and ``make handoff`` in a clean clone of
  33371b8;
- ``.ci/run`` in another clean clone of 6ef0202 (the same flow and checks as
  d083327; only ``runs/signoff.csv`` differs, which CI does not record),
  with an empty HOME: exit 0 in 642 s.

Clean clone
-----------

``make signoff`` passed every step in 2,648 s:

::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck,
        xcheck-netlist, scan-shift, flat-timing, gray-table, clock-check,
        slew-netlist, loop-latency

The record check passed at both levels (34 figures each within 2 % of
``runs/signoff.csv``), and the goals ``power_mw`` passed: 29.77 mW against
30.4 and 142.89 mW against 152.0 (each lane counts with its own run's
29.77 mW). The structure and equivalence checks passed with the spares in
and no exception listed for them. ``signoff run --release`` then gave
``SIGNOFF PASS rxdsp_lane`` and ``SIGNOFF PASS rxdsp_top`` (drc 0 at both
levels; run beside the clone's top sign-off, with ``--out
build/signoff_release/LEVEL``), and the clone stayed clean.

``make handoff`` built the 32 views in about 350 s. The manifest's first line
is ``# release 2.1: rxdsp_top from build/rxdsp_top, rxdsp_lane from
build/rxdsp_lane`` and every view names commit d083327deb36, with no
``-dirty``. The stand-alone constraints read back within 4 fs of the
sign-off's slack at every end (top 17,409 functional and 14,284 shift ends,
lane 13,206 and 10,608). Against release 2.0's hand-off, built this session
from a clean clone of 33371b8 (``make all``, both sign-offs, ``make
handoff``):

::

   rxdsp_lane: size 1024.8 x 884.52 um, 132 pins, 211 pin shapes
   compare: 0 differences between .../lef/rxdsp_lane.lef and build/handoff/lef/rxdsp_lane.lef
   rxdsp_top: size 4219.2 x 1054.62 um, 275 pins, 396 pin shapes
   compare: 0 differences between .../lef/rxdsp_top.lef and build/handoff/lef/rxdsp_top.lef

``make compare-views-bad`` refused a copy with one lane pin moved, as it
must. The clone stayed clean after all of these.

Figures
-------

The clean clone's lane run gave the working build's figures exactly
(cell area 378,450 um2, 29.765 mW, slack +0.288 / +0.001 ns).

================================  ==================  ==================
Figure                            Lane                Top
================================  ==================  ==================
Power (goal)                      29.77 mW (30.4)     142.89 mW (152.0)
Setup slack, worst                +0.288 ns           +0.048 ns
Hold slack, worst                 +0.001 ns           +0.027 ns
Clock skew, clock-pin slew        0.342 ns, 97.0 ps   0.591 ns, 98.9 ps
IR drop                           0.072 %             0.091 %
Mutants (all, control)            27/30, 19/20        27/30, 20/20
Coverage (lines, branches)        100 %, 98.5 %       100 %, 99.3 %
Cells after synthesis             20,839              25,576
Placed cells                      24,870              32,056
Cell area                         378,450 um2         499,360 um2
================================  ==================  ==================

Slack by mode and corner, in ns (setup / hold), the worst of register and
port ends:

=====  ======  ================  ================
Mode   Corner  Lane              Top
=====  ======  ================  ================
func   slow    +0.288 / +0.220   +0.048 / +0.232
func   typ     +0.553 / +0.131   +1.448 / +0.151
func   fast    +0.716 / +0.051   +2.113 / +0.081
shift  slow    +17.40 / +0.111   +18.18 / +0.104
shift  typ     +18.28 / +0.064   +18.75 / +0.059
shift  fast    +18.76 / +0.001   +18.99 / +0.027
=====  ======  ================  ================

The top's worst setup end is ``scan_out[4]`` from lane b's chain output
(output setup against the 4.0 ns bound); its worst register end meets by
+0.075 ns. The lane's worst hold is shift at fast, at the transmit store's
input pins.

Project checks in the clone: flat timing func +0.078 ns setup at slow and
+0.059 ns hold at fast, shift hold +0.027 ns (slow) and +0.019 ns (fast);
Gray delay 2.924 ns and spread 0.663 ns at slow; clock insertion at slow
rxclk 3.763 ns, txclk 2.932 ns, smp 2.194 ns, skew in a lane 0.320 ns (smp),
0.356 ns (txclk), 0.017 ns (rxclk), across the block 0.423 ns (rxclk),
0.600 ns (txclk), 0.589 ns (pclk); loop latency at most 6.724 cycles
(pair a) against 7; scan shift 3,656 and 21,940 bits; four-state reset on
RTL and both netlists; the slew test on the netlists. Spares: lane 85 groups,
every point of the rows within 95.7 um of one; top 58 groups, within
184.8 um.
