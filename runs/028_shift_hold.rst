The top's shift hold repair by class of end
==========================================

Release 2.0 (run 027) holds 2,042 hold cells at the top, and the routed
repair step added 1,754 cells of them under the shift constraints with 0.2 ns
of margin over every end. This run measures the shift hold ends before that
repair by class, gives each class the margin its cause needs, and records
four decision runs. The measurement is on the working build of 39e1d6d (the
layout of release 2.0) with the reports of ``flow/lib/shift_hold.tcl`` added
to the clock and routed repair steps, which change no cell. The decisions
are commits b66207a and ac74464.

Classes of end
--------------

The classes are the top's scan data pins (``SCD``), the lockup latches, the
lanes' scan inputs, the lanes' configuration and error-return pins, other lane
pins, the top's output ports, and the functional data pins that shift times as
well (crossings between domains, which all run on test_clk in shift). For the
worst end of each class the report gives the launch clock's early arrival,
the data delay from there and what the capture side needs (its clock arrival,
the hold time, the uncertainty and the pessimism removal), so that slack is
delay less need.

Before the routed repair, global-route wires, fast corner (release 2.0)
------------------------------------------------------------------------

=============  ===========  ==========  ========  =======  ======  ======  =======================
Class          Under 0.2    Under 0.0   Worst     Launch   Delay   Need    Worst end
=============  ===========  ==========  ========  =======  ======  ======  =======================
scan data      1,586        0           +0.037    1.391    0.144   0.107   u_dfe_a.threshold[10][7]
lockup         1            0           +0.139    1.449    0.144   0.005   scan_lockup_0_0
lane pins      0            0           n/a
outputs        98           23          -0.030    1.370    0.241   0.271   apb_prdata[26]
data pins      218          2           -0.012    1.372    0.176   0.189   u_config_rxclk.value[6]
=============  ===========  ==========  ========  =======  ======  ======  =======================

Times in ns. At the slow corner no end lay under 0.0. The clock step's own
shift repair, on placement wires with 0.05 ns in hand, had found 136 ends under
its margin (lane scan inputs down to -0.276 ns, error returns -0.118 ns, data
pins -0.045 ns, no scan data pin) and added 161 cells.

So the scan data pins need no cell at the constraints' own 0.05 ns of hold
uncertainty: every one of the 1,586 met by 0.037 ns or more before the repair,
and the 0.2 ns margin alone put 1,464 hold cells (13,938 um2) on them, with
most of the 168 cells that feed several classes. A top scan hop is a flop's
clock-to-output on a short wire between flops of one leaf or of two near
leaves (``err_value[3]``: launch 1.372 ns, capture 1.557 ns through its
clock gate, clock-to-output 0.178 ns, slack +0.167 ns after repair). The
chain order, the lockup latches and the test clock balance needed no change.

The outputs have a measured cause. The tester strobes them at the mean
test_clk arrival, which the top times against its own registers. Flat timing
takes the mean over the lanes' registers as well, whose arrival is later
(1.568 ns against 1.509 ns at fast), and its reference pin in a lane shares no
clock path with the launching register, so the pessimism removal of 0.075 ns
is lost too. An output that met shift hold by 0.161 ns at the top met by 0.030
ns in flat timing (``rx_dec_c[1]``, release 2.0). The lanes' pins keep the
delay cells beside them that run 026 found (extracted-wire misses there).

Decision runs
-------------

Each run rebuilt the top from the clock step (about a minute), then ran
sign-off's slack and electrical checks (``--only slack,electrical``, 80 s)
and ``make flat-timing gray-table``.

===  ==========  ============  ============  =====  =====================  ===================  ======
#    Scan data   Outputs       Setup margin  Added  Top sign-off (ns)      Flat shift hold fast  Result
===  ==========  ============  ============  =====  =====================  ===================  ======
0    0.2         0.2           0.35          1,754  +0.062 / +0.053 (1)    +0.017               2.0
1    0.0         0.2           0.35          193    +0.066 / +0.033        +0.016               pass
2    0.0         0.2           0.1           190    +0.067 / +0.034        -0.002 (2)           fail
3    0.0         0.3           0.1           269    -0.004 (3) / +0.034    +0.032               fail
4    0.0         0.3, scan 0.2 0.1           262    +0.067 / +0.034        +0.032               kept
===  ==========  ============  ============  =====  =====================  ===================  ======

(1) run 027. (2) ``rx_dec_d[1]``, an output. (3) ``scan_out[0]``, whose
functional bound of 4.0 ns the extra hold cells broke.

- Run 1 shows the scan data margin was not needed: 193 cells in place of
  1,754, every shift end on extracted wires at +0.032 ns or more at the top.
- Run 2 lowered the routed setup repair's margin. The top's setup slack is
  set by the Gray write pointer window (``sync_stage1`` at +0.066 ns, at most
  3.4 ns at slow and at least 0.95 ns at fast through like delay cells), which
  the repair can't speed up; the DFE's update paths read +0.204 ns at
  sign-off and +0.079 ns in the flow. With 0.1 ns the repair had 15 ends to
  work on in place of 52 and sign-off's slack was the same. But one output
  then missed flat hold by 0.002 ns, so 0.2 ns at the top does not cover the
  flat mean.
- Run 3 gave every output 0.3 ns, and the extra cells on the scan outputs
  broke their functional bound.
- Run 4 keeps 0.3 ns on the outputs and 0.2 ns on the scan outputs, which met
  flat hold with more than 0.03 ns in run 2.

So the setup slack does not come back to release 1.1's +0.394 ns: that figure
was set before the Gray pointer minimum of 0.95 ns (run 026), and the shift
hold cells were not on the paths that bound it.

Hold cells by class, top
------------------------

Counted on the final database by the class of the ends each cell feeds
(``report_hold_cells``), release 2.0 (run 027) against run 4:

===============  ================  ================
Class            Release 2.0       Run 4
===============  ================  ================
scan data        1,464 (13,938)    0
lockup           2 (24)            1 (9)
lane scan in     16 (261)          16 (261)
lane cfg, err    65 (1,054)        64 (1,045)
outputs          88 (1,114)        236 (3,375)
data pins        239 (3,386)       193 (2,575)
several          168 (2,221)       40 (535)
all              2,042 (22,000)    550 (7,801)
===============  ================  ================

Area in um2 in parentheses. The top's cells fell from 32,397 to 30,905 and
their area from 496,503 to 482,373 um2. What remains has a cause: the lane
pins' delay cells (run 026), the outputs' margin above, and the functional data
pins of crossings that shift times on one clock (the clock step's placement
repair, with 0.05 ns kept for the drift to routed wires; ``u_config_rxclk.value[6]``
met by 0.072 ns or more there and missed by 0.012 ns after routing).

Not run here
------------

DRC, power and the other sign-off checks ran in the release run, not in
these decision runs.
