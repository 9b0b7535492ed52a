Opunake-RXDSP integration notes
===============================

``rxdsp_top`` is a hard block of 4219.20 x 1054.62 um for one copper port.
Four hardened lanes (``rxdsp_lane``, 1024.80 x 884.52 um each) stand along the
south edge in pair order, each facing its slice of the AFE, and the top's own
logic fills a band of 43 rows above them. The decoder, the transmit path, the
APB bus and the resets connect along the north edge. These notes give the
port integration owner what the block expects of its neighbours and what we
measured.

Note that these figures have not yet been refreshed for the layout of commit
88dc95a (run 016), whose lane has its rows inset from the outline, whose views
carry the test clock, and whose top balances the test clock at each lane's
pin; the status, clock and shift-mode figures below describe the older layout.
Unless a figure names another run, it is from the build of commit a0f6c2f:
the sign-off runs under ``build/signoff/rxdsp_lane`` and
``build/signoff/rxdsp_top`` (``make signoff``), the clock check under
``build/checks/clock`` (``make clock-check``), the flat timing under
``build/checks/flat`` (``make flat-timing``) and the views of ``make
handoff``. Rebuilding the design and running those targets again gives the
figures of the new layout. Budgets are the specification's and the
constraints'. Measured figures are kept in tables of their own, and a figure
that rests on the lane's abstract is marked as an estimate.

Status
------

The block is not signed off. The lane's sign-off passes. The top's run is
open on ``drc`` with 264 markers (M3.b 25, M5.b 61, M5.e 60, NW.b1 118), all
inside the outline at the top of the port strip and at the channel edges.
Its ``slack`` and ``levels`` checks failed only on pending rows that no longer
held, and passed once those were removed (run 012). Flat shift-mode hold across
the lane boundary misses by 1.168 ns at slow and 0.549 ns at fast. The
markers and the flat miss are listed in ``signoff/pending``.

Views
-----

``make handoff`` builds every view from the final databases and from the
sign-off runs of the same layout, into ``build/handoff``. It first checks that
every layout and constraint file that each sign-off run read is the one built
now, and it fails on a view that is missing or empty. ``MANIFEST.tsv`` lists
each file with its size, sha256, commit and the command that made it.

==========================================  =====================================================
File                                        Contents
==========================================  =====================================================
``gds/rxdsp_top.gds``                       the block with the four lanes and their SRAMs merged
``gds/rxdsp_lane.gds``                      the lane
``lef/rxdsp_top.lef``                       abstract of the block, written from its final layout
``lef/rxdsp_lane.lef``                      the lane's abstract, as the top's sign-off used it
``lib/rxdsp_top_CORNER.lib``                timing model of the block at slow, typ and fast
``lib/rxdsp_lane_CORNER.lib``               the lane's timing model, as the top's sign-off used it
``netlist/LEVEL.v``                         final netlist after the routed repair and fill,
                                            without supplies and fill cells
``netlist/LEVEL.pg.v``                      the same with ``VDD`` and ``VSS`` and every instance
``spef/LEVEL_CORNER.spef``                  the sign-off parasitics (max RC at slow, min at fast)
``sdc/LEVEL.MODE.CORNER.sdc``               constraints of ``func`` and ``shift`` at each corner
==========================================  =====================================================

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The top's Liberty of each corner is written in a session
with that corner alone loaded, from the functional constraints without the
driving cells, on the sign-off parasitics of that corner. The lane's was
written the same way by the flow, on its own extraction.

The constraint files stand alone. They source nothing, and every budget that
the project's constraints count from the mean clock arrival is resolved to a
number on the ideal clock (below). Clocks are propagated inside the block, as
in the sign-off runs. Each file is read back in a fresh session of the open
timer with the netlist, Liberty and SPEF of the hand-off, and every timing end
keeps the slack of the sign-off run of its mode and corner to 4 fs. Reading the
top's functional files gives 24 warnings for ``cfg_data`` bits 5 to 7 of the
lanes, which have no timing check in the lane's model. The sign-off runs give
the same warnings.

Pins
----

Every signal pin is a Metal4 shape of 0.20 x 0.72 um on the north or south
edge. The x spans below are the pin placer's in this build. The LEF of the
hand-off is the reference.

======================================================  =====  ==================
Interface                                               Edge   x (um)
======================================================  =====  ==================
Pair a: ``smp_a``, ``afe_adc_a``, ``afe_phase_a``       south  518.60 to 854.80
Pair b: ``smp_b``, ``afe_adc_b``, ``afe_phase_b``       south  1583.30 to 1919.50
Pair c: ``smp_c``, ``afe_adc_c``, ``afe_phase_c``       south  2648.00 to 2984.20
Pair d: ``smp_d``, ``afe_adc_d``, ``afe_phase_d``       south  3712.70 to 4048.90
``rxclk``                                               south  2118.80
Decoder: ``rx_sym_valid``, ``rx_soft_p``, ``rx_dec_p``  north  803.36 to 3785.56
Transmit: ``tx_sym_p``, ``tx_sym_valid``                north  2981.48 to 3006.88
``txclk``                                               north  2165.00
``pclk``                                                north  2103.68
APB: ``apb_*``                                          north  19.64 to 4206.40
Resets: ``rst_*``                                       north  2398.52 to 3129.52
Test: ``test_clk``, ``test_mode``, ``scan_en``          north  2152.40 to 2876.68
Scan: ``scan_in``, ``scan_out``                         north  10.40 to 4205.56
Supplies: ``VDD``, ``VSS``                              (all)  TopMetal2 straps
======================================================  =====  ==================

Each south pin of a pair sits right below its lane pin, with its port buffer
between them in the strip. The APB and scan buses are spread along most of the
north edge.

Clocks
------

Each clock enters at one pin and is buffered inside. rxclk comes in at the
south edge below the channel between lanes b and c and climbs that channel to
its root in the centre slice. txclk and pclk enter at the north centre. Each
smp_p runs straight across the strip into lane p. test_clk enters at the
north edge and reaches every domain through the clock muxes in shift mode.

Budgets, from the specification:

=================================  ==================================
Item                               Limit
=================================  ==================================
rxclk, txclk insertion             5.1 ns from the block pin
smp insertion                      2.7 ns from the lane pin
Skew in a lane, one domain         0.6 ns
Skew across the block, one domain  0.8 ns
=================================  ==================================

Measured by the clock check, the late arrival of the rising edge at every flop
and SRAM clock pin, flat with the lane netlists and the flow's extracted RC
(the same RC at both corners). Times in ns.

======  =====  ===============  =========  ===============  =========
Clock   Sinks  Slow insertion   Slow skew  Fast insertion   Fast skew
======  =====  ===============  =========  ===============  =========
rxclk   2981   2.433 to 2.674   0.240      1.144 to 1.283   0.139
txclk   779    1.508 to 1.852   0.344      0.625 to 0.804   0.179
pclk    449    1.606 to 1.759   0.153      0.678 to 0.777   0.099
smp_p   2422   1.361 to 1.717   0.355      0.591 to 0.734   0.143
======  =====  ===============  =========  ===============  =========

The smp rows are those of each lane, which agree to 2 ps, timed from the
top's driver of the lane pin. Within a lane, txclk skews by 0.256 ns at slow
and rxclk, which clocks only 24 registers there, by 0.003 ns.

The neighbours' trees should put their interface registers at the mean
arrival of our registers, since the port budgets count from there. Measured
by the top's sign-off run at its registers, in ns. They are estimates, since
the lanes' clock pins load the top's tree through their views.

==========================  =====  =====  =====
Clock                       Slow   Typ    Fast
==========================  =====  =====  =====
rxclk                       2.621  1.709  1.164
txclk                       1.859  1.172  0.776
pclk                        1.650  1.038  0.690
test_clk (shift)            4.067  2.499  1.619
==========================  =====  =====  =====

I/O budgets
-----------

In ``func`` the ADC words are timed at the pin against their own sample
clock. Every other clocked port counts from the mean clock arrival at the top's
registers, because the neighbours' trees match ours. An input budget is the
neighbour's share, from that arrival to our pin. An output budget is what the
neighbour keeps before its capturing edge. The raw resets and the scan pins
carry only a bound from the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 9 9 32

   * - Ports
     - Dir
     - Clock
     - Max (ns)
     - Min (ns)
     - Counts from
   * - ``afe_adc_p``
     - in
     - smp_p
     - 2.8
     - 0.8
     - smp_p at the pin
   * - ``afe_phase_p``
     - out
     - rxclk
     - 3.2
     - 0.0
     - mean rxclk arrival
   * - ``rx_sym_valid``, ``rx_soft_p``, ``rx_dec_p``
     - out
     - rxclk
     - 4.0
     - 0.0
     - mean rxclk arrival
   * - ``tx_sym_p``, ``tx_sym_valid``
     - in
     - txclk
     - 3.6
     - 0.0
     - mean txclk arrival
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - pclk
     - 9.0
     - 0.0
     - mean pclk arrival
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - pclk
     - 9.0
     - 0.0
     - mean pclk arrival
   * - ``rst_*``
     - in
     - none
     - 4.0
     - no hold
     - the pin, to the first synchronizer stage
   * - ``scan_in``, ``scan_out``
     - in, out
     - none
     - 4.0
     - no hold
     - the pin

Every input is driven by ``sg13g2_buf_4`` and every output sees 20 fF. The
setup uncertainty is 0.24 ns on the 125 MHz clocks and 0.5 ns on pclk and
test_clk, hold 0.05 ns, with 5 % early and late derates on cells and nets.

In ``shift`` every tester input (``afe_adc_*``, ``tx_sym_*``, the APB inputs
and ``scan_in``) has 0.0 to 10.0 ns and every output 10.0 ns, from the mean
test_clk arrival. ``smp_p``, ``rxclk`` and ``txclk`` are held low, since the
lanes' muxes sit inside their views.

The hand-off constraints add the arrival of the register that the sign-off
took as nearest the mean at that corner, early for ``-min`` and late for
``-max``, to each input delay and take it off each output delay. For example
``tx_sym_a[0]`` at slow reads 1.765 ns and 5.553 ns after the ideal txclk edge.
Measured reference arrivals of the top, in ns:

========  ======  ========================================  =====  =====
Clock     Corner  Reference register                        Early  Late
========  ======  ========================================  =====  =====
rxclk     slow    ``u_dfe_d.threshold[8][0]``               2.487  2.755
rxclk     typ     ``u_config_rxclk.value[24]``              1.622  1.796
rxclk     fast    ``u_dfe_d.threshold[19][3]``              1.105  1.223
txclk     slow    ``u_config_txclk.value[0]``               1.765  1.953
txclk     typ     ``u_tx_input.valid``                      1.113  1.231
txclk     fast    ``u_tx_input.symbol_c[1]``                0.737  0.815
pclk      slow    ``u_apb.lane_adapt[2][1]``                1.566  1.734
pclk      typ     ``u_apb.lane_adapt[1][0]``                0.985  1.090
pclk      fast    ``u_apb.lane_adapt[2][0]``                0.655  0.725
test_clk  slow    ``u_dfe_c.threshold[6][8]``               3.849  4.260
test_clk  typ     ``u_dfe_b.threshold[3][1]``               2.366  2.619
test_clk  fast    ``u_dfe_b.threshold[3][1]``               1.535  1.699
========  ======  ========================================  =====  =====

The reference arrivals are estimates for the same reason as the mean
arrivals. Read with the bare budgets on the ideal clock instead, the lane's
functional constraints at slow miss setup by 0.079 ns and hold by 0.665 ns
(``make handoff-bad``), so the resolved files must be used.

Resets
------

Each domain has its own active-low raw reset, asserted asynchronously and
released through a two-flop synchronizer in each partition that uses it. A
reset ends at the second edge of its domain's clock after the raw reset rises.
The lengths below assume running clocks, since they cover the slowest
synchronizer that must see the reset (pclk needs three cycles to see an smp
reset).

====================================  =========  ============================
Port                                  Domain     Shortest assertion
====================================  =========  ============================
``rst_smp_a_n`` to ``rst_smp_d_n``    smp_p      8 cycles, 64 ns
``rst_rxclk_n``                       rxclk      8 cycles, 64 ns
``rst_txclk_n``                       txclk      8 cycles, 64 ns
``rst_pclk_n``                        pclk       4 cycles, 80 ns
====================================  =========  ============================

The resets need no order. Each can be applied alone, with the effects that the
interface document lists, and the bench applies them alone and together
(``test=reset_smp``, ``test=reset_domains``, ``test=reset_all``, all passing
in the top's sign-off run). After its own reset a domain asks for its
configuration again, and the pclk side resends it. The first APB access
that succeeds completes at the fourth pclk edge after the raw reset rises.
Alignment starts once every lane has written 24 words after the last reset
ends, with ``CONTROL.align_enable`` set (its reset value). Through a scan test
every raw reset must be held high, since in test mode the resets bypass their
synchronizers and would clear the chains.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. Its pins are horizontal
TopMetal2 straps 4.0 um wide, at a pitch of 50.4 um for each net, across the
whole width, and the port's grid connects to them. Below them the top has
Metal1 rails and, in the band and the channels, upright TopMetal1 straps
(2.2 um wide, 75.6 um pitch). Each lane's supply pins are its own TopMetal1
straps at the same pitch, fed by the top's TopMetal2, with Metal5 straps over
its SRAMs.

The static IR budget of 3 % is shared as 2 % in the lane and 1 % in the top.
Measured by the sign-off ``ir`` check at the power of the bench workload:

=====  ======  ================  ===================
Level  Budget  Measured          Power
=====  ======  ================  ===================
Lane   2 %     0.083 %, 1.0 mV   33.2 mW
Top    1 %     0.108 %, 1.3 mV   166.1 mW (estimate)
=====  ======  ================  ===================

The top's run counts the lanes through their views and their own runs' power
(132.9 mW of the 166.1 mW), so its figures are estimates. Current density was
not judged.

Keep-outs and channels
----------------------

The block's abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, with a notch at each pin on Metal4, so the port routes nothing
across the block. On TopMetal2 the obstruction also covers the supply straps,
as the lane's does on TopMetal1, where the top's grid tool still connected to
them. Inside, the lanes stand at x 0.00, 1064.70, 2129.40 and
3194.10 um on a strip of two rows (7.56 um) along the south edge, leaving
channels of 39.90 um. The strip's lower row holds the south port buffers, and
its upper row is cut by the lanes' 2.0 um halo so that no rail of the top
touches a lane's edge rail. The channels carry a soft blockage, so only clock
tree and repair buffers stand in them. In each lane the SRAM column has a
5.0 um halo and 40 um channels between the SRAMs.

Scan and test
-------------

Scan is mux-D with 20 chains. Chains 4p to 4p+3 run through lane p (pair a is
p = 0) and chains 16 to 19 through the top, each ordered by clock domain with
a lockup latch where it changes domain. Measured by the chain trace
(``build/checks/scan/rxdsp_top.chains``):

==========  =====================  ===============
Chains      Flops                  Lockup latches
==========  =====================  ===============
4p to 4p+3  658, 658, 658, 655     1, 0, 0, 1
16 to 19    840, 840, 840, 837     2, 0, 0, 0
==========  =====================  ===============

``test_mode`` is held high through a scan test, so every clock mux selects
``test_clk`` (40 ns, 25 MHz), and low in functional use. ``scan_en`` selects
shift and is low in functional use, where ``scan_out`` is don't-care.
``afe_adc_*`` and ``tx_sym_*`` are tester inputs in shift mode. The SRAMs'
BIST inputs are tied inactive. The scan check shifts every chain on the
routed netlists but does not test capture.

The lane's abstract
-------------------

The lane LEF gives the outline, 130 signal pins of the same shape as the
top's, on the north and south edges, and ``VDD`` and ``VSS`` as TopMetal1
straps. Every layer from Metal1 to TopMetal1 is obstructed over the whole
lane, notched at the pins. The lane Liberty is one cell for each corner with
setup, hold and clock-to-output arcs and the clock tree delays of smp, rxclk
and txclk, written on the flow's own extraction.

Its limits:

* It times no path from ``test_clk``. The mean test_clk arrival at the lane's
  registers from its pin (2.117 ns at slow, 1.345 ns typ, 0.887 ns fast) is
  written beside the abstract, not into it. Flat, the lanes' test clock
  arrives later than their views state, which is the shift hold miss above.
* It leaves out path exceptions with ``-through`` or ``-to``, so arcs through
  such paths may be tighter than the lane's constraints.
* Its obstruction hides the via stacks on the lane's south edge rails. The
  top's Metal5 comes within 0.21 um of them (M5.b and M5.e, open).
* It is written on one RC corner for all three timing corners, where the
  sign-off parasitics use max RC at slow and min RC at fast.

Estimates
---------

These figures rest on the lane abstract, and are estimates:

* the top's sign-off slack (setup +0.153 ns, hold +0.020 ns, worst of both
  modes and three corners), its clock skew and latency, which count the top's
  registers only, and the mean arrivals and reference registers above;
* the top's Liberty, which models the lanes by their Liberty and, like the
  lane's, leaves out exceptions with ``-through`` or ``-to``;
* the top's IR drop and power.

The SRAM has the kit's Liberty at all three corners, so no figure here rests on
a typical-only model. The clock check and the flat timing use the lane
netlists, so their figures are measured, on the flow's extraction.

Not checked
-----------

* Flat timing of the block at the sign-off parasitics. The project's flat
  timing uses the flow's extraction. There, ``func`` passes (setup +0.264 ns
  at slow, hold +0.063 ns at fast) and ``shift`` hold misses (-1.168 ns at
  slow, -0.549 ns at fast).
* The top's Liberty and LEF against its layout, and their use in a port-level
  run. The top's Liberty is checked only to be written and not empty.
* Spacing and density at the block outline against the port's neighbours, and
  routing to the pins from outside.
* LVS of the supply netlists of the hand-off. The sign-off LVS compares the
  GDS with the netlist that it writes from the same layout.
* Crosstalk, current density and the clock check at the typical corner.
* Scan capture.
