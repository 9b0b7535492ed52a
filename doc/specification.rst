Opunake-RXDSP specification
===========================

Opunake-RXDSP is the receive DSP of one 1000BASE-T copper port in IHP SG13G2.
It takes four 10-bit ADC streams from the analog front end (AFE) at the south
edge, cancels echo and near-end crosstalk (NEXT), equalizes, deskews the four
pairs and hands one aligned 4D symbol per receive cycle to the trellis decoder
in the north. Every clock runs at 125 MHz, except the APB clock at 50 MHz.
The ports and registers are specified in the interface document
(*Opunake-RXDSP interface*). This document gives the structure, the arithmetic
and the timing that the reference model and the testbench rely on.

Levels
------

We build two levels.

========================  ==============  ==============================  ==============
Level                     Module          Instances                       Size
========================  ==============  ==============================  ==============
Lane partition, hardened  ``rxdsp_lane``  ``u_lane_a`` to ``u_lane_d``    19,902 cells,
                                                                          3 SRAMs
Block top                 ``rxdsp_top``   the block                       about 25,400
                                                                          cells
========================  ==============  ==============================  ==============

The plan estimated 17,500 cells a lane and 14,500 in the top. The sizes above
are the synthesized netlists of the run records.

The lane is instantiated four times with no parameter override. Its size
parameter ``ECHO_DIRECT_TAPS`` (planned 24, accepted 16 to 40) is set in the
lane RTL to 16, the accepted value that comes nearest the planned lane size
(run record *Lane size and echo direct taps*). The lane does not know its
pair: the top rotates the transmit symbol bus so that the lane's own pair is
always in bits 2:0.

Releases and AFE revisions
--------------------------

Each block is made for one revision of the port's AFE. Releases 2.1 and 3.0
and the narrow outline of release 4.0 pair with AFE revision A, and release
2.2 and the 4:1 block of release 4.0 with AFE revision B. The two revisions'
blocks differ only at the south pins, where the ADC words and phase codes
follow the AFE's coding, and in the response to a write of ID. The codings and the
register rule are given in *Opunake-RXDSP interface*, sections Ports of
rxdsp_top and Registers. A block must be used with its own AFE revision,
because with the other one every ADC word and phase code would cross the
pins with its sign bit inverted.

Clocks and modes
----------------

============  ============  ========  ============================================
Clock         Port          Period    Domain contents
============  ============  ========  ============================================
smp_p         ``smp_p``     8 ns      ADC capture, canceller, FFE, skew FIFO write,
                                      SRAM port B, LMS, lane configuration
rxclk         ``rxclk``     8 ns      skew FIFO read, phase code output, DFE,
                                      timing recovery, alignment, error return,
                                      output
txclk         ``txclk``     8 ns      transmit symbol input, SRAM port A, write
                                      pointer
pclk          ``pclk``      20 ns     APB registers
test_clk      ``test_clk``  40 ns     every domain in scan shift, through its mux
============  ============  ========  ============================================

All functional clocks are asynchronous to each other. The sample clocks have
the same frequency as rxclk but a phase that timing recovery moves, so the
lanes' clocks drift apart by up to 50 ns of pair skew plus one symbol of
wander.

There are two modes. In ``func`` every domain runs on its own clock. In
``shift`` (``test_mode`` high) every clock mux selects ``test_clk`` at 25 MHz.
Each clock is muxed inside the partition that holds its registers, so the
lane has three muxes (smp, rxclk, txclk) and the top has three (rxclk, txclk,
pclk).

Resets
------

Each domain has its own active-low reset port. It is asserted
asynchronously and released through a two-flop synchronizer in each partition
that uses it as a reset. Other domains read it as data through two flops of
their own clock, which assert it as well as release it. The minimum assertion
is 8 cycles of the domain's clock for the 125 MHz domains and 4 cycles for
pclk (64 ns and 80 ns). These lengths cover the slowest synchronizer that must
see the reset: pclk needs three of its cycles (60 ns) to see an smp reset.
What each reset does alone is given in the interface document.

Data flow in a lane
-------------------

A lane handles one pair. All arithmetic is two's complement. In revision B
the lane converts the offset binary words of its south pins to and from two's
complement at the pins (below).

==================  ======  ==================================================
Unit                Clock   Function
==================  ======  ==================================================
lane_clocks         all     test muxes, reset synchronizers
lane_adc            smp     ADC capture, delay line, baseline wander removal
lane_tx_store       txclk,  transmit symbol registers, three SRAMs, write
                    smp     pointer, read rows, tap shift registers
lane_canceller      smp     echo, window and NEXT products, carry-save sum,
                            subtraction
lane_ffe            smp     4-tap FFE
lane_skew_fifo      smp,    32-entry skew FIFO, write pointer, read mux and
                    rxclk   read register
lane_lms            smp     regressor snapshot, error receive, update strobes
lane_config         smp,    configuration shadow and status
                    txclk
lane_phase_out      rxclk   phase code output register at the south pins
==================  ======  ==================================================

Transmit store
~~~~~~~~~~~~~~

The top delivers one 4D transmit row per txclk cycle. A row holds four 3-bit
PAM5 values (-2 to +2), the lane's own pair in bits 2:0 and the other three
pairs above it. When ``tx_sym_valid`` is low the row is written as zero
symbols, so that row time is always transmit time.

Each lane writes one row on every txclk cycle from the second edge out of
its txclk reset (at the first, its input register takes the first row from
the top's register), into three two-port 256x16 SRAMs
(``RM_IHPSG13_2P_256x16_c2_bm_bist``) at row ``W mod 256``, where ``W``
counts the rows written since the txclk reset. The
word is the row in bits 11:0, the previous row's own-pair symbol in bits
14:12, and zero in bit 15. Port A writes on txclk and port B reads on smp.
The other three pairs of the last 16 rows are also kept in flip-flops on
txclk, so that a forward slip can take two rows in one cycle (below).

The write pointer crosses to smp as an 8-bit Gray count with a wrapped flag
that is set once ``W`` has reached 256. Let ``W_k`` be the count seen on the
smp side at edge ``k``. It is the pointer register's value just before smp
edge ``k-2`` (two synchronizer flops). At the first two smp edges out of
reset the synchronizer still holds its reset value, and ``W_k`` is 0 there.

Validity is kept outside the SRAM. A row read at edge ``k`` enters as zero
symbols if txclk is in reset as seen on the smp side, or if the row has not
been written since that reset (its index, taken as ``W_k`` minus a distance
of 1 to 256, lies before row 0 and the wrapped flag is clear). No unknown or
stale SRAM value can then reach the canceller.

Read row and slips
~~~~~~~~~~~~~~~~~~

The read row ``r_k`` is an smp counter (8 bits, modulo 256). At each of the
first three smp edges out of reset it is ``W_k - 3``, with no slip and no
freeze, since the pointer synchronizer fills over the first two; the row of
the third is the one that counts. From the fourth edge it advances by one,
and it is corrected by one row (a slip) only when the distance
``d = W_k - r_(k-1) - 1``, taken as an 8-bit signed number, leaves the band
2 to 4:

* ``d >= 5``: forward slip, ``r_k = r_(k-1) + 2``;
* ``d <= 1``: backward slip, ``r_k = r_(k-1)``;
* otherwise ``r_k = r_(k-1) + 1``.

A free-running counter with this band cannot step back and forth when smp sits
on a txclk edge, since one step moves ``d`` to the middle of the band.

Between two smp edges the count moves by 0, 1 or 2 rows at equal
frequencies. A larger move can come only from a sample clock that stopped or
glitched. The phase of smp against txclk is then unchanged, so the
coefficients still model the same delays: ``r`` restarts at ``W_k`` less the
distance ``d`` of the last edge without a restart, with no slip and no bank
shift.

Each tap shift register always holds consecutive rows. Position ``j`` of the
direct register holds row ``r_k - j``, and position ``i`` of window ``q``
holds row ``r_k - D_q - i``. At a forward slip two rows enter: the own-pair
symbol of the skipped row comes from bits 14:12 of the word read, and its
other three pairs come from the 16-row flip-flop copy. At a backward slip the
registers hold. After a change of ``D_q`` the new rows enter at position 0
and the old ones leave as the next 7 rows enter.

In the sample of a slip, the echo, window and NEXT coefficient banks, and the
regressor snapshot of a pending update, shift by one tap: towards the older
end (tap ``j`` to ``j+1``) at a forward slip and towards tap 0 at a backward
slip, with zero entering at the end that opens. The coefficient that modelled
a given echo delay so stays with that delay.

From the edge at which txclk is seen in reset until ``W_k`` first changes
after that reset, the lane freezes: no slips, no coefficient change, no
update (a tagged sample in that time is skipped without a flag), and ``r``
advances by one each edge. The distance ``d`` at the last edge before the
freeze is kept. At the edge where the pointer runs again, ``r_k = W_k - d``
and no bank shifts. A txclk reset then leaves the trained coefficients in
place. If txclk is seen in reset at the fourth edge out of reset, the freeze
starts there with the distance 3 kept. A txclk reset seen only in the first
three edges freezes nothing. An update is skipped when the sample at which
it would be applied met as tap 0 a row selected in the freeze, which ends
before the edge where the pointer runs again.

Sample timing
~~~~~~~~~~~~~

Let ``a(k)`` be the ADC word captured at smp edge ``k``, as a two's complement
value. The capture register converts the word of revision B, so ``a(k)`` and
all that follows from it are the same in both revisions, and the register
resets to 0 in both. ``a(k)`` passes eleven registers after the capture
register, so that it meets the direct row ``R = r_(k+7)`` as its tap 0.

Let ``d`` be the read distance of 2 to 4 (Read row and slips), and ``phi``
the time, 0 to 8 ns, from the txclk edge at which the top's input register
takes a row to the next smp edge. At the capture of ``a(k)`` the row in direct
tap ``j`` crossed ``tx_sym`` ``8(d + j) - 32 + phi`` ns before. An echo that
reaches ``afe_adc`` ``t`` ns after its row crossed ``tx_sym`` so falls on tap
``j = 4 - d + ceil((t - phi) / 8)``. At every phase and distance the direct
taps cover echoes of 0 to 104 ns (``ECHO_DIRECT_TAPS - 3`` symbols), and
window ``q`` echoes of ``D_q`` to ``D_q + 5`` symbols. The strong hybrid echo,
which returns within a symbol, falls on tap 0 or 1 at ``d = 4``, on tap 1 or
2 at ``d = 3`` and on tap 2 or 3 at ``d = 2``.

Arithmetic
~~~~~~~~~~

For the sample ``a`` with tap rows as above (``N = ECHO_DIRECT_TAPS``):

* own-pair symbols ``s_j`` of direct rows ``R - j``, ``j = 0 .. N-1``;
* own-pair symbols ``w_qi`` of window rows ``R - D_q - i``, ``q = 1, 2``,
  ``i = 0 .. 7``;
* symbols ``n_pj`` of the other pairs ``p = 1, 2, 3`` of direct rows
  ``R - j``, ``j = 0 .. 7``.

Coefficients ``c`` of the echo, window and NEXT banks are 12-bit, in units of
a quarter ADC LSB. ``DC`` is 14-bit in the same units.

.. code-block:: text

   S = sum(c_echo_j * s_j) + sum(c_win_qi * w_qi) + sum(c_next_pj * n_pj)
   u = 4 * a - DC - S
   v = sat12(u >>> 2)

``>>>`` is an arithmetic shift (rounding towards minus infinity) and
``satN`` saturates to the N-bit two's complement range. Each product is a
select of 0, c or 2c and a negate. The sum is a carry-save tree over two
pipeline stages with a carry-select final adder.

The FFE has four 10-bit coefficients in units of 1/64 (reset value
``f_0 = 64``, the others 0). Its input is ``v(m), v(m-1), v(m-2), v(m-3)``,
with zero before the first sample after reset:

.. code-block:: text

   y(m) = sat12((sum(f_j * v(m-j))) >>> 6)

The skew FIFO word is ``{seq[1:0], tag, y[11:0]}``.

LMS in the lane
~~~~~~~~~~~~~~~

Samples are counted from the smp reset. Every sample ``n`` with
``n mod 64 = 0`` is tagged. Its FIFO tag bit is set, it carries the lane's
2-bit sequence number (0 for the first tagged sample, then one more each
time), and its regressors are snapshot at their own pipeline stages in line
with the sample:

* ``sign(s_j)``, ``sign(w_qi)``, ``sign(n_pj)`` for the banks;
* ``sign(v(n-j))`` for the FFE;
* the DC regressor is 1.

The top returns that sample's slicer error ``e`` with the same sequence
number. The update is applied exactly 56 samples after the tagged sample,
for every coefficient group whose adaptation is enabled:

.. code-block:: text

   c_j  += sign(e) * sign(regressor_j)        (echo, window, NEXT)
   DC   += sign(e)
   f_j  -= sign(e) * sign(v(n-j))

with ``sign`` giving -1, 0 or +1 and every coefficient saturating at its
range. Sample ``n+56`` is the first whose products use the new values, in
every group (the update strobe travels down the pipeline with that sample).
Each group reads its enable at the edge at which it is updated, and the FFE is
updated three edges after the DC, echo, window and NEXT groups, so a LANE_CFG
take at their update edge or at one of the two edges after it changes the
FFE's update alone. The round trip, counted from the canceller input, is at
most 7 samples of canceller and FFE pipeline, 32 of the skew FIFO, 6 in the
top and 4 of return synchronizer, so 49 of the 56. An error that has not
arrived by sample ``n+56``, or whose sequence number is not the pending one,
is not applied and sets a sticky status flag.

Skew FIFO
~~~~~~~~~

The FIFO has 32 entries of 15 bits in flip-flops. It is written with one word
every smp cycle out of reset, and the word of ``a(k)`` at smp edge ``k+18``.
Its write pointer is a 6-bit Gray count (5 address bits and a wrap bit) and
leaves the lane for the top. The read address comes from the top on rxclk, and
the read word is registered on rxclk in the lane and sent to the top.

Top
---

The top is a band along the north edge, with one slice above each lane and a
centre slice above the b-c channel.

===================  =======  ================================================
Unit                 Clock    Function
===================  =======  ================================================
top_clocks           all      test muxes, reset synchronizers, tree roots
top_align            rxclk    write pointer synchronizers, read pointers, fill
                              levels, start and error flags
top_dfe (x4)         rxclk    12-tap DFE, five-level slicer, slicer error, LMS
top_timing_recovery  rxclk    Mueller-Muller detector, PI loop filter, phase
(x4)                          accumulator
top_error_return     rxclk    held error and toggle to the lane at each tagged
(x4)                          sample
top_tx_input         txclk    transmit symbol input registers and distribution
top_output           rxclk    aligned output registers
top_apb              pclk     APB3 registers, configuration handshakes,
                              status, interrupt
===================  =======  ================================================

Alignment
~~~~~~~~~

Once every lane is out of reset and has written at least 24 words, and
``CONTROL.align_enable`` is set, the top loads in one rxclk cycle each lane's
read pointer with that lane's synchronized write pointer less
``16 + deskew_p``. A pair whose symbols arrive ``s`` symbols late needs
``deskew_p = -s``. The pointers then advance together every cycle. The DFE
and timing recovery history (decisions, soft values and the detector's
previous sample) is cleared at the load, so the output after the load depends
only on the samples read from it on.

The output of the first read sample appears 4 rxclk cycles after the load,
with ``rx_sym_valid`` high, and valid then stays high. A write of
``DESKEW`` while aligned steps that lane's running read pointer by the change
of its field, without a restart. Deskew must be measured again after every
alignment restart.

The fill level is the synchronized write pointer less the read pointer, modulo
64. Both pointers are taken as they stand before the same rxclk edge, the
write pointer after its two synchronizer flops. A fill outside 4 to 28, or any
smp or rxclk reset, sets a sticky flag and drops valid, and alignment restarts
once the resets have ended. A slew of 50 ns of pair skew plus one symbol of
wander moves a fill by at most 7.25 entries (6.25 of skew and 1 of wander), so
with deskew 0 it stays within 8.75 to 23.25.

The top sees each lane's raw smp reset through two rxclk flops, from the
second rxclk edge after the fall, and ignores that lane's pointer while it
sees the reset. The raw reset reaches these flops before the cleared pointer
reaches the pointer synchronizers, so the asynchronous clear of a Gray
pointer is never used. ``aligned`` and ``rx_sym_valid`` fall at the third
rxclk edge after the fall, or at the fourth if the fall meets the first edge
in its setup and hold window, and the outputs before then are valid samples
from before the reset.

DFE and slicer
~~~~~~~~~~~~~~

Let ``y(n)`` be the FIFO value of sample ``n`` and ``d(n)`` its decision
(-2 to +2). The DFE has twelve coefficients ``B_k`` of 14 bits with 4
fraction bits, and uses ``b_k = B_k >>> 4``:

.. code-block:: text

   z(n) = y(n) - sum(b_k * d(n-k), k = 2 .. 12)
   q(n) = z(n) - b_1 * d(n-1)
   d(n) = slice(q(n))
   e(n) = sat12(q(n) - A * d(n))

The slicer level ``A`` is ``SLICER.level`` (default 256). With
``T1 = A >> 1`` and ``T2 = A + T1``, ``d`` is +2 for ``q >= T2``, +1 for
``q >= T1``, 0 for ``q >= -T1``, -1 for ``q >= -T2`` and -2 below.

The first tap closes in one cycle by speculation. The z register, loaded
straight from the lane's FIFO read register, holds the input less taps 2 to
12. Taps 3 to 12 are summed one cycle earlier, since their decisions are
known then, and corrected for the one tap update that this early sum cannot
see (an update moves ``b_k`` by at most one), so the z stage adds only three
terms. In the next cycle z is compared with the 20 thresholds ``T + b_1 v`` for
the five values ``v`` of ``d(n-1)``, precomputed from ``b_1`` into registers,
and the previous decision selects one of five decisions. The loop is one
compare and a 5:1 mux. The soft value ``q`` is computed beside it from the
precomputed products ``b_1 v``.

With ``CONTROL.dfe_adapt`` set, every valid sample updates the taps:

.. code-block:: text

   B_k += sign(e(n)) * sign(d(n-k))       (saturating, k = 1 .. 12)

An update from sample ``n`` is first used by sample ``n+3``, in both the z
sum and the speculative thresholds.

The soft output is ``rx_soft_p = sat10(q >>> 1)`` and the tentative decision
``rx_dec_p = d``.

Timing recovery
~~~~~~~~~~~~~~~

The Mueller-Muller detector takes the sign of
``q(n) d(n-1) - q(n-1) d(n)`` (-1, 0 or +1) for each valid sample with a
valid predecessor. With ``CONTROL.tr_enable`` set the PI loop filter then
updates two 16-bit registers, wrapping:

.. code-block:: text

   integral += ted << ki
   phase    += (ted << kp) + (integral >>> 6)

``kp`` and ``ki`` are the fields of ``TIMING_LOOP``; ``integral`` is the old
value. The phase code to the AFE is ``phase[15:9]``. Revision B converts it
to offset binary between the ``lane_phase_out`` register and the pins, which
adds no register to the loop.

The path from the read pointer to the phase code at the pin takes these
rxclk edges:

====  ===============================================
Edge  Register
====  ===============================================
0     top_align read pointer
1     lane FIFO read data
2     DFE z
3     decision and soft value
4     timing error detector
5     loop filter and phase code (top)
6     lane_phase_out at the south pins
====  ===============================================

The code is at the pin 6 cycles plus 8 - 3.2 = 4.8 ns after edge 0, so 6.6
cycles against the limit of 7, in both revisions. No register may be added on
this path.

Error return
~~~~~~~~~~~~

For each tagged sample read while aligned, ``top_error_return`` loads
``e(n)`` and the sample's sequence number into a held register and inverts
its toggle. The lane synchronizes the toggle, takes the held value at the
edge after the change, and checks the sequence number against its pending
tagged sample.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

``top_apb`` keeps sticky STATUS bits for fill errors and for each domain's
reset, and from release 1.1 one level bit per lane for an error-return fault.
That bit is the OR of the lane's late and out-of-sequence flags as the pclk
side holds them after their two-flop synchronizers, so the firmware sees the
fault through the interrupt without polling each lane. Only these two flags
count, because the lane also sets its slip flag on every slip under normal
wander, and its store-wrap flag 256 rows after each txclk reset, so both are
set on a working link and would keep ``apb_irq`` high. A realignment also sets
the late flag, which firmware then clears (*Opunake-RXDSP interface*, section
Registers). The bit is not sticky, since the lane's flags already are, and it
is cleared through LANE_STAT. ``apb_irq`` is registered on pclk.

Crossings
---------

===================  =====================  ==================================
Crossing             From, to               Scheme
===================  =====================  ==================================
Store write pointer  txclk, smp (lane)      8-bit Gray and wrapped flag, two
                                            flops
Skew FIFO pointer    smp (lane), rxclk      6-bit Gray, two flops, across the
                     (top)                  partition
Skew FIFO words      smp, rxclk (lane)      words qualified by that pointer
Last 16 rows         txclk, smp (lane)      words qualified by the store
                                            pointer
Error return         rxclk (top), smp       held data, toggle, sequence
                     (lane)                 number, across the partition
Configuration and    pclk (top), smp and    held data with a toggle, reload
status               txclk (lane)           request, sticky status levels
APB to rxclk and     pclk, rxclk and txclk  held data with a toggle
txclk                (top)
Raw resets           any, rxclk and pclk    two flops of the observing
                     (top), smp and txclk   clock, for assertion and release
                     (lane)
===================  =====================  ==================================

Every Gray bus is bounded to 4.0 ns with a bit-to-bit spread under 1.0 ns at
both corners. The lane's share of a partition crossing is its own port
budget.

A toggle handshake is only as good as both sides' reset state. After its own
reset each receiving domain raises a reload request level, and the sender
answers by sending its whole held state again. The error return needs no
request, since the sequence number comes from the lane. Each side ignores
events while it sees the other in reset. The receivers do not see a pclk
reset, which clears neither the held words nor the toggles, so a transfer
in flight completes.

Sizes and margins
-----------------

Transmit store depth
    The deepest read is row ``r - 242 - 7`` against a write pointer at most
    ``r + 4`` seen plus 3 rows of synchronizer lag, so 4 + 242 + 3 = 249 rows
    of distance, inside 256. The port B read never meets the row that port A
    writes, and the two windows read separate macros.

Skew FIFO depth and start level
    The start level 16 sits in the middle of 32. Pair skew of 50 ns is 6.25
    symbols and wander adds 1, so fills stay within 16 +- 7.25 with deskew 0,
    and within 9 to 23 plus one of wander with a static skew taken up by a
    deskew of up to 7. The error band 4 to 28 leaves 4.75 entries of margin.

LMS round trip
    7 + 32 + 6 + 4 = 49 samples at the deepest fill, against the update
    point of 56.

Timing recovery
    6.6 cycles against 7 (table above).

Floorplan
---------

The outline is a 4:1 rectangle along the port's AFE.

* Lanes a to d sit side by side in pair order, all in R0, 1024.80 x 884.52 um
  each, with 40 um channels between them. They stand on a strip of two rows
  (7.56 um) of the top along the south edge.
* The strip holds a buffer for each port that goes to a lane's south pin
  (ADC, phase code). Each such port sits on the south edge right below its
  lane pin, so that every lane still faces its AFE slice. The strip's upper
  row is left empty, so that no rail of the top touches a lane's edge rail.
* In each lane the three SRAMs (420 x 137 um) form a column flush with the
  lane's north-west corner, in R0, with their pin edges facing south. The
  transmit inputs enter from the north, the ADC from the south, and the
  canceller fills the centre and east. The FIFO and the lane's north pins sit
  on the north-east edge.
* The top band (43 rows, 162.54 um) holds above each lane that pair's DFE,
  timing recovery and output pins. Alignment, APB, clock roots and the
  transmit input sit in the centre slice.
* The die is 4219.20 x 1054.62 um (4,449,660 um2).

With four lanes and three 40 um channels, a 4:1 outline gives
``4 W + 120 = 4 (H + B + S)``, so lane width ``W = H + B + S - 30 um`` for
lane height ``H``, band height ``B`` and strip height ``S``. The band is sized
first. The top's own logic is about 25,400 cells (the plan estimated 14,500),
and with scan and repair it places at about 455,000 um2. At no more than 60 %
of the band and channels it needs about 760,000 um2, so 43 rows. The strip
needs one row of port buffers and one row of clearance, so 2 rows. The lane is
then sized from its synthesized cells and SRAMs (470,791 um2 at 16 direct
taps) at 52 % utilization: 905,368 um2, which with ``W = H + B + S - 30 um``
gives H = 884 um, rounded up to 234 rows (884.52 um), and W = 1024.80 um
(51.9 % at the freeze). The derivation is in the run records *Lane outline and
first placement*, *Band of 43 rows* and *Port strip under the lanes*, and
``make outline-lane`` repeats it for a new netlist.

The lanes route on Metal1 to Metal5 with their grid on Metal5 (across the
SRAMs' Metal4 supply pins) and TopMetal1 (the lane's supply pins). The top
routes to TopMetal1 and uses TopMetal2 for power. Its horizontal TopMetal2
straps run over the whole block and feed each lane's TopMetal1 pins. Because
the Metal1 rails and TopMetal2 are both horizontal, the band and channels
also get vertical TopMetal1 straps down to the rails. The band's straps reach
down to its lowest rail, since the lanes' grids keep no halo above the lanes.
Under each lane the strip's rails are fed by short TopMetal1 stubs that abut
the lane's own TopMetal1 supply pins. The 3 % static IR drop is shared as 2 %
in the lane and 1 % in the top.

Clocks, scan and test
---------------------

* rxclk and txclk insertion from the block pin is at most 5.1 ns to every
  flop and SRAM, and smp at most 2.7 ns from the lane pin. Skew is at most
  0.6 ns per domain within a lane and 0.8 ns across the block. I/O delays on
  rxclk, txclk and pclk count from the mean clock arrival at the registers,
  since the neighbours' trees match ours.
* The SRAM read path is the tightest in a lane (5.14 ns clock to output at
  the slow corner). DOUT goes straight into a flop, and the SRAM clock pins
  are clocked early within the skew cap. Address and data hold at the SRAM
  needs hold buffering.
* rxclk enters at the south centre and runs up the b-c channel to the centre
  slice, then along the band to each lane's rxclk pin. txclk and pclk enter
  at the north centre.
* Scan is mux-D (the ``sg13g2_sdfrbp`` family, Q-only ``sdfrbpq`` where the
  flop has no QN load), swapped in after the floorplan and
  stitched by location after global placement: four chains per lane and four
  in the top, ordered by domain with lockup latches where a chain changes
  domain. No chain ends on a synchronizer's first stage. SRAM BIST inputs
  are tied inactive and ``A_DLY``, ``B_DLY`` high.
* Timing by mode is the same at both levels and in flat timing. In ``func``
  no path into a scan data pin (``SCD``) is timed, because ``scan_en`` is held
  low there (the bench holds it low in every run, test-mode phase
  included), and a lane's
  ``scan_in`` pins count as such pins at the top. In ``shift`` every path is
  timed, paths into the flops' functional ``D`` pins included. That mode has
  the clocks of the capture cycle, so those paths stand in for capture, which
  has no mode of its own.
* The lane's timing views carry the functional clocks and ``test_clk``, each
  with the lane's own insertion at that corner, so the top times its shift
  mode across the lane boundary on the same views as ``func``.
* Clock gates (``sg13g2_slgcp_1``), clock muxes, synchronizers and SRAMs sit
  behind wrappers.

Narrow outline
--------------

The narrow outline lays the block out for the AFE's narrow variant, whose
four pair slices sit at a 760 um pitch instead of 1,064.7 um. It is built from
the same RTL as the 4:1 block but for AFE revision A (revision A codings, ID
writes ignored, 16 direct echo taps), with the same bench, clocks, modes, I/O
delays and targets. Only the outline, pins, floorplan, grid and trees differ.

================  ====================  ===========================  ======================
Level             Outline               Area                         Placed utilization
================  ====================  ===========================  ======================
rxdsp_lane        720.00 x 1258.74 um   906,293 um2 (at most         at most 0.60
                                        906,500)
rxdsp_top         3000.00 x 1481.76 um  4,445,280 um2 (at most       at most 0.60 of the
                                        4,449,700)                   band and channels
================  ====================  ===========================  ======================

The outline is derived as follows, and ``make outline-narrow`` repeats the
derivation from the synthesized netlist and release 2.1's placed top.

* Lane origins must sit on the top's Metal4 tracks (0.42 um). 760 um is not a
  whole number of tracks, so the lanes stand at a uniform 1,809 tracks
  (759.78 um) from x = 0.42 um: 0.42, 760.20, 1,519.98 and 2,279.76 um. With
  channels of at most 40 um the lane is 1,500 sites (720.00 um) wide, and
  every channel is 39.78 um. Each lane lies within 0.42 um of the AFE's
  760 um grid, and the block is 3,000 um wide.
* The lane keeps the 4:1 lane's outline freeze: 470,791 um2 of cells and
  SRAMs at 52 % need 905,368 um2, so 1,257.46 um, rounded up to 333 rows
  (1,258.74 um). That is 906,293 um2 and 51.9 % at the freeze. The netlist
  as built fills 0.527 of it, as it fills the 4:1 lane.
* Release 2.1's placed top holds 476,280 um2 of cells with its spares. The
  band takes the most rows that the die-area goal allows, 57 rows
  (215.46 um), since the channels stay keep-outs for logic and the band
  itself is denser than in release 2.1. The top then fills 0.581 of its band
  and channels (820,109 um2). 54 rows would give 0.606, and 58 rows would
  break the die-area goal.

The floorplan follows the 4:1 block's data flow.

* Lanes a to d stand along the south edge in pair order, R0, on the port
  strip of two rows, with the channels kept out for logic. Each top port
  that goes to a lane's south pin sits on the die edge right below that pin,
  with its port buffer in the strip above it.
* In the lane the three SRAMs form a column on the west edge, centred on the
  lane's height (its top 384 um below the north edge), R0 with their pin
  edges south. The column's place was chosen by trial placement and clock
  tree: at the north-west corner smp insertion came to 2.74 ns against the
  2.7 ns limit, and in the middle and at the south-west corner to 2.30 ns,
  with the transmit store's inputs and the SRAM read data best in the
  middle.
* The lane's south pins (phase code output, smp, ADC word) stand eight
  Metal4 tracks apart from x = 300 um, so that each port buffer in the top's
  strip stands right above its pin. The lane's 112 north pins stand four
  tracks apart on the north edge beside the column, from the transmit store's
  inputs in the west to the skew FIFO's read side in the east.
* The band holds each pair's DFE, timing recovery and output pins above its
  lane, and alignment, APB, clock roots and the transmit input in the centre
  slice above the b-c channel. The lanes' scan chain ends and smp resets sit
  on the north edge right above the lane pins that they feed. Soft symbols
  sit above each pair, and the transmit symbols, APB, clocks, resets and
  test ports in the centre. rxclk enters at the south in the middle of the
  b-c channel.

The grids keep their layers and pitches. At the narrow lane pitch the
75.6 um TopMetal1 pattern of the top puts no VSS strap into any channel, and
the strip under the lanes is fed from a channel strap of each net. So every
channel gets one VDD and one VSS TopMetal1 strap, at a third and two thirds
of its width, placed from the lanes' edges. Scan, clock gates and muxes are
as in the 4:1 block, and the spares follow the same rules (a group in every
tile of at most 100 um in the lane and 200 um at the top).

The lane's port budgets keep the 4:1 lane's split. The narrow lane is 374 um
taller, and the worst lane-side slack of each budgeted port at the slow
corner, read from both lanes' sign-off runs by ``flow/checks/port_budgets.py``
(run 036), shows that each share still holds:

================  ==============  ==============  ===================
Ports             4:1 lane        Narrow lane     Top's share, lane's
================  ==============  ==============  ===================
afe_adc           +3.923 ns       +3.698 ns       2.8 ns after smp
tx_sym            +1.262 ns       +1.201 ns       5.0 ns, 3.0 ns
fifo_rd_addr      +1.086 ns       +1.095 ns       4.0 ns, 4.0 ns
phase_code        +3.510 ns       +3.371 ns       3.0 ns, 5.0 ns
fifo_rd_data      +0.455 ns       +0.500 ns       6.5 ns, 1.5 ns
afe_phase         +2.744 ns       +1.845 ns       3.5 ns, 4.5 ns
================  ==============  ==============  ===================

Only the phase code output, which runs from the north pins across the lane
to its register at the south pins, lost much (0.9 ns of 2.7 ns), and the
top's side of every port met in the narrow top's sign-off. The scan
outputs' bound from the lane's last flop stays 1.5 ns, since the narrow
lane's smp insertion (2.13 ns at the slow corner) and the top's 0.2 ns
buffer still leave 1.67 ns of the top's 4.0 ns bound.

Verification
------------

The self-checking testbench checks the block's outputs against the
reference model in twelve runs: the sustained workload, the pair skew slew,
DESKEW, each reset alone, together and at its minimum length, the register
interface, dither, the FIFO fill limits, the LMS limits and the txclk reset
in traffic. The sign-off runs them on the RTL and on the synthesized and
final netlists of each configuration, and draws 30 mutants over all modules
and 20 more in control logic (the lane's draw in lane a).

Some checks sit at the end of a run, so that what the run checked before is
unchanged:

* LANE_CFG with window offsets 40 and 100 held across three smp resets of
  lane a (``reset_smp`` run). The lane runs on reset values until the resend
  lands, so the model keeps one candidate for each smp edge at which the
  documents allow the landing, and the outputs must fit one of them. The
  earliest allowed edge follows from the pclk flag, which the resend cannot
  precede. A lane that takes the value one edge earlier shows only where
  the rows at the two offsets differ in sign and the error is not zero, so
  the check rests on three resets of the seeded traffic.
* Each pair's TX_ENABLE bit cleared and set again with that pair's symbols
  random (``dither`` run).
* A test-mode phase (``apb`` run). With every domain on ``test_clk`` and the
  functional clocks stopped, pairs a and c, and b and d, get the same ADC
  words and transmit rows, so their outputs must be equal. Pairs a and b get
  different rows and must part. Every lane's store must wrap and the pclk
  domain must answer. ``scan_en`` stays low, so the functional mode's
  exception on the scan data pins still holds in every run.
* ``hybrid_echo`` (``dither`` run): one echo of 100 LSB returning 1 ns after
  its row, far end silent, with each lane held at a read distance of 2, 3 or
  4 and walked across the symbol. The rms of ``rx_soft`` over 256 outputs
  must stay at 16 or less, a quarter of the distance to the nearest slicer
  threshold.
* ``rxclk_write_landing`` (``deskew`` run): with ``align_enable`` clear and
  the alignment dropped by an smp reset, CONTROL is written with
  ``align_enable`` set and at once cleared, at each of four pclk phases. The
  first write finds no transfer in flight, so ``rx_sym_valid`` must rise
  within 4 pclk and 9 rxclk cycles of it (Configuration transfers in the
  interface, and Alignment).
* ``txclk_reset_after_write``, ``rxclk_reset_after_write`` and
  ``smp_reset_after_write`` (``reset_txclk_traffic``, ``reset_domains`` and
  ``reset_smp`` runs): a write taken, then a second write whose domain enters
  reset just after its setup phase. The domain must run on reset values until
  the reload lands and then on the second value, and never on the first.

Mutant survivors
~~~~~~~~~~~~~~~~

The survivors of release 4.0's draws (run 039), which release 4.2's draws
repeat but for top 109 (run 043). No output shows any of them but top 109,
which a later check catches:

=============  ===========================================  ==================================================
Mutant         Change                                       Reason
=============  ===========================================  ==================================================
top 18         test enable of the DFE threshold clock       The registers behind the gate equal a function of
               gate stuck at 1                              their inputs at every edge, so an open gate costs
                                                            only power. The equivalence checker ends
                                                            undecided, since it rejects its own proof of the
                                                            open gate
top 109        ``pending`` of the rxclk configuration       A transfer is then nearly always in flight, so a
(narrow: 108,  sender stuck at 1                            new rxclk write waits for the one in flight and
control)                                                    can be replaced before it is sent. Caught by
                                                            ``rxclk_write_landing``, added after run 039, in
                                                            the CI mutant run of commit 0ce186b
lane 16        txclk inverted at the write clock of one     The macro writes each row half a cycle early,
(narrow: 15)   window SRAM                                  which only a read of the row being written could
                                                            show, and reads lie 2 to 249 rows behind it.
                                                            Macros are compared at their pins, so there is no
                                                            proof
lane 23        ``next_rows`` never reset                    While the reset is held the register shifts in a
                                                            zero row at every smp edge, and a reset of the
                                                            minimum length holds for at least 10 edges against
                                                            its 8 rows. The equivalence checker finds a
                                                            difference only through a later reset shorter than
                                                            one edge, which it cannot be told to rule out
lane 92        ``deadline`` never reset                     The same: it decodes a count that the reset holds
(control)                                                   at 0
=============  ===========================================  ==================================================

``make mutant-proofs`` compares the survivors that the checker can take
with their units in functional mode: it ends undecided on the DFE gate and
finds ``next_rows`` and ``deadline`` different, as above.

Mutant scores
~~~~~~~~~~~~~

Caught of 30 over all modules and of 20 in control logic, against the bars
of 85 % and 70 %, from the sign-off runs of run 043:

====================  ===============  ==================
Configuration         Caught           Survivors
====================  ===============  ==================
rxdsp_lane            28, 19 of 20     16, 23, 92
rxdsp_top             29, 20 of 20     18
rxdsp_lane_narrow     28, 19 of 20     15, 23, 92
rxdsp_top_narrow      29, 20 of 20     18
====================  ===============  ==================

Coverage is 100 % of lines at both levels, and 131 of 132 branches in the
lane (run 043). The branch left is the hold arm of the FFE snapshot register
(``lane_lms.v``), whose clock gate opens only on the edge that loads it, so
only ``scan_en`` high could reach it.
