Releases
========

A release of Opunake-RXDSP is named by its commit, and a tag may point to it
as a convenience. Each release is signed off against the limits committed
with it. From release 2.1 each block is made for one revision of the port's
AFE (specification, section Releases and AFE revisions).

Release 4.2, transmit copy and FIFO words without reset
-------------------------------------------------------

Release 4.2 is commit 4913434. It mends one fault of the RTL in both
outlines and lays both out again, the 4:1 block for AFE revision B and the
narrow outline for revision A, from the same constraints, outlines and pins
as release 4.1.

* The lanes' 16-row transmit copy (txclk) and the skew FIFO's 32 words (smp)
  have no reset. A txclk reset that fell between a forward slip and the
  lane's read of the skipped row cleared that row's other three pairs, and
  an smp reset could clear a FIFO word that the top was taking. Validity
  comes from the store pointer and the FIFO pointer, as before.
* The bench's ``reset_txclk_traffic`` run checks a txclk reset 4, 18 and 11 ns
  after a forward slip against the rows as sent. It fails on release 4.1's
  RTL (12 failures) and passes on this one.
* The lane's four-state bench reads only written FIFO words, and the bad
  input of the netlist four-state check ties a DFE tap's reset in place of
  the alignment flag's.
* ``make rtl-equivalence`` no longer compares the skew FIFO with release
  1.1.

Its figures are in section Results by outline (run 043). The fault, the test
and the first layouts are in run 042.

Release 4.1, the narrow lane within its limits
----------------------------------------------

Release 4.1 is commit c03e2ec. It lays the narrow outline out again, from
the same RTL, constraints and outline as release 4.0, so that its lane meets
the two project checks that release 4.0 missed. The 4:1 block's layouts are
release 4.0's: its lane and top, rebuilt from these scripts, give the same
final DEF (sha256 equal to run 039's).

* The SRAMs' unused inputs share tie cells, at most eight to each, placed
  below the pins before global placement (57 ties for 435 pins), and the
  narrow lane's spare grid takes tiles up to 105 um high (86 groups, 90
  before). The narrow lane's placed utilization is 0.598 (0.602 before).
* The clock stage keeps an advanced SRAM read clock 0.2 ns inside the skew
  cap in the narrow lane (0.1 ns before, as in the 4:1 lane). Its smp skew
  at the slow corner is 0.311 ns (0.600 ns before).
* The outline and pins of both narrow levels are release 4.0's; every mask
  of the narrow outline changes.

Its figures are in section Results by outline (run 041). The diagnosis and
the trials, one of which failed the lane's power goal in a release run, are
in run 040.

Release 4.0, RTL mends and new layouts
--------------------------------------

Release 4.0 is commit 07dd541. It mends three faults of the RTL in both
outlines (design review, rows 30 to 33) and lays both out again, the 4:1
block for AFE revision B and the narrow outline for revision A.

* ``a(k)`` meets the direct row ``r_(k+7)``, two smp edges later than
  before, so an echo returning within a symbol lies on a direct tap at every
  phase and read distance (specification, section Sample timing).
* After its own reset no domain takes a configuration word older than the
  pclk copy, and no held word changes while a receiver may take it.
* Every view of another domain's reset that is read as data asserts and
  releases through two flops of the observing clock, and the error returns
  are not cleared by the rxclk reset. Several reset responses move by one or
  two cycles (interface, sections Access to a domain in reset and Resets
  alone).
* The 4:1 block is laid out from the revision B sources, so ECO 2's metal
  change leaves the build. Its scripts, sign-off configurations and the
  release comparison stay in the tree and run from a checkout of release 3.1
  (58080fa).
* The sign-off's reset crossing waiver names only each reset's own
  synchronizer, so a reset reaching another domain fails the crossing check.
* The bench gained the checks of the three faults (specification, section
  Verification), and its reset timing follows the documents.
* The Gray tables (``doc/gray_buses.rst``, ``doc/gray_buses_narrow.rst``)
  and the slew test (``doc/netlist_slew.rst``) come from the new layouts.

Its figures are in section Results by outline (run 039). The trial layouts
and the closure fixes that they needed are in run 038.

Release 3.1, tests for the mutant survivors
-------------------------------------------

Release 3.1 is commit 58080fa. It changes the testbench and the documents
only. The RTL, constraints, flow and every layout are those of releases 2.2
(4:1 block and ECO 2) and 3.0 (narrow outline), and ``make compare-release``
checks each view and every physical figure against both (run 037).

* The bench gained three checks for the survivors of release 3.0 (the
  specification, section Verification, lists each survivor with its check or
  reason): LANE_CFG with window offsets across smp resets, each pair's
  TX_ENABLE bit cleared with traffic on, and a test-mode phase with every
  domain on ``test_clk``. The workload and slew runs are unchanged, so the
  activity, the power and the bench figures are too.
* ECO 2's bench patch is rebased on the new bench.
* ``make mutant-proofs`` compares the survivors that no output shows with
  their units in functional mode.
* The narrow top's rows in ``runs/signoff.csv`` were recorded again from its
  released layout, with the delay cells at ``cfg_data[25]``.
* ``tb/pending`` lists no miss.

=====================  ===============  ===============  ===========================
Configuration          Sign-off         Mutants, 3.0     Mutants, 3.1
=====================  ===============  ===============  ===========================
rxdsp_lane             PASS             27, 19 of 20     28, 19 of 20
rxdsp_top              PASS             27, 20 of 20     29, 20 of 20
rxdsp_lane_eco2        PASS, release    27, 19 of 20     28, 19 of 20
rxdsp_top_eco2         PASS, release    28, 20 of 20     29, 20 of 20
rxdsp_lane_narrow      PASS, release    27, 19 of 20     28, 19 of 20
rxdsp_top_narrow       PASS, release    27, 20 of 20     29, 20 of 20
=====================  ===============  ===============  ===========================

Mutants are counted of 30 over all modules and of 20 in control logic.
Every physical figure of the six runs and of the project checks equals its
release's: ``make compare-release`` lists as changes only the figures of
the bench's runs, netlist tests, coverage and mutants, the four renewed
records of the narrow top, and the lock check's counts of locked files,
since the lock no longer holds the bench. A first clean-clone run at
afb8d7e passed every step but ``make compare-release``, which failed on
those lock counts alone, so the comparison learned them and the run was
repeated at 58080fa (run 037).

Release 3.0, the narrow outline
-------------------------------

Release 3.0 is commit 0686686. It adds the narrow outline for the AFE's
narrow variant (760 um pair pitch, revision A codings) beside the 4:1
block, from release 2.1's RTL, bench, constraints and targets. The 4:1
block stays as released: main still builds release 2.1's layouts and ECO 2
on them, and ``make compare-release`` finds all 32 views of release 2.2 and
its 3,543 sign-off and project-check figures unchanged (run 036). At the
release commit the target failed on two notes of the ECO fault checks about
the size of the project copy, which the extractor now leaves out.

==============================  ====================  ====================
Figure                          4:1 block, 2.2        Narrow outline, 3.0
==============================  ====================  ====================
Block                           4219.20 x 1054.62 um  3000.00 x 1481.76 um
Lane                            1024.80 x 884.52 um   720.00 x 1258.74 um
Band                            43 rows               57 rows
Placed utilization, lane, top   0.597, 0.578          0.599, 0.580
Setup / hold, lane (sign-off)   +0.288 / +0.001 ns    +0.301 / +0.019 ns
Setup / hold, top (sign-off)    +0.048 / +0.027 ns    +0.098 / +0.005 ns
smp insertion, slow             2.19 ns               2.13 ns
rxclk insertion, slow           3.76 ns               2.99 ns
Gray bus delay / spread, slow   2.924 / 0.663 ns      3.038 / 0.635 ns
Loop latency                    6.724 cycles          6.671 cycles
Power, lane and block           29.77, 142.90 mW      30.14, 143.67 mW
Static IR drop, lane and top    0.072, 0.091 %        0.060, 0.126 %
==============================  ====================  ====================

The 4:1 figures are those of run 032 and the narrow outline's those of
run 036. The decision runs are 033 (lane floorplan), 034 (top floorplan and
closure) and 035 (whole sign-off in the working build).

Results by outline
------------------

The results of release 4.2 come from ``make signoff`` (with
``SIGNOFF_RECORD=--record``) and ``signoff run --release`` in a clean clone
of the release commit (run 043), where ``make signoff`` took 6,398 s. Flat
timing gives setup at the slow corner and hold at the fast one, and the Gray
figures are the worst bus at the slow corner (both corners are in the
tables).

========================  ==================  =======================  =======================
Target                    Limit               4:1 block (revision B)   Narrow (revision A)
========================  ==================  =======================  =======================
Die, lane                 906,500 um2         1024.80 x 884.52 um      720.00 x 1258.74 um
Die, block                4,449,700 um2       4219.20 x 1054.62 um     3000.00 x 1481.76 um
Power, lane (typical)     30.4 mW             30.22 mW                 30.34 mW
Power, block (typical)    152.0 mW            145.32 mW                144.08 mW
Setup / hold, lane        0 ns                +0.078 / +0.006 ns       +0.048 / +0.021 ns
Setup / hold, top         0 ns                +0.092 / +0.021 ns       +0.007 / +0.055 ns
Flat timing, func         0 ns                +0.045 / +0.034 ns       +0.176 / +0.073 ns
Flat timing, shift        0 ns                +17.424 / +0.025 ns      +16.954 / +0.068 ns
Throughput                1000 Mb/s           1000 Mb/s                1000 Mb/s
Slew run                  no overflow         fill 12 to 21 of 32,     the same
                                              latency 40 cycles
Loop latency              7 rxclk cycles      6.745 cycles at most     6.758 cycles at most
rxclk insertion           5.1 ns              3.69 ns                  3.52 ns
smp insertion             2.7 ns              2.22 ns                  2.45 ns
Skew in a lane            0.6 ns a domain     0.351 ns (txclk)         0.370 ns (txclk)
Skew across the block     0.8 ns a domain     0.617 ns (txclk)         0.689 ns (rxclk)
Gray bus delay / spread   4.0 / 1.0 ns        3.046 / 0.730 ns         2.899 / 0.720 ns
Scan shift                every chain         3,676 and 21,960 bits    3,676 and 21,960 bits
Placed utilization        0.60                lane 0.600, band 0.597   lane 0.597, band 0.597
Spare coverage            110 um, 200 um      95.5 um, 183.7 um        98.5 um, 191.1 um
Static IR drop            2 % lane, 1 % top   0.067 %, 0.139 %         0.084 %, 0.088 %
DRC, LVS                  no marker           clean at both levels     clean at both levels
Coverage, lines           90 %                100 %                    100 %
Coverage, branches        90 %                99.2 % lane, 99.6 % top  the same
Mutants, lane             85 %, 70 % control  28 of 30, 19 of 20       28 of 30, 19 of 20
Mutants, top              85 %, 70 % control  29 of 30, 20 of 20       29 of 30, 20 of 20
Global-route overflow     none planned        lane 1, top 410 tracks   lane 1, top 47 tracks
========================  ==================  =======================  =======================

The 4:1 block's Gray table is ``doc/gray_buses.rst`` and the narrow
outline's ``doc/gray_buses_narrow.rst``, and the slew test on the signed-off
netlists of both is in ``doc/netlist_slew.rst``. The figures of earlier
releases are in their run records (releases 2.2 and 3.0: runs 032 and 036).

Closed and open by release
--------------------------

Release 4.2 is commit 4913434, and its figures come from run 043.

Closed for release 4.2:

* ``make signoff`` in a clean clone passes every step: ``SIGNOFF PASS`` for
  ``rxdsp_lane``, ``rxdsp_top``, ``rxdsp_lane_narrow`` and
  ``rxdsp_top_narrow``, and every project check on both outlines.
* ``signoff run --release`` passes on all four configurations.
* A txclk reset after a forward slip leaves the skipped row as written, with
  its bench check (run 042).
* ``make handoff`` builds both outlines' views, each with its manifest.

Open for release 4.2:

* The first release run, of 2c8b56e, failed ``make xcheck-netlist`` on both
  outlines: the lane's four-state bench read unwritten FIFO words. 4913434
  mends the bench and the check's bad input (run 043).
* The FIFO words' fix has no bench check at the ports (run 042).
* Thin margins: the 4:1 lane's hold slack is +0.006 ns and the narrow top's
  setup slack +0.007 ns at sign-off.

Release 4.1 is commit c03e2ec, and its figures come from run 041.

Closed for release 4.1:

* ``make signoff`` in a clean clone passes every step: ``SIGNOFF PASS`` for
  ``rxdsp_lane``, ``rxdsp_top``, ``rxdsp_lane_narrow`` and
  ``rxdsp_top_narrow``, and every project check on both outlines.
* ``signoff run --release`` passes on all four configurations, with no list
  of open items in the tree.
* The narrow lane's placed utilization (0.598) and smp skew (0.311 ns).
* ``make handoff`` builds both outlines' views, each with its manifest.

Open for release 4.1:

* The narrow lane's power is 30.38 mW against 30.4 mW. The first layout of
  the fix had 30.587 mW and failed the sign-off (run 040).
* The narrow top's global route keeps 22 tracks of overflow (21 in release
  4.0), with clean detailed routing.

Release 4.0 is commit 07dd541, and its figures come from run 039.

Closed for release 4.0:

* ``make signoff`` in a clean clone gives ``SIGNOFF PASS`` for
  ``rxdsp_lane``, ``rxdsp_top``, ``rxdsp_lane_narrow`` and
  ``rxdsp_top_narrow``. Every project check passes on the 4:1 block, and on
  the narrow outline every one but the two below.
* ``signoff run --release`` passes on all four configurations.
* ``make handoff`` builds both outlines' views, each with its manifest.
* The three RTL faults and the error-return case met while mending them
  have their checks (design review, rows 30 to 33).

Open for release 4.0 (the two misses of the narrow lane are closed in
release 4.1):

* ``make narrow-check-lane``: placed utilization 0.602 against the plan's
  0.60, from the two ADC delay registers and the reset views. Listed in
  ``signoff/pending``, which the floorplan check reads.
* ``make narrow-clock-check``: smp skew 0.600 ns in each narrow lane
  against 0.6 ns, by under 0.0005 ns (0.345 ns in release 3.0). Listed in
  ``signoff/pending``. The narrow lane's routed repair now also mends shift
  hold, and its tree was not examined before the release.
* Top mutant 109 (narrow 108), new with the reset-view mend, survives in
  run 039. The bench check ``rxclk_write_landing`` added after the run
  catches it in a mutant run of the deskew run.

Release 3.0 is the narrow outline, built beside the 4:1 block from release
2.1's RTL, for the AFE's 760 um pair pitch (revision A codings). Its figures
come from commit 0686686 (run 036).

Closed for release 3.0:

* ``make signoff`` in a clean clone of 0686686 passes every step in
  1 h 55 min, with ``SIGNOFF PASS`` for ``rxdsp_lane``, ``rxdsp_top``,
  ``rxdsp_lane_eco2``, ``rxdsp_top_eco2``, ``rxdsp_lane_narrow`` and
  ``rxdsp_top_narrow``, and every project check passing on both outlines.
* ``signoff run --release`` passes on both narrow configurations.
* ``make handoff`` builds release 2.2's views and the narrow outline's into
  ``build/handoff`` and ``build/handoff_narrow``, each with its manifest.
  ``make compare-release`` finds all 32 of the 4:1 block's views equal to
  release 2.2's by digest and layer by layer, and all 3,543 of release
  2.2's sign-off and project-check figures equal (run 036).

Open for release 3.0:

* The narrow top's global route keeps 14 tracks of overflow on 14 gcell
  edges, one or two tracks each, in the band's lowest 80 um above lanes c
  and d, at the centre slice and in lane a's strip. Detailed routing ends
  with no violation and the sign-off's routing and drc checks pass, but the
  plan's judgment of no band overflow at global route is not met (design
  review N1, run 034).
* ``make compare-release`` at the release commit fails on two notes of the
  ECO fault checks about the size of the project copy, since the build
  folder passed 3 GB. The extractor now leaves that note out, and the
  comparison passes on the clone's build (run 036).
* Margins are thin: the narrow top's hold slack is +0.005 ns, flat func setup
  at the slow corner +0.044 ns, and the narrow lane's placed utilization
  0.599 against 0.60.
* The narrow top's rows in ``runs/signoff.csv`` were recorded before the
  delay cells at ``cfg_data[25]`` (run 035). The release run's figures lie
  within the record tolerance of them.

Release 2.2 is ECO 2 on the routed lane and top of release 2.1, made in metal
alone for AFE revision B. Its figures come from commit d7a4956 (run 032).

Closed for release 2.2:

* ``make signoff`` in a clean clone of d7a4956 passes every step, with
  ``SIGNOFF PASS`` for ``rxdsp_lane``, ``rxdsp_top``, ``rxdsp_lane_eco2`` and
  ``rxdsp_top_eco2`` and the project checks on release 2.1's layouts and on
  the ECO layouts.
* ``signoff run --release`` passes on both ECO configurations, and the clone
  stays clean.
* ``make handoff`` builds the 32 views, each naming the clean commit, and
  ``make compare-views`` finds 0 differences in outline and pins at both
  levels against release 2.1's hand-off.

Open weaknesses
---------------

These weaknesses remain open, each found by the sign-off, a probe or reading
the design, with no failing check unless named:

* The lanes' power margins are 0.18 mW (4:1) and 0.06 mW (narrow) against
  30.4 mW: a layout change that adds switching buffers or clock tree may
  miss it.
* Mutant survivors top 18 (the DFE threshold gate's test enable stuck high,
  which only costs power), lane 16 (narrow 15, one window SRAM written half a
  cycle early), lane 23 (``next_rows`` never reset) and control 92
  (``deadline`` never reset). No output can show them and none has an
  equivalence proof (specification, section Verification).
* ``rxclk_reset_after_write`` and ``smp_reset_after_write`` pass on release
  3.1's RTL too. The lane's smp receiver never took a stale word, and the
  rxclk domain's stale word lasted about 64 ns, ending before any rxclk
  register acts on an output, so no output showed it. Only
  ``txclk_reset_after_write`` fails on the old RTL.
* The skew FIFO's words lost their reset in release 4.2 with no bench check
  of their own: a word that the top takes after a lane's smp reset falls
  never leaves as a valid output, so no port shows the old clear (run 042).
* The bench's checks of a txclk reset after a forward slip run with the four
  sample clocks in phase, so every lane slips at the same edge against the
  fall, and the two readings differ by 1 to 4 LSB of ``rx_soft``, which only
  the bench's exact comparison with its model shows.
* The crossing check breaks paths at flop outputs, so with the narrowed reset
  waiver it reports a reset's assertion where the raw reset reaches another
  domain's view, not at the data behind the view.
* The lane reset's view in ``top_align`` masks the edges at which the
  cleared Gray pointer is sampled, and the lane's txclk view masks the
  cleared store pointer, because the raw reset reaches each view through the
  same number of flops before the cleared value reaches its synchronizer. A
  metastable first stage can take one edge longer on either side.
* The workload run's ``echo_tap0_cancelled`` check still names tap 0. With
  the new delay the hybrid echo falls on tap 0 to 3 by the read distance,
  and in the other simulator pair b missed its bound (7 from 10 against
  two thirds) with the echo on tap 2. The sign-off's simulator passes it.
* The 4:1 lane's synthesized netlist misses setup by 0.098 ns at the FFE
  adder before layout (the narrow lane's meets it by 0.044 ns). The layouts
  meet timing after repair.
* Global-route overflow: 410 tracks at the 4:1 top and 47 at the narrow top,
  with clean detailed routing.
* The spare mix can't add a flop with set, a clock gate or a wide arithmetic
  unit, has one txclk spare flop per lane, and bounds a fix's new wire by the
  group pitch (run 029).
* The sign-off's RTL check on the top rests some compare points (DFE partial
  sums) on 20,000 random cycles, not on a proof.
* ``make rtl-equivalence`` compares with release 1.1 only the DFE, since
  releases 4.0 and 4.2 changed the function of the other six units that the
  power work had changed.
* The four-state reset check sees a left-out reset only on a register that
  holds its value through a reset (run 020). The scan check shifts every
  chain but does not test capture.
* The kit's stricter antenna deck (the one that does not count a driver
  joined only by a higher metal) was not run on the top's GDS.
* The top times the lanes through their abstract views, so the top's figures
  that rest on them are estimates (see the integration notes). Flat timing
  covers both levels together.

Release list
------------

=======  =======  ============  ==========  ================================================
Release  Commit   AFE revision  Runs        Content
=======  =======  ============  ==========  ================================================
4.2      4913434  B (4:1), A    042, 043    16-row transmit copy and skew FIFO words
                  (narrow)                  without reset, both outlines laid out again
4.1      c03e2ec  B (4:1), A    040, 041    the narrow outline laid out again within its
                  (narrow)                  placed utilization and smp skew; the 4:1
                                            block as in release 4.0
4.0      07dd541  B (4:1), A    038, 039    three RTL mends, both outlines laid out again,
                  (narrow)                  the 4:1 block from the revision B sources
3.1      58080fa  A and B, as   037         tests for the mutant survivors; layouts and
                  2.2 and 3.0               views of releases 2.2 and 3.0 unchanged
3.0      0686686  A, narrow     033 to 036  the narrow outline for the 760 um pair pitch,
                  variant                   from release 2.1's RTL, beside the 4:1 block
2.2      d7a4956  B             031, 032    ECO 2 in metal on the routed lane and top of
                                            release 2.1
2.1      d083327  A             028 to 030  release 2.0's RTL, outline and pins, laid out
                                            again with spare cells at both levels and the
                                            top's shift hold repaired by class of end
2.0      33371b8  not named     022 to 027  ECO 1 in the RTL and the power changes,
                                            signed off with the power goals
1.1      16aff6e  not named     019 to 021  ECO 1 on the routed top of release 1.0
1.0      14672bf  not named     017, 018    the outline and pins that later releases of
                                            the 4:1 block keep
=======  =======  ============  ==========  ================================================

A release must be used with its own AFE revision. Releases 1.0, 1.1 and 2.0
name no revision. Their south pins carry two's complement, as those of
release 2.1 do.

Rebuilding a release
--------------------

We rebuild a release from a clone of its own commit, with the tools that the
document "Tools" lists:

::

   git clone REPOSITORY rxdsp && cd rxdsp && git checkout COMMIT
   make signoff        # every level to GDS, the sign-off and the project checks
   make handoff        # the views of that release

What the two targets do depends on the release:

* 4.0: ``make signoff`` builds and signs off the 4:1 block from the revision
  B sources and the narrow outline from the sources as they stand (four
  configurations) with every project check, and ``make handoff`` builds the
  views of both.
* 3.1 and 3.0: ``make signoff`` builds and signs off the 4:1 block, ECO 2
  and the narrow outline (six configurations) with every project check, and
  ``make handoff`` builds release 2.2's views and the narrow outline's.
  ``make compare-release`` compares both with their releases.
* 2.2: ``make signoff`` builds release 2.1 at both levels from main's RTL and
  flow, applies ECO 2 (``eco/eco2``) to both databases, and signs off
  ``rxdsp_lane``, ``rxdsp_top``, ``rxdsp_lane_eco2`` and ``rxdsp_top_eco2``
  with the project checks on release 2.1 and on the ECO layouts. ``make
  handoff`` builds release 2.2's views, and ``make handoff RELEASE=2.1``
  those of release 2.1 from the same build.
* 2.1: ``make signoff`` and ``make handoff`` build and sign off release 2.1.
  A clone of release 2.2 builds the same layouts and views (``make handoff
  RELEASE=2.1``).
* 2.0: ``make signoff`` signs off the lane and the top and runs every
  project check on them, and ``make handoff`` builds its views.
* 1.1: ECO 1 is a script on release 1.0's routed top, with the RTL and bench
  changes as patches, and is signed off by its own configuration with a
  ``[frozen]`` table. ``make signoff`` signs off the lane, release 1.0's top
  and the ECO, and ``make handoff`` builds release 1.1's views.
* 1.0: ``make signoff`` signs it off and ``make handoff`` builds its views.

The views of every release are GDS of the block and of the lane, LEF of
both, Liberty of both at each corner (the lane's with both modes' clocks),
Verilog netlists with and without supply pins, SPEF of both levels at each
corner, and stand-alone SDC of both levels for ``func`` and ``shift``.

Release 2.2, ECO 2
------------------

Release 2.2 is ECO 2 on the routed lane and top of release 2.1, made in
metal alone for AFE revision B (runs 031 and 032). It changes three things:

* The lane takes ``afe_adc`` in offset binary, the two's complement word
  with bit 9 inverted, through a spare inverter ahead of its capture
  register. ``a(k)`` and everything after it are as in release 2.1.
* The lane drives ``afe_phase`` in offset binary, ``phase[15:9]`` with bit 6
  inverted, through a spare inverter at the port. The pins read 0x40 (the
  interpolator's centre code) while rxclk is in reset and until the first
  new code.
* A write to ID completes with ``apb_pslverr`` high and changes nothing. The
  spare mux2, inverter, a21oi and buffer for it stand in the top's pslverr
  cone.

The RTL and bench changes are the patches ``eco/eco2/rtl.patch`` and
``eco/eco2/bench.patch``, which make applies to a copy of the sources. The
change itself is the script ``eco/eco2`` on release 2.1's databases, which
main still builds from release 2.1's RTL and flow. The sign-off's frozen
check finds no cell added, removed, moved or resized, and no change to
ports, pins, outline, placement, base layers, clock tree or any layer from
Metal4 up, at both levels (runs 031 and 032).

Against release 2.1
~~~~~~~~~~~~~~~~~~~

Release 2.2 against release 2.1 (run 032):

==================================  ==================  ==================
Figure                              2.1                 2.2
==================================  ==================  ==================
Cells, lane and top                 24,870 and 32,056   the same cells
Spares used, lane                   0                   2 inv_2
Spares used, top                    0                   mux2_1, inv_2,
                                                        a21oi_1, buf_2
Nets rerouted, lane and top         n/a                 6 and 11
Masks changed                       all (new layout)    Via1, Metal2, Via2,
                                                        Metal3 (layer XOR,
                                                        run 036)
Setup / hold, lane (sign-off)       +0.288 / +0.001 ns  +0.288 / +0.001 ns
Setup / hold, top (sign-off)        +0.048 / +0.027 ns  +0.048 / +0.027 ns
Flat func, setup slow / hold fast   +0.078 / +0.059 ns  +0.078 / +0.059 ns
Flat shift hold, fast               +0.019 ns           +0.019 ns
Loop latency                        6.724 cycles        6.724 cycles
Power, lane (typical)               29.77 mW            29.77 mW
Power, block (typical)              142.89 mW           142.90 mW
==================================  ==================  ==================

Sign-off slack by mode and corner, setup / hold in ns (2.1 from run 030, 2.2
from run 032). Only the top's hold at typ and fast moves, by 4 ps, on the
same path in both releases (the pclk reset synchronizer into
``u_apb.u_sender_rxclk.held[1]``). We did not trace which new wire moved it.

=====  ======  ================  ================  ================  ================
Mode   Corner  Lane 2.1          Lane 2.2          Top 2.1           Top 2.2
=====  ======  ================  ================  ================  ================
func   slow    +0.288 / +0.220   +0.288 / +0.220   +0.048 / +0.232   +0.048 / +0.232
func   typ     +0.553 / +0.131   +0.553 / +0.131   +1.448 / +0.151   +1.448 / +0.155
func   fast    +0.716 / +0.051   +0.716 / +0.051   +2.113 / +0.081   +2.113 / +0.086
shift  slow    +17.40 / +0.111   +17.40 / +0.111   +18.18 / +0.104   +18.18 / +0.104
shift  typ     +18.28 / +0.064   +18.28 / +0.064   +18.75 / +0.059   +18.75 / +0.059
shift  fast    +18.76 / +0.001   +18.76 / +0.001   +18.99 / +0.027   +18.99 / +0.027
=====  ======  ================  ================  ================  ================

Masks of ECO 2
~~~~~~~~~~~~~~

``make mask-changes`` XORs release 2.1's GDS against release 2.2's layer by
layer at both levels (run 036, and the same on the hand-offs of the clean
clones of d083327 and d7a4956). Four masks differ:

============  ==================  ==================
Layer         XOR area, lane      XOR area, top
============  ==================  ==================
Metal2        37.76 um2           334.19 um2
Via1          0.28 um2            2.19 um2
Via2          1.15 um2            10.15 um2
Metal3        24.63 um2           231.06 um2
============  ==================  ==================

Every other layer, the base layers and Metal4 to TopMetal2 with their vias
included, has an empty XOR. Metal1 gains 2 shapes in the lane and 24 at the
top where the new Via1 cuts land on cell pins, but they lie inside Metal1
that was there, so its mask is unchanged. The top's areas hold its four
lanes' and its own (Metal2 183.16, Via1 1.07, Via2 5.56, Metal3 132.54 um2).
The sign-off's frozen check agrees: it holds the base layers and Metal4 to
TopMetal2 with their vias, and the change routed 6 (lane) and 11 (top) nets
again on Metal2 and Metal3. In the lane the
port net of ``afe_phase[6]`` keeps its old Via3 onto the Metal4 pin. The
top's new wires run about 1,100 um on Metal2 and Metal3 through the APB
area, because the spare group is 50 to 70 um from the gates it joins and
the copies of the APB inputs lie near the north pins.

.. image:: rxdsp_top_eco2.png
   :width: 420

The top's change, with the wires that ECO 2 added (red) and took away (blue)
over the first three metals, between the spare group g0032 and the NAND and
NOR of ``pslverr`` (``make eco2-pictures``).

.. image:: rxdsp_lane_eco2.png
   :width: 420

The lane's change, drawn the same way.

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The floorplan check reports the spares in use (run 032). Every other spare
stands as in release 2.1.

=====  ==============================================  ===============
Level  Used                                            Left
=====  ==============================================  ===============
Lane   two inv_2 (``spare_g0007_inv_0`` and            969 of 971 in
       ``spare_g0008_inv_0``)                          each lane
Top    the mux2_1, one inv_2, the a21oi_1 and the      980 of 984
       buf_2 of group g0032
=====  ==============================================  ===============

Release 2.1
-----------

Release 2.1 is commit d083327. It keeps release 2.0's RTL (frozen at
a77db2b), function, registers, outline and pins, laid out again as a base
for metal-only changes. ``make signoff`` from a clean clone of the release
commit passes every step in 2,648 s (run 030), with ``SIGNOFF PASS`` for
``rxdsp_lane`` and ``rxdsp_top``, both power goals met (29.77 and 142.89 mW
against 30.4 and 152.0) and every project check. ``signoff run --release``
passes at both levels and the clone stays clean. ``make handoff`` builds the
32 views with a manifest that names the clean commit, and ``make
compare-views`` finds 0 differences in outline and pins at both levels
against release 2.0's hand-off, built from a clone of 33371b8.

What changed
~~~~~~~~~~~~

By cause (runs 028 to 030):

* Spare cells at both levels (``flow/lib/spares.tcl``), placed after the
  scan stitch. A group of gates stands at each tile of 100 um in the lane
  and 200 um at the top, and groups of four spare scan flops stand at the
  registers of the units that fixes touch most (lane LMS, canceller,
  configuration, and top APB, error returns, DFEs). Gates and ties are
  dont_touch, with inputs tied low and outputs open. Spare flops are off the
  chains with their clock on the domain's root net. The floorplan check
  counts them by master and bounds every point of the rows within 110 um
  (lane) and 200 um (top) of a group, and ``make check-spares-bad`` sees it
  fail.
* The top's shift hold repair by class of end. Scan hops between the top's
  registers take no margin beyond the constraints' 0.05 ns uncertainty.
  Outputs keep 0.3 ns for the tester strobe, and the lanes' scan outputs
  0.2 ns for their 4.0 ns functional bound. The ends that still miss on
  extracted wires are mended in a second routed pass. Hold cells at the top
  went from 2,042 in 2.0 to 586, 8 of them on scan data pins (1,464 before).
* Causes mended on the way (run 029). The top's clock muxes are held at
  mux2_2, since the tree builder had sized them down. The lane's scan
  outputs are bounded at 1.5 ns, its share of the top's 4.0 ns bound. A
  switching input whose port buffer the setup repair took out gets one
  again. The transmit store's input pins in the lane take a delay cell for
  shift hold.
* Settings that no step read were removed (commit b66207a):
  ``max_repair_buffers`` (both routed repairs), ``pin_layer_horizontal``
  (both levels), the lane's ``pin_layer_vertical`` and the top's
  ``rxclk_trunk``. ``spare_masters`` and ``spare_pitch`` gave way to the
  spare settings that the spare step reads.

Against release 2.0
~~~~~~~~~~~~~~~~~~~

Release 2.1 against release 2.0, from the clean clones of d083327 (run 030)
and of 33371b8 (built for run 030's comparison). The hold cells come from
the routed repair logs of the working builds (run 029).

==================================  ==================  ==================
Figure                              2.0                 2.1
==================================  ==================  ==================
Cells, lane (12_fill)               24,082              24,870
Cells, top (12_fill)                32,397              32,056
Cell area, lane (sign-off)          370,310 um2         378,450 um2
Cell area, top (sign-off)           496,503 um2         499,360 um2
Spare cells, lane                   0                   971, 10,533 um2
Spare cells, top                    0                   984, 14,678 um2
Hold cells, top                     2,042               586
  on scan data pins                 1,464               8
  lockup latches                    2                   0
  lane scan inputs                  16                  16
  lane configuration and error      65                  64
  outputs                           88                  207
  functional data pins              239                 239
  feeding several classes           168                 52
Hold cells, lane                    117                 115
Setup / hold, lane (sign-off)       +0.293 / +0.022 ns  +0.288 / +0.001 ns
Setup / hold, top (sign-off)        +0.062 / +0.053 ns  +0.048 / +0.027 ns
Flat func, setup slow / hold fast   +0.017 / +0.053 ns  +0.078 / +0.059 ns
Flat shift hold, fast               +0.017 ns           +0.019 ns
Gray delay / spread, slow           3.053 / 0.800 ns    2.924 / 0.663 ns
Power, lane (typical)               29.85 mW            29.77 mW
Power, block (typical)              142.53 mW           142.89 mW
==================================  ==================  ==================

Spare cells by master in release 2.1 (run 029):

==========  ===========  ===
Master      Lane (each)  Top
==========  ===========  ===
nand2_1     85           116
nor2_1      85           116
inv_2       85           116
buf_2       85           58
mux2_1      85           58
xor2_1      85           58
a21oi_1     85           58
o21ai_1     85           58
sdfrbp_1    24           100
tielo       267          246
==========  ===========  ===

Sign-off slack by mode and corner, setup / hold in ns, the worst of register
and port ends (2.0 from run 027, 2.1 from run 030):

=====  ======  ================  ================  ================  ================
Mode   Corner  Lane 2.0          Lane 2.1          Top 2.0           Top 2.1
=====  ======  ================  ================  ================  ================
func   slow    +0.293 / +0.247   +0.288 / +0.220   +0.062 / +0.175   +0.048 / +0.232
func   typ     +0.560 / +0.166   +0.553 / +0.131   +1.332 / +0.100   +1.448 / +0.151
func   fast    +0.719 / +0.065   +0.716 / +0.051   +2.038 / +0.053   +2.113 / +0.081
shift  slow    +17.49 / +0.145   +17.40 / +0.111   +18.32 / +0.394   +18.18 / +0.104
shift  typ     +18.33 / +0.076   +18.28 / +0.064   +18.80 / +0.191   +18.75 / +0.059
shift  fast    +18.78 / +0.022   +18.76 / +0.001   +19.00 / +0.101   +18.99 / +0.027
=====  ======  ================  ================  ================  ================

The top's worst setup end in 2.1 and 2.2 is ``scan_out[4]``, lane b's chain
output, against its 4.0 ns bound (+0.048 ns). The worst register end meets
by +0.075 ns. In 2.0 it was the Gray pointer window (at most 3.4 ns at
slow, at least 0.95 ns at fast), which release 1.1's +0.394 ns predates (run
028). The hold cells that left did not bring the top's setup slack back
towards 1.1's, since neither end was set by them. The lane's shift hold at
fast (+0.001 ns, at the transmit store's inputs) is thin.

Release 2.0
-----------

Release 2.0 is commit 33371b8. It folds ECO 1 into the RTL and carries the
power changes of runs 022 to 027, which took the lane from 33.10 to
29.85 mW and the block from 165.6 to 142.53 mW. It is signed off against the
limits with the power goals, and its figures are in run 027. The integration
notes give what changed for the integrator.

Power by group at the typical corner, in mW (release 1.1's function on main
in run 022, release 2.0 in run 027):

=================================  ===========  ==========  ==========  ==========
Group                              Lane 1.1     Lane 2.0    Top 1.1     Top 2.0
=================================  ===========  ==========  ==========  ==========
Clock network                      4.01         2.75        7.49        3.99
Registers                          10.84        8.81        17.82       11.15
SRAM macros                        12.34        12.34
Combinational logic                5.91         5.95        7.91        8.00
Own cells                          33.10        29.85       33.21       23.14
Level, lanes included              33.10        29.85       165.6       142.53
=================================  ===========  ==========  ==========  ==========
