Lane sign-off
=============

The lane's routed GDS went through three whole sign-off runs. Each run's
failures and their fixes follow, then the last run's verdicts.

First run
---------

Eight checks stopped on the routed netlist::

    error run: yosys exited with 1: final.v:87768: ERROR: Cannot add cell
      `\scan_en_tree_0_0' because a signal with the same name was already created
    fail slow_1p08V_125C: 278 of 23465 loaded nets have no or partial parasitics
      (unrouted or open?): scan_en_tree_0_0, scan_en_tree_0_1, ...

The scan_en tree gave each buffer and the net that it drives the same name.
The nets are now named with a ``_net`` suffix.

::

    fail port_buffers: 82 ports meet logic with no buffer or pad between:
      afe_phase[0], afe_phase[4], cfg_ack, cfg_data[0], cfg_data[10] and 77 more

Placement now puts a buffer on every switching port (84 inputs and 38
outputs). Clock ports and ports under case analysis get none.

::

    fail output_hold/shift/slow_1p08V_125C: -0.58269 ns, u_skew_fifo.fifo_rd_data[2]
      to fifo_rd_data[2]; 24 of 38 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.27412 ns, u_tx_store.write_gray[5] to
      u_tx_store.u_sync_write_pointer.sync_stage1[5]; 11 of 5318 endpoints miss

In shift every domain runs on test_clk through its own mux, and the three
trees differ. With test_clk entering at the north pin, rxclk registers saw it
at 1.50 ns, txclk at 1.96 ns and smp at 2.48 ns (slow corner). The functional
crossings from txclk to smp then became hold paths, and the rxclk outputs left
before the tester's mean strobe. The clock step now puts delay cells ahead of
the test input of each earlier domain's mux until its mean arrival meets the
latest domain's. These cells act in shift only.

Second run
----------

::

    fail hold/shift/fast_1p32V_m40C: -0.046852 ns (at least 0), cfg_toggle to
      u_config.u_sync_cfg_toggle_txclk.sync_stage1; 4 of 5318 endpoints miss

The balance had allowed a domain to end up to 0.1 ns after the latest one,
and txclk came out 0.09 ns late. The tester's inputs are timed against the
mean arrival, which the 2,449 smp registers set, so an input into txclk lost
that much hold. A domain may now only come up to the latest one, never past
it (shift arrivals 2.599, 2.534 and 2.522 ns for smp, rxclk and txclk).

=====================================  ===========  ===========  ===========
Check                                  First run    Second run   Last run
=====================================  ===========  ===========  ===========
Shift hold, slow (ns)                  -0.274       -0.038       see below
Shift output hold, slow (ns)           -0.583       met          see below
Ports without a buffer                 82           0            0
Checks stopped by the netlist          8            0            0
=====================================  ===========  ===========  ===========

Last run
--------

Every check but one passes, the bench, coverage, equivalence, LVS, routing
and power included (the testbench was finished in the meantime)::

    FAIL  slack  35 of 36 items passed
      fail hold/shift/fast_1p32V_m40C: -0.000751 ns (at least 0), cfg_toggle to
        u_config.u_sync_cfg_toggle_txclk.sync_stage1$_DFF_PP0_/D; 1 of 5318 endpoints miss

The balance is made at the slow corner, and at the fast one txclk ends a
little after the mean. The tester's toggles reach their synchronizers through
little more than the port buffer. The routed repair stage now puts a delay
cell ahead of the cfg_toggle and error toggle synchronizers, which the
functional constraints bound only by a 2.0 ns maximum delay. On a trial copy
of the routed lane the shift hold went from +0.001 to +0.009 ns at the fast
corner (the flow's timing, which read 1.9 ps more than sign-off), with the
route clean and the functional slack unchanged. The lane was not rebuilt and
signed off with it, since the top's run was reading the lane's GDS at the
time. The row stays in the pending list until then.

Short excerpts of the three runs are in ``006_lane_signoff.excerpt.txt``.
