include = "signoff/rxdsp_lane.limits.toml"
design = "designs/rxdsp_lane.json"

[files]
synth = "build/rxdsp_lane/synth/rxdsp_lane.v"
def = "build/rxdsp_lane/final.def"
gds = "build/rxdsp_lane/final.gds"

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
reason = "last 16 rows, txclk to smp: each row is written at least four rows before it is read, at a slot that follows from the synchronized store pointer, and the copy has no reset, so a txclk reset leaves it"

[[crossing]]
scheme = "other"
from = ["u_skew_fifo.word*value*"]
reason = "skew FIFO words, smp to rxclk: the top reads only entries behind the Gray write pointer that it has synchronized, so the selected word is stable, and the words have no reset, so an smp reset leaves them"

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
# The bench must tell the AFE revisions apart on the layout: the bench of revision A
# fails on this netlist, and this bench on the narrow outline's netlist of revision A.
[[fault]]
name = "lane_revision_b_bench_left_out"
build = "cp tb/rxdsp_tb.sv build/eco2/src/tb/rxdsp_tb.sv"
fails = "gatesim"

[[fault]]
name = "lane_revision_a_layout"
build = "cp build/rxdsp_lane_narrow/final.def build/rxdsp_lane/final.def"
needs = ["build/rxdsp_lane_narrow/final.def"]
fails = "gatesim"
