Whole sign-off of commit 88dc95a
================================

Both levels were signed off in full on the working build of commit 88dc95a,
the lane first and then the top, each with ``--record`` and twelve jobs (lane
440 s, top 1,611 s), and then ``make project-checks`` and ``make handoff``
ran on the same build. The verdict lines are in ``016_signoff.excerpt.txt``.

* Lane: ``SIGNOFF OPEN``. Every check passes but bench, coverage, mutants and
  gatesim, which are open on ``test=reset_minimum`` (run 014). Setup +0.245
  ns, hold +0.035 ns, IR drop 0.076 %, drc and lvs clean, 33.1 mW.
* Top: ``SIGNOFF FAIL`` on ``electrical``: one scan data net, into
  ``u_dfe_a.tap_6[0]/SCD``, reaches a slew of 2.687 ns against 2.507 ns at
  slow. It is listed in ``signoff/pending`` since. Setup +0.102 ns, hold
  +0.077 ns, drc with no marker, lvs clean, IR drop 0.107 %, 166.0 mW, 101,304
  cells at all levels. Levels is open because the lane's run is.
* Project checks, all pass: flat timing (func +0.075/+0.043 ns, shift
  +16.554/+0.043 ns, setup/hold at slow/fast hold), Gray table (widest spread
  0.713 ns), clock check (rxclk 2.75 ns, txclk 2.16 ns insertion at slow),
  scan shift, four-state reset, outline, loop latency 6.53 to 6.55 cycles
  against 7, and ``test=slew`` on the signed-off netlists of both levels
  (``BENCH PASS``; fills 11 to 21 of 32, latency 39 cycles from start to end,
  the same slips as the RTL run).

=======  ==========  ==========  =========  ========  =======
Level    Setup (ns)  Hold (ns)   IR drop    DRC       Verdict
=======  ==========  ==========  =========  ========  =======
Lane     +0.245      +0.035      0.076 %    0         OPEN
Top      +0.102      +0.077      0.107 %    0         FAIL
=======  ==========  ==========  =========  ========  =======

Not run: ``make signoff`` from a clean clone of this commit (run 015 is of
42be15c), and ``signoff run --release``, since neither level passes.
