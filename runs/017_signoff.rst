Whole sign-off of commit ec19043
================================

Two causes kept run 016 from passing, and both were mended at their source.

* ``test=reset_minimum`` (all resets together): the testbench wrote from the
  first txclk edge out of reset, and its model decided slips from the second
  smp edge out of reset. The lane writes from the second txclk edge, and
  restarts the read row at ``W_k - 3`` on its first three edges while the
  pointer synchronizer fills. The specification left both points open. It now
  states what the lane does (commit ce06094), and the model and bench follow
  it. A trace of lane a in the simulator showed the cause: after the reset the
  model's write count led the lane's by one row while both read rows started
  at ``W_k - 3``, so the lane settled one row further back. The RTL is
  unchanged.
* The top's slew miss: the serpentine stitch crossed the die at each 20 um
  row that held a flop outside the band, and left hops of up to 4.1 mm. The
  setup repair at global route rebuffered one of them to a single inv_4 at
  its far end. The top now stitches to the nearest flop, and the routed ECO
  repairs slew and load with a 20 % margin (commit 1550411). A first try that
  also repaired wire length in the ECO buffered the long scan hops with
  buf_2 cells and broke the 4.0 ns bound on the scan data pins (-2.5 ns), so
  wire length is left out of the routed repair.

====================================  ==============  ==============
Top, after global placement           Serpentine      Nearest flop
====================================  ==============  ==============
Scan wire, flop to flop               176 mm          79 mm
Placed WNS (slow, flow)               +0.082 ns       +0.323 ns
Worst slew at sign-off (slow)         2.687 ns        within limit
Setup slack at sign-off               +0.102 ns       +0.394 ns
====================================  ==============  ==============

The scan wire lengths come from the stitch step's log. The serpentine figure
comes from an evaluation of the same 5_global_place database with the earlier
order, made by a scratch script that was not kept.

Both levels were then signed off in full on the working build of commit
ec19043 (the layout of 1550411), the lane first and then the top, each with
``--record`` and twelve jobs (lane 587 s, top 2,484 s, most of it drc), and
``make project-checks`` ran on the same build. The verdict lines are in
``017_signoff.excerpt.txt``.

=======  ==========  ==========  =========  ===  ========  ===========
Level    Setup (ns)  Hold (ns)   IR drop    DRC  Power     Verdict
=======  ==========  ==========  =========  ===  ========  ===========
Lane     +0.245      +0.035      0.076 %    0    33.1 mW   SIGNOFF PASS
Top      +0.394      +0.076      0.086 %    0    165.5 mW  SIGNOFF PASS
=======  ==========  ==========  =========  ===  ========  ===========

* Bench, coverage and mutants: every run passes at both levels. Coverage
  100 % of lines at both levels, branches 99.6 % (top) and 99.2 % (lane).
  Mutants: top 28 of 30 and 20 of 20, lane 28 of 30 and 19 of 20. The
  survivors are those of run 014 (top 15, 28; lane 14, 21, 93).
* Gatesim passes every run on the final netlists at both levels.
* Project checks, all pass: flat timing (func setup +0.239 ns at slow, hold
  +0.043 ns at fast; shift setup +17.431 ns, hold +0.010 ns at fast), Gray
  table (worst delay 2.600 ns, spread 0.634 ns at slow), clock check (rxclk
  2.90 ns, txclk 2.04 ns, smp 1.67 ns latest insertion at slow), scan shift of
  all 24 chains, four-state reset, lane shapes against the outline, loop
  latency 6.55 cycles at most against 7, and ``test=slew`` on the signed-off
  netlists (fills 11 to 21 of 32, latency 39 cycles at start and end).

Not run in this record: ``make signoff`` from a clean clone, and ``signoff
run --release``. Both follow in run 018.
