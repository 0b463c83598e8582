=====================================
Worst setup paths and scan_clk skew
=====================================

This record looks at the margins of the final layout R10 (run R10, flow at
commit 82962eb) without changing it. Every figure comes from the routed
layout (``7_eco.def``) with the parasitics of the R10 sign-off run
(``parasitics/SS.spef``, extracted with via resistance), the kit's NLDM views
at SS or FF, propagated clocks and the mode's SDC with its 5% derates. Times
are in ps. Paths that start or end at an SRAM macro rest on the typical-only
SRAM views (10% derate) and are estimates.

Commands::

   make worst-paths      # scripts/worst_paths.tcl, scripts/path_table.py
   make clock-figures    # scripts/clock_figures.tcl at every mode and corner

Both read ``build/layout/7_eco.def`` and the sign-off run's SPEF, and the
session sits in perf at SS for the paths. The ranking and the slack of every
endpoint were also read from the sign-off run's own list of endpoint slacks
(``timing/perf/SS/sta.tsv``), which agrees with the session: the worst path is
+20.0 ps at ``u_decode.px_data[105]`` in both, the first port path +45.4 ps.

Worst setup paths, perf at SS
=============================

The 20 worst endpoints, one path each. Cell delay includes the launch
register's clock-to-output delay. Launch and capture are the clock arrivals
at the register clock pins from the edge at the clock pin. For an input
port the launch is the arrival at the reference register of its budget (the
mean-arrival register of fab_clk).

==== ====== =========================== ========================== ====== ====== ===== ====== =======
rank slack  start                       end                        levels cell   wire  launch capture
==== ====== =========================== ========================== ====== ====== ===== ====== =======
1    20.0   u_decode.window_offset[90]  u_decode.px_data[105]      23     773.4  5.2   303.1  240.2
2    25.0   u_decode.window_data[120]   u_decode.px_data[51]       20     764.0  6.9   305.7  243.2
3    31.1   u_decode.window_offset[90]  u_decode.px_data[104]      23     751.3  5.1   303.1  240.3
4    31.8   u_decode.window_offset[90]  u_decode.skid_data[104]    23     750.9  5.1   303.1  240.4
5    34.5   u_decode.window_data[120]   u_decode.px_data[50]       19     745.8  6.8   305.7  243.2
6    36.2   u_decode.window_offset[68]  u_decode.px_data[83]       23     762.9  3.8   300.3  242.9
7    36.6   u_decode.window_offset[90]  u_decode.skid_data[105]    23     757.6  5.2   303.1  240.2
8    39.0   u_decode.window_data[120]   u_decode.skid_data[51]     19     736.2  6.9   305.7  243.3
9    43.1   u_decode.window_data[120]   u_decode.px_data[49]       18     734.2  6.6   305.7  243.3
10   43.4   u_decode.window_data[120]   u_decode.skid_data[50]     19     734.5  6.8   305.7  243.2
11   45.4   m_axi_arready (port)        u_fetch.ar_line[29]        11     401.4  16.1  239.3  211.5
12   45.8   u_decode.window_offset[68]  u_decode.skid_data[83]     23     756.3  3.8   300.3  242.7
13   46.2   u_decode.window_data[75]    u_decode.px_data[93]       19     753.0  7.4   306.6  247.5
14   47.1   u_decode.window_data[75]    u_decode.px_data[92]       19     741.5  7.3   306.6  247.6
15   47.4   m_axi_arready (port)        u_fetch.ar_line[28]        11     399.8  15.9  239.3  211.6
16   47.6   u_decode.window_offset[96]  u_decode.px_data[115]      23     750.5  3.8   300.9  242.4
17   48.2   u_decode.window_data[120]   u_decode.px_data[124]      21     737.3  8.4   305.7  248.1
18   48.2   m_axi_arready (port)        u_fetch.arcache[2]         11     399.1  13.5  239.3  213.6
19   48.3   u_decode.window_offset[62]  u_decode.px_data[73]       22     749.0  4.0   300.4  240.4
20   48.3   u_decode.window_offset[83]  u_decode.px_data[95]       13     746.8  5.3   301.3  240.5
==== ====== =========================== ========================== ====== ====== ===== ====== =======

Sixteen of the twenty are the decoder's field extraction, the second of its
two shift stages (``window_data`` shifted by ``window_offset``, masked, added
to the channel minimum and passed through the skid select into ``px_data`` or
``skid_data``). The other four are the AXI4 read port's ``m_axi_arready``
into the walker's address registers. The other causes come later:

=================== =========== ======= ================================================== ====== ====== ===== ====== =======
cause               endpoints   worst   worst path                                         levels cell   wire  launch capture
                    under 100
=================== =========== ======= ================================================== ====== ====== ===== ====== =======
decoder fields      94          20.0    window_offset[90] to px_data[105]                  23     773.4  5.2   303.1  240.2
ports               49          45.4    m_axi_arready to u_fetch.ar_line[29]               11     401.4  16.1  239.3  211.5
pointer loop        4           90.6    drain_pointer[6] to window_data[43]                13     701.1  14.1  289.1  241.2
other               0           120.2   drain_width[1] to window_offset[83]                n/a    n/a    n/a   n/a    n/a
SRAM (estimate)     0           157.5   u_gather.wr_data[82] to bank 5 ``wd_in[82]``       8      540.3  77.5  295.8  244.7
core to cfg         0           317.3   u_flush.flush_req to u_regs.frame_count[15]        10     485.0  8.0   280.5  253.4
crossings           0           360.1   u_descfifo.memory[51][3] to out_data[0][3]         9      492.7  1.6   n/a    n/a
=================== =========== ======= ================================================== ====== ====== ===== ====== =======

Endpoint counts are from the sign-off list of endpoint slacks. The crossings are the asynchronous paths bounded by
``set_max_delay -ignore_clock_latency`` (888.9 ps), so they carry no clock
arrival. The "other" row is the worst endpoint outside the named groups,
read from the sign-off list alone.

Decoder fields. Every one of these paths is cell delay (wire under 9 ps):
a 128-bit shift by a 7-bit offset, then a 10-bit add as a chain of full
adders. Their launch registers sit behind the inferred clock gate
``clockgate$_900`` (ICGx1_ASAP7_75t_R, 43.9 ps at SS) and a further buffer,
so they are clocked 60 to 65 ps after the ``px_data`` registers, of which
the common path gives back 19 ps. The next step is to size that gate as the
root gates were in R3 (the flow bars ICG cells from sizing), which should
recover up to about 20 ps (as the root gates gave in R3), and to weigh moving the minimum add into the output
stage if more is needed.

Ports. ``m_axi_arready`` reaches the address registers through three hold
buffers (``hold11563``, ``hold11703``, ``hold15934``), 91 ps at SS, and the
registers are clocked 28 ps before the mean-arrival reference. At FF the
worst hold at ``u_fetch.ar_line[29]/D`` is +45.0 ps (sign-off list, perf FF),
so the buffer next to the D pins (``hold15934``, 26 ps at SS) is the first
to try taking out, checked at FF in every mode.

Pointer loop. The loop itself (``drain_pointer`` back to ``drain_pointer``)
has +172.2 ps, and its worst path goes on into the coarse shift
(``drain_tile >> drain_pointer`` into ``window_data``, +90.6 ps). Nothing is
needed here. The margin tells how much the coarse shift could take if the
decoder width changed.

SRAM. The worst macro path is the write data from the gather in the south
band up to bank 5 (77.5 ps of wire). It is an estimate, and the next step is
only to repeat it once characterized SRAM views exist. Crossings and the
core-to-cfg paths keep over 300 ps and need nothing.

scan_clk skew in scan_shift
===========================

The project's clock check (scripts/check_clocks.tcl, R10) reads 74.1 ps of
scan_clk skew at SS in scan_shift. Its SPEF is extracted by
scripts/extract_rc.tcl, which leaves the via resistance at the technology
LEF's zero, while the sign-off extraction sets it (17.2 ohm on V1 to V3). With
the sign-off SPEF the same sinks read 79.7 ps:

========= ======================================== ============ ============ ======= ========== ==========
sink      instance                                 cell         place (um)   branch  own SPEF   sign-off
========= ======================================== ============ ============ ======= ========== ==========
earliest  ``scan_lockup_1``                        DLLx2        197.9, 160.9 pix     268.1      275.7
latest    ``u_pixfifo.storage[8][24]$_DFFE_PP_``   SDFHx1       145.2, 141.5 core    342.3      355.4
skew                                                                                 74.1       79.7
========= ======================================== ============ ============ ======= ========== ==========

The two sinks sit 19 um apart in the north corridor but hang on different
trees. In scan_shift, scan_clk enters the core tree after one buffer: from
``clkbuf_0_scan_clk`` (31.6 ps) through the scan gate of the core mux
(``u_clkgen.u_coremux.u_gate_scan``, ICGx4) and the OR (``u_clk_or``, OR3x4)
at the south center, about 107 ps, and then down the five levels of the core
tree that spans the die. The pixel FIFO's storage is written in the core
domain and is the core tree's farthest corner.

==================================== ========== ============== =========
core branch (latest)                 cell       place (um)     arrival
==================================== ========== ============== =========
``clkbuf_0_scan_clk``                BUFx16f    202.8, 6.3     33.3
``u_clkgen.u_coremux.u_gate_scan``   ICGx4      214.1, 6.1     52.4
``u_clkgen.u_coremux.u_clk_or``      OR3x4      215.1, 5.5     106.7
``clkbuf_0__13264_``                 BUFx16f    203.6, 43.3    141.4
``clkbuf_2_0_0__13264_``             BUFx16f    131.7, 42.8    181.9
``clkbuf_3_3__f__13264_``            BUFx12f    128.2, 102.5   221.6
``clkbuf_leaf_21__13264_``           BUFx12f    105.3, 142.2   269.5
``clkbuf_5_3__f__13264_``            BUFx12f    113.1, 138.9   305.3
``clkbuf_leaf_70__13264_``           BUFx12f    136.9, 138.6   351.1
==================================== ========== ============== =========

The fab and pix roots take scan_clk through a tree of its own, six buffers
from ``clkbuf_0_scan_clk`` to ``clkbuf_leaf_1_scan_clk`` (136.3 ps at the pix
root's input), and then their own trees. The pix tree is small (98 sinks),
so its sinks come early, and the earliest of them is a lockup latch:

==================================== ========== ============== =========
pix branch (earliest)                cell       place (um)     arrival
==================================== ========== ============== =========
``clkbuf_0_scan_clk``                BUFx16f    202.8, 6.3     31.6
``clkbuf_1_0_0_scan_clk``            BUFx12f    214.8, 17.4    50.2
``clkbuf_2_0_0_scan_clk`` to         BUFx12f,   202.8, 5 to 8  67.4 to
``clkbuf_leaf_1_scan_clk``           BUFx16f                   136.3
``u_clkgen.u_pix_root.u_mux``        AO22x2     213.2, 7.2     163.1
``clkbuf_0__13263_``                 BUFx16f    212.5, 17.4    187.6
``clkbuf_2_0_0__13263_``             BUFx12f    203.1, 129.7   226.1
``clkbuf_3_0__f__13263_``            BUFx12f    197.9, 150.5   253.5
``clkbuf_leaf_3__13263_``            BUFx12f    197.9, 160.0   275.7
==================================== ========== ============== =========

Arrivals are late arrivals with the sign-off SPEF. The core branch is
reached by the timer only through the falling transition of scan_clk at the
scan gate (with the kit's views the gate passes no rising transition under
the case analysis of scan_shift), so its arrivals are fall arrivals less
half the period, as the clock check takes them (9,132 sinks). The core tree
alone spreads over 46.6 ps (308.8 to 355.4), and the medians of the pix and
fab branches lie 44 and 16 ps before the core median.

The next step would be to bring the pix and fab branches of scan_clk later,
with a delay cell on the scan input of their root muxes, which shifts no
functional clock, rather than to rebuild the core tree. The lockup latches
are also worth a separate figure, because a latch that opens on the low
phase keeps its hold margin under skew, and the limit may be meant for the
flops alone.

Not checked
===========

Paths were ranked in perf at SS only, setup only. Hold, the low mode and the
FF corner were read only where named above. The next steps above were not
tried. The skew of the flops alone, without the lockup latches, was not
measured. The missing rising transition at the scan gate has a known
cause: in scan_shift the gate's ENA is held at 1 (scan_mode selects
scan_clk), and OpenSTA passes no rising edge through an ASAP7 ICG whose ENA
or SE is held at 1 (sign-off's closing notes, section asap7); sign-off times
those registers itself, but the own clock check, which runs in OpenSTA,
measures them on the falling transition. The 79.7 ps reading leaves 0.3 ps under the
specification's 80 ps.

Following this record, the clock check extracts with the cut resistances set
and counts the register files' write clock pins (commit 49f041a). Its SPEF
now equals the sign-off extraction, and on R10 it reads 79.7 ps of scan_clk
skew, 40.8 ps of fab_clk skew (the write clocks included) and 310.6 ps of
core insertion at SS, where it read 74.1, 29.1 and 303.1 ps before.
