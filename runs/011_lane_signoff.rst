Lane sign-off
=============

The whole sign-off of the lane (``signoff run signoff/rxdsp_lane.toml -j 8
--record``) on the routed lane of commit 6739e5f gave ``SIGNOFF PASS
rxdsp_lane``, 28 checks passed and none open. Its figures are in
``runs/signoff.csv`` and its verdict lines in ``011_lane_signoff.excerpt.txt``.

=========================  ===============================
Figure                     Value
=========================  ===============================
Setup slack                +0.267 ns (worst mode and corner)
Hold slack                 +0.031 ns
Cells after synthesis      19,844
Utilization (placed)       59.4 % with the SRAMs
Static IR drop             0.083 % (1.0 mV)
Power                      33.2 mW on the workload
Lines, branches covered    100 %, 97.6 %
Mutants caught             93 % (28 of 30), control 80 %
DRC, LVS, antenna          clean
=========================  ===============================

The run before it had failed on shift hold at the fast corner (run 010) and,
before that, on bench runs that were being edited while the run read them.
