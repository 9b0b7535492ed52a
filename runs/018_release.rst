Release 1.0: clean clones and the release bars
==============================================

The release commit is 14672bf. Its layout is that of commit
1550411. Every commit after 1550411 up to the release changes only documents and
records (the specification's text was changed at ce06094, before it).

Each run below started from a fresh clone under the cache folder, with an
empty ``build/``. The verdict lines are in ``018_release.excerpt.txt``.

========================================  ==========  ==========================  ========
Run                                       Commit      Verdict                     Time
========================================  ==========  ==========================  ========
``make signoff``                          14672bf     every step PASS             3,514 s
``make handoff``                          14672bf     32 views                    352 s
``signoff run ... --release``, lane       14672bf     SIGNOFF PASS                945 s
``signoff run ... --release``, top        14672bf     SIGNOFF PASS                923 s
``make signoff``                          ba2e5df     every step PASS             3,327 s
``signoff run ... --release``, both       ba2e5df     SIGNOFF PASS at both        2,401 s
``.ci/run`` with an empty HOME            14672bf     exit 0                      528 s
========================================  ==========  ==========================  ========

The figures of every sign-off run equal those of run 017: lane setup +0.245
ns and hold +0.035 ns, top setup +0.394 ns and hold +0.076 ns, 33.1 mW and
165.5 mW, and the record check of each ``make signoff`` finds every main
figure within 2 % of ``runs/signoff.csv``. The README's figures are those of
run 017, and so of these runs.

Of the 32 views of ``make handoff`` in the clean clone, 24 equal those of the
working build byte for byte. The six SPEF files differ only in their ``*DATE``
line. The two GDS files differ in 1,464 bytes, which were not examined
further; a GDS holds a time stamp for every cell. The manifest of the clean
clone names the commit as ``14672bf47fda-dirty``, because ``make signoff``
regenerates ``doc/gray_buses.rst`` with the commit of the build, and so leaves
the checkout modified in that one line.

The lock check is not applicable in a clone outside the project's folder, so
the locked limits were compared separately in the working tree (``signoff
lock``: LOCK PASS), and run 017 passed its lock check there. The times of the
runs overlap, since up to three ran side by side. The lane's release time
includes ``make all`` of that clone.
