Design review
=============

The plan was read by reviewers who had only the requirements and the plan,
each looking for one kind of fault: ordinary operation, limits and mode
changes, and budgets. A second reading later worked five more cases through
the plan. Each fault below was shown by a concrete case, the plan was fixed as
stated, and the fix is covered by the test or run named. Rows marked *open*
have no passing test yet.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Lanes of 930 x 900 um leave a 60 to 70 um band, so the top's 14,500
       cells fill it to 80 to 94 % before scan and the clock tree.
     - high
     - Lane shape derived from the band: ``W = H + B - 30 um``, lanes about
       955 x 876 um, band 110 um, top at 60 % or less.
     - Floorplan check (band area and top utilization), top global
       placement.
   * - 2
     - All lanes start writing together, so a start on equal fills leaves a
       pair that is 6 symbols early 6 symbols off.
     - high
     - Each read pointer is loaded with its own synchronized write pointer
       less ``16 + deskew_p``, deskew signed -7 to +7.
     - Bench run ``test=deskew`` (``deskew_static``,
       ``deskew_after_restart``, ``deskew_after_rxclk_reset``).
   * - 3
     - The SRAM starts unknown, so an unknown row reaches the canceller at
       power-up, and old rows look valid after a txclk reset.
     - high
     - Validity kept outside the SRAM from the write pointer and a wrapped
       flag; unwritten rows and every row during a txclk reset read as zero.
     - Four-state reset simulation with the kit's SRAM model and window
       offsets 0 and 242 (``make xcheck``); bench run
       ``test=reset_domains`` (``txclk_reset_keeps_coefficients``).
   * - 4
     - A read row taken as ``w - 3`` every cycle dithers when smp sits on a
       txclk edge, moving every tap against its coefficient.
     - high
     - Free-running read row with a slip only outside ``3 +- 1``; banks shift
       one tap at a slip.
     - Bench run ``test=dither`` (``dither_one_slip``, ``dither_drift``),
       with smp parked on a txclk edge and dithered.
   * - 5
     - A short smp reset of one lane restarts its write pointer while its
       read pointer runs on, and the pair comes out up to 12 symbols off with
       valid high.
     - high
     - The top sees every raw smp and rxclk reset, flags it, drops valid,
       ignores that lane's pointer and realigns after the reset.
     - Bench run ``test=reset_smp`` (``smp_reset_realign``,
       ``smp_reset_first_access``, ``alignment_wait``).
   * - 6
     - After an even number of writes a lane reset leaves the toggles equal,
       so the lane runs on reset values that APB does not show.
     - high
     - Reload request after each receiver's reset; sequence number on the
       error return; pslverr on access to a domain in reset.
     - Bench runs ``test=apb`` (``apb_reset_after_writes``,
       ``apb_pslverr_in_reset``, ``apb_first_access``) and
       ``test=reset_all,seed=2`` (``smp_reset_in_transfer``).
   * - 7
     - The LMS round trip left out the canceller and FFE pipelines, so the
       update point moved with the phase.
     - medium
     - Snapshot at each group's own stage, update exactly 56 samples later,
       round trip at most 49.
     - Bench runs ``test=fill,seed=3`` (``fill_near_28``, random clock
       phases) and ``test=workload`` (``lms_in_sequence``).
   * - 8
     - The write pointer advanced only with valid, so one idle txclk cycle
       moved every stored row.
     - medium
     - A row is written every txclk cycle, zero symbols when valid is low.
     - Bench run ``test=workload`` (``tx_valid_gap``).
   * - 9
     - Metal1 rails and TopMetal2 straps are both horizontal, so the band's
       cells get no via stack to the grid.
     - medium
     - Vertical TopMetal1 straps in the band and channels down to the
       rails.
     - Early sign-off grid check of the placed top; IR drop at 1 % (open).
   * - 10
     - Counted from the read pointer with a top input register, timing
       recovery took 7.6 cycles against 7.
     - medium
     - The lane's read register feeds the DFE z stage directly; 6.6 cycles;
       no register may be added.
     - Bench run ``test=dither`` (``phase_latency``); output delay of
       3.2 ns met in timing.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - A forward slip skips a row that the single read port can never fetch,
       so the echo estimate is wrong until the gap leaves the taps.
     - high
     - The word holds the previous own-pair symbol in bits 14:12, and the
       last 16 rows of the other pairs are kept in flip-flops, so two rows
       enter at a forward slip.
     - Bench run ``test=slew`` (``slip_echo_continuity``, ``slew_back``,
       residual echo after each slip against the model).
   * - 12
     - Deskew can only be measured on a trained link, but it was loaded only
       at the alignment start.
     - medium
     - A DESKEW write while aligned steps the running read pointer by the
       change; deskew is measured again after each restart.
     - Bench run ``test=deskew`` (``deskew_step``).
   * - 13
     - Tap 0 was about 7 symbols older than the sample, so the hybrid echo
       matched no tap.
     - high
     - ADC words are delayed so that tap 0 is the row sent within about one
       symbol of the capture; the echo delay range is specified.
     - Bench run ``test=workload`` (``echo_tap0_cancelled``).
   * - 14
     - The top numbered errors by counting tags, so a fill-error restart or an
       rxclk reset left lane and top a number apart for good.
     - high
     - The lane's sequence number travels with the sample through the skew
       FIFO and comes back unchanged.
     - Bench runs ``test=reset_domains`` and ``test=fill,seed=3``
       (``rxclk_reset_lms_continues``, ``fill_error_restart``), and
       ``test=reset_all,seed=2`` (``rxclk_reset_in_error_return``).
   * - 15
     - A txclk reset alone made the slip rule shift every coefficient out of
       its bank.
     - high
     - Slips and adaptation freeze from the txclk reset until the pointer
       runs again, and the read row resumes at the distance kept.
     - Bench run ``test=reset_domains``
       (``txclk_reset_keeps_coefficients``).

Closure
-------

Cases found while closing the layout and the reset tests, each with the run
that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - A txclk reset in mid-traffic zeroed the row read at the last smp edge
       before the freeze, one edge earlier than the freeze itself.
     - medium
     - The lane's view of the txclk reset travels beside the read row, so
       rows turn zero from the first frozen edge, as the interface notes
       state.
     - Bench run ``test=reset_txclk_traffic`` (``txclk_traffic_*``,
       seventeen resets of the minimum length).
   * - 17
     - All seven resets together at their minimum lengths, with a lane
       leaving reset as the store pointer restarts, settle that lane at read
       distance 3 where the model settles at 2, and the outputs then differ
       by one LSB.
     - medium
     - The bench wrote from the first txclk edge out of reset and the model
       decided slips from the second smp edge, where the lane writes from
       the second txclk edge and restarts the row at ``W_k - 3`` on its
       first three edges. The specification now states both (Transmit store,
       Read row and slips), and the model and bench follow it; the RTL is
       unchanged.
     - Bench run ``test=reset_minimum`` (``all_resets_minimum_*``), passing
       at both levels since commit ce06094.
   * - 18
     - The lane's timing views held only the functional clocks, so the top's
       sign-off never timed shift-mode paths across the lane boundary, and
       flat timing missed shift hold by 1.168 ns.
     - high
     - The views carry the test clock with the lane's own insertion, and
       the routed top balances the test clock at each lane's pin.
     - ``make flat-timing`` (both modes, both corners) and the top's
       sign-off in shift mode.
   * - 19
     - Shapes of the lane (cell wells, edge rails, via stacks) reached up to
       0.63 um past its outline, and broke Metal5 and NWell spacing against
       the top's own shapes.
     - high
     - The lane's rows stand one site in from its sides and two tracks up
       from its south edge.
     - ``make outline-shapes`` and the top's drc check.
   * - 20
     - The top's scan chains, stitched in a serpentine over the whole die,
       crossed it at each row that held a flop outside the band (hops up to
       4.1 mm); the setup repair left one such scan data wire on a single
       inverter, 2.687 ns of slew against 2.507 ns.
     - medium
     - The top's chains take the nearest flop (79 mm of scan wire in place
       of 176 mm), and the routed repair mends slew and load with 20 %
       margin.
     - The top's electrical check (slew) and the scan shift check of all
       24 chains.
   * - 21
     - ECO 1 (release 1.1): an interrupt bit that ORs all four LANE_STAT
       flags is set on every working link, since each lane takes 49 to 56
       forward slips in ``test=slew`` and sets its store-wrap flag 256 rows
       after each txclk reset, so ``apb_irq`` would stay high.
     - medium
     - STATUS bit 10+p counts only the late and out-of-sequence flags of
       lane p (specification, Status and interrupt).
     - Bench checks ``status_fault_slip`` (``test=slew``) and
       ``status_fault_lanes`` (``test=apb``), in the ECO's sign-off (run
       019).

Release 2.0 power change
------------------------

The plan of the power change (the document Power) was read against the
requirements and the architecture by a reviewer who had no part in it, with
the RTL change and the builds of the time.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The lane's configuration shadows, now behind a gate and three tree
       levels, take ``cfg_data`` in shift mode with hold missed by 0.0066 ns
       at the fast corner (``enable_shadow[0]``, clock at 0.981 ns, data at
       0.929 ns, hold 0.095 ns).
     - high
     - A delay cell on each shadow's D in the lane's routed repair.
     - Lane sign-off, slack item ``hold/shift/fast_1p32V_m40C``.
   * - 23
     - The error-return gate opened on ``tag && decision_valid``, and
       ``decision_valid`` is cleared through ``words_seen``, which the lane
       reset's synchronizer clears asynchronously: a lane reset in the
       gate's setup window of a tagged decision reaches the gate's latch
       (4.66 ns path at slow, untimed).
     - low
     - ``decision_valid`` follows the lane reset through a two-flop view
       (row 32), so the gate opens on ``tag`` and ``decision_valid`` again.
     - The top's crossings check with the reset waiver narrowed to each
       reset's own synchronizer.
   * - 24
     - The unit proofs elaborated the LMS and the store with their default
       24 direct taps, while the lane builds 16.
     - low
     - Both are proved with ``ECHO_DIRECT_TAPS=16``.
     - ``make rtl-equivalence``.
   * - 25
     - The plan stated seven clock pins a leaf for the gated lane; the
       gated lane has 552 leaves with 4.9 pins on average, and each gate's
       net is rooted in a buf_16 that drives two or three leaves.
     - low
     - The document gives the built figures. The buffers behind a gate
       switch only while it is open (lane 29.54 mW against 30.4).
     - The lane's power run and ``make clock-check``.


Release 2.2, ECO 2
------------------

The change for AFE revision B and the ID write error (specification, section
Releases and AFE revisions) was read against the requirements, the
documents and the RTL patch by a reviewer who had no part in it. The
reviewer worked the cases on the patched RTL in short simulations of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 26
     - Release 2.1's bench on the patched design: it checks ``afe_phase_p``
       for 0 in the rxclk reset (the pins read 0x40), compares the pins'
       phase code and drives the ADC words in two's complement, and expects
       no error from a write to ID.
     - high
     - The bench patch of ECO 2 converts at the pins and checks 0x40 in the
       reset and in the first cycle after it, and the ID write's error.
     - Bench on the revision B sources and gate-level runs in the sign-off
       of the 4:1 block; faults ``*_revision_b_bench_left_out`` and
       ``*_revision_a_layout`` (run 038).
   * - 27
     - A write to ID in the first pclk cycle after the pclk reset ends errs,
       while the interface said that such an access succeeds. During the
       pclk reset ``apb_pslverr`` is held low, while the interface said that
       an access to a domain in reset errs.
     - low
     - The interface names the ID write as the exception after the pclk
       reset and states that ``apb_pslverr`` stays low while the pclk reset
       is asserted, in both releases.
     - Bench check ``apb_id_after_pclk_reset`` (``test=reset_domains``).
   * - 28
     - "Phase code 0" under ``rst_rxclk_n`` read as the pins' value, which
       is 0x40 in release 2.2.
     - low
     - The interface says ``phase[15:9]`` = 0 for the loop and gives the
       pins' value in section Ports of rxdsp_top.
     - Bench checks ``phase_in_reset`` and ``phase_after_reset``.
   * - 29
     - Byte addresses 0x001 to 0x003 were not defined: ``apb_paddr[1:0]``
       is not decoded, so they reach ID, and a write there errs.
     - low
     - The interface states that ``apb_paddr[1:0]`` is not decoded.
     - Bench check ``apb_id_byte_address`` (``test=apb``).

Release 3.0, narrow outline
---------------------------

The plan of the narrow outline (specification, section Narrow outline) was
read against the requirements, both plans, the locked limits and release
2.1's figures by a reviewer who had no part in it. Each finding was
recomputed against release 2.1's figures and the kit's track grid, and the
plan carried the fixes before the first script.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The band was sized on the top's cell area before spares. Release
       2.1's top places 476,200 um2 with spares, so a band of 54 rows gives
       0.606 of band and channels, over the placed check's 0.60.
     - high
     - A band of 57 rows (215.46 um): die 3000.00 x 1481.76 um,
       4,445,280 um2, under the die-area goal, and 0.581. The channels stay
       keep-outs, and band overflow is judged first.
     - ``make outline-narrow``; floorplan check of the placed narrow top
       (0.579, die area); global route overflow of the narrow top (runs 034
       and 036).
   * - N2
     - TopMetal1 straps at 75.6 um with VSS offset 13.6 um fall over the
       lanes at the narrow pitch, so the channels get only VDD and the
       strip's VSS rails under the lanes get no feed.
     - high
     - One VDD and one VSS TopMetal1 strap in every channel, placed from the
       channel's edges by query. The floorplan check counts both nets in
       each channel.
     - Floorplan check of the narrow top; ``check-channels-bad`` removes the
       b-c channel's VSS strap and must fail; sign-off grid and ir of
       ``rxdsp_top_narrow`` (runs 034 and 036).
   * - N3
     - Snapping each lane to the 0.42 um Metal4 grid at a 760 um pitch gives
       channels of 39.78, 40.20 and 39.78 um, and the check's 0.5 um
       tolerance hides the 40.20.
     - medium
     - A uniform pitch of 1,809 tracks (759.78 um) from x = 0.42 um: every
       channel 39.78 um, each lane within 0.42 um of the AFE grid, as the
       integration notes state.
     - The floorplan check measures each channel against 40 um with no
       tolerance above it; ``check-channels-bad`` moves lane d to a
       40.02 um channel and must fail (run 034).
   * - N4
     - New pin placement changes shared flow code, which can move the 4:1
       block's LEF, Liberty, SDC or a check's verdict while DEF and GDS stay
       equal, and the GDS writer's time stamp makes equal layouts differ by
       bytes.
     - medium
     - All 32 hand-off views of release 2.2 are compared by content (GDS
       with its time stamps zeroed, and layer by layer against a reference
       hand-off), and the sign-off and project-check figures with release
       2.2's.
     - ``make compare-release`` and ``compare-release-bad`` in the clean
       clone's release run (run 036).

Release 4.0, RTL mends
----------------------

Three faults of the released RTL were shown by concrete cases, and a fourth
came up in the bench while the third was mended. Each is mended in the RTL of
both outlines and laid out again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 30
     - An echo of 100 LSB returning 1 ns after its row, with the read distance
       at 3 (phase above about 1 ns) or 4: the row in direct tap 0 crossed
       ``tx_sym`` 9.5 to 17.5 ns before the capture, so the echo's row was
       in no tap and ``rx_soft`` stayed at rms 73 to 77.
     - high
     - ``a(k)`` meets ``r_(k+7)`` (two more delay registers, every LMS stage
       decode moved by two), so tap 0's row crossed at most 8 ns before the
       capture at ``d = 4``. Specification, section Sample timing.
     - Bench check ``hybrid_echo`` (``test=dither``): each lane held at a
       distance of 2, 3 or 4 and walked across the symbol, rms ``rx_soft``
       at most 16 (67 to 77 on the released RTL).
   * - 31
     - TX_ENABLE written with A, then B just as ``rst_txclk_n`` falls: after
       the reset the txclk receiver took the stale held A for about 8 rows
       before the reload brought B. The rxclk receiver had the same fault.
     - high
     - The rxclk and txclk receivers acknowledge a toggle left from before
       their own reset without taking its word and keep the reload request
       up, as the lane's smp receiver does.
     - Bench checks ``txclk_reset_after_write`` (``test=reset_txclk_traffic``),
       ``rxclk_reset_after_write`` (``test=reset_domains``) and
       ``smp_reset_after_write`` (``test=reset_smp``).
   * - 32
     - A reset falling in the setup window of another domain's flop: the
       lane resets reached the DFE taps and error returns through
       ``words_seen``, and the other resets reached the held words, toggles,
       ``prdata`` and ``apb_pslverr`` through the pclk running flags, each
       through an asynchronously asserted view. The pclk reset also cleared
       a held word that a receiver could be taking.
     - high
     - Every view of another domain's reset read as data asserts and
       releases through two flops of the observing clock
       (``rxdsp_reset_view``). The senders' held words and toggles are not
       cleared by the pclk reset.
     - Sign-off crossings with the reset waiver narrowed to each reset's own
       synchronizer: 20 unlisted crossings at the top and 6 in the lane on
       the released RTL, none after; the bench's reset runs with the
       documents' new edge counts (``smp_reset_valid``).
   * - 33
     - With the lanes' two-flop view of the rxclk reset, an error toggle in
       flight was still taken at the first two smp edges after the reset
       fell, after the reset had cleared its word: sequence 0 against a
       pending 2 set the out-of-sequence flag.
     - medium
     - The error return's held word, sequence number and toggle clear only
       while the lane is seen in reset, and an rxclk reset leaves them.
     - Bench check ``rxclk_reset_phase_1`` (``test=reset_minimum``).

