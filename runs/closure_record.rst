==========================================
Closure record of the final layout (R10)
==========================================

This record reads the databases of R10 (flow at commit 82962eb) stage by
stage. It changes no layout. The sessions are ``make place-estimate`` and
``make path-report`` on the stage databases, at the slow corner alone, and
``python3 scripts/eco_census.py`` on their DEFs. The routed sessions read
the sign-off run's SS parasitics of R10.

Hold buffers in the two ECO rounds
==================================

The shift round reported ``Inserted 2040 hold buffers`` while the standard
cells of R10 rose by only 326 against R9. Both figures are right. The
databases hold every buffer that the rounds report, and none is removed,
resized or moved afterwards, because the cells that stand are locked during
each round's legalization. The 326 is the difference between the two rounds
of R10 together and the single functional round of R9, which both start from
the same ``6_final`` database (identical DEF)::

   6_final -> 7_1_shift: 47517 -> 49557 standard cells (+2040)
     added 2040 (hold buffers 2040), removed 0, resized 0, moved 0
     hold buffers reach 1894 endpoints; pins SI 1777, D 99, A 5
   7_1_shift -> 7_eco: 49557 -> 50227 standard cells (+670)
     added 670 (hold buffers 670), removed 0, resized 0, moved 0
     hold buffers reach 544 endpoints; pins D 440, SI 86, A 6
   endpoints repaired in both 7_1_shift and 7_eco: 2
   R9_6_final -> R9_7_eco: 47517 -> 49901 standard cells (+2384)
     hold buffers reach 2259 endpoints; pins SI 1784, D 443, A 10

The census counts every component but taps, fill and decap, so it includes
the 146 tie cells and the 10 macros that the README's figure of 50,071
leaves out (50,227 less 156).

================================ ========= ========= ========== ===========
round                            buffers   endpoints  SI pins    D pins
================================ ========= ========= ========== ===========
R9, functional (both corners)    2,384     2,259      1,784      443
R10, shift (fast corner alone)   2,040     1,894      1,777      99
R10, functional (both corners)   670       544        86         440
R10, both rounds                 2,710     2,436      1,863      539
================================ ========= ========= ========== ===========

The shift round repairs far more endpoints than the 67 that it reports as
violations because the repair works to a hold margin of 10 ps, so every scan
input with less than that at the fast corner gets a buffer. These are the
same scan-input paths that the functional round of R9 repaired, since the
flow leaves scan_en free: 1,709 of R9's 2,259 repaired endpoints are among
the shift round's. In R10 the functional round finds them already repaired
and works almost only on D pins. The two rounds share 2 endpoints, so
neither undoes the other or repeats its work, and the order (shift first,
at the fast corner alone) stands. Against R9, the rounds of R10 repaired 191
endpoints that R9's round did not and left 14 of R9's without a buffer,
which accounts for the 326 buffers. Which of the 191 only the single-corner
timing of the divided cfg clock shows was not traced path by path.

Hold at the fast corner, worst of each stage:

======================================= ==================== ==================
reading                                 before the rounds    after both rounds
======================================= ==================== ==================
flow, scan_shift, fast corner alone     -11.3 ps (6_final)   +12.7 ps
flow, functional, both corners loaded   -1.1 ps (fab_clk)    +9.9 ps
sign-off, perf / low / scan_shift, FF   not run on 6_final   +12.2 / +12.2 / +12.2 ps
standard cells, ties and macros aside   47,361               50,071
======================================= ==================== ==================

Placed timing before the tree
=============================

The placement report of R10 gave -49.2 ps for the core (5.5% of the
period), and the layout closed at +20.0 ps. The two figures are of different
paths. The placed figure is the path from ``u_gather.drain_select`` to
``u_gather.wr_data[203]``, which is the gather's drain select fanning out to
the 256-bit write bus. The worst path at sign-off runs from
``u_decode.window_offset[90]`` to ``u_decode.px_data[105]``, the decoder's
residual shifter. Both were timed at four stages: as placed (ideal clocks),
after the tree before any repair (``4_1_cts``), after the repair that
follows the tree (``4_cts``), and routed (``7_eco``, perf constraints, SS
parasitics of the sign-off run). Every stage applies the constraints' 3%
setup uncertainty (26.67 ps) and the derates of 1.05 late and 0.95 early on
cell and net delays. Clock arrivals are at the register's clock pin, in ps.

Select fan-out (worst as placed):

============ ======== ======== ====== ======= ====== ===== ====== ========
stage        launch   capture  levels  cells   wires  CRPR  setup  slack
============ ======== ======== ====== ======= ====== ===== ====== ========
placed       0        0        12      703.7   175.5  0     32.2   -49.2
tree         298.1    262.2    12      713.7   175.9  14.7  24.8   -73.3
repaired     297.7    262.2    12      563.1   78.4   14.7  33.2   +166.8
routed       287.3    256.9    12      548.9   52.0   14.1  33.7   +211.3
============ ======== ======== ====== ======= ====== ===== ====== ========

Residual shifter (worst at sign-off):

============ ======== ======== ====== ======= ====== ===== ====== ========
stage        launch   capture  levels  cells   wires  CRPR  setup  slack
============ ======== ======== ====== ======= ====== ===== ====== ========
placed       0        0        23      798.2   3.5    0     32.8   +27.7
tree         306.6    244.3    23      801.9   3.5    19.5  21.9   -7.8
repaired     306.9    244.8    23      775.3   3.7    19.5  19.0   +21.6
routed       303.0    240.1    23      774.4   5.2    19.0  20.1   +18.6
============ ======== ======== ====== ======= ====== ===== ====== ========

The cell column includes the launch register's clock-to-output. The routed
session reads +18.6 ps where sign-off reads +20.0 ps on the same path.

What accounts for the 69 ps is the setup repair that the flow runs once the
tree is built. Placement runs only the design repair (slew, capacitance and
fanout), so its worst paths include nets that the setup repair later
rebuffers and resizes. On the select path the repair cut 150 ps of cell delay
and 97 ps of wire delay, and the path ended 211 ps clear. The tree itself
gains nothing: it cost the select path 24 ps and the shifter 36 ps, because
each capture register is clocked earlier than its launch register (36 ps
and 62 ps). In the shifter's case the launch register sits behind the clock
gate ``clockgate$_900`` and the capture register on an ungated leaf. The
tree builder does not aim for useful skew, and this skew works against both
paths. The own clock check reads 40.8 ps of core skew at SS. On the shifter the derates on the unshared part of both clock paths add
about 22 ps, and the CRPR returns 19 ps.

The placed estimate counts nothing that the routed analysis leaves out. It
is taken before a repair that the later stages make, so it overstates the
work left. ``make place-estimate`` now repairs a copy of the placed database
with ideal clocks and reports it, without writing a database. On R10 it
reads::

   core_a             33.4 ps  u_decode.window_offset[90]$_DFFE_PP_/QN -> u_decode.px_data[105]$_DFFE_PP_/D
   fab_clk           137.8 ps  m_axi_arready -> u_fetch.accepted[5]$_SDFF_PP0_/D
   cfg_clk           244.2 ps  u_clkgen.u_core_rst.u_sync.stage[2]$_DFF_P_/QN -> u_regs.irq$_SDFF_PP0_/D
   pix_clk           785.2 ps  pix_ready -> u_pixfifo.read_gray[4]$_DFFE_PP_/D

It names the path that is the worst at sign-off, and it came 13.4 ps above
the sign-off figure, which is what the tree's skew on that path left. For
the next change the placement figure to trust is this estimate less about
15 ps. Scan lockup paths stay out of both reports, since they are timed as
functional paths only in the flow constraints.

============================== ================= =====================
core_clk worst setup, SS       as placed         after trial repair
============================== ================= =====================
placement report (R10)         -49.2 ps (5.5%)   +33.4 ps
sign-off (R10)                 +20.0 ps          +20.0 ps
============================== ================= =====================

Not done here: the trial repair was run on R10's placed database only, and
no other layout was timed this way.
