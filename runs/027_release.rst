Release 2.0: sign-off, release runs and hand-off
================================================

Release 2.0 is commit 33371b8. Its RTL, constraints and layout scripts are
those of run 026's last candidate, with release 1.1's pins. This run has
four parts:

- the working build of 33371b8, signed off with ``--record`` at both levels
  (drc left out there) and with ``make project-checks`` and ``make
  power-breakdown``;
- ``make signoff`` from a clean clone of 33371b8 beside the project folder,
  with ``build`` linked to an empty cache folder and the lock compared;
- ``signoff run --release`` at both levels in that clone, then ``make
  handoff`` and ``make compare-views`` against release 1.1's hand-off;
- ``.ci/run`` in another clean clone, with an empty HOME: exit 0 in 668 s.

Clean clone
-----------

``make signoff`` passed every step in 2,871 s:

::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-lane, check-top, rtl-equivalence, outline-shapes, xcheck,
        xcheck-netlist, scan-shift, flat-timing, gray-table, clock-check,
        slew-netlist, loop-latency

The record check passed at both levels (34 figures at the top within 2 % of
``runs/signoff.csv``), and the goals ``power_mw`` passed: 29.85 mW against
30.4 and 142.53 mW against 152.0. ``signoff run --release`` then gave
``SIGNOFF PASS rxdsp_lane`` and ``SIGNOFF PASS rxdsp_top`` (drc 0 at both
levels), and the clone stayed clean.

``make handoff`` built the 32 views in 299 s. The manifest's first line is
``# release 2.0: rxdsp_top from build/rxdsp_top, rxdsp_lane from
build/rxdsp_lane`` and every view names commit 33371b8318f7, with no
``-dirty``. The stand-alone constraints read back within 17 fs of the
sign-off's slack at every end (top 17,409 functional and 14,284 shift ends,
lane 13,206 and 10,608). Against release 1.1's hand-off:

::

   compare: 0 differences between .../lef/rxdsp_lane.lef and build/handoff/lef/rxdsp_lane.lef
   rxdsp_top: size 4219.2 x 1054.62 um, 275 pins, 396 pin shapes
   compare: 0 differences between .../lef/rxdsp_top.lef and build/handoff/lef/rxdsp_top.lef

``make compare-views-bad`` refused a copy with one lane pin moved, as it
must.

Figures
-------

The figures are the working build's, and the clean clone's equal them
(the final DEF and netlist of each level are byte for byte the same, and
every sign-off figure but the simulation time and the drc count, which the
working build left out, is equal).

================================  ==================  ==================
Figure                            Lane                Top
================================  ==================  ==================
Power (goal)                      29.85 mW (30.4)     142.53 mW (152.0)
Setup slack, worst                +0.293 ns           +0.062 ns
Hold slack, worst                 +0.022 ns           +0.053 ns
Clock skew, clock-pin slew        0.280 ns, 81 ps     0.685 ns, 92 ps
IR drop                           0.060 %             0.092 %
Mutants (all, control)            27/30, 19/20        27/30, 20/20
Coverage (lines, branches)        100 %, 98.5 %       100 %, 99.3 %
Cells after synthesis             20,839              25,646
================================  ==================  ==================

Slack by mode and corner, in ns (setup / hold):

=====  ======  ================  ================
Mode   Corner  Lane              Top
=====  ======  ================  ================
func   slow    +0.293 / +0.247   +0.062 / +0.175
func   typ     +0.560 / +0.166   +1.332 / +0.100
func   fast    +0.719 / +0.065   +2.038 / +0.053
shift  slow    +17.49 / +0.145   +18.32 / +0.394
shift  typ     +18.33 / +0.076   +18.80 / +0.191
shift  fast    +18.78 / +0.022   +19.00 / +0.101
=====  ======  ================  ================

Project checks, working build: all pass. Flat timing func +0.017 ns setup
at slow (lane a's pointer bit 4 against its 3.4 ns bound) and +0.053 ns hold
at fast, shift hold +0.017 ns at fast; Gray spread 0.800 ns, delay 3.053 ns;
clock check smp 2.01 ns, rxclk 3.60 ns, txclk 3.03 ns of insertion at slow,
skew 0.394 ns in a lane and 0.594 ns across the block; loop latency 6.627
cycles at most; scan shift 3,656 and 21,940 bits; four-state reset on RTL and
both netlists; the slew test on the netlists.

Power by group
--------------

=================================  ============  ============  ============  ============
Group (mW)                         Lane 1.1      Lane 2.0      Top 1.1       Top 2.0
=================================  ============  ============  ============  ============
Clock network                      4.01          2.75          7.49          3.99
Registers                          10.84         8.81          17.82         11.15
SRAM macros                        12.34         12.34
Combinational logic                5.91          5.95          7.91          8.00
Own cells                          33.10         29.85         33.21         23.14
Level total                        33.10         29.85         165.6         142.53
=================================  ============  ============  ============  ============

Flip-flops behind a gate: lane 1,535 of 2,630 (58 %), top 1,382 of 3,361
(41 %). Clock nets switch 8.94 pF a cycle in the lane (10.28 before) and
15.57 pF at the top (23.85 before). Release 1.1's pins cost the lane 0.31 mW
against run 024's layout, whose pins had moved (29.54 mW).

Hold cells: lane 117 (0.064 mW), 63 on flop D pins, 46 on SRAM pins, the
rest in logic; top 2,042 (0.288 mW), 1,591 of them on scan data paths from
the shift hold repair, 206 on flop D pins, 81 on lane pins and the rest in
logic.
