Opunake-RXDSP integration notes
===============================

``rxdsp_top`` is a hard block of 4219.20 x 1054.62 um for one copper port.
Four hardened lanes (``rxdsp_lane``, 1024.80 x 884.52 um each) stand along the
south edge in pair order, each facing its slice of the AFE, and the top's own
logic fills a band of 43 rows above them. The decoder, the transmit path, the
APB bus and the resets connect along the north edge. These notes give the
port integration owner what the block expects of its neighbours and what we
measured.

Release 4.2 takes the reset off the lanes' 16-row transmit copy and skew FIFO
words and lays both outlines out again, from the same constraints, outlines
and pins. For the integrator:

* The same outline and pins at both levels and in both outlines: the lanes'
  and the tops' abstracts show 0 differences against release 4.1's
  (``flow/lib/compare_views.py``, run 043).
* Every mask changes, and every view is written again. The registers,
  latency and reset timing at the ports are release 4.1's. A skew FIFO word
  that has not been written since power-up reads as any value, and the top
  reads only words behind the write pointer, as before.
* The lane's power at the typical corner is 30.22 mW in the 4:1 block and
  30.34 mW in the narrow outline, against 30.4 mW, and the blocks' 145.32 mW
  and 144.08 mW against 152.0 mW.

Release 4.1 lays the narrow outline out again, from release 4.0's RTL,
constraints, outline and pins, so that its lane meets its placed
utilization and smp skew; the 4:1 block's layouts and views are release
4.0's. For the integrator of the narrow outline:

* The same outline and pins at both levels: the lane's and the top's
  abstracts show 0 differences against release 4.0's
  (``flow/lib/compare_views.py``, run 041).
* Every mask of the narrow outline changes, and its views are written
  again. The function, registers, latency and reset timing are release
  4.0's.
* The SRAMs' unused inputs share tie cells, at most eight to each, instead of
  one each; the lane has 86 spare groups (90 before).
* The lane's power at the typical corner is 30.38 mW (30.31 mW before)
  against 30.4 mW, and the block's 144.49 mW (143.95 mW) against 152.0 mW.

Release 4.0 mends three faults of the RTL in both outlines and lays both out
again: the 4:1 block for AFE revision B and the narrow outline for revision A
(specification, section Releases and AFE revisions). For the integrator:

* The same outline and pins at both levels and in both outlines: the lanes'
  abstracts show 0 differences (``flow/lib/compare_views.py``) and the tops'
  die areas and DEF pin sections are equal, against release 3.1's layouts
  (releases 2.2 and 3.0) built from commit 05e1ca2 on the same machine
  (run 039).
* Every mask changes, since both levels of both outlines were placed and
  routed again, and every view is written again. The 4:1 block is laid out
  from the revision B sources, so ECO 2's metal change is gone and its spare
  cells stand unused like the others.
* The ADC words meet the canceller two smp cycles later, so the latency from
  ``afe_adc_p`` to ``rx_sym`` grows by two cycles (40 rxclk cycles in the
  bench's slew run, from 38). The timing recovery loop is unchanged.
* Another domain's reset is seen through two flops of the observing clock,
  so it acts one or two cycles later than before: APB accesses to a domain
  in reset err from the third pclk edge after its raw reset falls,
  ``rx_sym_valid`` falls at the third rxclk edge after an smp reset falls,
  and a txclk reset freezes the lanes from the third smp edge. After a pclk
  reset the other domains take the reset values once it ends (interface,
  sections Access to a domain in reset and Resets alone).

Release 2.2 is ECO 2 on the routed lane and top of release 2.1, made in metal
alone. It pairs with AFE revision B, and release 2.1 with revision A: a
release must be used with its own AFE revision, since with the other one
every ADC word and phase code crosses the pins with its sign bit inverted
(specification, section Releases and AFE revisions). For the integrator:

* The south pins carry offset binary. ``afe_adc_p`` is taken with bit 9
  inverted, and ``afe_phase_p`` is driven with bit 6 inverted, so it reads
  0x40 while rxclk is in reset and until the first new code. A write to ID
  errs (interface, sections Ports of rxdsp_top and Registers).
* The same pins and outline: ``make compare-views`` against release 2.1's
  hand-off finds 0 differences at both levels (run 032).
* The same base layers and the same layers from Metal4 up, at both levels.
  The masks that change are those of Via1, Metal2, Via2 and Metal3. A
  layer-by-layer XOR of release 2.1's GDS against release 2.2's at both
  levels (``make mask-changes``, run 036) finds every other layer equal.
  Metal1 gains shapes only inside Metal1 that was there. In the lane the port net of
  ``afe_phase[6]`` keeps its old Via3 onto the Metal4 pin.
* New timing views. In the lane's Liberty ``afe_adc[9]`` moves by up to
  +131 ps setup and -131 ps hold at the slow corner, and ``afe_phase[6]`` is
  now driven by a spare inverter at the port (pin capacitance 1.1 to
  11.2 fF), while ``afe_adc[5]`` moves by 4 ps and ``afe_phase[5]`` by
  0.1 fF through coupling to the new wires. No other pin moves by more than
  1 ps (``make eco2-liberty-changes``, run 031). The netlists, SPEF and
  stand-alone SDC are written again from the ECO layouts.
* Spares left: the lane used two inv_2 (groups g0007 and g0008) and the top
  the mux2_1, one inv_2, the a21oi_1 and the buf_2 of group g0032. Every
  other spare stands as in release 2.1: in each lane 969 of 971 cells, at
  the top 980 of 984. The floorplan check reports the spares in use.
* Sign-off of release 2.2 (run 032): ``SIGNOFF PASS`` for the ECO lane and
  top with the same slack and power as release 2.1 (lane +0.288 / +0.001 ns,
  29.77 mW; top +0.048 / +0.027 ns, 142.90 mW).

Release 2.1 is release 2.0's RTL (frozen at a77db2b), function, registers,
outline and pins, laid out again so that later fixes can be made in metal
alone. For the integrator this means:

* New base layers at both levels: every mask changes, since both levels were
  placed and routed again, with spare cells added (runs 029 and 030).
* The same pins and outline: ``make compare-views`` against release 2.0's
  hand-off, built from a clone of 33371b8, finds 0 differences at both
  levels (run 030).
* New timing views, netlists, SPEF and stand-alone SDC, written from the new
  layouts. The lane's functional constraints bound its scan outputs at 1.5 ns
  from the last flop of each chain (4.0 ns before), the lane's share of the
  top's 4.0 ns bound on ``scan_out``.
* Spare cells, for a metal-only change (section Spare cells below).
* The top's shift hold repair now takes per class of end what its cause
  needs: 586 hold cells at the top in place of 2,042 (run 029).
* Sign-off of release 2.1 (run 030, ``make signoff`` in a clean clone of
  d083327): power 29.77 mW a lane and 142.89 mW for the block at the typical
  corner; slack lane +0.288 / +0.001 ns, top +0.048 / +0.027 ns (setup /
  hold, worst of both modes and three corners); IR drop 0.072 % and 0.091 %;
  clock insertion at slow rxclk 3.763 ns, txclk 2.932 ns, smp 2.194 ns. The
  sections below keep release 2.0's figures (run 027) where they were not
  measured again; the top's figures rest on the lane's abstract and are
  estimates.

Spare cells
-----------

Spare groups are placed after the scan stitch and named
``spare_<group>_<kind>_<n>`` (such as ``spare_g0000_a21oi_0``), so that a script finds them by name. Each
group holds nand2, nor2, inv_2, buf_2, mux2, xor2, a21oi and o21ai (at the
top two each of nand2, nor2 and inv_2), with every input on a tie-low cell
and every output on a net of its own. Grid groups stand at each tile of 100
um in the lane (85 groups, every point of the rows within 95.7 um of one) and
of 200 um at the top (58 groups, within 184.8 um). Groups with four spare
scan flops (``sg13g2_sdfrbp_1``) stand at the registers of the units that
fixes touch most: in the lane u_lms, u_canceller and u_config (24 flops), at
the top u_apb, the error returns and the DFEs (100 flops, with one more in
each grid group). A spare flop is off the scan chains, its CLK is on the root
net of its domain's clock tree (so the tree balances it), and its D, SCE, SCD
and RESET_B are tied low: a metal fix joins D and, where needed, RESET_B to
its new logic and the domain's reset. Gates and ties are dont_touch; the
sign-off's structure and equivalence checks pass with the spares in and
list no exception for them (run 030).
Figures by master and the mix's limits are in run 029.

Release 2.0 is the next spin of the block, made for power. ECO 1 of release
1.1 is folded into the RTL (commit 8014451), registers that hold in most
cycles are behind clock gates, and the clock trees of both levels are built
again. Both levels were placed and routed afresh, with every pin where
release 1.1 has it. For the integrator this means:

* No port, pin, outline or register changes (section Pins). The STATUS and
  IRQ_EN bits that ECO 1 added now stand in the RTL and behave as in release
  1.1.
* The typical power on the bench's workload falls from 33.10 to 29.85 mW for
  the lane and from 165.6 to 142.53 mW for the block, from the baseline of
  run 022 to run 027 (section Supplies, and the document "Power").
* Clock insertion at the block pins changed, and with it the mean arrivals
  from which the port budgets count (section Clocks).
* The timing views and every other hand-off view are new, since they are
  written from the new layout (section Views).

Releases 1.1 and 1.0 can still be built from clones of their commits, 16aff6e
and 14672bf (the document "Releases", section Rebuilding a release).

The figures of release 2.0 come from run 027: the sign-off of both levels
and the project's checks on the working build of the release commit 33371b8
(``build/signoff/rxdsp_lane``, ``build/signoff/rxdsp_top`` and
``build/checks``), and ``make signoff`` from a clean clone of that commit,
which gave the same layouts and figures. Where a figure of release 1.1 is
kept for comparison, it is from run 019. Budgets are the specification's and
the constraints'. Measured figures are kept in tables of their own, and a
figure that rests on the lane's abstract is marked as an estimate.

Status
------

In run 027 the lane draws 29.85 mW against its goal of 30.4 mW, and the
block 142.53 mW against 152.0 mW. ``make signoff`` from a clean clone of
commit 33371b8 gives ``SIGNOFF PASS rxdsp_lane: 30 passed`` and ``SIGNOFF
PASS rxdsp_top: 31 passed``, drc at both levels and the record of figures
included, and ``signoff run --release`` passes at both levels. The working
build of the same commit gave the same layouts and figures.

The sign-off proves the final netlists equal to the RTL as far as release 1.1
did. The lane's 2,630 registers are all proved. At the top, the next states
of 56 of 3,361 registers rest on 64 random runs of 20,000 cycles, as in
release 1.1 (run 019). Every bench run passes at both levels,
``test=reset_txclk_traffic`` and ``test=reset_minimum`` included, and so do
the gate-level runs on the synthesized and final netlists. The top's
electrical check finds no pin over its slew, load or fanout limit, and no
port without its buffer.

The project's checks pass in run 027 (``make project-checks``): the
floorplan targets, the four-state reset on RTL and netlists, the scan shift,
flat timing in both modes at both corners, the Gray table, the clock check,
the lane's shapes against its outline, the bench's slew test on the
signed-off netlists and the loop latency, at most 6.627 cycles against 7
(6.552 in release 1.1, run 019). The RTL equivalence of the seven units
changed since release 1.1 passed on the same RTL before the build, so make
did not run it again.

The top's slacks at each mode and corner, from the sign-off runs of both
releases, in ns:

=====  ======  ===========  ===========  ===========  ===========
Mode   Corner  Setup 1.1    Setup 2.0    Hold 1.1     Hold 2.0
=====  ======  ===========  ===========  ===========  ===========
func   slow    +0.394       +0.062       +0.328       +0.175
func   typ     +1.611       +1.332       +0.181       +0.100
func   fast    +2.223       +2.038       +0.093       +0.053
shift  slow    +18.283      +18.321      +0.482       +0.394
shift  typ     +18.760      +18.802      +0.225       +0.191
shift  fast    +18.973      +19.002      +0.101       +0.101
=====  ======  ===========  ===========  ===========  ===========

The columns of release 1.1 are from run 019 and those of release 2.0 from
run 027. The worst func setup path of release 2.0 runs from lane c's skew
FIFO write pointer bit 3 to its synchronizer in the top.

=====  ==========  =========  =======
Level  Setup (ns)  Hold (ns)  IR drop
=====  ==========  =========  =======
Lane   +0.293      +0.022     0.060 %
Top    +0.062      +0.053     0.092 %
=====  ==========  =========  =======

The second table gives the worst of both modes and three corners, from run
027. The top's slacks rest on the lane's abstract and are estimates.

Registers
---------

Release 2.0 has the registers of release 1.1. ECO 1 added two fields to
registers that release 1.0 already had, and since commit 8014451 they are
part of the RTL:

* STATUS bits 13:10, read only. Bit 10+p is one while LANE_STAT of lane p
  reads one in bit 0 (late error) or bit 1 (out-of-sequence error).
* IRQ_EN bits 13:10, the interrupt enables of these bits.

The addresses, the ports, the other fields and every reset value are those of
release 1.0, and ID reads the same in every release. The fields are defined in
"Opunake-RXDSP interface", section Registers.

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
The clock gates of release 2.0 change none of these timings, since each
changed unit is proved equal to its RTL of release 1.1 from reset.

In release 1.0 bits 13:10 of both registers read zero and their enables are
not stored, so the firmware can tell release 1.0 from the later ones by
writing ones to IRQ_EN bits 13:10 and reading them back. Releases 1.1 and 2.0
read alike and cannot be told apart by their registers.

Views
-----

``make handoff`` builds the views of release 2.0 into ``build/handoff``, from
the signed-off layout of each level. Release 2.0's views are those that it
builds at commit 33371b8 (run 027). The list of views is that of release 1.1,
32 files in all, and each is written from the new layouts of both levels. The
views of releases 1.1 and 1.0 are built by ``make handoff`` in clones of their
own commits. The first line of ``MANIFEST.tsv`` names the release and the
layout of each level, and the rest list each file with its size, sha256,
commit and the command that made it.
Before it writes anything, the target checks that every layout and
constraint file that each sign-off run read is the one built now, and it
fails on a view that is missing or empty.

==============================  ========================================  ====================================
File                            Contents                                  Source
==============================  ========================================  ====================================
``gds/rxdsp_top.gds``           the block with the four lanes and their   the top's final GDS
                                SRAMs merged
``gds/rxdsp_lane.gds``          the lane                                  the lane's final GDS
``lef/rxdsp_top.lef``           abstract of the block, written from its   the top's final database
                                final layout
``lef/rxdsp_lane.lef``          the lane's abstract, as the top's         the lane's abstract
                                sign-off used it
``lib/rxdsp_top_CORNER.lib``    timing model of the block at slow, typ    the top's final database, on the
                                and fast                                  top's sign-off parasitics
``lib/rxdsp_lane_CORNER.lib``   the lane's timing model, as the top's     the lane's abstract
                                sign-off used it
``netlist/LEVEL.v``             final netlist after the routed repair     the final database of the level
                                and fill, without supplies and fill
                                cells
``netlist/LEVEL.pg.v``          the same with ``VDD`` and ``VSS`` and     as ``netlist/LEVEL.v``
                                every instance
``spef/LEVEL_CORNER.spef``      the sign-off parasitics (max RC at slow,  the sign-off run of the level
                                min at fast)
``sdc/LEVEL.MODE.CORNER.sdc``   constraints of ``func`` and ``shift`` at  resolved on the final DEF and the
                                each corner                               SPEF of the same level
==============================  ========================================  ====================================

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The top's Liberty of each corner is written in a session
with that corner alone loaded, from the functional constraints without the
driving cells, on the sign-off parasitics of that corner. The lane's was
written the same way by the flow, on its own extraction.

The outline and pins of both levels' abstracts are compared with those of
release 1.1 by ``make compare-views BASE_VIEWS=DIR``, where DIR holds the
hand-off of release 1.1 built at its commit. For release 2.0 both find no
difference in size, pins or pin shapes (run 027), and ``make
compare-views-bad`` refuses a copy with one lane pin moved.

The constraint files stand alone. They source nothing, and every budget that
the project's constraints count from the mean clock arrival is resolved to a
number on the ideal clock (below). Clocks are propagated inside the block, as
in the sign-off runs. Each file is read back in a fresh session of the open
timer with the netlist, Liberty and SPEF of the hand-off, and every timing end
must keep the slack of the sign-off run of its mode and corner. In release 1.1
they kept it to 4 fs at 17,435 functional and 14,268 shift ends of the top
(``make handoff``, run 019). In release 2.0 they keep it to 17 fs at 17,409
functional and 14,284 shift ends of the top and 13,206 and 10,608 ends of the
lane (``make handoff`` in the clean clone, run 027). The top's sign-off gives 24 warnings at each functional corner for
``cfg_data`` bits 5 to 7 of the lanes, which have no timing check in the
lane's model (run 027), as it did in release 1.1 (run 019).

Pins
----

Every signal pin is a Metal4 shape of 0.20 x 0.72 um on the north or south
edge. The x spans below are read from the top's final layout of release 1.0
(run 017), from the left edge of the first pin to the right edge of the last,
or at the centre of a single pin. Release 1.1 kept the ports, pins, their
order and the outline, which the frozen check of its sign-off confirmed (run
019). Release 2.0 keeps all of them. Both levels place every signal pin
from a list written from release 1.1's hand-off abstracts, and the floorplan
fails on a port that the list lacks or a listed pin that is no port (run
025). In the final layouts of run 027 each of the top's 273 signal pins and
the lane's 130 has the shape that release 1.1's hand-off LEF gives it, and
``make compare-views`` finds no difference between the abstracts of the two
releases (run 027). The LEF of the hand-off is the reference.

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

In release 2.0 both levels build their trees from sink clusters of up to
160 um, with buf_4 and buf_2 in the tree and buf_2 at the leaves, and the
registers that hold sit behind clock gates, each gate's net a tree of its
own. Insertion from the block pins grew with the new trees (below), and
every domain stays within its budgets.

Budgets, from the specification:

=================================  ==================================
Item                               Limit
=================================  ==================================
rxclk, txclk insertion             5.1 ns from the block pin
smp insertion                      2.7 ns from the lane pin
Skew in a lane, one domain         0.6 ns
Skew across the block, one domain  0.8 ns
=================================  ==================================

Measured by the clock check (``make clock-check``, run 027), the late arrival
of the rising edge at every flop and SRAM clock pin, flat with the lane
netlists on the flow's extraction, whose capacitance is taken 12 % above
nominal at slow and 12 % below at fast, as in sign-off. Times in ns.

======  =====  ===============  =========  ===============  =========
Clock   Sinks  Slow insertion   Slow skew  Fast insertion   Fast skew
======  =====  ===============  =========  ===============  =========
rxclk   2981   3.159 to 3.604   0.445      1.267 to 1.414   0.147
txclk   779    2.431 to 3.025   0.594      0.975 to 1.202   0.227
pclk    453    2.273 to 2.538   0.264      0.865 to 1.031   0.166
smp_p   2423   1.620 to 2.014   0.394      0.643 to 0.822   0.178
======  =====  ===============  =========  ===============  =========

In release 1.1 the same check gave rxclk 2.722 to 2.898 ns, txclk 1.606 to
2.043 ns, pclk 1.467 to 1.782 ns and smp_p 1.298 to 1.670 ns at slow (run
019). The smp rows are those of each lane, which agree to 1 ps, timed from
the top's driver of the lane pin. Within a lane, txclk skews by 0.369 ns at
slow and rxclk, which clocks only 24 registers there, by 0.012 ns.

The neighbours' trees should put their interface registers at the mean
arrival of our registers, since the port budgets count from there. These
arrivals moved with the new trees, and a neighbour tuned to release 1.1 must
be tuned again. Measured by the top's sign-off at its registers, in ns.
They are estimates, since the lanes' clock pins load the top's tree through
their views.

==========================  =====  =====  =====  ===========
Clock                       Slow   Typ    Fast   Slow in 1.1
==========================  =====  =====  =====  ===========
rxclk                       3.070  1.902  1.233  2.656
txclk                       2.707  1.657  1.068  1.910
pclk                        2.279  1.392  0.889  1.436
test_clk (shift)            3.968  2.330  1.417  3.498
==========================  =====  =====  =====  ===========

The figures of release 2.0 are from run 027 and those of release 1.1 from run
019.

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

The hand-off constraints add the arrival of the register nearest the mean at
that corner, early for ``-min`` and late for ``-max``, to each input delay and
take it off each output delay. The registers that the top's sign-off took in
run 027, with their arrival there, are below, in ns. The arrivals moved with
the new trees, so a neighbour must not reuse the resolved files of release
1.1. The early and late arrivals that release 2.0's hand-off files carry are
written into them by ``make handoff`` (run 027).

========  ======  ============================================================  =======
Clock     Corner  Reference register                                            Arrival
========  ======  ============================================================  =======
rxclk     slow    ``u_dfe_a.tap_4[13]``                                         3.070
rxclk     typ     ``u_dfe_b.product_plus_2[3]``                                 1.902
rxclk     fast    ``u_align.u_sync_write_pointer_c.sync_stage2[3]``             1.233
txclk     slow    ``u_tx_input.symbol_b[0]``                                    2.710
txclk     typ     ``u_tx_input.symbol_d[0]``                                    1.656
txclk     fast    ``u_tx_input.symbol_d[0]``                                    1.067
pclk      slow    ``u_apb.u_sender_lane_c.held[2]``                             2.281
pclk      typ     ``u_apb.u_sender_lane_c.u_sync_handshake.sync_stage2[0]``     1.392
pclk      fast    ``u_apb.u_sender_lane_c.u_sync_handshake.sync_stage2[1]``     0.889
test_clk  slow    ``u_dfe_a.tap_5[6]``                                          3.968
test_clk  typ     ``u_dfe_a.partial[2]``                                        2.330
test_clk  fast    ``u_dfe_c.tap_2[0]``                                          1.417
========  ======  ============================================================  =======

The reference arrivals are estimates for the same reason as the mean
arrivals. Read with the bare budgets on the ideal clock instead, the lane's
functional constraints of release 1.1 at slow missed setup by 0.076 ns and
hold by 0.687 ns (``make handoff-bad``, run 019), so the resolved files must
be used. ``make handoff-bad`` was not run on release 2.0.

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
in "Opunake-RXDSP interface", section Resets alone. The bench applies them
alone, together and at their minimum lengths, during traffic too
(``test=reset_smp``, ``test=reset_domains``, ``test=reset_all``,
``test=reset_txclk_traffic``, ``test=reset_minimum``), and every one passes
at both levels in run 027. After its own reset a domain asks for its
configuration again, and the pclk side resends it. The first APB access that
succeeds completes at the fourth pclk edge after the raw reset rises.
Alignment starts once every lane has written 24 words after the last reset
ends, with ``CONTROL.align_enable`` set (its reset value). Through a scan test
every raw reset must be held high, since in test mode the resets bypass their
synchronizers and would clear the chains.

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
RTL (``xcheck``)                       608          236
Top netlist, routed lanes in it        608          236
Lane netlist, alone                    600          248
=====================================  ===========  ===================

All three runs pass in run 027, and release 1.1 gave the same figures on its
RTL and netlists (run 019). The unknown reads are smp edges that read an
unknown word from the window 2 store (of lane a in the top's runs).

The check cannot see every reset left out. A register that only follows
other registers is filled while the clocks run in reset, so its missing reset
does not show. With the reset of one flop tied high at a time, the check
caught 27 of 100 lane flops and 14 of 60 top flops drawn at random (run 020,
a one-off probe and not a make target). The resets must therefore be applied
with running clocks.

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
Measured by the sign-off ``ir`` check at the power of the bench workload,
typical corner (run 027):

=====  ======  ================  ====================
Level  Budget  Measured          Power
=====  ======  ================  ====================
Lane   2 %     0.060 %, 0.7 mV   29.85 mW
Top    1 %     0.092 %, 1.1 mV   142.53 mW (estimate)
=====  ======  ================  ====================

Release 1.1 measured 0.076 % in the lane and 0.086 % in the top, at 33.1 and
165.5 mW (run 019). The power baseline of run 022, release 1.1's function
built on main, gave 33.10 and 165.6 mW, and the power change is counted from
there. The top's run counts the lanes through their views and their own runs'
power (119.39 mW of the 142.53 mW), so its figures are estimates. The SRAMs
take 12.34 mW of each lane's power, as before. Current density was not
judged.

Keep-outs and channels
----------------------

The block's abstract obstructs every layer from Metal1 to TopMetal2 over the
whole outline, with a notch at each pin on Metal4, so the port routes nothing
across the block. On TopMetal2 the obstruction also covers the supply
straps, as the lane's does on TopMetal1, where the top's grid tool still
connected to them. Inside, the lanes stand at x 0.00, 1064.70, 2129.40 and
3194.10 um on a strip of two rows (7.56 um) along the south edge, leaving
channels of 39.90 um. The strip's lower row holds the south port buffers, and
its upper row is cut by the lanes' 2.0 um halo so that no rail of the top
touches a lane's edge rail. The channels carry a soft blockage, so only clock
tree and repair buffers stand in them. In each lane the SRAM column has a
5.0 um halo and 40 um channels between the SRAMs.

.. image:: rxdsp_lane_routed.png
   :width: 420

The routed lane, with its SRAM column in the north-west corner.

Scan and test
-------------

Scan is mux-D with 20 chains. Chains 4p to 4p+3 run through lane p (pair a is
p = 0) and chains 16 to 19 through the top, each ordered by clock domain with
a lockup latch where it changes domain. Within a domain the top's chains
take the nearest flop, which in release 1.0 needed 79 mm of scan wire after
global placement against 176 mm in the serpentine order used up to commit
88dc95a. In release 2.0 the four IRQ_EN flops of ECO 1 are stitched by the
flow like every other flop. Measured by the chain trace
(``build/checks/scan/rxdsp_top.chains``, ``make scan-shift``, run 027):

==========  =====================  ===============  =====================
Chains      Flops                  Lockup latches   Flops in 1.1
==========  =====================  ===============  =====================
4p to 4p+3  658, 658, 658, 656     1, 0, 0, 1       658, 658, 658, 656
16 to 19    841, 841, 841, 838     2, 0, 0, 0       844, 840, 840, 837
==========  =====================  ===============  =====================

The flops in 1.1 are from run 019. The chains follow the new placement at
both levels, so the order of the flops differs from release 1.1 even where
the counts agree, and scan patterns must be generated again for release 2.0.

``test_mode`` is held high through a scan test, so every clock mux selects
``test_clk`` (40 ns, 25 MHz), and low in functional use. ``scan_en`` selects
shift and is low in functional use, where ``scan_out`` is don't-care. It is
also the test enable of every clock gate, so every gated flop shifts.
``afe_adc_*`` and ``tx_sym_*`` are tester inputs in shift mode. The SRAMs'
BIST inputs are tied inactive. The scan check shifts every chain on the
routed netlists but does not test capture. It shifts 21,940 bits through the
top's 20 chains and 3,656 through the lane's four (``make scan-shift``, run
027).

The lane's abstract
-------------------

The lane LEF gives the outline, 130 signal pins of the same shape as the
top's, on the north and south edges, and ``VDD`` and ``VSS`` as TopMetal1
straps. Every layer from Metal1 to TopMetal1 is obstructed over the whole
lane, notched at the pins. The lane Liberty is one cell for each corner with
setup, hold and clock-to-output arcs and the clock tree delays of smp, rxclk,
txclk and test_clk. The test_clk arcs come from the lane's shift constraints,
the asynchronous pins' arcs from a view with ideal clocks and the others from
its functional constraints. Release 2.0 has a new lane layout, so its
abstract and Liberty are new. Its outline and pins are those of release 1.1
(section Pins).

Its limits:

* The mean test_clk arrival at the lane's registers from its pin is written
  beside the abstract in ``rxdsp_lane_CORNER.test_clock.tcl``, not into it.
  The top's flow reads it to balance the test clock at each lane's pin.
* It leaves out path exceptions with ``-through`` or ``-to``, so arcs through
  such paths may be tighter than the lane's constraints.
* Its obstruction hides every shape near the lane's edge. The lane's rows
  stand one site in from its sides and two tracks up from its south edge, so
  that no shape of its GDS reaches past the outline (``make outline-shapes``,
  run 027). The top's drc of release 1.1 found no marker against them (run
  019). For release 2.0 the top's drc is judged by the clean clone's
  sign-off (section Status).
* It is written on the flow's own extraction, with the capacitance of each
  corner's RC corner, and not on the lane's sign-off parasitics.

Drivers without parasitics
--------------------------

Flat timing, the Gray table, the clock check and the loop latency list by
class every driver whose net has no RC. In run 027 they give these classes:

==================================  ===========  ===============
Class                               Flow's SPEF  Signed-off SPEF
==================================  ===========  ===============
SRAM outputs without load           276          276
Clock buffers without sinks         12           12
Top input ports without load        0            10
==================================  ===========  ===============

The counts on the flow's SPEF come from flat timing, the Gray table and the
clock check, and those on the signed-off SPEF from the loop latency (``make
flat-timing``, ``make gray-table``, ``make clock-check``, ``make
loop-latency``). Release 1.1 had 16 clock buffers without sinks and the same
counts otherwise (run 019). An SRAM output has no load because port A is
write-only and the store reads only part of port B, and a net with one pin is
not routed. In release 1.1 the clock buffers were leaf buffers whose SRAM
clock pin the clock tree stage had moved up the tree. The twelve of release
2.0 were not traced. The ten ports are ``apb_paddr[1:0]`` and
``apb_pwdata[31:24]``, which the block does not read. None of these drivers
has a load, so none lies on a path that a check judges.

A net through a lane pin has one half in each level's SPEF, and the timer
counts it as annotated when either half is there. The checks therefore look
up each half in its own level's file, and fail when a driver on a path they
judge has no RC, a lane-pin net with one half missing included. In run 027
no judged driver lacks RC. ``make flat-timing-bad``, ``make gray-table-bad``
and ``make loop-latency-bad`` show the failure on a copy of the top's SPEF
with one lane-pin net removed. They ran on the build of run 019 and were not
run again on release 2.0.

Estimates
---------

These figures rest on the lane abstract, and are estimates:

* the top's sign-off slack (setup +0.062 ns and hold +0.053 ns, worst of both
  modes and three corners, run 027), its clock skew and latency, which count
  the top's registers only, and the mean arrivals and reference registers
  above;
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
  timing uses the flow's extraction at the sign-off RC corners, where both
  modes pass (``make flat-timing``, run 027). ``func`` has setup +0.017 ns
  at slow, where lane a's write pointer bit 4 meets its 3.4 ns bound, and
  hold +0.053 ns at fast. ``shift`` has hold +0.212 ns at slow and +0.017 ns
  at fast (+0.105 ns and +0.010 ns in release 1.1, run 019).
* The top's Liberty and LEF against its layout, and their use in a port-level
  run. The top's Liberty is checked only to be written and not empty.
* Spacing and density at the block outline against the port's neighbours, and
  routing to the pins from outside.
* LVS of the supply netlists of the hand-off. The sign-off LVS compares the
  GDS with the netlist that it writes from the same layout.
* Crosstalk, current density, metal density (the sign-off drc leaves it out)
  and the clock check at the typical corner.
* Scan capture.

Narrow outline (release 3.0)
----------------------------

Release 3.0 is the block for the AFE's narrow variant, whose pair slices
sit at a 760 um pitch. It is built from release 2.1's RTL, so its ports,
registers, codings and timing at the pins are those of release 2.1, and it
pairs with AFE revision A of the narrow variant. Its views are in
``build/handoff_narrow`` with their own manifest, beside release 2.2's in
``build/handoff``.

=====================  ===========================  ===========================
Figure                 4:1 block (2.1 and 2.2)      Narrow outline (3.0)
=====================  ===========================  ===========================
Block                  4219.20 x 1054.62 um         3000.00 x 1481.76 um
Lane                   1024.80 x 884.52 um          720.00 x 1258.74 um
Lane pitch             1064.70 um                   759.78 um (1,809 tracks)
Channels               39.90 um                     39.78 um
Band above the lanes   43 rows, 162.54 um           57 rows, 215.46 um
=====================  ===========================  ===========================

The lanes stand at a uniform pitch of 1,809 Metal4 tracks from x = 0.42 um,
since a lane's origin must sit on the top's tracks. Against the AFE's slices
at 0, 760, 1,520 and 2,280 um each lane's origin is off by at most 0.42 um:

====  ==============  =========
Pair  Lane origin x   Off grid
====  ==============  =========
a     0.42 um         +0.42 um
b     760.20 um       +0.20 um
c     1,519.98 um     -0.02 um
d     2,279.76 um     -0.24 um
====  ==============  =========

Each pair's south ports lie on the block's south edge right below its
lane's pins, at the lane origin plus the offsets below (pin centres, Metal4,
0.20 um wide), eight tracks apart except where a supply strap's via stack
meets the edge:

==================  =========================================================
Ports of pair p     x from the lane origin (um)
==================  =========================================================
afe_phase_p[0:6]    300.30, 303.66, 307.02, 310.38, 319.62, 322.98, 326.34
smp_p               329.70
afe_adc_p[0:9]      333.06, 336.42, 339.78, 343.14, 346.50, 349.86, 357.42,
                    360.78, 364.14, 367.50
==================  =========================================================

So pair a's ports span 300.72 to 367.92 um of the block's south edge, and
each other pair's the same span shifted by its lane's origin. rxclk enters
at the south edge in the middle of the b-c channel (x = 1,499.82 um). On the
north edge the lanes' scan chain ends and smp resets sit above their lanes,
each pair's soft symbols above the centre of its lane, and the transmit
symbols, APB, clocks, resets and test ports in the centre slice from
1,419 to 1,567 um. The exact positions are in the block's LEF.

The supply straps, the grid's layers and the IR budgets are those of the
4:1 block. Each channel has one VDD and one VSS TopMetal1 strap, at a third
and two thirds of its width, which also feed the port strip's rails under
the lanes.
