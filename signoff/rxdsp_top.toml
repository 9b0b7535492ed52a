include = "signoff/rxdsp_top.limits.toml"
design = "designs/rxdsp_top.json"

[files]
synth = "build/rxdsp_top/synth/rxdsp_top.v"
def = "build/rxdsp_top/final.def"
gds = "build/rxdsp_top/final.gds"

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
lef = "build/rxdsp_lane/abstract/rxdsp_lane.lef"
gds = "build/rxdsp_lane/final.gds"
lib = { slow = "build/rxdsp_lane/abstract/rxdsp_lane_slow.lib", typical = "build/rxdsp_lane/abstract/rxdsp_lane_typ.lib", fast = "build/rxdsp_lane/abstract/rxdsp_lane_fast.lib" }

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
# The bench must tell the AFE revisions apart on the layout: the bench of revision A
# fails on this netlist, and this bench on the narrow outline's netlist of revision A.
[[fault]]
name = "top_revision_b_bench_left_out"
build = "cp tb/rxdsp_tb.sv build/eco2/src/tb/rxdsp_tb.sv"
fails = "gatesim"

[[fault]]
name = "top_revision_a_layout"
build = "cp build/rxdsp_top_narrow/final.def build/rxdsp_top/final.def"
needs = ["build/rxdsp_top_narrow/final.def"]
fails = "gatesim"
