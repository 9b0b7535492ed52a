Release 3.1: the new bench on every released layout, from a clean clone
=======================================================================

Release 3.1 changes the testbench and the documents only. Its bench adds
three checks for release 3.0's mutant survivors (specification, section
Verification), ECO 2's bench patch is rebased on it, and the narrow top's
rows in ``runs/signoff.csv`` were recorded again from its released layout.
Each run below was made in a clean clone beside the project folder, with
``build`` linked to an empty cache folder, and ran:

- ``make signoff PNR_THREADS=8``,
- ``signoff run --release`` on ``rxdsp_lane_eco2``, ``rxdsp_top_eco2``,
  ``rxdsp_lane_narrow`` and ``rxdsp_top_narrow``, each started once its
  lane had signed off in ``make signoff``,
- ``make handoff``, ``make compare-release`` with the hand-offs of release
  2.2 (clean clone of d7a4956, run 032) and 3.0 (clean clone of 0686686,
  run 036) as references, ``make mutant-proofs mutant-proofs-bad`` and
  ``make compare-release-bad``.

Before the release runs
-----------------------

The bench's sign-off runs (``--only bench,gatesim,coverage,mutants``) were
made on the working build for every configuration. Every run passed on the
RTL and on the synthesized and final netlists, and the mutant scores are
those of the table below. ``.ci/run`` passed in 14 min 18 s with an empty
HOME in a clean clone of cb15d7e, the commit of the bench.

First clean clone, afb8d7e
--------------------------

``make signoff`` passed every step in 1 h 48 min 44 s (5.1 GB at most), and
all four ``--release`` runs passed. ``make handoff`` built both outlines'
views in 10 min 4 s. ``make compare-release`` failed, and on these items
alone at each of the six configurations::

   differs rxdsp_lane.check.lock.item.files: 'pass 0 of 4 locked files are missing or changed'
     in runs/release_2.2_figures.tsv, 'pass 0 of 3 locked files are missing or changed' in build/compare/figures.tsv
   missing rxdsp_lane.check.lock.item.pending: 'pass 0 pending rows are not on the locked list' ...
   figures: 4 differ, 4 missing, 0 extra, 28 changed by the bench, 3507 equal, of 3543
   figures: 2 differ, 2 missing, 0 extra, 14 changed by the bench, 4 records renewed, 1722 equal, of 1744

The lock no longer holds the bench and its pending list, so the lock check
counts three locked files and no pending rows. Its status passed. The
comparison now lists these two items as changes with the lock and keeps the
status strict, and ``compare-release-bad`` sees a changed count listed and a
failed lock check refused (58080fa). Every other figure and every view was
equal, so the run was repeated at 58080fa.

Release clone, 58080fa
----------------------

``make signoff`` passed every step in 1 h 28 min 54 s (5.3 GB at most)::

   SIGNOFF PASS rxdsp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS rxdsp_lane_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rxdsp_lane_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top_eco2: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rxdsp_top_narrow: 31 passed; not applicable: frozen, rebuilt, faults
   PASS check-lane ... loop-latency (12), eco2-check-lane ... eco2-loop-latency (11),
        narrow-check-lane ... narrow-loop-latency (10)

``signoff run --release`` passed on all four configurations::

   SIGNOFF PASS rxdsp_lane_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS rxdsp_top_eco2: 33 passed; not applicable: rebuilt
   SIGNOFF PASS rxdsp_lane_narrow: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxdsp_top_narrow: 31 passed; not applicable: frozen, rebuilt, faults

The six runs and the four release runs together took 5,335 s. ``make
handoff`` built both outlines' 32 views in 9 min 19 s, each manifest naming
58080faf5bce. ``make compare-release`` passed in 3 min 29 s::

   views: 0 differ, 0 missing, 0 extra, 32 equal, of 32
   figures: 0 differ, 0 missing, 0 extra, 28 changed by the bench, 8 changed with the lock, 3507 equal, of 3543
   views: 0 differ, 0 missing, 0 could not be compared, 32 equal, of 32 in .../r22_build/handoff and build/handoff
   views: 0 differ, 0 missing, 0 extra, 32 equal, of 32
   figures: 0 differ, 0 missing, 0 extra, 14 changed by the bench, 4 records renewed, 4 changed with the lock, 1722 equal, of 1744
   views: 0 differ, 0 missing, 0 could not be compared, 32 equal, of 32 in .../r30_build/handoff_narrow and build/handoff_narrow
   compare-release: the views and figures of this build are those of releases 2.2 and 3.0, bench changes aside

The 42 bench changes are the bench, netlist test, coverage and mutant items,
scores and survivor notes, and the branch coverage figures. The record
check passed against the renewed narrow top rows. The clone stayed clean.

Figures
-------

Every physical figure equals its release's (run 032 for the 4:1 block and
ECO 2, run 036 for the narrow outline). The bench side changed as planned:

=====================  ===============  ===============  ===================
Configuration          Mutants, 3.0     Mutants, 3.1     Branches, 3.1
=====================  ===============  ===============  ===================
rxdsp_lane             27, 19 of 20     28, 19 of 20     132 of 133
rxdsp_top              27, 20 of 20     29, 20 of 20     271 of 272
rxdsp_lane_eco2        27, 19 of 20     28, 19 of 20     132 of 133
rxdsp_top_eco2         28, 20 of 20     29, 20 of 20     271 of 272
rxdsp_lane_narrow      27, 19 of 20     28, 19 of 20     132 of 133
rxdsp_top_narrow       27, 20 of 20     29, 20 of 20     271 of 272
=====================  ===============  ===============  ===================

Lines stay at 100 %. The new branch is the test-mode arm of the reset
synchronizer. The survivors are top 19, lane 14 (ECO 2: 15), 22 and 92, as
the specification gives. The equivalence proofs::

   top_dfe_threshold_gate: undecided, Verdict: INCONCLUSIVE (exit 2), 110 s
   lane_clocks_rxclk_test: equivalent, Verdict: EQUIVALENT (exit 0), 0 s
   lane_lms_deadline: not equivalent, Verdict: NOT-EQUIVALENT (exit 1), 3 s
   lane_tx_store_next_rows: not equivalent, Verdict: NOT-EQUIVALENT (exit 1), 2 s
   the equivalence refused the tied rxclk test clock in test mode, as it must

Not run
-------

The stricter antenna deck on the top's GDS, as in earlier releases.
