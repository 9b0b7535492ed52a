ECO 1: lane fault bits in STATUS and IRQ_EN
===========================================

Release 1.1 adds STATUS bits 13:10, one error-return fault level per lane, and
their enables in IRQ_EN bits 13:10, as an ECO on the routed and signed-off top
of release 1.0. The specification's section Status and interrupt gives the
bits and why only the late and out-of-sequence flags count. The RTL and bench
changes are the patches ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch``,
which make applies to a copy in ``build/eco1/src``. ``make all`` still builds
release 1.0 from the frozen sources and scripts, and its sign-off on this
machine gave the figures of run 017 again (lane setup +0.245 ns and hold
+0.035 ns, top +0.394 ns and +0.076 ns, both ``SIGNOFF PASS``).

The change
----------

``eco/eco1/eco1.tcl`` reads ``build/rxdsp_top/12_fill.odb`` and finds every
point it connects to by query: the registers by their RTL names (the lane
status synchronizers, ``prdata[13:10]``, ``irq``, ``pslverr``), the APB inputs
as the deepest net of each port's buffer tree with a load to spare, and the
clock, reset and scan enable as the nearest net of the pclk trees with fewer
than 8 loads. We estimated 34 cells from the logic, and up to six buffers or
delay cells for load and hold, so the configuration bounds ``cells_added`` at
80, twice the estimate.

============================================  =====  ==========================
Logic                                         Cells  Kinds
============================================  =====  ==========================
STATUS and IRQ_EN decode from ``paddr``       5      nor4, nor3, and4, nor2b,
                                                     and2
Read in the setup phase, write in the access  6      or2, nor2b, and2, and4
phase unless it errs
Per lane: fault OR, enable mux, enable flop,  20     or2, mux2, sdfrbpq,
read term, merge into ``prdata``                     a22oi, nand2b
Interrupt terms and merge into ``irq``        3      a22oi, nand3b
============================================  =====  ==========================

The four new flops are scan flops. They are stitched into the pclk chain
between ``u_apb.kp[3]`` and ``u_apb.kp[1]``, two pclk flops that follow each
other directly, so the chain keeps its domains and needs no lockup latch, and
the new flops are tested like their neighbours. The new flops take the names
that synthesis gives the patched RTL (``u_apb.irq_enable[13:10]``), so that
the equivalence checks pair them.

Fill was taken out, the new cells were placed at the centre of the cells they
connect to, and the detailed placer moved them to the nearest free sites with
every start cell locked. Fill was then put back. The frozen check's start is
release 1.0's final DEF, fill included. It counts no fill cell as added or
removed, and no start cell moved. The new cells lie between x = 1783 and
2140 um and y = 956 and 1032 um, in the centre slice of the band, near the APB
block (``doc/rxdsp_top_eco1_cells.png``, ``make eco1-picture``).

.. image:: ../doc/rxdsp_top_eco1_cells.png
   :width: 620

The script destroyed the wires of 76 nets and the router took them again:
34 new nets, the 5 old next-state nets of ``prdata[13:10]`` and ``irq``, 8
lane status synchronizer outputs, 16 buffered APB inputs, ``pslverr``, 3 pclk
clock leaves, 3 reset nets, 4 scan enable nets and the 2 nets of the chain
link. The detailed router ended with 0 violations and the antenna check with
none. The sign-off's frozen check counts 102 nets rerouted, since the router
also moved neighbours' wires.

Results
-------

Sign-off of ``signoff/rxdsp_top_eco1.toml``, whole, into
``build/signoff/rxdsp_top_eco1``:

============================  ============  ============
Figure                        Release 1.0   ECO 1
============================  ============  ============
cells_added                   n/a           34
cells_removed, cells_moved    n/a           0, 0
cells_resized                 n/a           0
nets_rerouted                 n/a           102
Registers                     3,357         3,361
Logic cells of the top        24,576        24,740
Power (typical)               165.49 mW     165.50 mW
Clock pin slew (typical)      62.3 ps       83.7 ps
============================  ============  ============

Slack in ns, sign-off of each layout:

======  ===============  ==============  ==============  ==============  ==============
Mode    Corner           Setup 1.0       Setup ECO       Hold 1.0        Hold ECO
======  ===============  ==============  ==============  ==============  ==============
func    slow_1p08V_125C  +0.394          +0.394          +0.277          +0.328
func    typ_1p20V_25C    +1.611          +1.611          +0.151          +0.181
func    fast_1p32V_m40C  +2.223          +2.223          +0.076          +0.093
shift   slow_1p08V_125C  +18.283         +18.283         +0.481          +0.482
shift   typ_1p20V_25C    +18.760         +18.760         +0.225          +0.225
shift   fast_1p32V_m40C  +18.973         +18.973         +0.101          +0.101
======  ===============  ==============  ==============  ==============  ==============

The changed ends themselves keep far more: setup +3.165 ns and hold +0.180 ns
on the router's extraction (``eco1:`` lines of ``build/eco1/logs/eco1.log``).
Functional hold rose at every corner, and which paths gained was not traced. Two pclk leaves
now drive 8 sinks, the fanout limit, which raised the worst clock pin slew to
83.7 ps against the 150 ps limit.

Before the bench patch, the patched RTL failed ``test=apb`` of release 1.0's
bench (``apb_irq`` high where the old bench expected it low), in RTL and both
gate-level runs alike. With the patch every run passes. The equivalence of the
ECO layout with the resynthesized patched RTL (``equiv``) and with the patched
RTL itself (``rtl``) passes.

Not run here: ``signoff run --release`` and ``make signoff`` from a clean
clone, which run 021 records.
