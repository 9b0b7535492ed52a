ECO 2: AFE revision B and the ID write error in metal, decision runs
====================================================================

Release 2.2 pairs the block with AFE revision B (offset binary ADC words and
phase codes) and answers a write to ID with ``apb_pslverr``. The change is
made in metal on release 2.1's routed and filled lane and top (commit
d083327), with the RTL and bench changes as patches in ``eco/eco2`` that make
applies to a copy of the sources in ``build/eco2/src``. Every run below
started from release 2.1's databases as ``make lane top`` rebuilds them on
main, and each level's ECO takes about 10 s (lane) and 25 s (top) from edit
to final database, on 8 threads.

The change
----------

``eco/eco2/lane.tcl`` and ``eco/eco2/top.tcl`` find their anchors by query:
the registers by their RTL names, the ports through their buffer trees, and
at the top a net equal to the ID register's select. That net is found by
``eco/eco2/find_select.py``, which simulates release 2.1's top netlist over
all 2^13 values of the address, pwrite, psel and penable ports and lists the
nets equal to ``paddr[11:2] == 0`` (``_18886_`` and ``net5746``; the script
takes the first with a load to spare and no wire above Metal3). Each level
takes the nearest spare group that holds every master it needs.

=====  ======================  ====================  ============  ==========================================
Level  Spare                   Group, place (um)     From logic    Function
=====  ======================  ====================  ============  ==========================================
lane   spare_g0008_inv_0       g0008, 791.5 34.9     40.1 um       afe_adc[9] inverted into the capture
                                                                   register's D
lane   spare_g0007_inv_0       g0007, 698.4 38.6     51.2 um       afe_phase[6] inverted at its port
top    spare_g0032_mux2_0      g0032, 2002.1 963.9   117.0 um      pwrite AND the ID select (A0 stays tied)
top    spare_g0032_inv_0       g0032, 2015.5 960.1   139.7 um      psel AND the domain error, from the NAND
top    spare_g0032_a21oi_0     g0032, 2014.1 963.9   137.8 um      NOT(psel AND either error), into the NOR
top    spare_g0032_buf_0       g0032, 2019.4 960.1   145.0 um      apb_penable into the NOR, for shift hold
=====  ======================  ====================  ============  ==========================================

The distance is from the spare to the centre of the other cells on its nets.
At the top that centre lies near the APB port buffers; the spares are 50 to
70 um from the NAND and NOR that they join. Release 2.1 registers
``pslverr = psel & ~penable & error`` as a NOR of penable and the NAND of
psel and error (``_44190_`` and ``_41225_``); the NAND's output now goes
through the inverter into the a21oi, whose output
``NOT(psel & pwrite & select | psel & error)`` takes the NAND's place at the
NOR. No cell of release 2.1 is left without a load.

Routing with every other net held
---------------------------------

The router moves neighbouring wires and trunks when it routes a few nets in
a full layout, so ``eco/eco2/route.tcl`` routes the touched nets in a
scratch layout read from the edited DEF, in which every other net's wires
are turned into special wiring of that net. Only the touched nets' wires are
then spliced into the edited DEF (``eco/eco2/splice.py``), from which
``eco/eco2/finish.tcl`` writes the final database, netlist and parasitics.
The new wires are held to Metal2 and Metal3.

Runs, in order:

1. Lane, Metal2 to Metal4 open with no capacity on Metal4: the router still
   drew 71 um of Metal4 for the port net of ``afe_phase[6]``, whose pin lies
   on Metal4. Fix: a touched net keeps each via above Metal3 that lands on
   its port, and the scratch layout gives that port a pin on the via's lower
   metal, so the new wire ends on Metal3 under the old ``Via3_XY``.
2. Lane, held wires written back to DEF: ``ODB-0465``, a patch of the held
   wiring odd in both directions (5 x 45 nm) can't be written as special
   wiring. Growing such patches by one unit then left 592 off-grid and
   min-width markers in the scratch layout, on held wires only. Fix: the
   held wiring is deleted after routing and before the DEF is written, so
   the scratch layout keeps the exact shapes while it routes.
3. Lane: 6 nets routed, 0 violations, 187 um on Metal2 and 89 um on Metal3.
   The sign-off's frozen check (``--only frozen,routing,slack,electrical,
   equiv``) found 0 changes in ports, pins, outline, placement, base layers,
   clock tree and every layer from Metal4 up, 6 nets rerouted, and slack
   +0.288 / +0.001 ns as release 2.1.
4. Top, first edit (no buffer): 9 nets, 0 changes above Metal3, but hold in
   shift mode at the slow corner missed by 0.002 ns::

       fail hold/shift/slow_1p08V_125C: -0.001874 ns (at least 0),
       apb_penable to u_apb.pslverr$_DFF_PP0_/D

   In shift mode ``test_mode`` holds every domain running, so release 2.1's
   error term is constant and no path ran from apb_penable through the NOR.
   The write term opens it, and test_clk reaches ``pslverr`` 0.48 ns after
   the register that the input delay counts from. Fix, at the cause: a spare
   buffer of the same group ahead of the NOR's penable pin.
5. Top with the buffer: 11 nets, 0 changes above Metal3, slack +0.048 /
   +0.027 ns as release 2.1, and hold through the new nets at least
   +0.115 ns (shift, fast, the flow's own timing).

One run failed for a reason of the make rules: the first build of the ECO
lane's views wrote them into release 2.1's ``abstract`` folder, since the
view step writes to ``ABSTRACT_DIR``. Release 2.1's views were taken back
from run 030's clean clone (equal to the working build's, byte for byte) and
the ECO rule now names its own folder.

Bench
-----

``eco/eco2/bench.patch`` converts at the pins in one place (the model's two's
complement ADC word goes out with bit 9 inverted, and bit 6 of the phase code
is inverted on the way back), checks 0x40 on ``afe_phase_p`` in the rxclk
reset and in the cycle after its release, and checks that a write to ID
errs and changes no register (in the apb test, while another domain is in
reset, in the first cycle after the pclk reset, and at byte addresses 0x001
to 0x003), while ID still reads 0x52584453. It also clears pair b's
transmit enable in the apb test's traffic, which catches release 2.1's
top survivor 28. The patch was written from the specification, without the
RTL's author, and tried in scratch copies, with the simulator of the
sign-off's bench:

================================================  ==============  ============================================
Copy                                              Runs failing    First failure
================================================  ==============  ============================================
Release 2.1's bench on the patched RTL            12 of 12        ``phase_in_reset ... afe_phase 64``
Patched bench on release 2.1's RTL                12 of 12        ``phase_in_reset ... afe_phase 0x00``
ADC change left out                               12 of 12        ``output_match ... expected soft -179``
Phase change left out                             12 of 12        ``phase_in_reset``, ``phase_after_reset``
ID change left out                                apb,            ``apb_id_write ... pslverr 0 expected 1``,
                                                  reset_domains   ``apb_id_byte_address``,
                                                                  ``apb_id_after_pclk_reset``
================================================  ==============  ============================================

The other benches (four-state reset, scan shift, the netlist watch) hold no
expectation that the change breaks and are not patched. The sign-off's
faults plant each half of the change alone: release 2.1's bench on the ECO
(``eco2_*_bench_patch_left_out``) and release 2.1's DEF under the patched
bench (``eco2_*_layout_left_out``) each fail the gate-level runs, at the
lane on ``phase_in_reset`` and at the top on ``apb_id_write`` (run 032).

Lane views against release 2.1
------------------------------

``make eco2-liberty-changes`` (``eco/eco2/liberty_changes.py``) reads each
new table at the old table's points and lists the pins that moved by more
than 1 ps or 1 % of capacitance. Four pins differ at each corner:

=============  ===========================================================
Pin            Change (slow corner)
=============  ===========================================================
afe_adc[9]     setup +113 to +131 ps and hold -88 to -131 ps, the inverter
afe_phase[6]   pin capacitance 1.1 to 11.2 fF (the port wire now runs from
               the spare); clock to output from the inverter, which drives
               harder than the old output buffer at large loads
afe_adc[5]     setup -4 ps, hold +4 ps, coupling to the new wire
afe_phase[5]   pin capacitance 1.0 to 1.1 fF, coupling to the new wire
=============  ===========================================================

No other pin moved by more than 1 ps. The LEF's outline and pins are equal
(``make compare-views``, run 032).
