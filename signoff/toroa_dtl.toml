include = ["signoff/toroa_dtl.limits.toml", "signoff/toroa_dtl.bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/toroa_dtl.v"
def = "build/layout/7_eco.def"
gds = "build/layout/7_eco.gds"

# Goals of revision 2.0, set before its first run with the plan's margins
# (run record Revision 2.0, section Expectations and goals). The hold goal
# is the specification's 8 ps hold uncertainty once more beyond the check.
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.008

# release 1.3's 8,157.19 um2 less half of the 368 um2 that the plan expects
# to save (hold buffers 310, synthesis of the rolled-in sources 58)
[[goal]]
figure = "cell_area_um2"
max = 7973.2

# release 1.3's 87.667 mW less half of the 0.124 mW of switching and
# leakage power of the 3,846 hold buffers that the plan expects to drop
[[goal]]
figure = "power_mw"
max = 87.605

[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[mode]]
name = "perf"
sdc = ["constraints/perf.sdc"]
vars = { CORE_A_PERIOD = "888.9" }

[[mode]]
name = "low"
sdc = ["constraints/low.sdc"]
vars = { CORE_A_PERIOD = "888.9" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]
vars = { CORE_A_PERIOD = "888.9" }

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
