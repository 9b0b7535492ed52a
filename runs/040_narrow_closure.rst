The narrow lane's placed utilization and smp skew
=================================================

Release 4.0 (run 039) left two project checks of the narrow lane failing:
``make narrow-check-lane`` (placed utilization 0.602 against 0.60) and
``make narrow-clock-check`` (smp skew 0.600 ns in each lane against 0.6 ns).
The trials below ran the narrow lane, and from trial 4 on the narrow top and
the project checks that need no sign-off run, in a working build copied from
run 039's, all at ``PNR_THREADS`` 8. The 4:1 levels were rebuilt from the
final scripts too.

Diagnosis
---------

Placed utilization. Run 039's placed narrow lane held 372,794 um2 of cells
beside 172,562 um2 of SRAM on 906,293 um2, 0.6017; 0.60 allows 371,214 um2.
A count by kind on the placed database gave 343,236 um2 of logic, 15,330 um2
of buffers, 11,049 um2 of spare cells in 90 groups, and 438 tie cells
(3,179 um2). Of these ties 435 drove a single SRAM pin each: the three SRAMs'
unused inputs (BIST port, bit masks, idle port inputs), which synthesis ties
to one cell and the repair after placement splits to one per macro pin.
The global placement log showed its first timing-driven repair, at an
overflow of 0.34, adding 17,044 um2 (5.04 %), and the last placement 4.84 %
over the cells it started with.

smp skew. The flat clock check's earliest smp sink in each lane was the
window SRAM's read clock ``u_tx_store.u_sram_window1.u_macro/B_CLK`` at
1.465 ns; the next sinks start at 1.710 ns and the latest is 2.065 ns. The
clock stage takes SRAM read clocks up the tree by up to 0.3 ns while they
stay 0.1 ns inside the skew cap, on placement estimates; it took this pin
from 1.880 to 1.583 ns. The clock stage's repairs after that and the routed
wires spent the 0.1 ns. The lane's own clock report leaves the SRAM pins
out, so it showed 0.402 ns.

Trials
------

=====  ===============================================  ==========  ======  ==============================================
Trial  Change (cumulative unless said)                  Cells um2   Util.   Outcome
=====  ===============================================  ==========  ======  ==============================================
0      run 039                                          372,794     0.602   smp skew 0.600 ns (flat)
1      placer's repairs not kept                        372,331     0.601   the repair after placement then added 1,303
       (-keep_resize_below_overflow 0), SRAM clocks                         buffers in 723 nets; lane smp 2.108 to 2.474
       0.2 ns inside the cap                                                ns, window read clock at 1.943 ns
2      slack beyond the target spent on area in         371,371     0.600   0.6002, still over; the setting, kept in the
       placement and its repairs                                            design, also shrank the clock tree: smp
                                                                            2.747 to 2.856 ns, over the 2.7 ns limit
2b     the same, in the repairs after placement only    371,814     0.601   rejected
3      2, with spare tiles 105 um high (86 groups)      371,386     0.600   the placement moved by as much as the spares
                                                                            saved; smp skew 0.642 ns at the clock stage
4      3, with the SRAM pins' ties shared               368,955     0.598   435 pins on 57 ties; smp skew 0.208 ns at the
                                                                            clock stage, 0.341 ns flat
5      4 without the setting of trial 2 (785f57b)       369,122     0.598   passed the project checks below; failed the
                                                                            sign-off's power goal in the release run
6      5 with the placer's repairs kept again,          372,288     0.601   no tie shared: the placer's repairs had
       ties shared in the placement step                                    buffered the tie nets first
7      6 with the ties shared before global placement   369,143     0.598   power 30.38 mW; all checks below (c03e2ec)
       (c03e2ec)
=====  ===============================================  ==========  ======  ==============================================

Trial 2's setting was dropped: it must be taken off before the clock tree,
it is an option of the router's own rather than one of OpenROAD's commands,
to which the layout scripts keep, and trial 5 met the limit without it.

Trial 5, as committed at 785f57b
--------------------------------

- Narrow lane, placement: cells 369,122 um2, placed utilization 0.598 (the
  floorplan check's ``ok``), 86 spare groups (80 on a grid of 8 x 12 tiles of
  89.9 x 104.9 um, 6 by unit), every point of the rows within 98.4 um of a
  group; 57 ties for the SRAMs' 435 tied pins. Setup -0.064 ns at the scan
  output, as before, mended by the later stages.
- Narrow lane, clock stage: smp registers 2.179 to 2.317 ns, window read
  clocks 1.897 to 1.987 ns at the slow corner. Before the routed repair
  +0.059 ns setup (slow), +0.079 ns hold (fast).
- Narrow top: setup -0.158 ns at ``u_dfe_d.partial[14]`` before the routed
  repair, +0.105 ns after it (16 cells sized up). Global-route overflow 96
  tracks on 85 gcell edges (21 in run 039), detailed routing clean.
- ``make narrow-clock-check``: smp skew 0.483 ns in each lane at the slow
  corner (earliest 1.891, latest 2.373 ns), 0.182 ns at the fast one.
- ``make narrow-flat-timing``: func setup +0.011 ns (slow) on the skew
  FIFO's write pointer bit 2 of lane b into its rxclk synchronizer, against
  its 3.4 ns bound, of which three shift-hold delay cells take 2.1 ns; hold
  +0.082 ns (fast). ``make narrow-gray-table``: worst delay 3.071 ns, spread
  0.817 ns. ``narrow-scan-shift``, ``narrow-outline-shapes`` and
  ``narrow-xcheck-netlist`` pass.
- 4:1 lane and top rebuilt with the new scripts: final DEF equal to run
  039's by sha256, since their settings leave the new options unset and the
  margin at 0.1 ns.

The release run of dc1b1e3 (785f57b's layouts, hand-off named 4.1) then
failed the narrow lane's sign-off on one goal::

   FAIL  goals        2 of 3 items passed
         fail power_mw: 30.587 (at most 30.4)
   SIGNOFF FAIL rxdsp_lane_narrow (not signed off): 28 passed; failed: goals

Its setup and hold were +0.063 / +0.023 ns. The sign-off's power per
instance, summed by kind against run 039's, gave +0.229 mW in repair buffers
(2,059 cells against 1,980), +0.200 mW in the clock tree (687 cells against
739) and -0.186 mW in logic: the buffers that the repair after placement put
on the final cells, once the placer's repairs were not kept, switch more,
and the smp tree came out longer. The run was stopped there, before the 4:1
top's sign-off ended.

Trial 7, as committed at c03e2ec
--------------------------------

The placer's repairs are kept again, as in release 4.0. With them kept the
SRAMs' tie nets are buffered before the placement step (trial 6: no pin
shared, 0.601), so the ties are now shared before global placement.

- Narrow lane: cells 369,143 um2 at placement, placed utilization 0.598, 57
  ties for 435 SRAM pins, 86 spare groups within 97.4 um. Setup -0.020 ns at
  placement, +0.115 ns before the routed repair; smp registers 2.344 to 2.568
  ns at the clock stage (lane's own figure, from its pin).
- ``signoff run --only power`` on the narrow lane: 30.38 mW (PASS, 5 of 5):
  buffers 0.558 mW, clock tree 2.630 mW, hold cells 0.136 mW, against 0.521,
  2.651 and 0.094 mW in run 039.
- Narrow top: +0.148 ns setup before the routed repair, global-route
  overflow 22 tracks (21 in run 039).
- ``make narrow-clock-check``: smp skew 0.311 ns in each lane at the slow
  corner (2.096 to 2.407 ns), 0.144 ns at the fast one.
- ``make narrow-flat-timing``: func +0.137 ns setup (slow), +0.075 ns hold
  (fast); shift +16.915 / +0.033 ns. ``narrow-gray-table``,
  ``narrow-scan-shift``, ``narrow-outline-shapes`` and
  ``narrow-xcheck-netlist`` pass.
- The 4:1 lane and top rebuilt from c03e2ec's scripts: final DEF equal to
  run 039's by sha256.

The power margin is 0.02 mW. Not judged here: the other sign-off items, the
slew test and the loop latency. They ran in the release run (run 041).
