Top band
========

The top is placed with its four lanes as blocks from the placed lane's views
(995.04 x 914.76 um each), along the south edge in pair order with 40 um
channels, and a band of 29 rows (109.62 um) above them, so 4100.16 x
1024.38 um in all. Each port that goes straight to a lane's south pin (smp,
afe_adc and afe_phase of each pair, 72 in all) takes that pin's shape and
abuts it.

The top's own logic synthesized to 24,915 cells and 371,033 um2, against a
plan of 14,500 cells at about 15 um2. With scan and repair it places at
456,481 um2, which is 81.6 % of the band and channels (559,231 um2). The
floorplan check therefore fails its 60 % limit, and global routing confirms
it: Metal3 is 96 % used, 10 % of the die is over capacity, and the worst spot
is the mouth of the a-b channel under the band.

A trial with a band of 40 rows (151.20 um), the lanes unchanged, gave:

=====================  ============  ============
Band                   29 rows       40 rows
=====================  ============  ============
Band height (um)       109.62        151.20
Band and channels      559,231       729,715
(um2)
Top utilization        81.6 %        62.4 %
Global route overflow  46,994        18,198
Metal3 use             96 %          68 %
Worst path (ns)        +0.229        +0.225
=====================  ============  ============

Even 40 rows leave the channel mouths over capacity, so the top needs both a
taller band (about 160 um for 60 % at today's size) and fewer cells in the
channels. A taller band also changes the lane's shape rule to
``W = H + B - 30 um``, which for the same lane area gives a wider, lower lane
(about 1021 x 891 um at 160 um). The choice between a taller band and a
smaller top is open. The flow takes the band from the block settings, and the
lane outline from ``make outline-lane``.

Placement met the clocks with 0.229 ns to spare, although the rows of the
band and channels are nearly full.

=============================  ==============================  ======
Start                          End                             Slack
=============================  ==============================  ======
u_align.g_lane[1].words_seen   u_dfe_c.partial[14]             +0.23
u_apb.prdata[12]               apb_prdata[12]                  +0.32
scan_lockup_0_1 (pclk)         u_align.u_sync_write_pointer_a  +0.35
                               .sync_stage1[2], scan data
u_dfe_b.z[1]                   u_dfe_b.error_positive          +0.65
=============================  ==============================  ======

The lockup path runs into a scan data pin, and the functional constraints
time it as a pclk to rxclk path. With scan_en low it carries nothing, so it
wants an exception in the functional SDC.

A later top RTL (25,536 cells of its own) placed at 454,355 um2, 81.2 % of
the band and channels. Its worst path was again a lockup latch into a scan
data pin (+0.03 ns, into ``u_dfe_b.level_used[2]``), and the worst functional
path ran from ``u_dfe_b.error_positive`` to ``u_dfe_b.partial[14]`` (+0.28 ns).
