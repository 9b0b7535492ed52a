Top clock gates and both levels' clock trees
============================================

Three decision runs after the baseline (run 022), each judged by the
sign-off's own power check on the workload (``--only power``) and, for the
tree changes, by its slack, clocks and electrical checks. Breakdowns are
``make power-breakdown`` on each power run.

Top: registers that hold
------------------------

The baseline showed 1,336 top flops clocked every cycle while changing in
under 1 % of cycles. Commit b49013b puts them behind the clock-gate wrapper:

- the DFE's speculation registers, 319 flops a pair (20 thresholds, four
  products, the slicer level copy), which are a function of tap 1 and the
  slicer level. They load only when either differs from the copy in
  ``level_used`` and ``product_plus_2``, which hold every bit that the
  products use, so the registers equal the function at every edge as
  before;
- the configuration receivers (38 and 4 bits), loaded on a new toggle;
- the error returns, loaded on a tagged decision.

Each unit was proved equal to release 1.1's RTL from reset (``make
rtl-equivalence``, 31 s for the DFE), and the bad run that drops the level
term of the threshold enable is refused. The bench passes on the new RTL
(``--only lock,design,bench``, 21 of 21 items).

Trees: fuller clusters, smaller buffers
---------------------------------------

The lane's leaf buffers drove 4.1 clock pins on average (limit 8) because the
60 um cluster diameter split the clusters, and 208 buf_8 drove five loads at
most. Run A took 120 um and dropped buf_8; run B took 160 um and buf_2 at the
leaves (commit c7a332a holds B for both levels, the top from 80 um).

==========================  =========  ========  =========  =======  =========
Lane run                    Power mW   Clock mW  Leaves     Slew ps  Hold ns
==========================  =========  ========  =========  =======  =========
Baseline (run 022)          33.10      4.01      643 (4.1)  62       +0.035
A: 120 um, no buf_8         32.26      3.07      447 (5.9)  not run  not run
B: 160 um, buf_2 leaves     31.63      2.62      376 (7.0)  96.8     +0.012
==========================  =========  ========  =========  =======  =========

Leaves are given with the clock pins that each drives on average. Run B's lane
passes slack (setup +0.219 ns, hold +0.012 ns in shift at the
fast corner), clocks (skew 0.279 ns, slew 96.8 ps at typical against 150) and
electrical.

==========================  =========  ============  ========  =========
Top run                     Power mW   Own cells mW  Clock mW  Registers
==========================  =========  ============  ========  =========
Baseline (run 022)          165.6      33.21         7.49      17.82
Gated registers             157.1      24.72         5.31      11.25
Gated, tree B               155.96     23.57         4.29      11.14
==========================  =========  ============  ========  =========

These top runs count each lane with the baseline lane's 33.10 mW. With tree
B the top's rxclk registers sit at 3.52 to 3.69 ns of insertion at the slow
corner (2.64 to 2.79 before), within the 5.1 ns cap with the lane's 0.65 ns
added. Slack, clocks and electrical pass at the top (setup +0.106 ns, hold
+0.018 ns). Hold margins are thinner than release 1.1's at both levels and
are watched in the release runs.
