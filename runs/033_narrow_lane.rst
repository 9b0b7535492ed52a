Narrow outline: the lane's floorplan, decision runs
===================================================

The narrow lane is 720.00 x 1258.74 um (``make outline-narrow``), built with
``make lane OUTLINE=narrow`` on 4 threads, about a minute from synthesis to
GDS. Each trial below ran in a copy of the tree with one setting changed and
its own build folder, from synthesis to the clock tree, and
``flow/checks/column_trial.tcl`` read the clock stage at the slow corner on
placement wires.

SRAM column along the west edge
-------------------------------

The column's place along the west edge sets how far the smp tree reaches
from the south pin, and how far the transmit store's inputs (north pins) and
read data (to the canceller) run.

===========================  =========  ===============  ===========  ==========  ======  ==========
Column (SRAM y, um)          smp slow   tx_sym to store  SRAM read    Clock WNS   Cells   Area (um2)
                             insertion  slack            data slack   (ns)        placed  placed
===========================  =========  ===============  ===========  ==========  ======  ==========
north-west, 768 to 1122      2.741      1.714            0.787        +0.205      24,238  543,427
middle, 384 to 738           2.298      1.819            1.399        +0.291      24,403  544,711
south-west, 0 to 354         2.296      1.373            0.965        +0.292      24,140  543,004
north-west, smp mux at the   2.044      1.715            1.098        +0.202      24,238  543,427
lane's centre
lower, 288 to 642            2.351      1.825            0.936        +0.267      n/a     544,399
lower, 193 to 547            2.125      1.940            0.810        +0.292      n/a     544,212
===========================  =========  ===============  ===========  ==========  ======  ==========

At the north-west corner, as in the 4:1 lane, the tree misses the 2.7 ns
limit. The south-west corner puts the lowest SRAM's pin edge on the die's
edge and the column over the south pins, so it was not taken further. The
middle gives the transmit store's inputs and the SRAM read data the most
slack, with smp at 2.30 ns, and was chosen (``column_drop`` 384 um). Moving
the smp mux to the lane's centre would have cut the insertion further, but
the tree then starts away from the pin that the ADC budget counts from, and
the middle column needs no such change.

Placed utilization
------------------

With the column in the middle the placed utilization was 0.601 against the
limit of 0.60 (cells and SRAMs 544,711 um2 against 543,776). Against the 4:1
lane the placed lane held 3,300 um2 more, mostly inverter pairs and larger
inverters from the repair of the longer nets across a lane 42 % taller, and
five more spare groups (90 against 85) from the taller tile grid.

=====================  ===========  ======================================
Placement density      Utilization  Global route overflow (lane)
=====================  ===========  ======================================
0.60 (4:1 setting)     0.601        not run (limit missed)
0.66                   0.599        trial only, then 0.600 with the final pins
0.70                   0.599        3 tracks
0.74                   0.599        1 track
=====================  ===========  ======================================

0.70 was taken: the placer keeps the logic closer, the repair strings fewer
repeaters, and the lane's global route overflows less than at 0.60. The
margin is small (543,113 against 543,776 um2 in trial, 0.599 in the final
floorplan check). The spare rules were left as in the 4:1 lane.

Pins
----

The north pins first stood three tracks apart and the south pins four. The
top's port buffers for the south pins then spilled along the strip's single
row and overflowed its horizontal tracks (lane a's strip, usage 19 to 22
against 16), and the band's lowest gcells above the lanes' north pins
overflowed too (165 tracks on 93 gcell edges). The south pins now stand
eight tracks apart and the north pins four, and the top's overflow fell to
14 tracks on 14 gcell edges (run 034).

In shift mode ``cfg_data[27]`` reached the configuration receiver's status
flag through little more than the port buffer, and sign-off read a shift
hold miss of 0.028 ns at the slow corner and 0.001 ns at the fast one. That
pin's flop takes a delay cell in the routed repair, as other lane inputs do
in the 4:1 lane, and the next run met shift hold.

Sign-off of the lane in the working build (commit 9ea7f3c): ``SIGNOFF PASS
rxdsp_lane_narrow: 29 passed``, 30.15 mW, setup +0.301 ns, hold +0.019 ns,
recorded in ``runs/signoff.csv``.
