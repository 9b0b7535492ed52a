Release 1.1: clean clone and the release bars
=============================================

The release commit is 16aff6e. Every commit after it changes only documents
and records. ``make signoff`` ran in a fresh clone of it, beside the project's
folder so that the lock check compared the locked limits, with an empty
``build/`` and four place-and-route threads. It rebuilt both levels of release
1.0 from RTL to GDS, made ECO 1 on the routed top, signed off the lane, then
release 1.0's top and the ECO side by side, and ran every project check on
both tops. The verdict lines are in ``021_release.excerpt.txt``.

==========================================  ==========  ==========================  ========
Run                                         Commit      Verdict                     Time
==========================================  ==========  ==========================  ========
``make signoff``                            16aff6e     23 steps, every one PASS    3,014 s
``signoff run ... --release``, ECO          16aff6e     SIGNOFF PASS                686 s
``make handoff``                            16aff6e     32 views                    367 s
``signoff run ... --release``, ECO,         581658b     SIGNOFF PASS                about 30 min
working build
``.ci/run`` with an empty HOME              16aff6e     exit 0                      604 s
==========================================  ==========  ==========================  ========

The three sign-off runs give ``SIGNOFF PASS rxdsp_lane``, ``SIGNOFF PASS
rxdsp_top`` and ``SIGNOFF PASS rxdsp_top_eco1``, each with its lock and record
checks passing, and the figures of run 019: lane setup +0.245 ns and hold
+0.035 ns; release 1.0's top +0.394 ns and +0.076 ns; the ECO +0.394 ns and
+0.093 ns, 34 cells added, none moved or removed, 102 nets rerouted. The
final DEF and netlist of release 1.0's top and of the ECO equal the working
build's byte for byte. After the run ``git status`` in the clone shows no
change: the Gray tables are built into ``build/`` only.

The working build's release run was made while the clone's ran, on commit
581658b, whose sources and scripts equal those of 16aff6e.

``make handoff`` in the clone wrote 32 views, and its manifest names the commit
``16aff6e581e5`` with no ``-dirty`` mark, since the checkout stayed clean. Of
the 32 views, 24 equal those of the working build byte for byte. The six SPEF
files differ only in their ``*DATE`` line, and the two GDS files were not
compared further.

Not run here: ``signoff run --release`` on the lane and on release 1.0's top,
which run 018 passed on the same sources and layouts.
