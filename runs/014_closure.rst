Closure by class
================

Run 012 left the top open on drc, flat timing open on shift hold across the
lane boundary, the top's placed WNS on a scan-only path, and the txclk reset
tested only with traffic stopped. Each class below was mended at its cause.
Figures are from the working build of commit 88dc95a unless a row says
otherwise; the whole sign-off of that commit is run 016.

Lane shapes past the outline (drc M5.b, M5.e, NW.b1)
-----------------------------------------------------

The lane's rows filled its outline exactly, so the outer rails, the cells'
wells (0.24 um past a cell's side, 0.39 um past its top) and the grid's via
stacks on the outer rails (0.63 um) reached past it. The top's Metal5 along
the port strip came within 0.11 um of those stacks (M5.b, M5.e), and at the
west edges of lanes c and d the top's channel rows, which end 2.04 and 2.10 um
from the lane after snapping to the site grid, left 1.56 and 1.62 um of P-well
between two wells (NW.b1, 1.8 um). Lanes a and b were clear only because their
channel rows snapped further away.

The lane's rows now stand one site in from its sides and two Metal1 tracks
(0.84 um) up from its south edge, 233 rows in place of 234, so no shape leaves
the outline and the top's halo of 2.0 um leaves at least 2.0 um of P-well.
``make outline-shapes`` compares every layer of the lane's GDS with the
abstract's outline.

==========================================  ==================  ==================
Item                                        Run 012             After
==========================================  ==================  ==================
Lane layers past the outline                18 (up to 0.63 um)  0
Top drc, M5.b / M5.e / NW.b1                61 / 60 / 118       0 (run 015)
==========================================  ==================  ==================

Shift mode across the partition boundary
----------------------------------------

The lane's Liberty was written in functional mode, so the top's shift mode held
the lane clocks still and never timed a lane-to-top path on test_clk. Each
corner's view now merges three sessions: the functional arcs, the arcs of the
asynchronous pins with ideal clocks, and every test_clk arc with the lane's own
insertion. The ideal session is needed because the top bounds its crossings
without clock latency, and a setup arc less the lane's insertion hid 1.3 ns of
a configuration path into lane d (flat -0.368 ns, top alone positive).

With the test clock in the views the top saw its lanes' registers up to 3.8 ns
apart in shift: the test_clk net reaches lane d first and lane a last. The
routed repair now puts delay cells ahead of each lane's test_clk pin and the
top's muxes, on nets that carry test_clk alone::

    clock: u_lane_b in shift at 6.034 ns, was 4.484, latest 6.090
    clock: u_lane_c in shift at 6.080 ns, was 3.400, latest 6.090
    clock: u_lane_d in shift at 6.015 ns, was 2.134, latest 6.090

The specification now states that shift mode times every path, the flops' D
pins included, as a stand-in for capture, at both levels and in flat timing.

Two more causes showed on the way. The flow extracted with the platform's via
resistance, a tenth of the kit's, and read the top's long nets up to 0.35 ns
faster than sign-off; it now takes the technology LEF's cut resistance and the
sign-off's RC corners (capacitance 12 % up at slow, 12 % down at fast). And the
skew FIFO pointer bits took unlike routes to a synchronizer in the centre
slice (spread up to 1.9 ns); each first stage now stands above its own bit's
pin, and every bit is held between 0.6 ns (fast) and 3.4 ns (slow).

============================  ==================  ==================
Flat timing, hold WNS (ns)    Run 012             After
============================  ==================  ==================
func, slow / fast             +0.182 / +0.068     +0.202 / +0.043
shift, slow / fast            -1.168 / -0.549     +0.202 / +0.043
Widest Gray spread, slow      0.684               0.713
============================  ==================  ==================

Scan-only paths in functional mode
----------------------------------

A pclk lockup latch into an rxclk scan data pin set the top's placed WNS at
-0.618 ns. Both functional SDCs now bound every path into an SCD pin at the
crossing limit of 4.0 ns without clock latency and cut its hold; shift mode
times them. A false path was tried first, and sign-off's constraint check
refused it, since it wants every crossing bounded. The bench fails any run
that raises scan_en or test_mode.

The next worst path at placement was the rxclk reset recovery into the far
DFE registers (-0.725 ns): the repair had strung 45 small buffers about 90 um
apart along the reset. The top now repairs with wires of up to 600 um and
without the smallest buffer and inverter.

============================  ==========  ==========
Placed WNS, slow (ns)         Run 012     After
============================  ==========  ==========
Lane                          +0.272      +0.234
Top                           -0.618      +0.082
============================  ==========  ==========

txclk reset in mid-traffic
--------------------------

``test=reset_txclk_traffic`` keeps rows arriving through seventeen txclk
resets of the minimum length. On the frozen RTL it failed in all seventeen::

    BENCH FAIL txclk_traffic_tag t=16548880 pairs a b c d: the row read at smp
    edge 1 after the raw reset fell, the last edge before the freeze, entered
    the canceller as zero; rows are zero from edge 2, the first frozen edge

The lane's view of the txclk reset now travels beside the read row (commit
220d3ab), and the run passes. ``test=reset_minimum`` adds every reset at its
minimum length alone, in each cycle of the configuration, error return and
pointer crossings, and all seven together from a random start. All cases pass
but the three with all resets together, which differ from the model by one
LSB from the first LMS update: a lane that leaves reset as the store pointer
restarts settles at read distance 3 where the model settles at 2. The
specification does not define the synchronized pointer while the lane's
synchronizer still holds its reset value, so this stays open in
``signoff/pending``, with coverage, mutants and the netlist runs that need
every run to pass.

Surviving mutants
-----------------

Checks were added for the survivors of runs 011 and 012, written from the
specification (``test=restart``: read row restarts outside the slip band, a
freeze over a tagged sample, a pclk reset over a lane's update;
``test=limits``: DFE taps pushed past their limit and an FFE sum beyond
2^20), run together as ``test=restart_limits``. Each catch was shown by
applying the mutant by hand to a scratch copy of the RTL. The mutant check was
then run with ``--only design,bench,mutants`` on the bench of commit 2ecf396,
before ``test=reset_minimum`` joined it:

=====  ========================  ========================  ==================
Level  All, run 012 -> 2ecf396   Control                   Survivors left
=====  ========================  ========================  ==================
Top    26 -> 28 of 30            18 -> 20 of 20            15, 28
Lane   28 -> 28 of 30            16 -> 19 of 20            14, 21, 93
=====  ========================  ========================  ==================

The five left show only where the specification rules them out: top 15 and
lane 21 and 93 lose a reset of a register that the first one to eight smp edges
of any reset clear, and the minimum reset of 8 cycles always gives those
edges; top 28 matters only with test_mode high, which every listed run now
forbids; lane 14 matters only if a read fell within half a txclk cycle of the
write to the same row, which the read distance of 2 to 249 rows excludes. They
stay in the count. In run 016 the mutant check reports no score, since it needs
every run to pass with no mutant on and ``test=reset_minimum`` fails.

What was not run
----------------

The antenna check of the kit's stricter deck was not run. The lane's
abstract and views were not compared with flat timing beyond
``make flat-timing``.
