make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone of commit 22b5772, outside the
project's folder, where the lock check had no lock to compare, and four place-and-route
threads. It took 46 minutes: both levels from RTL to GDS, the lane's whole
sign-off, then the top's. Its verdict lines are in
``013_make_signoff.excerpt.txt``.

* Lane: ``SIGNOFF PASS rxdsp_lane``, as in run 011.
* Top: ``SIGNOFF FAIL``. ``drc`` is open with the markers of run 012 (M5.b,
  M5.e, NW.b1). ``slack`` and ``levels`` failed only on pending rows that
  no longer held, removed since. ``record`` failed because
  ``runs/signoff.csv`` at that commit still held the top's figures of an
  earlier layout; the clone's figures equal run 012's to the digit (cell area
  466,660 um2, hold +0.020 ns, power 166.15 mW, wire 1,812,600 um), which are
  the ones recorded now.

Because the top's run failed, make stopped before the project's checks in
that clone. They were run on the working build of the same commit with
``make project-checks``: floorplan targets, four-state reset, scan shift, Gray
table and clock check pass, and flat timing misses shift-mode hold
(-1.168 ns at slow), as listed in ``signoff/pending``.
