include = ["signoff/toroa_dtl_1200.limits.toml", "signoff/toroa_dtl.bumps.toml"]
# the design with the testbench derived for 1,200 MHz (make build/grade_bench/design.json)
design = "build/grade_bench/design.json"

# stage 8_grade is the grade's ECO on the base grade's layout; -D stage=7_eco
# times the base grade's own layout under the grade's constraints
[vars]
stage = "8_grade"

[files]
synth = "build/synth/toroa_dtl.v"
def = "build/layout/$stage.def"
gds = "build/layout/$stage.gds"

# Goals of the grade, set before its first ECO run (plan, section Speed
# grade 1,200 MHz). The setup goal is the grade's 3% setup uncertainty
# once more beyond the check, as the hold goal takes the 8 ps hold
# uncertainty once more.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# the base grade's 7,701.2435 um2 (run F2) plus the mux gate
# (NOR3x2 and INVx4 in place of the OR3x4, 0.2479 um2); the plan expects no
# hold buffer
[[goal]]
figure = "cell_area_um2"
max = 7701.492

# The base grade's layout (run F2) under the grade's limits, with the
# workload at 1,200 MHz that sign-off's power check needs (run F2P: 62.783 mW
# of cells and 28.8 mW of SRAM power assumed at 1.2 GHz, 91.583 mW), plus
# about 0.003 mW of leakage of the 211 swaps at TT and 0.02 mW for the
# internal power of the swapped cells and the mux gate
[[goal]]
figure = "power_mw"
max = 91.61

[frozen]
start = "build/layout/7_eco.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
except = ["u_clkgen.u_coremux.u_clk_or", "u_clkgen.u_coremux.u_clk_nor", "u_clkgen.u_coremux.u_clk_inv", "clkbuf_0__13315_",
  "_13315_", "_13316_", "_13317_", "_13318_", "u_clkgen.u_coremux.clk_nor"]
reason = "the core mux's output gate is rebuilt with balanced edges (plan, section Speed grade 1,200 MHz), so its cells and nets change and the tree's root buffer is driven by the new inverter"

[[rebuilt]]
committed = "views_1200/*.lef"
built = "build/handoff_1200/*.lef"

[[rebuilt]]
committed = "views_1200/*.lib"
built = "build/handoff_1200/*.lib"

[[mode]]
name = "perf"
sdc = ["constraints/perf.sdc"]
vars = { CORE_A_PERIOD = "833.3" }

[[mode]]
name = "low"
sdc = ["constraints/low.sdc"]
vars = { CORE_A_PERIOD = "833.3" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CORE_A_PERIOD = "833.3" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the first global placement"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "core_rst_n", "pix_rst_n"]
modes = ["perf", "low"]
reason = "each reset pin enters its domain through a three-stage dtl_sync, and core_rst_n also enters the core mux's request synchronizers"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "core_rst_n", "pix_rst_n"]
modes = ["scan_shift"]
reason = "in test the reset synchronizers are bypassed so that the tester drives every reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["core_clk_sel"]
reason = "the rate select is an asynchronous pin, synchronized on each source's side of the core clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_rdfifo.u_wr_pointer.gray*", "u_rdfifo.u_rd_pointer.gray*", "u_descfifo.u_wr_pointer.gray*", "u_descfifo.u_rd_pointer.gray*", "u_pixfifo.write_gray*", "u_pixfifo.read_gray*", "u_scanout.release_gray*"]
reason = "FIFO pointers and the line release count cross as Gray codes, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.flush_req*", "u_fetch.fab_notice*", "u_fetch.fab_drained*", "u_pixfifo.pix_notice*", "u_pixfifo.pix_drained*", "u_fetch.cfg_req*", "u_regs.cfg_ack*", "u_read_error_send.toggle*", "u_underflow_send.toggle*", "u_regs.toggle_last*", "u_clkgen.u_coremux.token_a*", "u_clkgen.u_coremux.token_b*"]
reason = "single-bit levels and toggles of the flush and configuration handshakes, the toggles and acknowledges of the two event handshakes (a toggle moves again only once its acknowledge has returned) and the core mux token"

[[crossing]]
scheme = "qualified"
from = ["u_descfifo.memory*", "u_pixfifo.storage*"]
reason = "FIFO entries are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.active*"]
reason = "the walker copies the active configuration set only after its synchronized acknowledge, and the set holds until the next request"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "s_axil_bresp", "s_axil_rresp"]
reason = "bursts start on 16-byte beats and are 1 to 4 beats long, and both AXI4-Lite responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "register accesses are word-aligned and address bits 1:0 are ignored"
