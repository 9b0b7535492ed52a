Top sign-off
============

The whole sign-off of the top (``signoff run signoff/rxdsp_top.toml -j 12
--record``) on the routed top of commit 6739e5f, with the lane of run 011,
passed 27 checks. Its verdict lines are in ``012_top_signoff.excerpt.txt``.

* ``drc`` stays open: M5.b at 61 places and M5.e at 60, all at y 7.20 um along
  the top of the port strip, and NW.b1 at 118 places at the channel edges.
  The Metal5 markers sit where the top's strip rail meets the via stacks on
  the lanes' south edge rails, which the lane's abstract does not show.
* ``slack`` and ``levels`` failed only on pending rows that no longer held:
  shift hold passed once the routed repair stage mended it (run 010 and the
  commit after it), and the lane's run 011 is PASS. Both rows are removed.

=========================  ==============================
Figure                     Value
=========================  ==============================
Setup slack                +0.153 ns (worst mode, corner)
Hold slack                 +0.020 ns
Cells after synthesis      25,414 (top's own)
Cells at all levels        101,481
Static IR drop             0.108 %
Power                      166 mW on the workload
Lines, branches covered    100 %, 98.5 %
Mutants caught             87 % (26 of 30), control 90 %
=========================  ==============================

With the pending list corrected, ``--only slack,levels`` passed both checks
(39 of 39 slack items and the lane's level), so drc is the one open check.
The whole run was not repeated.
