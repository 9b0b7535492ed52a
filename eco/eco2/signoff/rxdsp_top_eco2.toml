include = "signoff/rxdsp_top.limits.toml"
design = "designs/rxdsp_top_eco2.json"

[files]
synth = "build/eco2/rxdsp_top/synth/rxdsp_top.v"
def = "build/eco2/rxdsp_top/final.def"
gds = "build/eco2/rxdsp_top/final.gds"

# RELEASE 2.1 HELD
[frozen]
start = "build/rxdsp_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change on the routed top of release 2.1: spare cells take the new logic, and only nets below Metal4 are routed again"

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
# its line "nets to route again": the copies of pwrite, psel and penable and the ID
# select that the spares read, the NAND's output, the four new nets and the two tie
# nets of the spares. Every other net is held, so the frozen check may count no more.
[[goal]]
figure = "nets_rerouted"
max = 11

[[mode]]
name = "func"
sdc = ["constraints/rxdsp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxdsp_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "rxdsp_lane"
lef = "build/eco2/rxdsp_lane/abstract/rxdsp_lane.lef"
gds = "build/eco2/rxdsp_lane/final.gds"
lib = { slow = "build/eco2/rxdsp_lane/abstract/rxdsp_lane_slow.lib", typical = "build/eco2/rxdsp_lane/abstract/rxdsp_lane_typ.lib", fast = "build/eco2/rxdsp_lane/abstract/rxdsp_lane_fast.lib" }

# PORT BUDGETS
# Every input is driven by a mid-size buffer and every output sees a
# neighbour's input and a short wire. The tester works at 25 MHz.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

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
reason = "lockup latches where a scan chain passes from one clock domain, or one clock gate's branch, to the next"

[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "every access completes in one cycle"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "addresses are word offsets, and no writable register has bits above 23"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.fifo_wr_gray*"]
reason = "skew FIFO write pointers, each lane's smp to rxclk: 6-bit Gray counts through two flops in top_align"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.cfg_ack", "u_lane_*.cfg_reload", "u_lane_*.lane_status*"]
reason = "lane acknowledges, reload requests and sticky status levels, smp and txclk to pclk, through two flops"

[[crossing]]
scheme = "other"
from = ["u_error_return_*.err_*"]
reason = "held error, sequence number and toggle, rxclk to each lane's smp; the lane synchronizes the toggle and checks the sequence number"

[[crossing]]
scheme = "other"
from = ["u_apb.u_sender_lane_*.held*", "u_apb.u_sender_lane_*.toggle*"]
reason = "held lane configuration and its toggle, pclk to each lane's smp and txclk; the lane synchronizes the toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_sender_rxclk.toggle*", "u_apb.u_sender_txclk.toggle*", "u_config_*.ack*", "u_config_*.reload*", "u_align.aligned*", "u_align.fill_error_toggle*"]
reason = "configuration toggles to rxclk and txclk, and acknowledges, reload requests and alignment status back to pclk, through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_sender_rxclk.held*", "u_apb.u_sender_txclk.held*"]
reason = "held configuration words, pclk to rxclk and txclk, taken only after their toggle has passed its synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane_a.scan_in", "u_lane_b.scan_in", "u_lane_c.scan_in", "u_lane_d.scan_in"]
reason = "scan inputs of the lanes' chains, whose scan data pins carry nothing while scan_en is low in functional use"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_smp_a_n", "rst_smp_b_n", "rst_smp_c_n", "rst_smp_d_n", "rst_rxclk_n", "rst_txclk_n"]
to = ["u_lane_*.rst_*"]
reason = "raw resets into the lanes, whose own reset synchronizers release them; the lane's run checks those"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_smp_a_n", "rst_smp_b_n", "rst_smp_c_n", "rst_smp_d_n", "rst_rxclk_n", "rst_txclk_n", "rst_pclk_n"]
to = ["u_clocks.u_sync_rst_*.sync_stage1"]
reason = "raw resets sampled as levels by the views that other domains read as data, through two flops that both assert and release"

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

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pclk_n"]
to = ["u_clocks.u_rst_sync_pclk.sync_stage*"]
reason = "pclk raw reset into the reset synchronizer of its own domain, which it clears asynchronously and which releases it through two flops"

# FAULTS
# Each half of ECO 2 must be seen by the bench on the layout: release 2.1's bench fails
# on the ECO netlist, and the patched bench on release 2.1's netlist.
[[fault]]
name = "eco2_top_bench_patch_left_out"
build = "cp tb/rxdsp_tb.sv build/eco2/src/tb/rxdsp_tb.sv"
fails = "gatesim"

[[fault]]
name = "eco2_top_layout_left_out"
build = "cp build/rxdsp_top/final.def build/eco2/rxdsp_top/final.def"
needs = ["build/rxdsp_top/final.def"]
fails = "gatesim"
