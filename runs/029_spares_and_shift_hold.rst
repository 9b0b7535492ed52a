Spare cells and the shift hold repair at both levels: decision runs
===================================================================

Release 2.0's RTL (frozen at a77db2b), outline and pins, laid out again with
spare cells at both levels (commit cb42cf3) and the shift hold repair by
class of end (runs of 028, commit ac74464). Adding the spares moved the
placement of both levels, and the runs below found what that broke and
mended it at its cause. Each run rebuilt the lane and the top from the stage
that changed (``make lane top check-lane check-top``, two to four minutes),
then ran sign-off's slack and electrical checks (``signoff run ... --only
slack,electrical``, 60 to 90 s) and ``make flat-timing gray-table``. The
figures of runs 1 and 2 come from a build whose logs were lost with its
machine; they are the ones written in the commits and settings named, and
were not measured again.

Spare cells
-----------

Placed after the scan stitch by ``flow/lib/spares.tcl``, named
``spare_<group>_<kind>_<n>`` (such as ``spare_g0000_a21oi_0``), gates and ties dont_touch, inputs on tie-low
cells, outputs on nets of their own; spare flops (``sg13g2_sdfrbp_1``) are
off the chains, with SCE, SCD, D and RESET_B tied low and CLK on the root
net of their domain's tree, so that the tree builder balances them like any
sink. Working build of 36b9b72 (the layout of release 2.1):

==============================  ======================  ======================
Master                          Lane (each)             Top
==============================  ======================  ======================
sg13g2_nand2_1                  85                      116
sg13g2_nor2_1                   85                      116
sg13g2_inv_2                    85                      116
sg13g2_buf_2                    85                      58
sg13g2_mux2_1                   85                      58
sg13g2_xor2_1                   85                      58
sg13g2_a21oi_1                  85                      58
sg13g2_o21ai_1                  85                      58
sg13g2_sdfrbp_1                 24                      100
sg13g2_tielo                    267                     246
Groups                          85 (79 grid, 6 unit)    58 (44 grid, 14 unit)
Cells, area                     971, 10,533 um2         984, 14,678 um2
Worst distance to a group       95.7 um (of 110)        184.8 um (of 200)
==============================  ======================  ======================

Grid: lane 11 x 9 tiles of 93.1 x 98.3 um (tiles under the SRAM column
dropped), top 22 x 6 tiles of 191.8 x 175.8 um over the band and channels.
Unit groups with four flops each: lane u_lms 3, u_canceller 2, u_config 1
(one group for each 300 registers of the unit); top u_apb 2, each
u_error_return 1, each u_dfe 2. Spare flops by clock: lane 23 on smp, 1 on
txclk; top 83 on rxclk, 17 on pclk. The lane's placed utilization is 0.597
against 0.60, the top's band 0.578 against 0.60.

A metal-only change uses a spare flop by cutting its D (and RESET_B where the
new bit needs a reset) from the tie and joining them to the new logic and the
domain's reset; its clock is already on the tree. What the mix can't do: a
new bit in a domain that has no spare flop nearby (the lane's tx-side units
have one txclk spare flop, near u_config), a flop with set (none of the mix),
a clock gate, a wide adder or comparator (more than one group's gates), and
any fix more than about 100 um (lane) or 200 um (top) of new wire from its
group. Power: the spare flops' clock pins cost about 0.13 mW a lane and
0.56 mW at the top in clock power, measured on the build of cb42cf3 with and
without them before the fixes below and not measured again; sign-off's power
of this layout is in run 030, within both goals.

Decision runs
-------------

===  =====================================  ==============================================  ==========
#    Change                                 Result                                          Kept
===  =====================================  ==============================================  ==========
1    spares in, as cb42cf3                  top shift hold -0.215 ns at slow into           no
                                            u_config_rxclk: the tree builder had sized the
                                            rxclk and txclk muxes down to mux2_1, 0.7 ns
                                            later on extracted wires than estimated
2    scan order by clock gate, lockup       12 lockup latches, no scan data hold cell, but  no
     latch at each change of gate           scan_out and DFE setup misses at the top
3    clock muxes held (dont_touch) but for  top shift hold at fast on extracted wires       c6fcb0d
     the test clock balancing; lane repair  -0.025 ns at u_apb's lane status synchronizer
     without buf_1 and inv_1; top           (91 data pins under 0.05 ns, APB inputs and
     placement setup margin 0.2 ns          lane status pins); lane placed utilization
                                            0.602 against 0.60: check-lane fails
4    lane scan outputs bounded at 1.5 ns    lane utilization 0.597, lane scan_out slack     7ca1828,
     in place of the smallest-buffer ban;   +0.31 ns of 1.5; top scan_out[6] +0.17 ns;      c6fcb0d
     a second routed shift repair on        second pass resized 6 output drivers.
     extracted wires                        top +0.131 / +0.018 ns but electrical fails
                                            electrical fails (rst_rxclk_n meets logic
                                            without a port buffer), lane hold -0.001 ns
                                            (tx_sym[1] to u_tx_store.row_input[1], shift,
                                            fast)
5    port buffer put back where the setup   sign-off slack top +0.048 / +0.027 ns, lane     36b9b72,
     repair took it out; delay cells on     +0.288 / +0.001 ns, electrical passes at both;  7ca1828
     the transmit store's input pins        flat shift hold at fast -0.018 ns at
                                            scan_out[19], a top chain's output
6    the top's own scan outputs keep the    sign-off slack top +0.048 / +0.027 ns; flat     36b9b72
     outputs' 0.3 ns hold margin            func +0.078 / +0.059 ns, shift hold +0.027
                                            (slow) and +0.019 ns (fast); Gray table pass
===  =====================================  ==============================================  ==========

Run 2's setting stays in the top's setup file at 0 with the reason: once the
muxes were held (run 3), no scan data pin of the top came within 0.05 ns of a
shift hold miss on extracted wires, so the 12 latches buy nothing.

Hold cells at the top by class, working build of 36b9b72 against release
2.0 (run 027, counted in run 028):

=================  ============  ============  ==============================================
Class              2.0           2.1           Cause of what remains
=================  ============  ============  ==============================================
scan data          1,464         8             the clock step's repair on placement wires
                                               keeps 0.05 ns in hand (u_config_rxclk.value[6]
                                               missed by 0.012 ns on routed wires without it)
lockup             2             0
lane scan inputs   16            16            port to lane pin through one buffer; missed on
                                               extracted wires by up to 0.090 ns (run 026)
lane config/error  65            64            the lanes' registers take test_clk earlier than
                                               the top's (capture 0.74 against launch 1.57 ns)
outputs            88            207           tester strobe at the mean test_clk arrival,
                                               0.3 ns in hand (0.2 ns on the lanes' chains)
                                               for flat timing's mean over the lanes
data pins          239           239           functional pins that shift times: crossings
                                               between domains, APB inputs, lane status
mixed              168           52            cells that feed several classes
Total              2,042         586
=================  ============  ============  ==============================================

The top's routed repair added 220 cells and the second pass on extracted
wires 10. The lane's hold cells: 115 on data pins (1,631 um2), none on scan
data pins.
