==============
Sign-off on R6
==============

The whole sign-off run (``signoff run signoff/toroa_dtl.toml -j 4``) was
started on the final layout of commit 2572c61: the ECO stage's database,
DEF and GDS, with the bump file generated from its grid. It ran in perf,
low and scan_shift at SS, TT and FF. Excerpts of its report:

::

   PASS  lock, size, structure, design, crossings, equiv, placement, lvs,
         grid, bench, coverage, rtl, parasitics, electrical, slack, corners,
         macros, power, routing
   N/A   frozen, rebuilt, antenna      (no ECO configuration, no committed
                                        views, ASAP7 has no antenna rules)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.6124 % (at most 3), 46.3 mV at u_rdfifo.u_ram.g_half[1].u_ram (194.206, 15.024)
         fail drop/VSS: 4.889 % (at most 3), 34.2 mV at u_rdfifo.u_ram.g_half[1].u_ram (194.206, 15.024)
   PASS  slack        51 of 51 items passed
         note: paths that touch fakeram7_256x256, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

Worst slack by mode, from the run's timing reports (ns):

=========== ========== ========== ========== ==========
mode        setup SS   setup FF   hold SS    hold FF
=========== ========== ========== ========== ==========
perf        +0.0517    +0.2836    +0.0350    +0.0100
low         +0.0829    +0.2836    +0.0350    +0.0100
scan_shift  +1.3058    +1.6288    +0.0353    +0.0118
=========== ========== ========== ========== ==========

Placed timing
=============

At placement (before the clock tree, flow constraints, estimated wires, SS),
the worst path of each clock apart from the scan lockup latches, whose paths
the tree settles, read (ps):

=========== ======== =============================================
clock       slack    start of the worst path
=========== ======== =============================================
core_a      +20.4    u_decode.window_offset[67]
fab_clk     +42.9    u_fetch.u_pages.page_y[0]
cfg_clk     +253.0   u_clkgen.u_core_rst.u_sync.stage[2]
cfg_clk_out +612.8   u_regs.s_axil_awready
pix_clk     +795.2   pix_ready
=========== ======== =============================================

With the lockup latches, the placement report gives -359.5 ps on core_a
and -236.6 ps on pix_clk, from scan_lockup_1 and scan_lockup_0 to the SI
pin behind them; after the tree every mode meets hold and setup.

Before and after
================

The run before it, on R2, failed three checks that this layout passes:

=============== ====================================================== ==========
check           R2                                                     R6
=============== ====================================================== ==========
electrical      75 ports met logic with no buffer                      pass
slack           shift-mode hold -0.243 ns, clock mux token              pass
                synchronizer and synchronizer first stages
ir              VDD 8.60%, and a VSS bump over no VSS strap            VDD 6.61%,
                                                                       VSS 4.89%
=============== ====================================================== ==========

The port buffers, the shift-mode bounds on synchronizer first stages and the
denser M9 under the bumps came from those failures (commit 7409752). The IR
drop is still over its limit at the south edge, where the read-beat FIFO's
register files and the standard cells along the edge lie 25 to 30 um from the
nearest bump row of each rail. Its cause was traced on R7 (runs/power_grid.rst).

The run took 76 minutes and ended ``SIGNOFF FAIL toroa_dtl (not signed off):
25 passed; failed: ir, clocks, goals, record; not applicable: frozen,
antenna, rebuilt, levels, faults``. The other failures:

::

   FAIL  clocks       21 of 24 items passed
         fail slew/perf/TT: 60.573 ps (at most 60), u_pixfifo.storage[15][48]$_DFFE_PP_/CLK; 19 of 11088 pins over
   FAIL  goals        1 of 2 items passed
         fail bench_decoder_rate_pct: 99.5 (at least 100)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for toroa_dtl: run once with --record, and commit it
   PASS  drc, gatesim, mutants, sdc, constrained, exceptions
   PASS  mutants      2 of 2 items passed
         note: survivor 11 (all): rtl/dtl_clkmux.sv:18: u_clkgen.u_coremux.u_gate_scan.en stuck at 1 at pin A2 of u_clkgen.u_fab_root.u_mux
         note: survivor 105 (control): rtl/dtl_decode.sv:278: the value after 'if (hold) begin' stuck at 0, in the logic of u_decode.skid_last
         note: survivor 106 (control): rtl/dtl_rdfifo.sv:141: 'rd_bin == 7'd0' stuck at 1, in the logic of u_rdfifo.rd_cleared

Each failure stands in signoff/pending with its figure. The three surviving
mutants have no better test yet: survivor 11 changes the fab root only
while scan_clk toggles, which no functional run does; 105 and 106 were not
analysed.
