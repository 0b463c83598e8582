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
than 0.2 ps in any group (1 ps until commit a3cc459).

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
  core clock edge, which gave the AXI4-Lite ports one core cycle instead of
  two (-536 ps setup slack at perf SS). A multicycle path of 2 on all of
  them came out up to 33.2 ps looser than the block at setup (low FF
  s_axil_in), and was dropped at first, on the guess that some of those
  ports reach core clock registers. They do not: the block session now
  lists the clocks of the registers that each port on cfg_clk_out reaches
  or is launched from, and in perf and low all 61 inputs with a path reach
  cfg_clk registers only, and all 38 outputs with a path come from them.
  The 33.2 ps were the clock uncertainty: the model's capture clock is the
  core clock (26.67 ps at perf, 53.34 ps at low) where the block's is
  cfg_clk (53.33 and 106.67 ps). The port SDC now gives those ports the
  multicycle path and the inputs cfg_clk's setup and hold uncertainty
  (scripts/port_sdc.py, from the list in flow/handoff_ports.tcl); a port that
  reached other registers too would keep one core cycle.
* Held inputs. On the fab_clk ports the model's hold arcs were about 1 ps
  smaller than the block's (139.67 against 140.66 ps for
  ``m_axi_rdata[80]``), and every output about 0.5 to 0.9 ps faster. The
  same path timed in the writer's session and in sign-off's timer showed
  the cause: sign-off's timer gives an output the slowest slew of all its
  input arcs, those from inputs held by case analysis included, and the
  writer's timer gives held nets no slew and leaves their arcs out. At the
  fab clock root mux (AO22), whose held select (112 ps, an INVx1 on four
  far loads) and scan_clk inputs are slow, the late rise slew reads 29.5 ps
  in sign-off's timer and 24.6 ps in the writer's, so the writer's fab and
  pix clocks arrive about 1 ps early. The block session now lists each
  output that a held input meets (eight in perf: the fab and pix root
  muxes, the core clock OR, the three reset scan muxes and two others) with
  sign-off's slews, and the model session assigns them
  (set_assigned_transition in flow/handoff.tcl). m_axi_rdata[80] hold then
  reads 40.77 ps in the model against 40.70 in the block. The model writer
  of OpenROAD, which shares sign-off's timer, was tried as well: its models
  have scalar tables, leave the derates out of every arc (m_axi_in 15 ps
  looser at hold) and relate cfg_clk_out to itself, so it was not taken.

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

The second comparison, perf at SS, is the models of release 1.0's fixes
(commit 0836c07) against those with sign-off's slews at held-input outputs
(commit 4be31bc), with the same port SDC. At a limit of 0.2 ps the check
fails on the first in six groups and passes on the second:

==================== ============================ =========================
perf at SS           setup, model minus block     hold, model minus block
==================== ============================ =========================
m_axi_in             -0.7 before, -0.7 after      +1.0 before, +0.1 after
m_axi_out            +0.5 before, -0.4 after      -0.3 before, -0.3 after
pix_out              +0.6 before, -0.3 after      -0.2 before, -0.2 after
pix_ready            -0.5 before, -0.5 after      +0.6 before, -0.3 after
wb_in                -0.4 before, -0.4 after      +1.0 before, +0.1 after
wb_out               +0.9 before, -0.0 after      -0.1 before, -0.1 after
==================== ============================ =========================

Results
=======

Figures are in ps, and a positive difference is a looser model ("extra": the
model has a check that the block has not). The table is written by
scripts/model_table.py to build/handoff_check/models.rst, from the views of
commit 4be31bc.


========== ====== ========== =========== =========== ========== ========== ========== =========
mode       corner group      setup block setup model setup diff hold block hold model hold diff
========== ====== ========== =========== =========== ========== ========== ========== =========
perf       SS     m_axi_in   56.323      55.584      -0.7       40.700     40.770     +0.1
perf       SS     m_axi_out  204.356     203.920     -0.4       190.792    190.471    -0.3
perf       SS     s_axil_in  361.436     326.080     -35.4      59.868     27.764     -32.1
perf       SS     s_axil_out 560.717     529.191     -31.5      151.339    120.095    -31.2
perf       SS     pix_out    1237.850    1237.552    -0.3       156.803    156.598    -0.2
perf       SS     pix_ready  836.003     835.458     -0.5       69.089     68.827     -0.3
perf       SS     wb_in      175.437     175.064     -0.4       58.195     58.320     +0.1
perf       SS     wb_out     189.620     189.596     -0.0       154.428    154.293    -0.1
perf       SS     async      842.485     562.703     -279.8     none       none
perf       SS     scan_in    1778.135    1666.703    -111.4     none       none
perf       SS     scan_out   1689.025    1403.939    -285.1     none       none
perf       FF     m_axi_in   272.867     272.726     -0.1       18.464     18.503     +0.0
perf       FF     m_axi_out  351.585     351.360     -0.2       96.289     96.134     -0.2
perf       FF     s_axil_in  602.167     582.346     -19.8      16.833     -3.046     -19.9
perf       FF     s_axil_out 700.655     680.808     -19.8      67.745     48.220     -19.5
perf       FF     pix_out    1430.717    1430.378    -0.3       68.576     68.415     -0.2
perf       FF     pix_ready  1209.802    1209.269    -0.5       26.327     26.408     +0.1
perf       FF     wb_in      326.567     326.576     +0.0       14.238     14.283     +0.0
perf       FF     wb_out     338.828     338.533     -0.3       75.439     75.353     -0.1
perf       FF     async      864.843     676.395     -188.4     none       none
perf       FF     scan_in    1887.647    1811.845    -75.8      none       none
perf       FF     scan_out   1827.340    1647.703    -179.6     none       none
low        SS     m_axi_in   56.323      55.584      -0.7       40.700     40.770     +0.1
low        SS     m_axi_out  204.356     203.920     -0.4       190.792    190.471    -0.3
low        SS     s_axil_in  1197.002    1161.246    -35.8      59.868     27.359     -32.5
low        SS     s_axil_out 1396.283    1364.352    -31.9      151.339    119.695    -31.6
low        SS     pix_out    5010.083    5009.785    -0.3       156.803    156.598    -0.2
low        SS     pix_ready  4608.237    4607.691    -0.5       69.089     68.827     -0.3
low        SS     wb_in      175.437     175.064     -0.4       58.195     58.320     +0.1
low        SS     wb_out     189.620     189.596     -0.0       154.428    154.293    -0.1
low        SS     async      842.485     560.403     -282.1     none       none
low        SS     scan_in    1778.135    1664.403    -113.7     none       none
low        SS     scan_out   1689.025    1401.660    -287.4     none       none
low        FF     m_axi_in   272.867     272.726     -0.1       18.464     18.503     +0.0
low        FF     m_axi_out  351.585     351.360     -0.2       96.289     96.134     -0.2
low        FF     s_axil_in  1437.733    1417.632    -20.1      16.833     -3.326     -20.2
low        FF     s_axil_out 1536.221    1516.084    -20.1      67.745     47.941     -19.8
low        FF     pix_out    5202.950    5202.611    -0.3       68.576     68.415     -0.2
low        FF     pix_ready  4982.035    4981.502    -0.5       26.327     26.408     +0.1
low        FF     wb_in      326.567     326.576     +0.0       14.238     14.283     +0.0
low        FF     wb_out     338.828     338.533     -0.3       75.439     75.353     -0.1
low        FF     async      864.843     674.504     -190.3     none       none
low        FF     scan_in    1887.647    1809.954    -77.7      none       none
low        FF     scan_out   1827.340    1645.806    -181.5     none       none
scan_shift SS     m_axi_in   1561.427    1511.785    -49.6      none       none
scan_shift SS     m_axi_out  1683.533    1386.274    -297.3     none       none
scan_shift SS     s_axil_in  1529.428    1457.795    -71.6      none       none
scan_shift SS     s_axil_out none        1452.988    extra      none       none
scan_shift SS     pix_out    1648.000    1368.139    -279.9     none       none
scan_shift SS     pix_ready  1267.444    1189.695    -77.7      none       none
scan_shift SS     wb_in      1736.198    1681.255    -54.9      none       none
scan_shift SS     wb_out     1713.168    1421.896    -291.3     none       none
scan_shift SS     async      1284.745    1232.595    -52.1      none       none
scan_shift SS     scan_in    1778.135    1712.915    -65.2      none       none
scan_shift SS     scan_out   1689.025    1398.914    -290.1     none       none
scan_shift FF     m_axi_in   1767.191    1734.037    -33.2      none       none
scan_shift FF     m_axi_out  1838.356    1640.184    -198.2     none       none
scan_shift FF     s_axil_in  1770.754    1724.057    -46.7      none       none
scan_shift FF     s_axil_out none        1683.228    extra      none       none
scan_shift FF     pix_out    1841.715    1648.085    -193.6     none       none
scan_shift FF     pix_ready  1632.113    1583.337    -48.8      none       none
scan_shift FF     wb_in      1870.780    1837.897    -32.9      none       none
scan_shift FF     wb_out     1868.702    1670.655    -198.0     none       none
scan_shift FF     async      1643.725    1594.417    -49.3      none       none
scan_shift FF     scan_in    1887.647    1846.117    -41.5      none       none
scan_shift FF     scan_out   1827.340    1630.240    -197.1     none       none
========== ====== ========== =========== =========== ========== ========== ========== =========

``make handoff-check`` passes: no model is looser than the block by more
than 0.2 ps. The largest looseness left is 0.125 ps (wb_in hold at SS, 58.320
against 58.195 ps), 0.07 ps at m_axi_in and 0.08 ps at pix_ready hold at FF.
It is the rest of the two timers' difference in the clock tree below the
assigned slews (220.831 against 220.901 ps at the capture register of
``m_axi_rdata[80]``, from effective loads that differ in the third decimal)
and the two decimals of the model's tables. It is listed, not fixed.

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
* AXI4-Lite. The block credits the clock path that the cfg_clk_out pin
  shares with the cfg registers (common path pessimism), and a model
  cannot, so these ports are 20 to 36 ps tighter at setup and hold. At FF
  the model's s_axil_in hold slack is -3.0 (perf) and -3.4 ps (low) where
  the block's is +16.8 ps: a top that times these ports with the model sees
  a hold miss that the block has not, and pays for it with a few hold
  buffers at the top.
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

Release 1.2
===========

From release 1.2 on, ``make handoff`` writes the views from the ECO 1
database (stage 8_eco1), and the ``[[rebuilt]]`` entries moved to
``signoff/toroa_dtl_eco1.toml``. In the hand-off SPEF 647 nets change
capacitance: the rerouted core reset net ``_14834_`` most (+2.1 fF, one
new load), the neighbours of the eight rerouted nets by their coupling (at
most 0.41 fF, clock nets by at most 0.05 fF). The models
move by up to 0.3 ps, and the setup constraint of ``s_axil_bready`` at FF by
2.2 ps. ``make handoff-check`` on these views passes at 0.2 ps: no model is
looser than the block by more than 0.125 ps (wb_in hold at SS), the AXI4-Lite
groups are 20 to 36 ps tighter, and the models' s_axil_in hold slack at FF is
-3.0 ps (perf) and -3.3 ps (low). The abstract check passes, and the LEF
abstract differs from release 1.1's only in its first line.

ECO 2
=====

Main writes the views from the ECO 2 database (stage 9_eco2), and the
``[[rebuilt]]`` entries moved to ``signoff/toroa_dtl_eco2.toml``. Every
committed view changed: the headers name 9_eco2, and the models follow the
faster decoder clock gates and, in scan_shift, the fab branch's clock, which
reaches its registers 14.6 ps earlier at SS. ``make handoff-check`` on these
views passes at 0.2 ps: no group is looser than the block by more than
0.1 ps as the table rounds it, the AXI4-Lite groups are 20 to 36 ps tighter
in perf and low, and the models' s_axil_in hold slack at FF reads -3.0 ps
(perf) and -3.3 ps (low), as in release 1.2. The abstract check passes, and
the LEF abstract differs from release 1.2's only in its first line.

The views were written again from run E3's ECO 2 database (every gate in
place, only the touched nets routed again). The models move by about 0.01
ps (the decoder gate clockgate$_900 is one size smaller than in E2; the
fab root's scan net is routed otherwise); the LEF abstract has the same
lines as before, with the supply pins now listed first, since the E3
database is read from the spliced DEF. ``make handoff-check`` passes at 0.2
ps: no group is looser than the block by more than 0.1 ps as the table
rounds it (m_axi_in hold at SS), the AXI4-Lite groups are 20 to 37 ps
tighter, and the models' s_axil_in hold slack at FF reads -3.0 ps (perf)
and -3.3 ps (low), as before. The abstract check passes.

Not checked
===========

The models are compared at the port groups only, with no input drivers and
no wire at the top. The clock-to-output arcs get the block's 5% derate
throughout; a path from an SRAM (10%) would be a little loose, and every
output group is tighter than the block by 0.0 to 0.4 ps. Paths with
-ignore_clock_latency bounds are compared only as tighter. The assigned
slews hold sign-off's values at eight outputs per mode; a slew that the two
timers read differently elsewhere is seen only through the port groups. The GDS, the netlists
and the SPEF are copied or written as they are and are not compared with the
layout here beyond the manifest's checksums.
