Power baseline of release 2.0
=============================

Release 2.0 starts from release 1.1 with ECO 1 folded into the RTL (commit
8014451). We built it with ``make all`` at commit d977fd5, which only
differs from release 1.1's build in the top's four new interrupt enable flops,
and ran the sign-off's own power check on each level (``signoff run ...
--only power``, typical corner, activity from the bench's workload run,
glitches left out by the sign-off). The breakdown is ``make power-breakdown``
on those two runs: the sign-off's instance powers, grouped by what each cell
does, with the clock network traced from the clock ports through buffers,
muxes and clock gates to the registers' clock pins.

======================  ===========  ==========
Level                   Power (mW)   Goal (mW)
======================  ===========  ==========
rxdsp_lane              33.10        30.4
rxdsp_top (4 lanes in)  165.6        152.0
======================  ===========  ==========

The top's figure counts each lane with the 33.10 mW of the lane's own run,
so the top's own cells take 165.6 - 4 x 33.10 = 33.2 mW.

By group
--------

=================================  =========  =========  ==================================
Group                              Lane (mW)  Top (mW)   Cells (lane / top)
=================================  =========  =========  ==================================
Clock network                      4.01       7.49       888 / 760 tree cells and gates
Registers (clock pin, data, Q)     10.84      17.82      2,630 / 3,361 flip-flops
SRAM macros                        12.34      n/a        3 / none
Combinational logic                5.91       7.91       55,185 / 61,336
Leakage (inside the rows above)    0.005      0.006
Total of own cells                 33.10      33.21
=================================  =========  =========  ==================================

==============================  ===========  ==========
Clock figures                   Lane         Top
==============================  ===========  ==========
Flip-flops                      2,630        3,361
Behind a clock gate             1,350 (51%)  0 (0%)
Clock nets                      892          768
Clock net capacitance           19.05 pF     27.34 pF
of which wire                   7.04 pF      13.84 pF
Switched per cycle              10.28 pF     23.85 pF
==============================  ===========  ==========

By unit
-------

Logic cells carry no unit name after synthesis, so each takes the unit of the
first named cells that it drives; clock cells that drive registers take the
registers' unit, the rest are the trunk.

=============  ======  =========  ======  =====  ======
Lane unit      Clock   Registers  SRAM    Logic  Total
=============  ======  =========  ======  =====  ======
u_tx_store     0.593   3.087      12.342  0.823  16.845
u_canceller    0.462   2.608              3.581  6.651
u_ffe          0.344   1.889              1.030  3.263
clock trunk    2.000                             2.000
u_skew_fifo    0.091   1.242              0.241  1.574
u_lms          0.285   0.907              0.172  1.364
u_adc          0.124   0.828              0.037  0.989
others         0.104   0.282              0.022  0.408
=============  ======  =========  ======  =====  ======

==================  ======  =========  =====  ======
Top unit            Clock   Registers  Logic  Total
==================  ======  =========  =====  ======
u_dfe_a to _d       3.367   13.478     6.168  23.013
clock trunk         2.820                     2.820
u_apb               0.388   0.941      0.492  1.821
u_align             0.236   0.787      0.248  1.271
u_timing_recovery   0.344   1.433      0.748  2.525
others              0.336   1.176      0.251  1.763
==================  ======  =========  =====  ======

What each group can give
------------------------

- **Registers, flops that hold.** The lane's flops take 4.9 uW each when they
  are clocked and hold, against 8 to 9 uW when their data toggles, so most of
  a held flop's power is its clock pin. Per register (from the activity of
  each Q pin), 234 lane flops and 1,492 top flops are clocked every cycle and
  change in under 5 % of cycles; they take 1.20 mW and 7.55 mW. At the top,
  1,276 of them are the DFE's speculation registers (thresholds, products and
  the slicer level copy), which follow tap 1 and the slicer level and change
  in 0.4 % of cycles. These can be gated with enables that exist or are a
  compare of a register with its source.
- **Registers, gated flops whose data toggles.** The lane's FIFO entries (480
  flops) and recent-row slots (144) are gated already but still take 2.5 uW
  each, since their shared data input toggles every cycle and the scan flop's
  master latch is open while the gated clock is low. Presenting the data to
  the written entry alone can give most of their 1.45 mW.
- **Clock network.** The lane's leaf buffers drive 4.1 flops on average,
  where the fanout limit is 8: the cluster diameter of 60 um splits the
  clusters. 208 buf_8 and 23 buf_16 drive few loads. Fuller clusters and
  smaller buffers can give about a fifth of the lane's 4.0 mW. Gating near
  the root also stops the tree below the gate, which at the top's DFE is a
  third of the band's leaves.
- **SRAM macros.** Each macro takes a write at every txclk edge (18.5 pJ)
  and a read at every smp edge (14.2 pJ), and each access is used; with its
  enables low a macro takes next to nothing. Nothing can be saved without
  storing several rows in a word, which changes the store's organisation.
- **Combinational logic.** Most cells are already the smallest size. The
  top's 1,584 rebuffer and 675 long-wire buffers take 1.5 mW; hold buffers
  (lane 64 cells, top 1,850) take under 0.06 and 0.2 mW. Small gains only.
- **Leakage** is 5 to 6 uW a level at the typical corner: nothing to gain.

Budget before the first change
------------------------------

===================================  =========  =========
Change                               Lane (mW)  Top (mW)
===================================  =========  =========
Baseline                             33.10      33.21
Gate held registers                  -1.0       -6.0
Isolate gated data inputs            -1.0
Clock tree: clusters, buffers        -0.8       -1.0
Total, own cells                     30.3       26.2
Top with four lanes                             147.4
===================================  =========  =========

The lane's budget leaves 0.1 mW of margin, so the lane gets every change
that proves equal; the top meets its goal with room once the lane does.
