make signoff from a clean checkout
==================================

``make signoff`` ran once in a fresh clone of commit 42be15c, outside the
project's folder, where the lock check had no lock to compare, and four place-and-route threads. It took 2,209 s
(37 minutes): both levels from RTL to GDS, the lane's whole sign-off, the
top's, then every project check, each run to its end whatever the ones before
gave. Its verdict lines are in ``015_make_signoff.excerpt.txt``.

* Both levels: ``SIGNOFF FAIL``. The classes of run 012 are gone: drc passes
  at the top with no marker, and slack passes in both modes at both corners.
* ``constrained`` failed at both levels: the functional SDCs cut the paths
  into scan data pins with a false path, and sign-off wants every crossing
  and every input bounded. Commit 4b95732 bounds them at 4.0 ns with hold cut.
* ``exceptions`` failed at the top: the false path on the lanes' scan_in pins
  met no path, since the views give those pins no functional arcs. Commit
  88dc95a drops it.
* ``record`` failed at both levels on figures of the old layout and the new
  bench figures; run 016 records them.
* ``coverage`` ended in an error, and bench, mutants and gatesim were open,
  all on ``test=reset_minimum`` (run 014). Coverage is listed in
  ``signoff/pending`` since commit 4b95732.
* ``levels`` failed at the top because the lane's run failed.
* Every project check passed: check-lane, check-top, outline-shapes, xcheck,
  scan-shift, flat-timing, gray-table, clock-check, slew-netlist,
  loop-latency. make exited 2, as it must with a failed step.

The fixes after this run touched only constraints and placement of the pointer
synchronizers, and the clean run was not repeated for lack of time; run 016 is
the whole sign-off of both levels on the working build of commit 88dc95a.
