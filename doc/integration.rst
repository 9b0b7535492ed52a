Opunake-RXDSP integration notes
===============================

``rxdsp_top`` is a hard block of 4219.20 x 1054.62 um for one copper port.
Four hardened lanes (``rxdsp_lane``, 1024.80 x 884.52 um each) stand along the
south edge in pair order, each facing its slice of the AFE, and the top's own
logic fills a band of 43 rows above them. The decoder, the transmit path, the
APB bus and the resets connect along the north edge. These notes give the
port integration owner what the block expects of its neighbours and what we
measured.

Release 1.1 is ECO 1 on the routed and signed-off top of release 1.0 (commit
14672bf). It adds a fault bit for each lane to STATUS and its enable to IRQ_EN
(below). The change was made on the filled layout of release 1.0, where 34
cells were added in free sites of the band and 76 nets were routed again. No
cell of release 1.0 was moved or removed, and the lanes, the ports, the pins
and the outline are those of release 1.0. The RTL, bench and model of release
1.0 stay in the tree as they were, and release 1.1 applies its change to them
as a patch.

Release 1.1 is commit 16aff6e. Its figures come from run 019, on the working
build of commit 0bb5ab1, whose sources and layout scripts are those of the
release, and ``make signoff`` from a clean clone of the release gave the same
(run 021). Run 019 holds the lane's sign-off (``build/signoff/rxdsp_lane``),
the sign-off of the ECO's layout (``build/signoff/rxdsp_top_eco1``) and the
project's checks on that layout (``build/checks_eco1``). Release 1.0's top was
signed off and checked again in the same run (``build/signoff/rxdsp_top`` and
``build/checks``), with the figures of run 017, and its figures are kept where
a reader needs both releases. ``make handoff`` built the views of release 1.1
on the same build (run 019). Budgets are the specification's and the
constraints'. Measured figures are kept in tables of their own, and a figure
that rests on the lane's abstract is marked as an estimate.

Status
------

Release 1.1 passes its whole sign-off (``SIGNOFF PASS rxdsp_top_eco1``, run
019), and the lane and release 1.0's top pass theirs in the same run.
``signoff/pending`` is empty. The ECO's sign-off finds 34 cells added and none
moved, resized or removed, keeps the ports, pins, pin order, outline and
placement of release 1.0, and counts 102 nets as rerouted (the ECO script
itself routed 76 again). It proves the layout equal to the patched RTL to the
same extent as release 1.0's, with the next states of 56 registers resting on
random runs in both. Every bench run passes at both levels,
``test=reset_txclk_traffic`` and ``test=reset_minimum`` included, and so do
the gate-level runs on the synthesized and final netlists. The top's drc finds
no marker, and its electrical check finds no pin over its slew, load or fanout
limit.

The project's checks pass on the ECO's layout in run 019: flat timing in both
modes at both corners (``make eco1-flat-timing``), the clock check, the scan
shift, the Gray table, the four-state reset on RTL and netlists, the bench's
slew test on the signed-off netlists (``make eco1-slew-netlist``) and the loop
latency, at most 6.552 cycles against 7 (``make eco1-loop-latency``).

The top's slacks of both releases at each mode and corner, from their
sign-off runs in run 019, in ns:

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
=====  ======  ===========  ===========  ===========  ===========
func   slow    +0.394       +0.394       +0.277       +0.328
func   typ     +1.611       +1.611       +0.151       +0.181
func   fast    +2.223       +2.223       +0.076       +0.093
shift  slow    +18.283      +18.283      +0.481       +0.482
shift  typ     +18.760      +18.760      +0.225       +0.225
shift  fast    +18.973      +18.973      +0.101       +0.101
=====  ======  ===========  ===========  ===========  ===========

=====  ==========  =========  =======  ===========  =======
Level  Setup (ns)  Hold (ns)  IR drop  DRC markers  Verdict
=====  ==========  =========  =======  ===========  =======
Lane   +0.245      +0.035     0.076 %  0            PASS
Top    +0.394      +0.093     0.086 %  0            PASS
=====  ==========  =========  =======  ===========  =======

The second table gives the worst of both modes and three corners, from run
019. The top's slacks rest on the lane's abstract and are estimates.

Registers of release 1.1
------------------------

Release 1.1 adds two fields to registers that release 1.0 already has:

* STATUS bits 13:10, read only. Bit 10+p is one while LANE_STAT of lane p
  reads one in bit 0 (late error) or bit 1 (out-of-sequence error).
* IRQ_EN bits 13:10, the interrupt enables of these bits.

The addresses, the ports, the other fields and every reset value are those of
release 1.0, and ID reads the same. The fields are defined in "Opunake-RXDSP
interface", section Registers.

The firmware takes ``apb_irq`` and reads STATUS as before. A set bit 10+p
points it to LANE_STAT of lane p, which tells a late error from an
out-of-sequence error. Writing ones to LANE_STAT bits 1:0 clears the lane's
flags, and STATUS bit 10+p falls once the clear has reached the lane and the
cleared flags have crossed back. A write to STATUS bits 13:10 has no effect.
The slip and store-wrap flags (LANE_STAT bits 3:2) do not count, because both
are set on a working link.

``apb_irq`` is still a pclk register. A lane's flag reaches STATUS 3 or 4 pclk
edges after the lane sets it, and raises ``apb_irq`` one edge later if it is
enabled. An IRQ_EN write that enables a bit already set raises ``apb_irq`` at
the edge that ends the write. The cases where writes and faults meet are
listed in "Opunake-RXDSP interface", section Outcomes where requests meet.

In release 1.0 bits 13:10 of both registers read zero and their enables are
not stored, so the firmware can tell the releases apart by writing ones to
IRQ_EN bits 13:10 and reading them back.

Views
-----

``make handoff`` builds the views of release 1.1 into ``build/handoff``, and
``make handoff RELEASE=1.0`` those of release 1.0. The top's views of release
1.1 come from the ECO's final database and GDS and from the ECO's sign-off
run, and the lane's views are the same in both releases. The first line of
``MANIFEST.tsv`` names the release and the layout of each level, and the rest
list each file with its size, sha256, commit and the command that made it.
Before it writes anything, the target checks that every layout and
constraint file that each sign-off run read is the one built now, and it
fails on a view that is missing or empty. On the build of run 019 it wrote
the 32 views, and the manifest's first line reads ``release 1.1: rxdsp_top
from build/eco1 (ECO 1 on the routed top of release 1.0), rxdsp_lane from
build/rxdsp_lane``.

==============================  ========================================  ====================================
File                            Contents                                  Release 1.1 source
==============================  ========================================  ====================================
``gds/rxdsp_top.gds``           the block with the four lanes and their   the ECO's final GDS
                                SRAMs merged
``gds/rxdsp_lane.gds``          the lane                                  the lane's final GDS
``lef/rxdsp_top.lef``           abstract of the block, written from its   the ECO's final database
                                final layout
``lef/rxdsp_lane.lef``          the lane's abstract, as the top's         the lane's abstract
                                sign-off used it
``lib/rxdsp_top_CORNER.lib``    timing model of the block at slow, typ    the ECO's final database, on the
                                and fast                                  ECO's sign-off parasitics
``lib/rxdsp_lane_CORNER.lib``   the lane's timing model, as the top's     the lane's abstract
                                sign-off used it
``netlist/LEVEL.v``             final netlist after the routed repair     the final database of the ECO or the
                                and fill, without supplies and fill       lane
                                cells
``netlist/LEVEL.pg.v``          the same with ``VDD`` and ``VSS`` and     as ``netlist/LEVEL.v``
                                every instance
``spef/LEVEL_CORNER.spef``      the sign-off parasitics (max RC at slow,  the sign-off run of the ECO or the
                                min at fast)                              lane
``sdc/LEVEL.MODE.CORNER.sdc``   constraints of ``func`` and ``shift`` at  resolved on the final DEF and the
                                each corner                               SPEF of the same level
==============================  ========================================  ====================================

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
must keep the slack of the sign-off run of its mode and corner. For release
1.0 they kept it to 4 fs (``make handoff``, run 017), and for release 1.1 too,
at 17,435 functional and 14,268 shift ends of the top (``make handoff``, run
019). Reading the top's
functional files of release 1.0 gives 24 warnings for ``cfg_data`` bits 5 to
7 of the lanes, which have no timing check in the lane's model, and the top's
sign-off gives the same 24 warnings at each corner (run 017). The ECO's
sign-off gives the same 24 at each corner (run 019).

Pins
----

Every signal pin is a Metal4 shape of 0.20 x 0.72 um on the north or south
edge. The x spans below are read from the top's final layout of run 017,
from the left edge of the first pin to the right edge of the last, or at the
centre of a single pin. The ECO keeps the ports, the pins, their order and
the outline of release 1.0, which the frozen check of its sign-off confirms
(run 019), so the spans hold for both releases. The LEF of the hand-off is the
reference.

======================================================  =====  ==================
Interface                                               Edge   x (um)
======================================================  =====  ==================
Pair a: ``smp_a``, ``afe_adc_a``, ``afe_phase_a``       south  521.96 to 804.40
Pair b: ``smp_b``, ``afe_adc_b``, ``afe_phase_b``       south  1586.66 to 1869.10
Pair c: ``smp_c``, ``afe_adc_c``, ``afe_phase_c``       south  2651.36 to 2933.80
Pair d: ``smp_d``, ``afe_adc_d``, ``afe_phase_d``       south  3716.06 to 3998.50
``rxclk``                                               south  2100.42
Decoder: ``rx_sym_valid``, ``rx_soft_p``, ``rx_dec_p``  north  773.96 to 3880.48
Transmit: ``tx_sym_p``, ``tx_sym_valid``                north  1850.84 to 1880.44
``txclk``                                               north  2062.62
``pclk``                                                north  2050.02
APB: ``apb_*``                                          north  19.64 to 4206.40
Resets: ``rst_*``                                       north  1643.36 to 2388.64
Test: ``test_clk``, ``test_mode``, ``scan_en``          north  1952.48 to 2181.16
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
The ECO's four flops take existing pclk leaf nets, and no clock buffer was
added.

Budgets, from the specification:

=================================  ==================================
Item                               Limit
=================================  ==================================
rxclk, txclk insertion             5.1 ns from the block pin
smp insertion                      2.7 ns from the lane pin
Skew in a lane, one domain         0.6 ns
Skew across the block, one domain  0.8 ns
=================================  ==================================

Measured by the clock check on the ECO's layout (``make eco1-clock-check``,
run 019), the late arrival of the rising edge at every flop and SRAM clock pin,
flat with the lane netlists on the flow's extraction, whose capacitance is
taken 12 % above nominal at slow and 12 % below at fast, as in sign-off.
Times in ns.

======  =====  ===============  =========  ===============  =========
Clock   Sinks  Slow insertion   Slow skew  Fast insertion   Fast skew
======  =====  ===============  =========  ===============  =========
rxclk   2981   2.722 to 2.898   0.175      1.111 to 1.200   0.089
txclk   779    1.606 to 2.043   0.437      0.672 to 0.863   0.191
pclk    453    1.467 to 1.782   0.315      0.580 to 0.726   0.146
smp_p   2423   1.298 to 1.670   0.370      0.530 to 0.705   0.174
======  =====  ===============  =========  ===============  =========

Only pclk differs from release 1.0, which has 449 sinks from 1.466 to 1.781
ns at slow (``make clock-check``, run 019). The smp rows are those of each lane, which agree to 2
ps, timed from the top's driver of the lane pin. Within a lane, txclk skews
by 0.361 ns at slow and rxclk, which clocks only 24 registers there, by 0.009
ns.

The neighbours' trees should put their interface registers at the mean
arrival of our registers, since the port budgets count from there. Measured
by the ECO's sign-off (run 019) at its registers, in ns. They lie within 2 ps
of release 1.0's, and they are estimates, since the lanes' clock pins load the
top's tree through their views.

==========================  =====  =====  =====
Clock                       Slow   Typ    Fast
==========================  =====  =====  =====
rxclk                       2.656  1.663  1.104
txclk                       1.910  1.205  0.805
pclk                        1.436  0.895  0.587
test_clk (shift)            3.498  2.080  1.307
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
``test_clk`` is held low in ``func``.

In ``shift`` every tester input (``afe_adc_*``, ``tx_sym_*``, the APB inputs
and ``scan_in``) has 0.0 to 10.0 ns and every output 10.0 ns, from the mean
test_clk arrival. ``smp_p``, ``rxclk`` and ``txclk`` are held low. The lanes'
views time their registers from test_clk as well, with each lane's own
insertion, so paths across the lane boundary are timed at the top and the
lanes' inner paths at the lane level.

The hand-off constraints add the arrival of the register that the sign-off
took as nearest the mean at that corner, early for ``-min`` and late for
``-max``, to each input delay and take it off each output delay. The reference
registers and arrivals below are those of ``make handoff`` on release 1.0
(run 017). Release 1.1 takes its own from the ECO's sign-off (run 019). At
slow they are the same registers for rxclk, txclk and pclk, and at the other
corners and for test_clk another register near the mean was taken in places.
The hand-off files of each release carry their own. In release 1.0 ``tx_sym_a[0]`` at slow reads 1.814 ns and 5.605
ns after the ideal txclk edge. Reference arrivals of the top of release 1.0,
in ns:

========  ======  =========================================================  =====  =====
Clock     Corner  Reference register                                         Early  Late
========  ======  =========================================================  =====  =====
rxclk     slow    ``u_dfe_b.tap_4[8]``                                       2.523  2.789
rxclk     typ     ``u_dfe_b.threshold[15][10]``                              1.579  1.747
rxclk     fast    ``u_config_rxclk.value[0]``                                1.048  1.159
txclk     slow    ``u_tx_input.symbol_d[2]``                                 1.814  2.005
txclk     typ     ``u_tx_input.symbol_d[2]``                                 1.145  1.265
txclk     fast    ``u_tx_input.symbol_d[2]``                                 0.765  0.846
pclk      slow    ``u_apb.u_sender_lane_b.held[21]``                         1.367  1.512
pclk      typ     ``u_apb.u_sender_lane_b.held[21]``                         0.850  0.940
pclk      fast    ``u_apb.u_sender_lane_a.u_sync_handshake.sync_stage2[1]``  0.556  0.616
test_clk  slow    ``u_dfe_b.partial[14]``                                    3.323  3.673
test_clk  typ     ``u_dfe_d.tap_12[12]``                                     1.975  2.184
test_clk  fast    ``u_dfe_d.level_used[9]``                                  1.241  1.373
========  ======  =========================================================  =====  =====

The reference arrivals are estimates for the same reason as the mean
arrivals. Read with the bare budgets on the ideal clock instead, the lane's
functional constraints at slow miss setup by 0.076 ns and hold by 0.687 ns
(``make handoff-bad``, run 019), so the resolved files must be used.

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

The resets need no order. Each can be applied alone, with the effects listed
in "Opunake-RXDSP interface", section Resets alone. The bench applies them alone, together and at
their minimum lengths, during traffic too (``test=reset_smp``,
``test=reset_domains``, ``test=reset_all``, ``test=reset_txclk_traffic``,
``test=reset_minimum``), and every one passes at both levels in run 019.
After its own reset a domain asks for its configuration again, and the pclk
side resends it. The first APB access that succeeds completes at the fourth
pclk edge after the raw reset rises. Alignment starts once every lane has
written 24 words after the last reset ends, with ``CONTROL.align_enable`` set
(its reset value). Through a scan test every raw reset must be held high,
since in test mode the resets bypass their synchronizers and would clear the
chains.

After a txclk reset each lane writes its first row at the second txclk edge
out of reset, since at the first its input register takes that row from the
top's register. At each of the first three smp edges out of a lane's reset its
read row restarts at ``W_k - 3``, with no slip and no freeze, because the
pointer synchronizer fills over the first two. The specification gives both
under Transmit store and Read row and slips.

A pclk reset leaves the lanes' flags as they are, so STATUS bits 13:10 read
zero after it until the flags have crossed again. An smp reset of lane p
clears its flags, and STATUS bit 10+p falls once that has crossed.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

We check that every control output is known after reset, on the RTL (``make
xcheck``) and on the final netlists (``make xcheck-netlist``). Every register
and SRAM row starts unknown. The resets are held for 20 cycles with the
clocks running and released together, and from then on no control output may
be unknown at an rxclk or pclk edge. The top runs with the routed lane in
each lane, and the routed lane also runs alone, in a bench that drives its
ports as the top does. Scan is held in functional use.

=====================================  ===========  ===================
Run                                    rxclk edges  Unknown store reads
=====================================  ===========  ===================
RTL of release 1.0 (``xcheck``)        608          236
RTL of release 1.1 (``eco1-xcheck``)   608          236
Top netlist of release 1.0             608          236
Top netlist of release 1.1             608          236
Lane netlist, alone                    600          248
=====================================  ===========  ===================

The RTL figures are from ``make xcheck`` and ``make eco1-xcheck``, and the
netlist figures from ``make xcheck-netlist`` and ``make eco1-xcheck-netlist``,
all in run 019, and every run passes. The lane is the same in both releases.
The unknown reads are smp edges that read an unknown word from the window 2
store (of lane a in the top's runs).

The check cannot see every reset left out. A register that only follows
other registers is filled while the clocks run in reset, so its missing reset
does not show. With the reset of one flop tied high at a time, the check
caught 27 of 100 lane flops and 14 of 60 top flops drawn at random (a one-off
probe when the check was written, not a make target). The resets must
therefore be applied with running clocks.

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
Measured by the sign-off ``ir`` check at the power of the bench workload (run
019):

=====  ======  ================  ===================
Level  Budget  Measured          Power
=====  ======  ================  ===================
Lane   2 %     0.076 %, 0.9 mV   33.1 mW
Top    1 %     0.086 %, 1.0 mV   165.5 mW (estimate)
=====  ======  ================  ===================

The top's run counts the lanes through their views and their own runs' power
(132.4 mW of the 165.5 mW), so its figures are estimates. Current density
was not judged.

Keep-outs and channels
----------------------

The block's abstract obstructs every layer from
Metal1 to TopMetal2 over the whole outline, with a notch at each pin on
Metal4, so the port routes nothing across the block. On TopMetal2 the obstruction also covers the supply straps,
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
a lockup latch where it changes domain. Within a domain the top's chains
take the nearest flop, which in release 1.0 needed 79 mm of scan wire after
global placement against 176 mm in the serpentine order used up to commit
88dc95a. The ECO stitched its four IRQ_EN flops into the pclk part of chain
16, between ``u_apb.kp[3]`` and ``u_apb.kp[1]``, so that chain grows from 840
flops to 844. Measured by the chain trace on the ECO's layout
(``build/checks_eco1/scan/rxdsp_top.chains``, ``make eco1-scan-shift``, run
019):

==========  =====================  ===============
Chains      Flops                  Lockup latches
==========  =====================  ===============
4p to 4p+3  658, 658, 658, 656     1, 0, 0, 1
16 to 19    844, 840, 840, 837     2, 0, 0, 0
==========  =====================  ===============

``test_mode`` is held high through a scan test, so every clock mux selects
``test_clk`` (40 ns, 25 MHz), and low in functional use. ``scan_en`` selects
shift and is low in functional use, where ``scan_out`` is don't-care.
``afe_adc_*`` and ``tx_sym_*`` are tester inputs in shift mode. The SRAMs'
BIST inputs are tied inactive. The scan check shifts every chain on the
routed netlists but does not test capture. It shifts 22,000 bits through the
top's 20 chains on the ECO's layout and 21,920 on release 1.0 (``make
eco1-scan-shift`` and ``make scan-shift``, run 019).

The lane's abstract
-------------------

The lane LEF gives the outline, 130 signal pins of the same shape as the
top's, on the north and south edges, and ``VDD`` and ``VSS`` as TopMetal1
straps. Every layer from Metal1 to TopMetal1 is obstructed over the whole
lane, notched at the pins. The lane Liberty is one cell for each corner with
setup, hold and clock-to-output arcs and the clock tree delays of smp, rxclk,
txclk and test_clk. The test_clk arcs come from the lane's shift constraints,
the asynchronous pins' arcs from a view with ideal clocks and the others from
its functional constraints. Both releases use the same lane and the same
abstract.

Its limits:

* The mean test_clk arrival at the lane's registers from its pin (2.3671 ns
  at slow, 1.4401 ns typ, 0.9105 ns fast) is written beside the abstract in
  ``rxdsp_lane_CORNER.test_clock.tcl``, not into it. The top's flow reads it
  to balance the test clock at each lane's pin.
* It leaves out path exceptions with ``-through`` or ``-to``, so arcs through
  such paths may be tighter than the lane's constraints.
* Its obstruction hides every shape near the lane's edge. The lane's rows
  stand one site in from its sides and two tracks up from its south edge, so
  that no shape of its GDS reaches past the outline (``make outline-shapes``,
  run 019), and the top's drc finds no marker against them.
* It is written on the flow's own extraction, with the capacitance of each
  corner's RC corner, and not on the lane's sign-off parasitics.

Drivers without parasitics
--------------------------

Flat timing, the Gray table and the loop latency list by class every driver
whose net has no RC. In run 019 both releases give the same classes.

==================================  ===========  ===============
Class                               Flow's SPEF  Signed-off SPEF
==================================  ===========  ===============
SRAM outputs without load           276          276
Clock buffers without sinks         16           16
Top input ports without load        0            10
==================================  ===========  ===============

The counts on the flow's SPEF come from flat timing and the Gray table, and
those on the signed-off SPEF from the loop latency, each run on both releases
in run 019 (``make flat-timing``, ``make gray-table``, ``make loop-latency``
and their ``eco1-`` forms). An SRAM output has no load because port A is
write-only and the store reads only part of port B, and a net with one pin is
not routed. The clock buffers are leaf buffers whose SRAM clock pin the clock
tree stage moved up the tree. The ten ports are ``apb_paddr[1:0]`` and
``apb_pwdata[31:24]``, which the block does not read. None of these drivers
has a load, so none lies on a path that a check judges. Nothing was
annotated, and no figure changed.

A net through a lane pin has one half in each level's SPEF, and the timer
counts it as annotated when either half is there. A missing half therefore
went unseen before, and the checks now look up each half in its own level's
file. On release 1.0 every lane-pin net has both halves, except
``cfg_data[7:5]``, which the lane does not use. Flat timing, the Gray table
and the loop latency fail when a driver on a path they judge has no RC, a
lane-pin net with one half missing included. ``make flat-timing-bad``,
``make gray-table-bad`` and ``make loop-latency-bad`` show this on a copy of
the top's SPEF with one lane-pin net removed (on the build of run 019).

Estimates
---------

These figures rest on the lane abstract, and are estimates:

* the top's sign-off slack (setup +0.394 ns and hold +0.093 ns in release
  1.1, worst of both modes and three corners), its clock skew and latency,
  which count the top's registers only, and the mean arrivals and reference
  registers above;
* the top's Liberty, which models the lanes by their Liberty and, like the
  lane's, leaves out exceptions with ``-through`` or ``-to``;
* the top's IR drop and power.

The SRAM has the kit's Liberty at all three corners, so no figure here rests on
a typical-only model. Its fast view is characterized at -55 C, where the
cells' is at -40 C. The clock check and the flat timing use the lane netlists,
so their figures are measured, on the flow's extraction.

Not checked
-----------

* Flat timing of the block at the sign-off parasitics. The project's flat
  timing uses the flow's extraction at the sign-off RC corners. There, both
  modes pass on the ECO's layout (``make eco1-flat-timing``, run 019). ``func``
  has setup +0.239 ns at slow and hold +0.043 ns at fast, and ``shift`` has
  hold +0.105 ns at slow and +0.010 ns at fast (+0.104 ns and +0.010 ns in
  release 1.0).
* The top's Liberty and LEF against its layout, and their use in a port-level
  run. The top's Liberty is checked only to be written and not empty.
* Spacing and density at the block outline against the port's neighbours, and
  routing to the pins from outside.
* LVS of the supply netlists of the hand-off. The sign-off LVS compares the
  GDS with the netlist that it writes from the same layout.
* Crosstalk, current density, metal density (the sign-off drc leaves it out)
  and the clock check at the typical corner.
* Scan capture.
* The release form of the sign-off (``signoff run --release``) for release
  1.1. Release 1.0 passed it in run 018.
