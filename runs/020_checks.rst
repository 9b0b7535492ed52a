Four-state reset on the netlists, and drivers without parasitics
================================================================

Two project checks were widened after release 1.0, and both were run on the
release 1.0 build of this machine, which ``make all`` rebuilt from the frozen
scripts, with the sign-off figures of run 017.

Four-state reset on the final netlists
--------------------------------------

``make xcheck`` ran the four-state reset bench on the RTL only, where a reset
that synthesis or scan insertion left out cannot show. ``make xcheck-netlist``
now runs it on the final netlists: the top's netlist with the lane's in each
lane, and the lane's alone with a bench of its own that drives its ports as
the top does. The frozen bench reaches two RTL names inside the lane (the
window 2 read data and offset), which the netlist has only as flat names, so
a small file binds views with those names into the netlist's lane, and sets
``default_nettype none`` so that a missing name cannot become a floating
wire.

==================  ================  ======================  ======  =====
Netlist             Edges checked     Unknown store reads     Result  Time
==================  ================  ======================  ======  =====
Top with lanes      608 rxclk         236 (lane a, window 2)  PASS    2 s
Lane alone          600 rxclk         248 (window 2)          PASS    1 s
==================  ================  ======================  ======  =====

Nothing fails on release 1.0. ``make xcheck-netlist-bad`` ties the reset of
the top's alignment flag high in one copy, and of the lane's reload request
in another, and both are refused (``rx_sym_valid is unknown``, ``cfg_reload
is x``).

The check has a limit that the pass does not show. A register that only
follows other registers fills while the clocks run during reset, so a reset
left out of it is not seen: with the reset of ``u_output.rx_sym_valid`` tied
high the top still passes. In a probe that tied one flop's reset high at a
time, the check caught 27 of 100 lane flops and 14 of 60 top flops drawn at
random. The probe was a one-off script and is not a make target. The result
therefore holds only for resets applied with running clocks, as the
integration notes require.

Drivers without parasitics
--------------------------

Flat timing reported 292 drivers without RC at each mode and corner, and the
loop latency 302 on the signed-off SPEF. Every one was listed and classed:

==============================  ========  =============  ==================================
Class                           Flow      Signed-off     Cause
                                SPEF      SPEF
==============================  ========  =============  ==================================
SRAM outputs without load       276       276            port A is write-only and the store
                                                         reads only part of port B, and a
                                                         net of one pin is not routed
Clock buffers without sinks     16        16             leaves whose SRAM clock pins the
                                                         clock stage moved up the tree
Top inputs without load         0         10             ``apb_paddr[1:0]``,
                                                         ``apb_pwdata[31:24]``
==============================  ========  =============  ==================================

None has a load, so none lies on a path that a project check judges, nothing
was annotated, and every figure stayed as it was: flat timing ``func`` setup
+0.239 ns at slow and hold +0.043 ns at fast, ``shift`` hold +0.104 ns and
+0.010 ns, the Gray table's worst delay 2.600 ns and spread 0.634 ns at slow,
and the loop latency 6.547 to 6.552 cycles.

The timer's count had a blind spot. It counts a net through a lane pin as
annotated when either level's SPEF holds its half, so a top SPEF without
lane a's ``fifo_wr_gray[0]`` net still gave 292 and passed flat timing, and
the Gray check passed with that bus's spread falling from 0.551 to 0.584 ns.
The checks now read the net names of both files as well. Flat timing fails
when a driver without RC has a finite slack, the Gray check fails a bus whose
bit paths or launch tree pass one, and the loop latency fails on one in its
steps or in the rxclk tree. ``make flat-timing-bad``, ``make gray-table-bad``
and ``make loop-latency-bad`` each refuse a copy of the top's SPEF without one
lane pin net, for that reason. On release 1.0 every lane pin net has both
halves but ``cfg_data[7:5]`` of each lane, which the lane does not use.

The Gray table is now built into ``build/checks/gray_table.rst``, and only
``make gray-table-doc`` copies it into the documents, so a build leaves the
checkout unchanged.

``make checks-bad`` then ran as a whole on this build and passed (exit 0):
every bad-input target refused its input for the reason it names.
