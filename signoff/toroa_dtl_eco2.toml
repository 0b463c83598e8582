include = ["signoff/toroa_dtl.limits.toml", "signoff/toroa_dtl.bumps.toml"]
name = "toroa_dtl_eco2"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/toroa_dtl.v"
def = "build/layout/9_eco2.def"
gds = "build/layout/9_eco2.gds"

# Fifteen clock gates of the decoder's field-extraction registers go from
# RVT to SLVT in place, and the worst of them to the x2 drive on the free
# site to its left. One scan input gets a delay buffer for the hold that the
# earlier launch costs. The scan-only clock buffer in front of the fab root
# mux goes, so that the fab branch, latest in scan shift, clocks earlier.
# The clock tree is not kept, since its gates and that buffer change, nor the
# placement, since the x2 gate takes the site to its left.
[frozen]
start = "build/layout/8_eco1.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.012

# the delay buffer on the scan input
[[goal]]
figure = "cells_added"
min = 1
max = 1

# the scan-only clock buffer in front of the fab root mux
[[goal]]
figure = "cells_removed"
min = 1
max = 1

# the fifteen clock gates
[[goal]]
figure = "cells_resized"
min = 15
max = 15

# at most the x2 gate, one site to the left (plan of run E2); the plan of
# run E3 keeps every gate in place
[[goal]]
figure = "cells_moved"
max = 1

# at most the four nets of the moved gate (plan of run E2), the two of the
# delay buffer and the scan clock net that now reaches the fab root mux
[[goal]]
figure = "nets_rerouted"
max = 7

[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[mode]]
name = "perf"
sdc = ["constraints/perf.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/low.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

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
from = ["u_flush.flush_req*", "u_fetch.fab_notice*", "u_fetch.fab_drained*", "u_pixfifo.pix_notice*", "u_pixfifo.pix_drained*", "u_fetch.cfg_req*", "u_regs.cfg_ack*", "u_fetch.read_error_toggle*", "u_pixfifo.underflow_toggle*", "u_clkgen.u_coremux.token_a*", "u_clkgen.u_coremux.token_b*"]
reason = "single-bit levels and toggles of the flush and configuration handshakes, the event toggles and the core mux token"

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
