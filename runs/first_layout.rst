====================================
First placement and first routed GDS
====================================

P1: placement on the designed floorplan
=======================================

The first placement (commit 2c2c5a0) put the whole synthesized design on a
336.96 x 168.48 um die sized for 52% at the floorplan: eight banks as four
MY/R0 pairs facing 12 um channels, the two FIFO macros beside the AXI4 read
pins, the pass-through columns at W/4 and 3W/4 in the north corridor. The
flow constraints then left cfg_clk_out and two clock-gate pins untimed, so
this run used a working copy of them with those three endpoints bound.

=========== ============ ====================================================
clock       worst slack  path
=========== ============ ====================================================
core_a      -117.1 ps    core reset synchronizer fanout (+28.2 ps without it)
fab_clk     -326.2 ps    lockup-latch path (+80.2 ps without it)
pix_clk     -301.6 ps    lockup-latch path
cfg_clk     -336.1 ps    lockup-latch path (+391.9 ps without it)
cfg_clk_out -261.3 ps    core reset to ``s_axil_arready``
=========== ============ ====================================================

The lockup-latch paths came from the crossing bounds, which also matched the
scan paths into SI pins; the constraints were read again after stitching
and the bounds narrowed. The core reset fanout was left to repair.

R1: clock tree, routing and GDS
===============================

The first routed run (commit 2339fff, still on the netlist before the RTL
freeze) routed with no router marker and no antenna violation. Global route
first overflowed by 1,756 tracks over the bank channels: the pixel FIFO's read
multiplexer had spilled out of its region into the channels. Placement regions
that also take in each unit's synthesized gates brought the overflow to 2
tracks.

Two kinds of miss remained at the slow corner:

* ``s_axil_awready``, ``wready`` and ``arready`` missed by 238 ps against
  cfg_clk_out. They depended on the core reset, which changes on core edges
  between cfg edges. The fix was in the RTL: the three readies became cfg
  registers (commit 4cb4aca).
* The core mux's OR took a clock-gating hold check of -17.6 ps against its idle
  input. The deselected source is now held low by case analysis at its gate
  output, which also removes that check.

Figures: 52,254 cells, 30,939 um2 with macros, 4,607 hold buffers, 556 SLVT
cells (1.1%). Insertion at SS without derates was 224 to 309 ps for
core_clk and 226 to 319 ps for fab_clk.
