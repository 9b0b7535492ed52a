Mends of three RTL faults, and trial layouts of both outlines
=============================================================

The three faults (design review, rows 30 to 32) were mended in the RTL on
branches of the working tree, each with a bench check or a sign-off item that
fails on the released RTL. The trial layouts then ran in a working build of
the mended sources with ``PNR_THREADS`` 4 to 8, and each level was judged by
``signoff run --only`` on its physical and timing checks. What decided
something is below.

Crossings with the narrowed reset waiver
----------------------------------------

The raw resets' waiver in every sign-off configuration was cut to each
reset's own synchronizer, and the crossing check run on placed netlists. On the released RTL it left 20 crossings of the top and 6 of the
lane unlisted, each a raw reset clearing the asynchronously asserted view of
it in another domain::

   unlisted/func: 20 crossings with no [[crossing]] entry: rst_rxclk_n (asynchronous)
     to u_clocks.u_rst_sync_rxclk_pclk.sync_stage2 (pclk), rst_smp_a_n ... to
     u_clocks.u_rst_sync_smp_a_rxclk.sync_stage2 (rxclk) ...

With the two-flop views (``rxdsp_reset_view``) both levels passed, 14 of 14
and 11 of 11 items, the views checked as synchronizers. The check breaks
paths at flop outputs, so it reports the raw reset at the view and not the
DFE taps, error returns, held words, ``prdata`` or ``apb_pslverr`` behind it.

The bench on the mended RTL
---------------------------

With the documents' new edge counts in the bench, ``test=reset_minimum``
failed on the top (``rxclk_reset_phase_1``: LANE_STAT 1 read 0x3 expected
0x1). The lane now sees the rxclk reset two smp edges later, and took an error
toggle in flight whose word the reset had already cleared (sequence 0 against
a pending 2). The error return's held word now clears only while its lane is
seen in reset (design review, row 33), and every run passed on the 4:1
block (21 of 21 items), the narrow top (21 of 21) and the lane (17 of 17).

Layouts
-------

1. ECO 2's metal edit on a layout of the mended revision A sources stopped::

      eco2: FAIL _26375_ is not a two-input gate on apb_penable

   The pclk error logic that the edit rewires is synthesized differently now.
   Since both outlines are laid out again in any case, the 4:1 block is laid
   out from the revision B sources and ECO 2 leaves the build.
2. Sign-off of the trial layouts: the 4:1 lane passed (+0.244 / +0.023 ns).
   The narrow lane missed shift hold by 0.090 ns at the slow corner from
   ``scan_in[0]`` to ``u_tx_store.previous_own[2]/SCD``, the first flop of a
   chain that moves with every stitch. The 4:1 top missed output setup by
   0.321 ns at nine lane scan outputs (``u_lane_b/scan_out[1]`` to
   ``scan_out[5]``: 3.362 ns through the lane, 0.668 ns of shift-hold delay
   cell, 0.289 ns of buffers, against 4.0 ns) and shift hold by 0.037 ns from
   ``u_align.fill_error_toggle[2]`` into its pclk synchronizer.
3. The narrow lane with the routed shift-hold repair stopped in the test clock
   balance, which looked for a test clock view of the lane's SRAMs. The
   balance now runs only for blocks that have one, and the lane then met
   shift hold (+0.027 ns after repair on the flow's wires).
4. Lane scan outputs bounded at 0.9 ns (from 1.5), and delay cells at the
   fill-error synchronizer: the lanes met (4:1 +0.059 / +0.022 ns, narrow
   +0.045 / +0.016 ns), the narrow top met (+0.305 / +0.023 ns), and the 4:1
   top missed shift hold at the fast corner by 0.024 ns at six ends, from
   ``apb_psel`` into ``prdata``.
5. Shift repair of the 4:1 top with 0.02 ns in hand: still 0.016 ns short at
   three ``prdata`` ends.
6. A delay cell at each ``prdata`` register (3.2 ns of setup slack to spare):
   the 4:1 top met, +0.108 / +0.019 ns.

Not judged in these trials: the bench on the netlists, power, IR drop, the
record and the project's own checks. They ran in the release run (run 039).
