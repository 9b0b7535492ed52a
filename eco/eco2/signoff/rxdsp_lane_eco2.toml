include = "signoff/rxdsp_lane.limits.toml"
design = "designs/rxdsp_lane_eco2.json"

[files]
synth = "build/eco2/rxdsp_lane/synth/rxdsp_lane.v"
def = "build/eco2/rxdsp_lane/final.def"
gds = "build/eco2/rxdsp_lane/final.gds"

# RELEASE 2.1 HELD
[frozen]
start = "build/rxdsp_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change on the routed lane of release 2.1: spare cells take the new logic, and only nets below Metal4 are routed again"

# ECO TARGETS
# Metal only: no cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The ECO script routes again every net that gains or loses a pin, and counts them in
# its line "nets to route again": the D net and the new net of the capture register's
# bit 9, the port net and the new net of afe_phase[6], and the tie nets of the two
# spare inverters. Every other net is held, so the frozen check may count no more.
[[goal]]
figure = "nets_rerouted"
max = 6

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# PORT BUDGETS
# The lane's share of each path to or from the top, split as the functional
# SDC explains. Every input is driven by a mid-size buffer and every output
# sees the top's first wire and buffer.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "afe_adc*"
modes = ["func"]
input_ns = [0.8, 2.8]
against = "pin"

[[timing.port]]
name = "tx_sym*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "fifo_rd_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "phase_code*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "fifo_rd_data*"
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "afe_phase*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en is low in functional use"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["cfg_data[5]", "cfg_data[6]", "cfg_data[7]"]
reason = "cfg_data follows the layout of LANE_CFG, whose bits 7:5 are unused"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_store.write_gray*", "u_tx_store.write_wrapped*"]
reason = "store write pointer, txclk to smp: 8-bit Gray count and wrapped flag through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_tx_store.recent*pairs*"]
reason = "last 16 rows, txclk to smp: each row is written at least four rows before it is read, at a slot that follows from the synchronized store pointer"

[[crossing]]
scheme = "other"
from = ["u_skew_fifo.word*value*"]
reason = "skew FIFO words, smp to rxclk: the top reads only entries behind the Gray write pointer that it has synchronized, so the selected word is stable"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_toggle", "err_toggle"]
reason = "configuration and error return toggles from the top, pclk and rxclk to smp and txclk, through two flops"

[[crossing]]
scheme = "qualified"
from = ["cfg_data", "err_value", "err_seq"]
reason = "held configuration and held error return, taken only after their toggle has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_smp_n", "rst_rxclk_n", "rst_txclk_n"]
to = ["u_clocks.u_sync_rst_*.sync_stage1"]
reason = "raw resets sampled as levels by the views that other domains read as data, through two flops that both assert and release"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_smp_n"]
to = ["u_clocks.u_rst_sync_smp.sync_stage*"]
reason = "smp raw reset into the reset synchronizer of its own domain, which it clears asynchronously and which releases it through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rxclk_n"]
to = ["u_clocks.u_rst_sync_rxclk.sync_stage*"]
reason = "rxclk raw reset into the reset synchronizer of its own domain, which it clears asynchronously and which releases it through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_txclk_n"]
to = ["u_clocks.u_rst_sync_txclk.sync_stage*"]
reason = "txclk raw reset into the reset synchronizer of its own domain, which it clears asynchronously and which releases it through two flops"

# FAULTS
# Each half of ECO 2 must be seen by the bench on the layout: release 2.1's bench fails
# on the ECO netlist, and the patched bench on release 2.1's netlist.
[[fault]]
name = "eco2_lane_bench_patch_left_out"
build = "cp tb/rxdsp_tb.sv build/eco2/src/tb/rxdsp_tb.sv"
fails = "gatesim"

[[fault]]
name = "eco2_lane_layout_left_out"
build = "cp build/rxdsp_lane/final.def build/eco2/rxdsp_lane/final.def"
needs = ["build/rxdsp_lane/final.def"]
fails = "gatesim"
