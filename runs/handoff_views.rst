====================================
Hand-off views and model check (R10)
====================================

The hand-off views are written from the final layout of run R10
(build/layout/7_eco.*) by ``make handoff``, and ``make handoff-check`` checks
them. Each timing model is timed as the one instance of a top netlist
(scripts/model_top.py) under its port SDC, in OpenSTA, and its worst setup and
hold slack per port group is compared with the block's own, timed in the same
mode and at the same corner on the routed DEF with the hand-off SPEF, one
corner a session. Both sides are timed without input drivers, as the models
are written. The check fails where a model is looser than the block by more
than 1 ps in any group.

Parasitics
==========

The hand-off SPEF is extracted from the routed DEF as sign-off extracts it:
the platform's via resistances are set on the cut layers before
extract_parasitics, which the technology LEF leaves at zero. Apart from its
date line the file is equal to sign-off's parasitics/SS.spef of R10 (53,418
nets). Before, each model session ran the layout tool's own extraction
without via resistance, which found 53,272 nets. The platform has one set of
extraction rules, so the FF SPEF is the SS one.

Causes and fixes
================

The first comparison (perf at SS) found the models looser than the block in
five groups, for three reasons.

* Reference registers. The fab_clk and pix_clk budgets count from the clock
  arrival at a register near the mean, which is no pin of the model. The
  port SDC now carries that register's arrival as a number: its late arrival
  is added to -max input delays and taken off -max output delays, its early
  arrival likewise for -min, as OpenSTA does. The model sessions also read
  the SPEF ahead of the constraints, as sign-off does; before, the mean was
  taken on unextracted wires and the layout tool chose
  ``u_fetch.queue_addr[0][24]`` (late arrival 216.9 ps) where sign-off
  chooses ``u_descfifo.memory[13][3]`` (226.1 ps), so the model's fab inputs
  were 8.5 to 8.9 ps loose at setup. The arrivals are now taken in OpenSTA,
  in the session that times the block (flow/handoff_ports.tcl).
* Clock-to-output arcs. The model writer keeps the 5% derates in its setup
  and hold arcs but leaves them out of its clock-to-output arcs, so every
  output came out about 5% fast (``pix_data[37]``: 497.7 ps in the model,
  523.2 ps late in the block). scripts/model_derate.py applies the block's
  early derate to the early groups (those with an sdf_cond) and its late
  derate to the others. Outputs then agree within 0.9 ps.
* Divided clock. The model times the registers behind cfg_clk on every
  core clock edge, which gives the AXI4-Lite ports one core cycle instead of
  two. A multicycle path of 2 on those ports was tried and dropped: some of
  them reach core clock registers, which the model cannot tell apart, and
  the low-mode models then came out up to 33.2 ps looser at setup (low FF
  s_axil_in). The ports are left at one core cycle, which is tighter.

Latency-free bounds (set_max_delay -ignore_clock_latency) from input ports
were 16 to 185 ps loose, because the model's setup arcs subtract the clock
arrival at their register. The port SDC shortens those bounds by the latest
register clock arrival at the corner, which makes them tighter than the
block.

==================== ============================ =========================
perf at SS           setup, model minus block     hold, model minus block
==================== ============================ =========================
m_axi_in             +8.5 before, -0.7 after      -5.7 before, +1.0 after
m_axi_out            -17.2 before, +0.5 after     -7.4 before, -0.3 after
pix_out              +8.8 before, +0.6 after      -14.0 before, -0.2 after
wb_in                +8.9 before, -0.4 after      -5.7 before, +1.0 after
async                +16.4 before, -279.8 after
scan_in              +184.7 before, -111.4 after
==================== ============================ =========================

The "before" column is the first comparison, in which the check was seen to
fail: the model as first written, under a port SDC that took the layout
tool's reference registers and, for outputs, the early arrival for -max
delays (corrected with the reference registers).

Results
=======

Figures are in ps, and a positive difference is a looser model ("extra": the
model has a check that the block has not). The table is written by
scripts/model_table.py to build/handoff_check/models.rst, from the views of
commit 0836c07.


========== ====== ========== =========== =========== ========== ========== ========== =========
mode       corner group      setup block setup model setup diff hold block hold model hold diff
========== ====== ========== =========== =========== ========== ========== ========== =========
perf       SS     m_axi_in   56.323      55.604      -0.7       40.700     41.690     +1.0
perf       SS     m_axi_out  204.356     204.850     +0.5       190.792    190.491    -0.3
perf       SS     s_axil_in  361.436     -536.161    -897.6     59.868     27.774     -32.1
perf       SS     s_axil_out 560.717     -359.696    -920.4     151.339    120.098    -31.2
perf       SS     pix_out    1237.850    1238.441    +0.6       156.803    156.610    -0.2
perf       SS     pix_ready  836.003     835.478     -0.5       69.089     69.717     +0.6
perf       SS     wb_in      175.437     175.084     -0.4       58.195     59.220     +1.0
perf       SS     wb_out     189.620     190.496     +0.9       154.428    154.313    -0.1
perf       SS     async      842.485     562.703     -279.8     none       none
perf       SS     scan_in    1778.135    1666.723    -111.4     none       none
perf       SS     scan_out   1689.025    1403.599    -285.4     none       none
perf       FF     m_axi_in   272.867     272.766     -0.1       18.464     18.793     +0.3
perf       FF     m_axi_out  351.585     351.515     -0.1       96.289     96.174     -0.1
perf       FF     s_axil_in  602.167     -279.930    -882.1     16.833     -3.081     -19.9
perf       FF     s_axil_out 700.655     -208.137    -908.8     67.745     48.181     -19.6
perf       FF     pix_out    1430.717    1430.638    -0.1       68.576     68.452     -0.1
perf       FF     pix_ready  1209.802    1209.309    -0.5       26.327     26.658     +0.3
perf       FF     wb_in      326.567     326.616     +0.0       14.238     14.553     +0.3
perf       FF     wb_out     338.828     338.810     -0.0       75.439     75.389     -0.0
perf       FF     async      864.843     676.395     -188.4     none       none
perf       FF     scan_in    1887.647    1811.885    -75.8      none       none
perf       FF     scan_out   1827.340    1647.083    -180.3     none       none
low        SS     m_axi_in   56.323      55.604      -0.7       40.700     41.690     +1.0
low        SS     m_axi_out  204.356     204.850     +0.5       190.792    190.491    -0.3
low        SS     s_axil_in  1197.002    -563.236    -1760.2    59.868     27.359     -32.5
low        SS     s_axil_out 1396.283    -413.441    -1809.7    151.339    119.693    -31.6
low        SS     pix_out    5010.083    5010.675    +0.6       156.803    156.610    -0.2
low        SS     pix_ready  4608.237    4607.711    -0.5       69.089     69.717     +0.6
low        SS     wb_in      175.437     175.084     -0.4       58.195     59.220     +1.0
low        SS     wb_out     189.620     190.496     +0.9       154.428    154.313    -0.1
low        SS     async      842.485     560.403     -282.1     none       none
low        SS     scan_in    1778.135    1664.423    -113.7     none       none
low        SS     scan_out   1689.025    1401.270    -287.8     none       none
low        FF     m_axi_in   272.867     272.766     -0.1       18.464     18.793     +0.3
low        FF     m_axi_out  351.585     351.515     -0.1       96.289     96.174     -0.1
low        FF     s_axil_in  1437.733    -306.880    -1744.6    16.833     -3.366     -20.2
low        FF     s_axil_out 1536.221    -261.756    -1798.0    67.745     47.911     -19.8
low        FF     pix_out    5202.950    5202.871    -0.1       68.576     68.452     -0.1
low        FF     pix_ready  4982.035    4981.542    -0.5       26.327     26.658     +0.3
low        FF     wb_in      326.567     326.616     +0.0       14.238     14.553     +0.3
low        FF     wb_out     338.828     338.810     -0.0       75.439     75.389     -0.0
low        FF     async      864.843     674.504     -190.3     none       none
low        FF     scan_in    1887.647    1809.994    -77.7      none       none
low        FF     scan_out   1827.340    1645.163    -182.2     none       none
scan_shift SS     m_axi_in   1561.427    1511.895    -49.5      none       none
scan_shift SS     m_axi_out  1683.533    1387.054    -296.5     none       none
scan_shift SS     s_axil_in  1529.428    1458.215    -71.2      none       none
scan_shift SS     s_axil_out none        1452.561    extra      none       none
scan_shift SS     pix_out    1648.000    1368.907    -279.1     none       none
scan_shift SS     pix_ready  1267.444    1189.795    -77.6      none       none
scan_shift SS     wb_in      1736.198    1681.365    -54.8      none       none
scan_shift SS     wb_out     1713.168    1422.676    -290.5     none       none
scan_shift SS     async      1284.745    1233.385    -51.4      none       none
scan_shift SS     scan_in    1778.135    1713.015    -65.1      none       none
scan_shift SS     scan_out   1689.025    1399.689    -289.3     none       none
scan_shift FF     m_axi_in   1767.191    1734.127    -33.1      none       none
scan_shift FF     m_axi_out  1838.356    1640.384    -198.0     none       none
scan_shift FF     s_axil_in  1770.754    1724.697    -46.1      none       none
scan_shift FF     s_axil_out none        1682.558    extra      none       none
scan_shift FF     pix_out    1841.715    1648.265    -193.4     none       none
scan_shift FF     pix_ready  1632.113    1583.417    -48.7      none       none
scan_shift FF     wb_in      1870.780    1837.977    -32.8      none       none
scan_shift FF     wb_out     1868.702    1670.855    -197.8     none       none
scan_shift FF     async      1643.725    1595.057    -48.7      none       none
scan_shift FF     scan_in    1887.647    1846.207    -41.4      none       none
scan_shift FF     scan_out   1827.340    1630.439    -196.9     none       none
========== ====== ========== =========== =========== ========== ========== ========== =========

``make handoff-check`` still fails on one group: wb_in hold at SS, in perf
and low, is 1.025 ps looser in the model than in the block (59.220 against
58.195 ps), just over the 1 ps allowed; m_axi_in hold is 0.99 ps looser. On
these paths the model's hold arcs are about 1 ps smaller than the block's
late capture clock arrival, hold time and early data delay give in OpenSTA
(139.67 against 140.66 ps for ``m_axi_rdata[80]``), and the setup arcs of the
same ports are tighter by about as much. This points to a difference of
about 1 ps in the clock tree delay between the model writer's timer and
OpenSTA. It is not fixed.

Tighter groups
==============

Where a model is tighter than the block, the causes are these.

* -through and -to exceptions. The writer leaves them out (it warns so), so
  the crossing bounds to synchronizer first stages and held words do not
  reach the model. None of them ends at a port, so they move no port group.
* Latency-free bounds. async and scan_in lose the latest register clock
  arrival (about 300 ps at SS and 200 ps at FF). scan_out and, in
  scan_shift, every output keep the launch clock arrival in the model's
  clock-to-output arcs, which the block's bound leaves out.
* AXI4-Lite. The ports get one core cycle instead of two (882 to 1,810 ps
  tighter at setup, and negative: -536.2 ps at perf SS). At hold they are 20
  to 33 ps tighter, because the block credits the common clock path of the
  cfg_clk_out pin and the cfg registers and the model cannot; at FF the
  model's s_axil_in hold slack is -3.1 (perf) and -3.4 ps (low). A top that
  times these ports with the model sees those misses, which the block has
  not.
* scan_shift. s_axil_out has no constrained path in the block and one in the
  model.

Abstract
========

scripts/check_abstract.py compares the LEF abstract with the routed DEF: the
outline, the layer and shape of every pin (and the edge that it touches),
and a blockage over the whole outline on each signal layer M1 to M7. It
passes on the hand-off LEF (334.8 x 167.4 um, 1,563 pins, 1,561 of them on
signal layers). With ``cfg_clk_out`` moved by 1 um in a copy of the LEF it
fails::

    check_abstract: 1 faults
    pin cfg_clk_out: LEF shapes [('M5', 214.456, 0.0, 214.48, 0.084)] against DEF shapes [('M5', 213.456, 0.0, 213.48, 0.084)]

Committed views
===============

The LEF abstract (243 kB) and the six models (3.0 to 3.9 MB each, 21 MB in
all) are committed in views/ by ``make views``, each with a first line that
says so, which the built files carry too. ``signoff run
signoff/toroa_dtl.toml --only rebuilt`` passed 7 of 7 items. With one value
of a committed model changed by 20 ps it failed::

    FAIL  rebuilt      6 of 7 items passed, 13 s
            fail views/toroa_dtl_perf_SS.lib: 1 entries differ from build/handoff/toroa_dtl_perf_SS.lib: toroa_dtl/cfg_clk_out/timing/cell_rise/values (256.07 against 236.07)

Not checked
===========

The models are compared at the port groups only, with no input drivers and
no wire at the top. The clock-to-output arcs get the block's 5% derate
throughout; a path from an SRAM (10%) would be a little loose, and every
output group agrees within 0.9 ps. Paths with -ignore_clock_latency bounds
and the AXI4-Lite ports are compared only as tighter. The GDS, the netlists
and the SPEF are copied or written as they are and are not compared with the
layout here beyond the manifest's checksums.
