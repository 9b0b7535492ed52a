Opunake-RXDSP interface
=======================

This document gives what is seen at the ports and registers of
``rxdsp_top`` and at the ports of the lane partition ``rxdsp_lane``. The
arithmetic and the timing of the data path are in *Opunake-RXDSP
specification*. Pairs are named ``p`` = a, b, c, d. PAM5 values are 3-bit
two's complement, -2 to +2.

Ports of rxdsp_top
------------------

==================================  ===  =====  ========  ===================
Port                                Dir  Width  Clock     Edge, budget
==================================  ===  =====  ========  ===================
``smp_p``                           in   1      clock     south, lane p
``afe_adc_p``                       in   10     smp_p     south, 0.8 to 2.8 ns
                                                          after smp_p at pin
``afe_phase_p``                     out  7      rxclk     south, 3.2 ns
``rxclk``                           in   1      clock     south centre
``rx_sym_valid``                    out  1      rxclk     north, 4.0 ns
``rx_soft_p``                       out  10     rxclk     north, 4.0 ns
``rx_dec_p``                        out  3      rxclk     north, 4.0 ns
``txclk``                           in   1      clock     north centre
``tx_sym_valid``                    in   1      txclk     north, 3.6 ns
``tx_sym_p``                        in   3      txclk     north, 3.6 ns
``pclk``                            in   1      clock     north centre
``apb_paddr``                       in   12     pclk      north, 9 ns
``apb_psel``, ``apb_penable``,      in   1      pclk      north, 9 ns
``apb_pwrite``
``apb_pwdata``                      in   32     pclk      north, 9 ns
``apb_prdata``                      out  32     pclk      north, 9 ns
``apb_pready``, ``apb_pslverr``     out  1      pclk      north, 9 ns
``apb_irq``                         out  1      pclk      north, 9 ns
``rst_smp_p_n``                     in   1      async     north
``rst_rxclk_n``, ``rst_txclk_n``,   in   1      async     north
``rst_pclk_n``
``test_clk``                        in   1      clock     north
``test_mode``, ``scan_en``          in   1      static,   north
                                                test_clk
``scan_in``                         in   20     test_clk  north
``scan_out``                        out  20     test_clk  north
==================================  ===  =====  ========  ===================

Scan chains 4p to 4p+3 (p = 0 for pair a) run through lane p, and chains 16
to 19 through the top. ``test_mode`` is held high through a scan test and
low in functional use. In functional use ``scan_en`` is low and ``scan_out``
is don't-care.

The south pins carry the coding of the AFE revision that the block is made
for: revision A in releases 2.1 and 3.0 and the narrow outline of release
4.0, revision B in release 2.2 and the 4:1 block of release 4.0
(*Opunake-RXDSP specification*, section Releases and AFE revisions):

===============  ========================  ==================================
Port             Revision A                Revision B
===============  ========================  ==================================
``afe_adc_p``    two's complement          offset binary, the two's complement
                                           word with bit 9 inverted (0x000
                                           most negative, 0x200 zero)
``afe_phase_p``  two's complement, 0 in    offset binary, the phase code with
                 reset                     bit 6 inverted, 0x40 in reset
===============  ========================  ==================================

``afe_phase_p`` holds its reset value while the lane's rxclk domain is in
reset and until timing recovery first moves the code. In both revisions this
value is the AFE's centre code.

Ports of rxdsp_lane
-------------------

==================  ===  =====  ========  =====================================
Port                Dir  Width  Clock     Function
==================  ===  =====  ========  =====================================
``smp``             in   1      clock     sample clock, south
``afe_adc``         in   10     smp       ADC word, south
``afe_phase``       out  7      rxclk     phase code, south
``rxclk``           in   1      clock     north
``txclk``           in   1      clock     north
``test_clk``        in   1      clock     north
``test_mode``       in   1      static    north
``scan_en``         in   1      test_clk  north
``scan_in``         in   4      test_clk  north
``scan_out``        out  4      test_clk  north
``rst_smp_n``       in   1      async     north
``rst_rxclk_n``     in   1      async     north
``rst_txclk_n``     in   1      async     north
``tx_sym_valid``    in   1      txclk     transmit row valid
``tx_sym``          in   12     txclk     row, own pair in 2:0
``fifo_wr_gray``    out  6      smp       skew FIFO write pointer, Gray
``fifo_rd_addr``    in   5      rxclk     skew FIFO read address
``fifo_rd_data``    out  15     rxclk     ``{seq, tag, y}``, registered
``err_value``       in   12     rxclk     held slicer error
``err_seq``         in   2      rxclk     its sequence number
``err_toggle``      in   1      rxclk     inverts at each new error
``cfg_data``        in   28     pclk      held configuration
``cfg_toggle``      in   1      pclk      inverts at each transfer
``cfg_ack``         out  1      smp       copy of the last toggle taken
``cfg_reload``      out  1      smp       reload request level
``lane_status``     out  4      smp,      sticky status levels
                                txclk
``phase_code``      in   7      rxclk     phase code from the top
==================  ===  =====  ========  =====================================

``tx_sym`` holds the own pair in bits 2:0 and the next pairs in order above
it (for lane b: b, c, d, a). ``cfg_data`` bits 23:0 have the layout of
``LANE_CFG_p``, and bits 27:24 carry a status clear mask (below).
``lane_status`` bit 0 is a late error, bit 1 an out-of-sequence error, bit 2
a slip seen (all smp), bit 3 the store wrapped (txclk). ``afe_adc`` and
``afe_phase`` have the coding of the top's south pins in each release.

Registers
---------

APB3 with 32-bit data and a 12-bit address. Every access completes in one
cycle (``apb_pready`` is always high). Addresses are word offsets:
``apb_paddr[1:0]`` is not decoded, so byte addresses 0x000 to 0x003 all reach
ID.

=============  =========  =========  ======  ==================================
Address        Name       Domain     Access  Reset
=============  =========  =========  ======  ==================================
0x000          ID         pclk       RO      0x52584453
0x004          CONTROL    rxclk      RW      0x0000_0007
0x008          SLICER     rxclk      RW      0x0000_0100
0x00C          DESKEW     rxclk      RW      0
0x010          TIMING     rxclk      RW      0x0000_0004
0x014          TX_ENABLE  txclk      RW      0x0000_000F
0x018          STATUS     pclk       RW1C    0
0x01C          IRQ_EN     pclk       RW      0
0x100 + 0x20p  LANE_CFG   smp_p      RW      0x0000_000F
0x104 + 0x20p  LANE_STAT  smp_p      RW1C    0
=============  =========  =========  ======  ==================================

``p`` is 0 for pair a to 3 for pair d.

=========  =======  ===========================================================
Register   Bits     Field
=========  =======  ===========================================================
CONTROL    0        ``align_enable``: alignment may start
           1        ``dfe_adapt``: DFE taps adapt
           2        ``tr_enable``: timing recovery loop runs
SLICER     10:0     ``level``: slicer level A, unsigned
DESKEW     4p+3:4p  ``deskew_p``: signed, -7 to +7 (-8 is not used)
TIMING     3:0      ``kp``: proportional shift
           11:8     ``ki``: integral shift
TX_ENABLE  3:0      pair enable: a disabled pair's symbols enter the stores as
                    zero
STATUS     3:0      fill error of lane p (sticky)
           7:4      smp reset of lane p seen (sticky)
           8        rxclk reset seen (sticky)
           9        txclk reset seen (sticky)
           13:10    error-return fault of lane p: LANE_STAT bit 0 or 1 of
                    lane p reads one (level, read only, from release 1.1)
           16       ``aligned``: level, read only
IRQ_EN     13:0     interrupt enable for STATUS bits 13:0 (bits 13:10 from
                    release 1.1)
LANE_CFG   0        DC adaptation
           1        echo adaptation
           2        window adaptation
           3        NEXT adaptation
           4        FFE adaptation
           15:8     ``D_1``: window 1 offset, 0 to 242
           23:16    ``D_2``: window 2 offset, 0 to 242
LANE_STAT  3:0      ``lane_status`` of lane p (sticky levels, read through
                    synchronizers)
=========  =======  ===========================================================

``apb_irq`` is high while any STATUS bit 13:0 is set with its enable. A write
of one to a STATUS bit 9:0 clears it. An event in the same cycle as its clear
leaves the bit set. A reset of another domain that overlaps a pclk reset
leaves its STATUS bit clear if its raw reset rises before the first pclk edge
after the raw pclk reset rises, and sets it otherwise.

STATUS bits 13:10 are not sticky. Bit 10+p reads one in exactly the cycles in
which LANE_STAT of lane p reads one in bit 0 (late error) or bit 1
(out-of-sequence error), so it falls once a LANE_STAT write has cleared both
flags and the clear has crossed back, and also once an smp reset of lane p
has cleared them and that has crossed. A write to STATUS bits 13:10 has no
effect. The slip and store-wrap flags (LANE_STAT bits 3:2) do not count. A
realignment leaves the late flag set in each lane whose tagged samples it
skipped, the last of them within 40 rxclk cycles after ``rx_sym_valid`` is
high again, so firmware clears LANE_STAT after that. The lane sets no late
flag at an update point while it sees rxclk in reset. A pclk reset clears
neither the lanes' flags nor the alignment, so after it bits 13:10 and 16
read zero until these have crossed again through the synchronizers.

``apb_irq`` is a register. At each pclk edge it takes the OR, over STATUS bits
13:0, of bit and enable, with bits 9:0 and every enable as they are after that
edge, and bits 13:10 as they read before it. A fault that reaches STATUS bit
10+p therefore raises ``apb_irq`` one edge after the bit reads one, while an
IRQ_EN write that enables a bit already set raises it at the edge that ends
the write. Release 1.0 has no bits 13:10: there they read zero, their enables
are not stored, and they never raise ``apb_irq``.

A write to LANE_STAT sends a configuration transfer to that lane with the
written bits 3:0 in ``cfg_data`` bits 27:24, and the lane clears the flags
named there when it takes the transfer. Every other transfer carries a zero
mask. The clear masks of LANE_STAT writes that wait for the same transfer are
ORed. The lane sets its slip flag at the fourth smp edge after the edge at
which its read row slips. LANE_STAT reads zero in a bit until its flag has
crossed, 3 or 4 pclk edges after the lane sets it, by where the lane's edge
falls in the pclk cycle.

Reads of write-only bits and of unused addresses return zero. Writes to
unused addresses are ignored. Neither sets ``apb_pslverr``.

In revision B blocks a write to ID completes with ``apb_pslverr`` high and
changes nothing. Revision A blocks ignore it without an error. A read of ID is
the same in both. The error is registered at the end of the setup phase,
like every other response, and holds in the first cycle after the pclk reset
ends too. Apart from the write to ID, only an access to a domain in reset
sets ``apb_pslverr`` (below). While the pclk domain itself is in reset,
``apb_pslverr`` is held low, in both revisions.

Configuration transfers
~~~~~~~~~~~~~~~~~~~~~~~

Registers of the rxclk, txclk and smp domains are held in pclk and sent as a
whole by a toggle handshake. A write updates the pclk copy at once, and reads
return the pclk copy. If no transfer to that domain is in flight and the
pclk side does not see the domain in reset, a transfer starts in the next
cycle. If one is in flight, the new value is sent after its acknowledge, so
the last value written always arrives and the order of writes is kept. A
domain takes a transfer within 4 of its own cycles plus 3 pclk cycles of it
starting.

One transfer to rxclk can change DESKEW, SLICER, TIMING and CONTROL together.
Counting rxclk edges from the one at which the read pointer steps by the
change of DESKEW (edge 0, the first edge after the take), the fields first act
as follows:

=====================  ============================  ========================
Field                  Taken into                    First use
=====================  ============================  ========================
DESKEW                 read pointer, edge 0          the first sample read
                                                     from it, decided at
                                                     edge 3
SLICER                 thresholds and level, edge 0  the decision and slicer
                                                     error at edge 1
``dfe_adapt``          DFE taps, edge 0              the update from the
                                                     decision at edge -1
TIMING, ``tr_enable``  loop filter, edge 0           the step from the
                                                     detector output of the
                                                     decision at edge -2
``align_enable``       alignment load, edge 0        a load at edge 0 or
                                                     later; clearing it does
                                                     not drop a running
                                                     alignment
=====================  ============================  ========================

Access to a domain in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain's reset ends when its own synchronizer releases it, at the second
edge of the domain's clock after the raw reset rises. No port of the domain
accepts a transfer before that edge.

An APB read or write of a register whose domain the pclk side sees in reset
completes with ``apb_pslverr`` high and changes nothing. The pclk domain sees
another domain's reset through two pclk flops, from the second pclk edge after
the raw reset falls to the second pclk edge after it rises. The response is
registered at the end of the setup phase, so an access errs if its setup phase
ends at the third pclk edge after the fall or later, and the domain's STATUS
bit is set at that third edge. Both move to the fourth edge if the fall meets
the first edge in its setup and hold window. A write whose setup phase ends at
the first or second edge is accepted, and the domain takes it after its reset.
The first access that succeeds completes at the fourth pclk edge after the raw
reset rises. After its reset a domain raises its reload request, and the pclk
side sends the whole held state again. A write that erred is not part of that
state.

Outcomes where requests meet
----------------------------

==============================================  ==============================
Case                                            Outcome
==============================================  ==============================
APB write while a transfer to that domain is    accepted; the pclk copy
in flight                                       changes, and the last value is
                                                sent after the acknowledge
APB access to a domain in reset                 ``apb_pslverr``, no change,
                                                once the pclk side sees the
                                                reset (above)
Access in the first pclk cycle after a reset    pclk reset: an access whose
ends                                            setup phase follows the
                                                release edge succeeds, and
                                                reads reset values (in
                                                revision B a write to ID
                                                errs here too). Other
                                                domains: it errs until the
                                                pclk side no longer sees
                                                their reset, as above
Both windows on one SRAM row                    allowed; each window reads its
                                                own macro
A read of a row being written                   cannot happen: the read rows
                                                lie 2 to 249 rows behind the
                                                written row
A slip in the sample of an LMS update           the update and the bank shift
                                                both apply; the result does not
                                                depend on their order, since
                                                the regressor entering at the
                                                open end is zero
An error return with the wrong sequence         not applied, LANE_STAT bit 1
                                                set
An error that is late for sample n+56           not applied, LANE_STAT bit 0
                                                set
A DESKEW write while aligned                    the read pointer of each
                                                changed lane steps by the
                                                change; no restart
A DESKEW step back over a tagged sample whose   its error returns a second
error the lane has taken                        time, is not applied, and
                                                sets LANE_STAT bit 1
A DESKEW step back by 1 to 3 over a tagged      the lane applies the error
sample whose error the lane has not taken yet   held when it takes the first
                                                return (the first, the
                                                second, or a mix of their
                                                bits when the second lands
                                                at that smp edge) and sets
                                                LANE_STAT bit 1, or, when
                                                the two returns fall within
                                                one smp cycle, may take
                                                neither and set bit 0
STATUS clear and event in one cycle             the bit stays set
IRQ_EN write in the first cycle in which a      ``apb_irq`` rises at the write's
STATUS bit 13:10 reads one                      edge if the enable is written
                                                one, and stays low otherwise
Write of one to STATUS bits 13:10 while set     no effect; the bit falls only
                                                when the LANE_STAT flags clear
==============================================  ==============================

Resets alone
------------

No port accepts a transfer while the logic behind it is in reset: transmit
rows are dropped while txclk is in reset, ADC words while smp is, and APB
accesses to a domain err while the pclk side sees it in reset.

``rst_smp_p_n``
    Lane p's capture, canceller, FFE, LMS, FIFO write side and configuration
    return to reset values, coefficients included. The top flags it (STATUS
    bit 4+p), drops ``rx_sym_valid``, ignores the lane's pointer and realigns
    all pairs when the reset ends. The pclk side resends LANE_CFG and the
    lane's status clears.

``rst_rxclk_n``
    Alignment, DFE, timing recovery (``phase[15:9]`` = 0), error return, output
    and every lane's FIFO read register and phase output reset, so
    ``afe_phase_p`` reads its reset value (section Ports of rxdsp_top).
    STATUS bit 8 is set and alignment restarts when the reset ends. The lanes
    ignore the error return from the third smp edge after the raw reset
    falls until they see rxclk out of reset, and keep their coefficients.

``rst_txclk_n``
    The transmit input registers, every lane's write pointer and its
    store-wrap flag (LANE_STAT bit 3) clear. Rows read while txclk is in
    reset, and rows not yet written after it, enter the canceller as zero.
    Counting the lane's smp edges from the fall of the raw reset, the rows
    read at the first two edges still carry their symbols, and rows are zero
    from the third, the first frozen edge. They are zero from the fourth if
    the fall meets the first edge in its setup and hold window. The lanes
    freeze slips and adaptation until the pointer runs again, then resume with
    the read distance kept from before the reset, so the trained coefficients
    stay in place. STATUS bit 9 is set. The output stays aligned and valid.

``rst_pclk_n``
    The registers return to their reset values. A transfer in flight
    completes with the word it carries. The pclk side sends the reset values
    to every domain that is out of reset at the sixth pclk edge after the
    raw reset rises, and each domain takes them at the third edge of its own
    clock after that send, or at the fourth if the send meets the first of
    these edges in its setup and hold window. An access whose setup phase is in
    the first cycle after the release edge succeeds, except a write to ID
    in revision B. An access whose setup phase ends at the release edge
    completes without ``apb_pslverr``, and a write takes effect while a read
    returns zero. While the pclk reset is asserted ``apb_pslverr`` stays
    low, so accesses to other domains give no error then.

Together, the resets leave every domain at its reset state, and alignment
starts once every lane has written 24 words after the last reset ends.
