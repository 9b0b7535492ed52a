Release 1.1's pins, the Gray pointer bounds and the lane-pin delay cells
========================================================================

With every pin back where release 1.1 placed it (run 025), the lane passed
slack, electrical and clocks at once (setup +0.293 ns, hold +0.022 ns), but
the top's routing changed and the Gray pointer window and the shift hold of
lane pins had to be found again. Each candidate was judged by the Gray table
and flat timing (``make gray-table flat-timing``) and by the top's sign-off
slack (``--only slack``); two ran side by side in a second worktree.

===  =========  =============  =====================================  ============  ===============  ============================
#    Min (ns)   Setup margin   Lane-pin delay cells                   Gray spread   Flat func slow   Top sign-off slack
===  =========  =============  =====================================  ============  ===============  ============================
1    0.95       0.35           cfg_data[27], scan_in                  not run       not run          setup -0.038 (pointer bits)
2    0.8        0.35           cfg_data[27], scan_in                  1.004 FAIL    -0.009 FAIL      +0.075 / +0.097
3    0.6        0.35           cfg_data[27], scan_in                  1.183 FAIL    -0.077 FAIL      not run
4    0.9        0.35           cfg_data[27], scan_in                  1.069 FAIL    -0.100 FAIL      +0.013 / +0.076
5    0.95       0.5            cfg_data[27], scan_in                  0.984         -0.176 FAIL      not read
6    0.95       0.35           cfg_data[27]                           0.922         -1.405 FAIL      -1.356, shift hold -0.090
7    0.95       0.35           scan_in, err_*, cfg_data[27] (1)       0.800         +0.017           +0.062 / +0.053
===  =========  =============  =====================================  ============  ===============  ============================

(1) each cell beside its pin. Slacks in ns, setup / hold.

Two causes came out of these runs:

- **A Gray bit without hold cells.** Below 0.95 ns at the fast corner,
  some pointer bits met the minimum with rebuffers alone while their
  neighbours took a hold cell, and the bus spread past 1.0 ns at the slow
  corner (runs 2 to 4). At 0.95 ns every bit takes like cells.
- **Delay cells at the block's origin.** The routed repair put each delay
  cell for a pin at its instance's location. For a lane pin that is the
  lane's lower-left corner, 880 um below the pin, so the cell on
  ``cfg_data[27]`` cost 1.36 ns of setup (run 6, ``u_apb.u_sender_lane_a.held[27]``
  to ``u_lane_a/cfg_data[27]``). Without cells on the scan inputs, shift hold
  missed there by 0.090 ns at the fast corner, and an error-return bit by
  0.007 ns at the typical one, which the flow does not repair.

Run 7 puts each cell beside its pin and covers the lanes' scan inputs, error
returns and configuration bit 27 (commit fce6d63). Its flat timing passes in
both modes at both corners (func setup +0.017 ns at slow, shift hold +0.017
ns at fast), the Gray spread is 0.800 ns at most, and the top's sign-off
slack and electrical pass; the lane's slack and electrical pass with the
moved cells too (setup +0.293 ns, hold +0.022 ns). Runs 1 to 6 were
discarded.
