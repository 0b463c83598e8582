==========================================
ECO 2: margin recovery on release 1.2
==========================================

Release 1.2 signs off in every mode, but with two thin margins: setup in
PERF at SS of +20.0 ps and a scan_clk skew of 79.7 ps against the
specification's 80 ps, as the clock check then read it. ECO 2 recovers both
as a timing ECO on the routed database of release 1.2 (stage 8_eco1). The
pins, outline, abstract and function stay, and release 1.2 still builds and
signs off as it is: rtl/, constraints/, flow/, eco/eco1 and the two earlier
sign-off configurations are unchanged, and ``make`` rebuilds 7_eco and 8_eco1
with release 1.2's DEF and netlist checksums. The stage is 9_eco2
(``make eco2``), signed off as ``toroa_dtl_eco2``.

The stage ran twice. Run E2 moved clockgate$_900 and missed the routed-net
goal (24 nets against 7): the sections below from "Setup at the cause" to
"Hold buffers by cause" record it. Run E3, the layout of record, keeps
every gate in place and holds every untouched net's wiring; its section
follows this one.

Run E3: every gate in place, every other net held
==================================================

Cause of E2's miss. The layout tool's incremental global route
(``global_route -end_incremental``) destroys the detailed wires of every
net whose guides it keeps but whose neighbourhood changed, and its detailed
route lays them again: 30 nets in this stage (message GRT-1278, first
``_14131_``). The closing notes of the sign-off's help say the same of the
router in general (wire type FIXED and dont_touch change nothing).

The stage now (``eco/eco2/layout.tcl``) makes its edits, removes the touched
nets' wires and fills, writes the edited DEF before that global route step,
and keeps the global route only for its guides. A plain OpenROAD session on
the edited DEF (``eco/eco2/route_held.py``) makes every other routed net
special, with its segments, vias and patches as special wiring, so that the
routers treat it as fixed, reads the guides, and routes the touched nets;
it stops on a marker, an antenna violation, or a regular net without wiring
that is not on the list (seen to stop when the list lacked
``eco2_hold_0_scan``). ``scripts/def_splice.py`` puts those nets' entries
into the edited DEF and copies every other line as it is; it stops on a net
that is missing, already routed in the edited DEF, unrouted in the routed
DEF, or connected to other pins (seen to stop on the first two). A second
session of the layout tool (``eco/eco2/finish.tcl``) writes the database
and netlist from the spliced DEF. In the DEF, only the touched nets' entries
differ from ``8_eco1.def`` (checked by comparing every NETS entry).

Trials before the run, on copies of the database (layout session figures,
both corners loaded, core_clk group; E2's stage read +44.5 ps setup at SS
and +13.1 ps hold at FF there):

* E2's plan (clockgate$_900 moved) with OpenROAD's own global route in the
  scratch session: that route does not count the held special wiring on M2
  and M3 as taken, and laid the moved gate's enable net ``net2955`` (six
  gates) with 75.8 of its 89.0 um on M2 and M3 (E2: 18.1 of 79.9 um).
  core_clk read +26.5 ps setup and -10.9 ps hold. Not taken.
* E2's plan with the layout tool's guides: 0 markers, but the rerouted
  leaf clock ``clknet_leaf_6__13264_`` and the enable net detour round the
  held wires (20.7 and 31.2 um on M2 and M3, against 7.0 and 18.1 in E2):
  +37.3 ps setup and +10.8 ps hold. Not taken: the move costs about 7 ps,
  more than the x2 drive gives (alone, with the other gates as they
  were, ICGx2 SLVT gave +46.3 ps and ICGx1 SLVT +41.5 ps).

So the plan gives ICGx2 SLVT only to a gate still under the setup goal
(40 ps) after the swap (``drive_limit`` in ``eco/eco2/plan.tcl``, was
45 ps), and clockgate$_900 takes ICGx1 SLVT in place. The plan, stated
before the run: fifteen gates to ICGx1 SLVT in place; clockgate$_900
launches at +41.2 ps, the block's worst; the other fourteen as in E2; the
delay buffer at ``u_decode.drain_step[7]/SI`` (11.6 ps at FF, as in E2, since
that register is not behind clockgate$_900) and the removed scan-only
buffer as in E2. Census planned: 1 added, 1 removed, 15 resized, none moved,
3 nets rerouted (the goals stay as set before E2: at most 1 moved, at most
7 nets). The stage's report::

   clockgate$_900: ICGx1_ASAP7_75t_SL, in_place, worst launch 20.0 ps at SS before, 41.2 ps planned
   ...
   u_decode.drain_step[7]$_DFFE_PP_/SI: hold 11.6 ps at FF planned, BUFx2_ASAP7_75t_R eco2_hold_0 at (132.192, 13.500) um
   clkbuf_leaf_0_scan_clk removed, u_clkgen.u_fab_root.u_mux/A1 on clknet_3_0__f_scan_clk
   cells resized: 15
   cells moved: 0 ()
   cells added: 1
   cells removed: 1 (clkbuf_leaf_0_scan_clk)
   fillers taken: 3
   nets rerouted: 3 (_09996_, clknet_3_0__f_scan_clk, eco2_hold_0_scan)

The scratch route took 6 s of detailed routing (0 markers, 0 antenna
violations); the stage took 4 minutes at four threads. ``make eco2-equiv``
on the E3 netlist against ECO 1's (registers paired, mode strict, as in
the section Equivalence): EQUIVALENT, 50,473 compare points, 12,092
registers paired, no difference, in 1.9 s.

Sign-off of run E3: ``signoff run signoff/toroa_dtl_eco2.toml --record -j 8``
(3,112 s), with ``make handoff`` writing the views again beside it::

   SIGNOFF FAIL toroa_dtl_eco2 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
   fail views/toroa_dtl.lef: differs from build/handoff/toroa_dtl.lef
   figures: ... cell_area_um2=8157.2 ... power_mw=87.667 ... setup_slack_ns=0.041193 hold_slack_ns=0.012229 ...

Every goal passes: setup_slack_ns 0.0412 (at least 0.040; the decoder path
``window_offset[90]`` to ``px_data[105]``, +41.2 ps as planned; the port
path ``m_axi_arready`` stays at +45.4 ps and sets the worst in low), hold_slack_ns
0.0122 (at least 0.012, ``u_pixfifo.pix_data[16]/SI`` at FF as before), and
the census: cells added 1, removed 1, resized 15, moved 0, nets rerouted 4
(at most 7: the two changed nets, the delay buffer's new net and the
removed buffer's net). The one failure is the run's own doing: the hand-off
rebuild beside it had rewritten the LEF abstract, and the check compared it
with the views of E2 still in views/ (the six models it read were still
E2's on both sides). The views were then committed from the E3 database
and ``signoff run ... --only rebuilt`` passed 14 of 14; the release run
judges them again. The 20 recorded figures replaced E2's in
``runs/signoff.csv``.

scan_clk on the rising edge
===========================

The clock check read the 9,132 core-tree sinks of scan_clk in scan shift on
the falling edge less half the period, because the timer passed no rising
edge through the core mux's scan gate. The kit's clock gates carry, on
GCLK, a fall-only arc with the condition ``(ENA) + (!ENA * SE)`` beside an
unconditional arc with both edges, and with ENA held at 1 the timer takes
only the conditional one. The check now reads sequential views derived at
run time (``scripts/seq_views.py``, into the check's build folder) in which
that arc has no condition, so the rising edge reaches every sink; a sink
without a rising arrival is a miss. The functional modes read the same
figures as before in all six sessions.

On the release 1.2 layout (late rise arrivals with the SDC's 5% derates,
parasitics from OpenROAD's extraction, which equals sign-off's):

============ ========= ============== ======================= ==================
scan shift   skew (ps) insertion (ps) flops and macros (ps)   before, fall (ps)
============ ========= ============== ======================= ==================
SS           64.2      336.8          61.6 / 336.8            79.7 / 355.4
TT           57.9      262.8          57.9 / 262.8            61.6 / 276.1
FF           57.0      224.8          57.0 / 224.8            53.1 / 236.1
============ ========= ============== ======================= ==================

================== ====== ================================== ==================================================
branch at SS       sinks  earliest (ps)                      latest (ps)
================== ====== ================================== ==================================================
fab root           2,636  296.0 scan_lockup_0                336.8 ``u_rdfifo.u_ram.g_half[0].u_ram/wclk``
pix root           95     275.7 scan_lockup_1                297.6 ``u_pixfifo.pix_data[29]``
core mux           8,343  272.6 scan_lockup_2                313.5 ``u_pixfifo.storage[8][24]``
================== ====== ================================== ==================================================

So the core tree sets the early end and the fab tree the late end, the
reverse of what the falling-edge figure suggested. The three lockup latches
read 296.0, 275.7 and 272.6 ps (rising edge, SS). ``make compare-sinks``
compares the check's per-sink table with the arrivals that sign-off's own
timer writes for the same layout (``timing/scan_shift/SS/sta.tsv``): 28
sampled sinks of each branch (25 evenly spaced, the earliest and the latest)
and then every sink that both list, taking the mean of the check's early and
late arrival against sign-off's arrival without derates, and the latches on
their opening (falling) edge as sign-off takes them. Every compared sink
agrees within 0.001 ps (core 8,333, fab 2,634, pix 95). Sign-off lists no
sink row for the 12 macro clock pins, so those are not compared. The check
fails on the kit's own views (``MISS clock_scan_clk_scan_shift_slow 9132 of
11074 sinks without a rise arrival``) and, with a 1 ps target, on the new
key ``scan_clk_skew_target``.

Setup at the cause (run E2)
===========================

The worst setup paths are the decoder's field extraction, but not behind one
gate. Their launch registers sit in groups of five or six behind small
inferred clock gates (ICGx1, RVT), each followed by one BUFx16f; fifteen of
those gates launch a setup path under 50 ps at SS. The worst, clockgate$_900,
takes a 59 ps slew from its leaf buffer and adds 53.7 ps at a 2.4 fF load.
Alone, with the others as they were, it gives these worst launch slacks
(perf, SS, sign-off's parasitics; the capture side is the same for all):

========================= ============ ==========================
clockgate$_900 as         launch slack hold from its registers, FF
========================= ============ ==========================
ICGx1 RVT (release 1.2)   20.0         19.3
ICGx4 RVT                 23.3 [#]_    not read
ICGx1 LVT                 33.9         19.4
ICGx2 LVT                 39.3         19.4
ICGx1 SLVT                41.5         19.4
ICGx2 SLVT                46.3         19.4
========================= ============ ==========================

.. [#] from the register's clock arrival, 299.8 ps against 303.1 ps, so an
   estimate

ICGx1 SLVT has the outline and pins of ICGx1 RVT, so the swap leaves every
wire as it is; the x2 drive is one site wider. ``eco/eco2/plan.tcl`` times
the plan one corner a session on OpenROAD's extraction of the release 1.2
layout: it finds the gates from the slack of the registers behind them,
swaps each to ICGx1 SLVT, gives ICGx2 SLVT to a gate still under 45 ps on a
free site next to it, and then, at FF, lists the scan inputs whose hold the
earlier launch takes under 13 ps. The plan, stated before the run: fourteen
gates in SLVT in place, clockgate$_900 in ICGx2 SLVT on the free site to its
left (41.5 ps with ICGx1 SLVT), the decoder's worst at +45.9 ps and the
block's worst +45.4 ps at a port path (``m_axi_arready``), with 8 endpoints
under 50 ps against 25. The earlier launch takes hold at FF from
``u_decode.drain_step[7]/SI`` to 11.6 ps, so that scan input gets one
BUFx2 in front of it. Every other path from the sped-up registers keeps at
least 13.2 ps of hold at FF, and the paths that end at them keep at least
71.2 ps of setup (the pointer loop into ``window_data``, +90.6 ps before).
Useful skew at the capture registers' leaf buffers was not tried, since
the gates alone reach the goal and the port path then sets the worst.

The layout tool's own session reads the decoder paths about 2 to 5 ps worse
than sign-off with its two corners and own extraction (a first run of the
stage found 22 gates in place of 15), which is why the plan is timed in
separate sessions and the stage only applies it.

scan_clk skew
=============

On the rising edge the fab branch ends latest and the core branch earliest,
so a delay on the fab or pix branch could only widen the spread. The scan
clock reaches the three roots through a tree of its own: the scan gate of
the core mux hangs on the first buffer, and ``clkbuf_leaf_0_scan_clk``
(BUFx12f, 14.3 ps at SS) feeds the fab root mux's scan input alone; the
buffers above it are shared with the pix root. None of them is on a
functional clock path, since the roots take the functional clocks on their
other inputs. The window for the fab branch at SS, from the rising-edge
figures of release 1.2: it must move at least 4.2 ps earlier to reach
60 ps, and it may move up to 42.5 ps earlier before its earliest sink falls
60 ps below the core's latest (313.5 ps); the best point, about 23 ps
earlier, gives about 41 ps, where the core tree alone sets the skew. Pix
stays where it is: a shared buffer less would take pix earlier too, and its
lockup latch (275.7 ps) would then set the early end (61.1 ps in a trial).

Shift hold limits the window on the other side: a fab branch that clocks
earlier costs hold on paths launched on fab and captured on core or pix,
and gains on the reverse (R8's class, ``u_regs.active`` to ``u_fetch``). In
a trial session (the buffer taken out, the two nets joined in the
parasitics, an estimate) the fab branch moved 14.2 ps earlier at SS and
9.4 ps at FF, scan_clk skew read 50.0 ps at SS, and no hold path between
branches or through a lockup latch fell under +26.3 ps at FF; the worst
fab-to-core path, ``u_descfifo.memory`` to ``u_descfifo.out_data``, went from
82.3 to 74.0 ps. So the plan also removes ``clkbuf_leaf_0_scan_clk``, found
as the driver of the fab root mux's scan input with that pin as its only
load, and the mux takes the buffer's input net.

Sign-off's own timer then read the stage's database (``signoff run
signoff/toroa_dtl_eco2.toml --only timing``) before the whole sign-off, and
``make eco2-shift-hold`` takes every scan_shift hold endpoint at FF from its
list whose launch and capture registers sit on different branches, or that
starts or ends at a lockup latch, with the branches from the clock check's
sink table:

============ ========= =========== ================================================================
layout       paths     under 12 ps worst (ps)
============ ========= =========== ================================================================
release 1.2  171       0           24.8 ``u_regs.active[35]`` to ``u_fetch.pages_y[7]/D`` (core to fab)
ECO 2        169       0           26.3 ``u_rdfifo.u_rd_pointer.bin[5]`` to a FIFO macro's ``raddr_in``
============ ========= =========== ================================================================

The list holds each endpoint's worst path only, so a path between branches
whose endpoint's worst path lies within one branch is not listed; it has at
least that endpoint's slack, and no endpoint in scan shift reads under
12.2 ps. With a 30 ps limit the same run fails (two paths under it), which
is how the script was seen to fail.

The stage (run E2)
==================

``make eco2`` runs the plan (``make eco2-plan``: OpenROAD's extraction of
``8_eco1.def``, then ``eco/eco2/plan.tcl`` at SS and at FF, about 8 minutes)
and then ``eco/eco2/layout.tcl`` on ``build/layout/8_eco1.odb``. The stage
checks what it expects before it edits: fifteen gates in the plan, each an
ICGx1 RVT that drives one buffer, the SLVT cell of the same outline and
pins, free filler sites where a wider cell grows, a scan input for each
delay buffer and a buffer that drives the scan input of the fab root mux
alone. Only the touched nets lose their wires and are routed again
(incremental global route, then detailed route), fillers close the rest,
and the stage writes its database, DEF and netlist; make writes the GDS. The
stage's report (``build/layout/9_eco2_edits.rpt``)::

   clock gates in the plan: 15, scan inputs to buffer: 1
   clockgate$_900: ICGx2_ASAP7_75t_SL, left, worst launch 20.0 ps at SS before, 45.9 ps planned
   clockgate$_880: ICGx1_ASAP7_75t_SL, in_place, worst launch 25.0 ps at SS before, 46.6 ps planned
   clockgate$_875: ICGx1_ASAP7_75t_SL, in_place, worst launch 25.5 ps at SS before, 47.0 ps planned
   clockgate$_876: ICGx1_ASAP7_75t_SL, in_place, worst launch 32.1 ps at SS before, 53.6 ps planned
   clockgate$_897: ICGx1_ASAP7_75t_SL, in_place, worst launch 36.2 ps at SS before, 57.7 ps planned
   clockgate$_872: ICGx1_ASAP7_75t_SL, in_place, worst launch 36.5 ps at SS before, 58.1 ps planned
   clockgate$_892: ICGx1_ASAP7_75t_SL, in_place, worst launch 42.5 ps at SS before, 64.1 ps planned
   clockgate$_878: ICGx1_ASAP7_75t_SL, in_place, worst launch 42.7 ps at SS before, 64.5 ps planned
   clockgate$_864: ICGx1_ASAP7_75t_SL, in_place, worst launch 42.9 ps at SS before, 64.6 ps planned
   clockgate$_869: ICGx1_ASAP7_75t_SL, in_place, worst launch 46.7 ps at SS before, 68.3 ps planned
   clockgate$_873: ICGx1_ASAP7_75t_SL, in_place, worst launch 46.8 ps at SS before, 68.4 ps planned
   clockgate$_901: ICGx1_ASAP7_75t_SL, in_place, worst launch 47.6 ps at SS before, 69.8 ps planned
   clockgate$_896: ICGx1_ASAP7_75t_SL, in_place, worst launch 48.3 ps at SS before, 69.6 ps planned
   clockgate$_899: ICGx1_ASAP7_75t_SL, in_place, worst launch 48.3 ps at SS before, 69.6 ps planned
   clockgate$_881: ICGx1_ASAP7_75t_SL, in_place, worst launch 48.9 ps at SS before, 70.6 ps planned
   u_decode.drain_step[7]$_DFFE_PP_/SI: hold 11.6 ps at FF planned, BUFx2_ASAP7_75t_R eco2_hold_0 at (132.192, 13.500) um
   clkbuf_leaf_0_scan_clk removed, u_clkgen.u_fab_root.u_mux/A1 on clknet_3_0__f_scan_clk
   cells resized: 15
   cells moved: 1 (clockgate$_900)
   cells added: 1
   cells removed: 1 (clkbuf_leaf_0_scan_clk)
   fillers taken: 4
   nets rerouted: 7 (_09996_, _14167_, net2955, scan_enable_net_75, clknet_leaf_6__13264_, clknet_3_0__f_scan_clk, eco2_hold_0_scan)

The detailed router left no marker and no antenna violation; the stage took
about 6 minutes at four threads. With a plan that names the shared buffer
``clkbuf_3_0__f_scan_clk`` in place of the fab-only one, the stage stopped
before writing anything::

   eco: clkbuf_3_0__f_scan_clk does not drive u_clkgen.u_fab_root.u_mux/A1 alone

Worst setup paths before and after (run E2)
===========================================

``make worst-paths`` on each layout with its sign-off parasitics, perf at SS
(``scripts/worst_paths.tcl``, ``scripts/path_table.py``; the ECO 2 side uses
the parasitics of the sign-off timing run on the stage's database). Launch
and capture are the clock arrivals at the register clock pins, in ps.

============== =========================================== ===== ====== ===== =========================================== ======
cause          release 1.2 worst path                      slack launch after ECO 2 worst path                            launch
============== =========================================== ===== ====== ===== =========================================== ======
decoder fields ``window_offset[90]`` to ``px_data[105]``   20.0  303.1  45.9  ``window_offset[90]`` to ``px_data[105]``   277.8
port           ``m_axi_arready`` to ``ar_line[29]``        45.4  239.3  45.4  ``m_axi_arready`` to ``ar_line[29]``        239.3
pointer loop   ``drain_pointer[6]`` to ``window_data[43]`` 90.6  289.1  81.9  ``drain_pointer[6]`` to ``window_data[24]`` 289.1
SRAM           ``wr_data[82]`` to bank 5 (estimate)        157.5 295.8  157.5 the same                                    295.8
core to cfg    ``flush_req`` to ``frame_count[15]``        317.3 280.4  317.3 the same                                    280.4
crossings      ``memory[51][3]`` to ``out_data[0][3]``     360.1 n/a    360.1 the same                                    n/a
============== =========================================== ===== ====== ===== =========================================== ======

The decoder's worst path launches 25.3 ps earlier and gains 25.9 ps; the
20 worst endpoints are now 17 port paths of ``m_axi_arready`` into the
walker's address registers (+45.4 to +52.9 ps) and 3 decoder paths (+45.9,
+46.5 and +52.1 ps). The pointer loop into
``window_data``, whose capture registers now clock earlier, lost 8.7 ps and
keeps +81.9 ps. The port paths did not move: their budget is set from the
fab_clk reference register, which the ECO did not touch.

Equivalence
===========

``make eco2-equiv`` compares the ECO 2 netlist with the ECO 1 netlist,
registers paired by name (mode strict, ``scan_en`` held low, the scan
outputs removed from both): EQUIVALENT, 50,473 compare points, 12,092
registers paired, no difference and no unproved point, in 4.5 s. With
``scan_en`` low the delay buffer on ``drain_step[7]``'s scan input lies
outside the comparison; the scan shift simulation through all 16 chains of
the ECO 2 netlist covers it (``SCAN PASS: 16 chains``). The ECO 1 netlist
itself is proved equal to the patched RTL by ECO 1's two jobs, run again in
the same make.

Census (run E2)
===============

The goals of ``signoff/toroa_dtl_eco2.toml`` were set from the plan before
the sign-off ran. Found by sign-off's frozen check against the release 1.2
DEF:

================ ========================================= =====
figure           planned                                   found
================ ========================================= =====
cells_added      1 (the delay buffer)                      1
cells_removed    1 (the scan-only clock buffer)            1
cells_resized    15 (the clock gates)                      15
cells_moved      at most 1 (clockgate$_900)                1
nets_rerouted    at most 7 (the stage's own list)          24
================ ========================================= =====

The routed nets miss their goal. Besides the seven nets that the stage
rerouted, the detailed router also moved the wires of 16 neighbouring nets,
all near the moved gate clockgate$_900 (between x 102 and 118 um and y 7 and
19 um), whose four nets, its leaf clock and scan-enable nets among them,
were rerouted; three scan-enable nets changed only in a patch shape. Nothing
moved near the scan clock buffer that was removed (x 202 um), and the
removed buffer's output net counts as changed. A gate that grows in place,
or ICGx1 SLVT for clockgate$_900 (41.5 ps), would likely have touched fewer
nets. The
goal stands as planned and the miss is listed in ``signoff/pending``; the
other keeps of the frozen check (ports, pins, pin order, outline and logic)
pass. The stage could hold the neighbours' wires, as the closing notes of
the sign-off's help describe (held nets made special in a scratch session
from the DEF), which was not tried.

Sign-off (run E2)
=================

``signoff run signoff/toroa_dtl_eco2.toml --record -j 4`` (run E2, 4,400 s
at -j 4) on the stage's layout::

   SIGNOFF FAIL toroa_dtl_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
   fail nets_rerouted: 24 (at most 7)
   figures: ... setup_slack_ns=0.045433 hold_slack_ns=0.012229 ...

Every other goal passes: setup_slack_ns 0.0454 (at least 0.040), hold_slack_ns
0.0122 (at least 0.012), the bench's decoder and scan-out rates at 100, and
both mode switches within 30 ns. The 20 recorded figures are in
``runs/signoff.csv``. equiv and rtl pass against ECO 1's patched RTL and
its synthesized netlist; their unproved points are those of release 1.2: the
three lockup latches have no partner in the RTL (equiv and rtl), and 8 of
36,426 points of rtl (``u_fetch.u_pages.page_index[6..13]``) rest on 20,000
random cycles. A first start of this run failed equiv on the three registers
of ECO 1, because an own check had synthesized the release RTL into ECO 1's
netlist folder; make now passes the patched RTL with that folder
(``scripts/eco.mk``), and the run above started after ECO 1's netlist was
synthesized again from the patched RTL.

Before and after
================

``scripts/eco_table.py`` from release 1.2's recorded sign-off (run E1) and
run E3's, with the own checks of each layout (the rising-edge clock check
on both). Causes of what moved:

* setup in perf at SS, +21.2 ps: the decoder's launch registers clock
  earlier; the worst is the decoder path behind clockgate$_900 at +41.2 ps
  (ICGx1 SLVT in place), then the port path ``m_axi_arready`` at +45.4 ps,
  which did not move. Low at SS reads +45.4 ps on both layouts, on the same
  port path. (Run E2, with that gate in ICGx2 SLVT, read +45.4 ps.)
* hold at every mode and corner: unchanged. (Run E2 read 0.3 ps less at
  TT, on a path from the registers behind the x2 gate.)
* setup endpoints under 50 ps in perf at SS, 25 to 8.
* core_clk skew at SS, +0.4 ps: some decoder registers now clock earlier
  than the core tree's earliest sink did.
* pix branch in scan shift, -0.5 ps (scan_lockup_1 too): the shared scan
  clock buffer ``clkbuf_3_0__f_scan_clk``, which also feeds the pix path,
  now drives the fab mux's pin in place of the removed buffer's input, most
  likely a smaller load.
* scan_clk skew at SS 64.2 to 50.0 ps, insertion 336.8 to 322.3 ps: the fab
  branch clocks 14.5 ps earlier (9.7 ps at FF) with one buffer less; the
  earliest sink is the core tree's, the latest still the FIFO macro's write
  clock on the fab branch.
* hold buffers +1, SLVT share +0.03 points (+14 cells: fifteen gates, less
  the removed SLVT buffer), cell area -0.19 um2 (BUFx12f out, BUFx2 in),
  power +0.012 mW (clock power, the SLVT gates).

Shift hold from run E3's timing at FF (``make eco2-shift-hold``): 169 paths
between branches or through a lockup latch, none under 12 ps, the worst
26.3 ps (``u_rdfifo.u_rd_pointer.bin[5]`` to a FIFO macro's read address,
core to fab). Every own check passed on the E3 layout (``make
eco2-checks``): the clock check with the 60 ps scan_clk target in all nine
sessions, the cell check, the scan shift simulation (``SCAN PASS: 16
chains``) and the four-state check on the patched RTL and on the netlist.

.. include:: eco2_table.rst

Hold buffers by cause
=====================

``make hold-buffers`` sorts the 2,040 buffers of the shift-mode hold round
(stage 7_1_shift, all still in the release 1.2 database) by the endpoints
that they serve, and times each group's endpoints at FF in scan shift with
and without the group's buffers in scratch sessions that write nothing
back. The "without" figures join the nets that a removal merges with their
extracted capacitance, so they are estimates. None of the buffers was
removed. 1,777 of them sit on scan inputs, none of which crosses a branch;
those endpoints keep at least +8.5 ps at FF without them, under the flow's
10 ps margin but above zero. The 242 on 94 data inputs from the core mux to
the fab root (``u_regs`` to ``u_fetch``) are needed: without them 12
endpoints would fail, the worst at about -10.7 to -13 ps. This is the input
to a later power and area job.

.. include:: hold_buffers_table.rst

Not done
========

* The pictures show the whole layout only (``make eco2-pictures``); the
  edits are too small to see at that scale.
* Useful skew at the capture registers was not tried; the setup goal is
  met with 1.2 ps to spare.
