Power
=====

Release 2.0 takes the lane to 30.4 mW and the block to 152.0 mW or less at
the typical corner on the bench's workload, with the function, registers,
ports, outline and pins of release 1.1. The power comes from four places,
chosen from the breakdown of release 1.1 (run 022): the clock pins of
registers that hold, the data pins of gated registers, the clock trees, and
nothing from the SRAMs, whose every access is used.

Clock gates
-----------

Each gate is the clock-gate wrapper (``rxdsp_clock_gate``, a latch-based gate
with a test enable). Its test enable is ``scan_en``, so every flop shifts in
scan mode. A gated register keeps its name, width and reset. Its enable is
either the condition under which the RTL of release 1.1 loads it, or a
compare of the register with the value that it would load, so a closed gate
holds exactly what the register held before.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Registers
     - Flops
     - Enable
     - Holds because
   * - ``u_dfe_*``: thresholds, products, ``level_used``
     - 4 x 319
     - ``slicer_level != level_used`` or tap 1's product
       ``!= product_plus_2``
     - they are a function of tap 1 and the slicer level, and
       ``level_used`` and ``product_plus_2`` copy both at every load
   * - ``u_config_rxclk``, ``u_config_txclk``: value, ack, reload
     - 40, 6
     - synchronized toggle ``!= ack``
     - they load only on a new toggle
   * - ``u_error_return_*``: value, sequence, toggle
     - 4 x 15
     - tag (the load condition keeps decision valid)
     - they load only on a tagged decision
   * - ``u_lms``: direct, window and next snapshots
     - 112
     - tag at snapshot, or a slip
     - they load at the tag and shift only at a slip
   * - ``u_lms.ffe_snapshot``
     - 8
     - tag at the FFE snapshot
     - as above
   * - ``u_lms``: held error, pending sequence, update sign, frozen tag
     - 8
     - deadline, error toggle changed, or tag at decision
     - each changes only on one of those
   * - ``u_config``: toggle taken, reload, shadows, status
     - 26
     - toggle changed, or a slip, sequence or late event
     - as above
   * - ``u_tx_store``: kept distance, stage flags
     - 8, 23
     - next value ``!=`` current
     - compare of next and current

Data isolation
--------------

The skew FIFO's 32 entries (480 flops) and the store's 16 recent-row slots
(144 flops) were gated already, but the shared write word toggled their D
pins at every edge, and a scan flop whose clock is held low still takes
power when its D pin toggles. Each entry now sees the write word ANDed with
its own select, which is high exactly when its gate is open.

Clock trees
-----------

Both levels build their trees with sink clusters of up to 160 um, buf_4 and
buf_2 in the tree and buf_2 at the leaves. The fanout limit of 8 still binds.
Before the gates went in, the lane's leaves drove seven clock pins on average,
against four with the old settings. With the gates, each gate's net is a
tree of its own, rooted in a buf_16 with two or three leaves, so the lane has
552 leaves with 4.9 clock pins on average; those behind a gate switch only
while it is open.
Insertion and skew stay within their limits (smp 2.7 ns, rxclk and txclk
5.1 ns, skew 0.6 ns in a lane and 0.8 ns across the block).

Not changed
-----------

- The SRAMs take one write per txclk edge and one read per smp edge on each
  of the three macros, and every access is used. Saving there would need
  several rows in a word, which changes the store's organisation.
- Pipeline registers whose data toggles at every edge (the canceller's and
  FFE's stages, the tap shift registers) are not gated.
- The AFE phase register at the lane's output port stays on the free clock,
  so the port budget and the timing recovery loop keep their clock paths.

Proof
-----

``make rtl-equivalence`` proves the DFE equal to its RTL at commit 8014451
(release 1.1 with ECO 1 folded in), from reset, with each clock gate taken
as the enable of its registers and ``scan_en`` held low. The other units
that the power work changed have since changed function (releases 4.0 and
4.2), so they are no longer compared. The locked bench passes on the new
RTL, and the scan shift check covers the test enables.
