Lane outline and first placement
================================

The lane outline is set from the synthesized netlist, at 52 % utilization
(standard cells and SRAMs over the lane area) and the shape rule
``W = H + B - 30 um`` with a band of ``B = 110 um``. Heights are whole rows
(3.78 um) and widths whole sites (0.48 um), both rounded up.
``make outline-lane`` repeats the calculation for a new netlist.

============================  ===========  ===========
Netlist                       24 taps      16 taps
============================  ===========  ===========
Cells (SRAMs included)        21,943       19,902
Registers                     2,831        2,659
Cell area (um2)               325,953      300,057
Cells and SRAMs (um2)         498,515      472,619
Outline (um)                  1021.44 x    995.04 x
                              941.22       914.76
Utilization at the freeze     51.9 %       51.9 %
============================  ===========  ===========

The 16-tap netlist is the one in use. It is 14 % larger than the plan's
17,500 cells, about 4 points of it from keeping registers as written for the
equivalence and RTL checks, so the outline is about 40 um larger each way
than the plan's 955 x 876 um. The floorplan check holds the utilization at the freeze to
52 % +- 1.5 points, so a later RTL change of that size shows up there.

Scan adds 14.5 um2 to each of the 2,659 flops, and the scan_en tree, the
lockup latches and placement repair add the rest. The placed lane holds
352,961 um2 of cells, 57.7 % of the outline with the SRAMs. Placement met
the clocks with 0.285 ns to spare.

==============================  ==============================================  ======
Start                           End                                             Slack
==============================  ==============================================  ======
u_tx_store.write_gray[4]        u_tx_store.u_sync_write_pointer.sync_stage1[4]  +0.28
u_tx_store.control_c[1]         u_lms.next_snapshot[47]                         +0.70
u_skew_fifo.fifo_rd_data[12]    fifo_rd_data[12]                                +0.82
tx_sym[0]                       u_tx_store.row_input[0]                         +2.39
==============================  ==============================================  ======

The first path is the 1.0 ns bound on the store pointer crossing, not a clock
period. Hold reads -0.228 ns into the SRAM address pins with ideal clocks,
which is left to hold repair after the clock tree.

Scan enable
-----------

The repair inside timing-driven global placement hung an inverter tree on
scan_en while the cells were still spreading. The stitch step takes that tree off
(checking that every leaf sees the port's polarity) and builds its own from
the placed sinks, split by location into groups of at most 8. Halving the
groups gave 584 buffers for the 2,831 flops of the 24-tap lane; splitting
them by the count of groups that each half needs gave 413, and 388 for the
2,659 flops of the 16-tap lane.

Checks
------

The constraint check fails on the current files, for reasons outside the
flow:

* ``*u_tx_store*recent_rows*/CLK`` and ``*u_skew_fifo*entries*/CLK`` match
  nothing, since the RTL now names those registers ``u_tx_store.recent[i]``
  and ``u_skew_fifo.word[i]``. The early sign-off run on the placed DEF
  fails its sdc and exceptions checks on the same four lines.
* The timer lists seven endpoints as unconstrained (the synchronizers of
  ``cfg_toggle`` and ``err_toggle`` and the first flop of each chain). Each
  is bounded by a ``set_max_delay`` from an input without a clock, so the
  check counts them as constrained once a path to them is checked. An input
  delay on a virtual clock for those ports clears the timer's warning too.
