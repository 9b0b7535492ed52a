The 16-row transmit copy cleared by a txclk reset
=================================================

At a forward slip the skipped row enters the taps with its own-pair symbol
from the SRAM word and its other three pairs from the 16-row flip-flop copy
on txclk (specification, section Read row and slips). The copy's pairs
registers were cleared at once by the raw txclk reset. The smp side selects
the skipped row's slot at stage B and takes it into ``recent_word`` at stage
C, three smp edges after the slip's edge. A txclk reset falling in that span
entered the row with zeros for the other three pairs, although the row was
read before the reset could be seen (interface, section Resets alone,
``rst_txclk_n``), and a clear inside ``recent_word``'s capture window could
leave a mix of old and cleared bits. The lane's output was then off while
that row passed the NEXT taps.

The skew FIFO's words have the same form: 32 smp registers cleared at once
by the lane's smp reset, which the top takes on rxclk behind the pointer it
has synchronized, until it sees the lane in reset two rxclk flops later.

Fix
---

Commit d0d12a6 takes the reset off both sets of registers. Validity of a row
already comes from the store pointer and the wrapped flag on the smp side
(a row not written since the txclk reset enters as zero, the row before row
0 included), and the top reads only FIFO words behind the pointer. We read
the other words that cross domains under a pointer or a toggle: the
configuration senders' held words and the error returns' are not cleared by
a reset since release 4.0, and the SRAMs have none. The sign-off's crossing
reasons of both lane configurations now say that the words have no reset.

``make rtl-equivalence`` proved the skew FIFO equal to release 1.1 from
reset. An unwritten word now holds any value, so that run found the two
different (``fifo_rd_data[0]``), as it must, and the FIFO left the list of
units. The DFE is still proved. ``make mutant-proofs`` gave the verdicts of
release 4.1, and ``make xcheck narrow-xcheck`` passed.

Test
----

Commit 7b877b4 adds three checks to the bench's ``reset_txclk_traffic``
run: txclk runs short until the lane named slips forward with a skipped row
that its trained NEXT taps show, and ``rst_txclk_n`` falls 4, 18 or 11 ns
after that slip's smp edge and is held 82 ns. At the slip edge each lane
that slips gets a second model whose skipped row has its other three pairs
at zero, and the first output where the two models part decides which one
the lane follows. The run lasts 95.2 us of simulated time (76.6 us before).
On the narrow sources, with the simulator::

   before the fix (0128a8f RTL)
   BENCH FAIL txclk_traffic_slip_a_4 t=74922142 pair a sample 9005 meets the rows of a forward
     slip 4000 ps before the txclk reset fell: rx_soft 8 where the rows as sent give 9; ...
   BENCH FAIL txclk_traffic_slip_a_18 t=80922142 pair b sample 9754 ... rx_soft -225 where the
     rows as sent give -222; ...
   BENCH FAIL reset_txclk_traffic: 12 failures
   after (d0d12a6 RTL)
   CHECK txclk_traffic_slip_a_4 ok
   CHECK txclk_traffic_slip_a_18 ok
   CHECK txclk_traffic_slip_c_11 ok
   BENCH PASS

The revision B sources gave the same lines, and seeds 2 and 3 failed the
same way before the fix.

No check was added for the FIFO words. ``rx_sym_valid`` falls at the third
rxclk edge after an smp reset falls, and an output at edge E carries the
word read at E - 3, so a word taken at or after the edge that the fall meets
never leaves as a valid output. The DFE, timing recovery and error return
all update on ``decision_valid``, which drops in the same cycle. A trial of
``reset_smp`` with each lane's reset falling 0, 1 and 50 ps and 2, 4, 6,
7.95 and 7.999 ns after an rxclk edge passed on the old and the new RTL
alike. That fix rests on reasoning and on the sign-off's crossing check.

Layout
------

Both outlines were laid out again from the new sources in the main build
(``PNR_THREADS`` 4). The lanes' final DEFs equal those of a second build at
8 threads by sha256. The outlines and pins are release 4.1's; the tops'
DEFs changed, since the top reads the lanes' new timing views.

==========================  ====================  ====================  ====================  ====================
Figure                      rxdsp_lane            rxdsp_top             rxdsp_lane_narrow     rxdsp_top_narrow
==========================  ====================  ====================  ====================  ====================
Power (typical)             30.22 mW (29.96)      24.42 mW              30.34 mW (30.38)      22.74 mW
Setup / hold (sign-off)     +0.078 / +0.006 ns    +0.092 / +0.021 ns    +0.048 / +0.021 ns    +0.007 / +0.055 ns
Placed utilization          0.600 (0.600)         band 0.597 (0.594)    0.597 (0.598)         band 0.597 (0.594)
Global-route overflow       1 track (3)           410 tracks (672)      1 track (2)           47 tracks (22)
==========================  ====================  ====================  ====================  ====================

Figures in parentheses are release 4.1's (run 041). The top's power is its
own, without the lanes. The sign-off ran placement, crossings, parasitics,
electrical, corners, slack, clocks, power, IR and equivalence on all four
(every one passed), and in full on both lanes. The full lane runs passed
every step but ``record``, which failed on ``timed_endpoints``: 12,723
against the 13,347 recorded in the narrow lane, the 624 reset pins (144 of
the copy, 480 of the FIFO) that are no longer timed. The release run renews
the record (run 043).

Project checks on the main build, all passing: flat timing func +0.045 /
+0.034 ns (4:1) and +0.176 / +0.073 ns (narrow); Gray bus worst 3.046 /
0.730 ns (4:1) and 2.899 / 0.720 ns (narrow); loop latency 6.745 cycles
(4:1) and 6.758 (narrow); clock checks, outline shapes and the placement
checks of lane and top. The scan shift, the netlist four-state check and
the slew test were left to the release run.
