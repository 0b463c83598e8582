=========================================
IR drop and clock skew on one layout (R7)
=========================================

R7 (commit 5a52b35) is the layout of the frozen RTL with a new power grid and
two changes to the clock tree. It answers three misses of the sign-off run on
R6: IR drop on both rails, core_clk and scan_clk skew, and the clock-pin slew
of the pixel FIFO.

IR drop
=======

Sign-off on R6 read the worst drop at the read-beat FIFO's register files,
with the standard cells around them at about half of it::

   fail drop/VDD: 6.6124 % (at most 3), 46.3 mV at u_rdfifo.u_ram.g_half[1].u_ram (194.206, 15.024)
   fail drop/VSS: 4.889 % (at most 3), 34.2 mV at u_rdfifo.u_ram.g_half[1].u_ram (194.206, 15.024)

The VSS drop was 34 mV with a VSS bump almost on top of the macro, so the
cause was local. Sign-off gives each FIFO macro about 7.4 mW, as much as a
line bank, on a quarter of a bank's width. Each one took its current through
two M5 straps of its macro grid and six M5-M6 crossings, and no M7 strap of
the core grid (21.6 um pitch) crossed its 8.4 um width, so the current ran
along M6 to the next M7 strap. The M8 and M9 straps (1.6 um, one strap of a
rail under each 16 um pad) added the rest.

The FIFO macros now have their own grid of M5 (every 1.08 um), M6 and M7
(every 2.16 um) up to the M8 mesh. The core grid has M5 every 5.4 um, M7
every 10.8 um, and M8 and M9 straps of 2 um every 10.8 and 6.25 um, so each
pad lies over two straps of its rail. Before the layout was rebuilt, the
variants were compared with the flow's own drop analysis on the R6 database
under one load (the macros at sign-off's power, the cells at an activity of
0.1). That estimate read 52.2 mV on VDD for R6, close to sign-off's 46.3, and
16.7 mV with the grid above.

Clock tree
==========

The project's clock check on R6 read 86.9 ps of core_clk skew and 83.8 ps of
scan_clk skew at SS (limit 80). The arrival of every sink showed that only
two sinks lay apart from the rest:

::

   earliest 227.8 ps at u_banks.g_bank[2].u_ram.u_ram/clk
            229.4 ps at u_banks.g_bank[1].u_ram.u_ram/clk
   next     274.5 ps at scan_lockup_2/CLK
   latest   314.6 ps at u_gather.pair_store[1][0][2][3][29]

The SRAM clock pins hang on copies of the nearest leaf driver. The tree has
leaves at depths four and six (862 and 3,001 registers on the core tree), and
banks 1 and 2 copied a leaf of depth four. Copies now come from the deepest
leaves only. The sign-off run on R6 had also found 19 clock pins of the
pixel FIFO at 60.6 ps of slew at TT (limit 60), all on one leaf of 60
registers. The tree now fills leaf clusters to 40 registers at most and
bounds the slew at register pins at the slow corner.

Results
=======

================================= ========== ==========
figure                            R6         R7
================================= ========== ==========
drop on VDD (sign-off)            6.61%      1.29%
drop on VSS (sign-off)            4.89%      1.09%
core_clk skew at SS               86.9 ps    37.4 ps
core_clk insertion at SS          316.9 ps   310.3 ps
scan_clk skew at SS               83.8 ps    79.3 ps
flow setup slack, core_clk, SS    +41.9 ps   +27.9 ps
standard cells (no taps or fill)  48,547     50,428
================================= ========== ==========

The drop figures come from ``signoff run --only ir,clocks`` on R7, the clock
figures from ``make own-checks``. Both drop figures rest on the assumed SRAM
power and are estimates. The smaller leaf clusters cost about 1,900 cells,
mostly clock buffers, and the flow's setup slack fell by 14 ps. scan_clk skew
passes by less than 1 ps, since scan_clk spans the fab and core trees.
