Release 2.0 sign-off on the working build
=========================================

The lane's clock gates and data isolation (commit 275f966) joined the top's
gates and both trees of run 023. This run is the working build of commit
9c0852c, whose RTL, constraints and layout scripts are those of the
release: the whole sign-off of the lane with ``--record``, the top's with
``--record`` and every check but drc (the drc ran alone on the same layout,
below), ``make project-checks`` and ``make power-breakdown``.

Lane
----

With the RTL change the lane took 29.54 mW at once (31.63 mW with the tree
alone, run 023). Its first timing check failed one item:

::

   FAIL  slack  hold/shift/fast_1p32V_m40C: -0.006599 ns, cfg_data[0] to
         u_config.enable_shadow[0]$_DFFE_PP1P_/D; 2 of 5266 endpoints miss

Behind their new gate and three tree levels the shadows' clock arrives
0.05 ns later than the free tree's, and the lane's flow mends shift hold only
at listed pins. Each shadow got a delay cell in the routed repair (design
review row 22). The lane then passed the whole sign-off:
``SIGNOFF PASS rxdsp_lane: 29 passed``, with the goal ``power_mw`` at
29.54 mW against 30.4.

Top
---

Three misses came up on the way and were each mended in the layout scripts
or the constraints:

- ``electrical`` port_buffers: the setup repair after placement took
  ``rst_pclk_n``'s port buffer out and left the port on the reset
  synchronizer. The top's port buffers are now kept through placement.
- ``slack`` shift hold at the fast corner: lane bit 27 of the configuration
  word (-0.020 ns) and lane d's scan inputs (-0.009 ns), which the shift
  repair mends on global-route wires before the detailed route. Each takes a
  delay cell in the routed repair.
- ``gray-table`` (project check): lane b's skew FIFO write pointer spread
  1.111 ns at the slow corner against 1.0. One bit settled at 0.67 ns at the
  fast corner beside 1.0 ns for its neighbours. The minimum delay on these
  bits rose from 0.6 to 0.95 ns; the spread is now 0.880 ns at most.

The raised minimum and the new delay cells moved the top's routing, and
setup missed on the DFE's update path (``fill_bad_reg`` to ``tap_12[11]``,
-0.187 ns at the slow corner): the routed setup repair left +0.07 ns on its
estimate, and the shift hold repair that follows it added some 1,600 cells
whose routing took 0.3 ns. The setup repair now keeps 0.35 ns, and sign-off
reads +0.053 ns.

Results
-------

================================  ==================  ==================
Figure                            Lane                Top
================================  ==================  ==================
Verdict                           PASS                all but drc pass
Power (goal)                      29.54 mW (30.4)     142.38 mW (152.0)
Setup slack, worst                +0.315 ns           +0.053 ns
Hold slack, worst                 +0.033 ns           +0.066 ns
Clock skew, clock-pin slew        0.230 ns, 84 ps     0.647 ns, 93 ps
IR drop                           0.076 %             0.146 %
Mutants (all, control)            27/30, 19/20        27/30, 20/20
Coverage (lines, branches)        100 %, 98.5 %       100 %, 99.3 %
Cells after synthesis             20,839              25,503
================================  ==================  ==================

Slack by mode and corner, in ns (setup / hold):

=====  ======  ================  ================
Mode   Corner  Lane              Top
=====  ======  ================  ================
func   slow    +0.315 / +0.254   +0.053 / +0.241
func   typ     +0.571 / +0.139   +1.363 / +0.141
func   fast    +0.725 / +0.045   +2.056 / +0.066
shift  slow    +17.59 / +0.154   +18.53 / +0.360
shift  typ     +18.39 / +0.074   +18.82 / +0.196
shift  fast    +18.81 / +0.033   +19.00 / +0.066
=====  ======  ================  ================

Project checks (``make project-checks``) all pass: floorplan targets, RTL
equivalence of the seven changed units, four-state reset on RTL and on both
netlists, scan shift (lane 3,656 bits, top 21,940 bits through 20 chains),
flat timing (func slow setup 0.000 ns on lane b's pointer bit 0 against its
3.4 ns bound, hold +0.048 ns at fast; shift hold +0.048 ns), the Gray table
(delay 3.015 ns at most, spread 0.880 ns), the clock check (smp 2.04 ns,
rxclk 3.73 ns and txclk 3.11 ns of insertion at slow; skew 0.363 ns in a
lane, 0.589 ns across the block), the slew test on the netlists, and the loop
latency (6.663 cycles at most against 7).

Power by group, before and after
--------------------------------

=================================  ============  ============  ============  ============
Group (mW)                         Lane before   Lane after    Top before    Top after
=================================  ============  ============  ============  ============
Clock network                      4.01          2.50          7.49          4.13
Registers                          10.84         8.78          17.82         11.14
SRAM macros                        12.34         12.34
Combinational logic                5.91          5.92          7.91          8.97
Leakage (in the rows above)        0.005         0.005         0.006         0.007
Own cells                          33.10         29.54         33.21         24.24
Level total                        33.10         29.54         165.6         142.38
=================================  ============  ============  ============  ============

================================  ===========  ===========  ===========  ===========
Clock figures                     Lane before  Lane after   Top before   Top after
================================  ===========  ===========  ===========  ===========
Flip-flops behind a gate          1,350 (51%)  1,535 (58%)  0 (0%)       1,382 (41%)
Clock net capacitance             19.05 pF     17.96 pF     27.34 pF     27.09 pF
Switched per cycle                10.28 pF     8.35 pF      23.85 pF     16.03 pF
================================  ===========  ===========  ===========  ===========

The top's logic rose by 1.06 mW: the routed setup repair with its larger
margin and the delay cells of the Gray pointers and scan inputs. The SRAMs
are unchanged, as planned.

Hold buffers and delay cells
----------------------------

Counted in the final netlists and priced from the sign-off's instance power:

- Lane: 103 cells, 0.06 mW. 67 are on flop D pins (shift-mode crossings and
  port inputs, the configuration shadows among them), 32 on SRAM address and
  data pins (hold margin of 0.1 ns at the fast corner), 4 in logic.
- Top: 1,894 cells, 0.32 mW. 1,558 are on scan data pins, from the shift
  hold repair with its 0.2 ns margin (test_clk reaches the lanes' registers
  later than their views state); 195 on flop D pins; 125 in logic; 14 on
  lane pins.

They switch little in the workload, since most sit on scan paths, so the
power does not call for fewer of them.

Open after this run
-------------------

- The top's drc was not part of this run; the clean clone of run 025 ran it
  on the same layout and it passed.
- The pin placer had placed most pins of both levels afresh, which run 025
  found against release 1.1's abstracts, so this layout is not the release.
- Setup margins are thin at the top: +0.053 ns at sign-off and 0.000 ns on
  one Gray pointer bit in flat timing, which meets its 3.4 ns bound exactly.
- Mutant survivors, listed in the README.
