Port strip under the lanes
==========================

The last whole runs left four misses at the top: 100 ports met logic with no
buffer, 72 nets had no parasitics, shift mode missed hold and the static drop
on VDD was 1.32 % against 1 %. The lane RTL had also changed (a shorter ADC
delay), so both levels were rebuilt first.

Port buffers and parasitics
---------------------------

The ADC, phase code and smp ports abutted the lanes' south pins, so their nets
had no wire and no row nearby for a buffer. The flow kept every net from a
port to a single block pin untouched for that reason, which also left the 32
scan ports into and out of the lanes without a buffer.

We weighed three fixes:

* buffers in the channels, with the ports moved there, which takes the ADC
  off the lanes' footprints and runs 40 nets a lane along the south edge;
* buffers inside the lane, which the top cannot count, since its own ports
  would still meet a block pin;
* a strip of the top's own rows along the south edge under the lanes.

We took the strip. It is two rows (7.56 um). The lower row holds the
buffers, and the upper row is cut by the halo, so that no rail of the top
meets a lane's edge rail. Each port sits on the south edge right below its
lane pin, with that pin's shape, so every lane still faces its AFE slice, and
each port buffer is moved into the strip above its pin before legalization.
The shape rule becomes ``W = H + B + S - 30 um``, which gives the lane 234 rows
(884.52 um) at an unchanged 1024.80 um. The die stays 4219.20 x 1054.62 um.

Two traps showed on the way. Row cutting also took the strip's lower row under
each lane, however small the halo, so the rows had no place for the buffers and
the first route overflowed by 2,340 along the strip. Laid again before the
grid, those rows stopped the grid with PDN-0179, since no strap of the top
reaches them. The power step now lays the rows and their rails after the grid,
and feeds them through short TopMetal1 stubs below each lane's own supply
pins, which abut those pins and carry the stacks of a channel strap.

IR drop
-------

The drop sat on the band's lowest VDD rail above lane a (15.8 mV at the west
end, falling to 2.4 mV at the a-b channel). The grid step warned that this
rail had no via up over the width of lane a.

The lanes' grids kept a halo of 2 um above the lanes, which stopped the band's
TopMetal1 straps short of that rail, so it was fed only from the channel. A
strap offset shifted by 47.25 um moved the fault to lanes b and c. With no
halo on the north side of the lanes' grids, every band strap reaches its
lowest rail. A check of the grid found no TopMetal1 shape of the top within
one spacing of another net's lane pin.

Shift hold
----------

In shift every domain runs on test_clk, and the functional constraints never
time the crossings as hold paths. The clock step now repairs hold once more
under the shift constraints, after the functional repair: the worst shift hold
went from -1.685 ns to +0.079 ns on placement estimates.

The flat check missed hold across the partition because the lanes' registers
see test_clk later than the top's. Each lane's view step now writes the mean
test_clk arrival at the lane's registers beside the views (2.117 ns at slow),
and the top's test clock balance adds it to the arrival at each lane's test_clk
pin, so that the top's domains are delayed to the latest lane. Delay cells at
the lanes' own pins were tried as well, and came out 1.4 ns later once routed
than estimated, so they were dropped.

The balance is still judged on placement estimates, and it does not hold once
routed. The txclk registers came out 1.6 ns after the mean of the test clock::

    fail hold/shift/slow_1p08V_125C: -1.4004 ns (at least 0), tx_sym_valid to u_tx_input.valid$_DFF_PP0_/D
    fail port_skew/shift/slow_1p08V_125C/test_clk: 1.6073 ns (at most 1.2)

Results
-------

=========================  ===============  ===============
Top check                  Whole run 1      This run
=========================  ===============  ===============
electrical, port buffers   100 ports        pass
parasitics                 72 nets          pass
ir, VDD                    1.32 %           pass
slack, shift hold, slow    -0.359 ns (47)   -1.400 ns (13)
clocks, shift port skew    pass             1.607 ns
drc, NW.b1                 120              118
drc, M5.b and M5.e         0                58
=========================  ===============  ===============

=====  =========  =========  =========  =========  ===  =======  ========  =======
Level  Setup      Setup      Hold       Hold       DRC  Antenna  Overflow  IR drop
       slow (ns)  fast (ns)  slow (ns)  fast (ns)
=====  =========  =========  =========  =========  ===  =======  ========  =======
Lane   +0.268     +0.706     +0.182     +0.063     0    0        1         0.08 %
Top    +0.418     +1.315     +0.315     +0.095     0    0        461       pass
=====  =========  =========  =========  =========  ===  =======  ========  =======

The lane's whole run failed only slack (below). The top's whole run failed
slack, clocks and drc, and mutants, and left levels open.

What is left open
-----------------

* The lane misses hold in shift at fast by 0.0104 ns, from ``phase_code[5]``
  to ``u_phase_out.afe_phase[5]``, 7 ends in all. The routed lane's repair
  lists only the config and error toggles as shift ends, so these tester
  inputs need the same treatment in the lane's ECO settings and a new lane
  run.
* The top's test clock balance must be measured on extracted wires, in the
  ECO stage, for the shift hold and port skew above.
* The lanes' south edge rails carry via stacks that reach 0.63 um below the
  outline, which the views do not show, and the top's Metal5 runs beside them
  (M5.b, 58 places). A Metal5 keep-out of 0.7 um under each lane was tried,
  but that build came out with rxclk insertion and setup worse, and was not
  kept. NW.b1 at the channel edges stands as in run 1.
* rxclk insertion is 6.41 to 6.46 ns at slow against the 5.1 ns limit (clock
  step report and the clock check), and flat timing misses hold in func at
  slow by 0.571 ns and in shift by 2.249 ns. This came with the strip rows
  and was not traced in time.
* The top's whole run reports were overwritten by an aborted later run on
  another build. The verdicts above are from its log, and the rows of
  ``signoff.csv`` are its own.

Excerpts of the whole runs are in ``009_port_strip.excerpt.txt``.
