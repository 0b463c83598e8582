=============================
Speed grade 1,200 MHz
=============================

The 1,200 MHz grade runs core_a at 833.3 ps in PERF (cfg_clk and
cfg_clk_out at 1,666.6 ps) on release 2.0's routed database, changed by
the scripted stage 8_grade (plan, doc/plan.rst, section Speed grade
1,200 MHz). Release 2.0's layout is rebuilt by make to its recorded
checksums (DEF 3982a42d, netlist 0080fdbd, synthesized netlist 39552ef4),
also after the constraints took the core_a period from ``CORE_A_PERIOD``:
a build from an empty folder at commit 29dbe58 gave the three checksums in
9 minutes.

Run B1200: release 2.0's layout at 1,200 MHz
============================================

``signoff run signoff/toroa_dtl_1200.toml -D stage=7_eco --only timing -j 6``
(the command of ``make grade-baseline-signoff``; 2,216 s beside other work)
passed every timing check with little setup margin::

    PASS  slack        51 of 51 items passed, 440 s
    PASS  sdc          33 of 33 items passed, 2216 s
    figures: period_ns=1 setup_slack_ns=0.007954 hold_slack_ns=0.009741

========== ============= ============= ============= =============
mode       setup SS (ps) setup FF (ps) hold SS (ps)  hold FF (ps)
========== ============= ============= ============= =============
perf       +8.0          +294.5        +27.0         +9.7
low        +82.6         +294.5        +27.0         +9.7
scan_shift +1,333.3      +1,656.0      +27.0         +9.7
========== ============= ============= ============= =============

The 31 setup endpoints under +25 ps at SS are all core_clk endpoints of the
decoder (px_data and skid_data behind the pointer loop). The worst path::

    path 1 slack 8.0 clock core_clk to u_decode.px_data[105]$_DFFE_PP_/D
      R      ICGx1_ASAP7_75t_R            clockgate$_900/GCLK
      L      SDFHx4_ASAP7_75t_L           u_decode.window_offset[89]$_DFFE_PP_/QN
      L      INVx5_ASAP7_75t_L            _48650_/Y
      SL     AND2x2_ASAP7_75t_SL          _48651_/Y
      L      AO33x2_ASAP7_75t_L           _48713_/Y
      ...    (9 LVT and 17 SLVT cells, no RVT cell)

The twenty worst paths hold 165 LVT and 290 SLVT cells between them and
no RVT cell, since synthesis mapped the loop in three classes already.
Under the grade's period the crossing bounds keep at least 283.9 ps at SS
(descriptor words), the AXI4-Lite inputs +269.9 ps of setup at SS and
+10.5 ps of hold at FF, the outputs +506.4 ps, cfg_clk to core_clk
+148.8 ps and core_clk to cfg_clk +623.5 ps (``scripts/path_groups.tcl`` on
the run's parasitics, in ``make grade-baseline-checks``).

The mux phase check on the same parasitics failed, as finding G1 expected::

    MISS mux_phase_low_late_perf_SS  386.4 ps ... under the 400 ps limit
    MISS mux_phase_low_early_perf_SS  389.4 ps ...
    check_mux_phase: FAIL

At FF the low phase reads 402.5 ps. Of the 30.2 ps between the late fall
and rise arrivals at SS, 27.4 ps are the OR3x4's own.

Plan and goals
==============

The goals in signoff/toroa_dtl_1200.toml were set before the stage's first
run: setup at least +25 ps, hold at least +8 ps, cell area at most
7,696.84 um2 and power at most 88.72 mW (an estimate: release 2.0's 86.895
mW, 1.8 mW of SRAM power assumed at 1.2 GHz, 0.002 mW of the swaps' leakage
at TT by the kit's tables and 0.02 mW for internal power). The plan's text
in doc/plan.rst was committed after the stage's first build and before any
sign-off run of it.

The plan's sessions (``eco/grade_1200/plan.sh`` on OpenROAD's extraction
of 7_eco, equal to sign-off's) swapped 137 cells in one round: 11
combinational cells RVT to LVT, 123 combinational cells and two launch
registers LVT to SLVT, one combinational cell RVT to SLVT, every one on a
decoder path. The hold sessions at FF, with every swap applied, read at
least 17.6 ps through each swapped cell (against the 8.6 ps limit), so none
went back and no hold buffer was added. The plan's session read the worst
setup at SS as +28.4 ps.

Stage 8_grade
=============

The stage (``make grade-final``) swaps the cells in place after checking
that both classes have the same outline and pins, rebuilds the mux gate and
routes its five nets with every other net held (report
8_grade_edits.rpt)::

    swaps L to SL: 125
    swaps R to L: 11
    swaps R to SL: 1
    swaps in u_decode: 137
    u_clkgen.u_coremux.u_clk_or (OR3x4_ASAP7_75t_SL at (213.894, 4.320) um) replaced by
      NOR3x2_ASAP7_75t_SL at (213.624, 4.860) um and INVx4_ASAP7_75t_SL at (213.894, 4.320) um
    fillers taken: 10
    nets rerouted: 5 (_13264_, _13265_, _13266_, _13267_, u_clkgen.u_coremux.clk_nor)
    route_held: 47929 nets held as special wiring (993913 shapes) in 13 s; 5 nets to route
    route_held: detailed route markers 0

The layout tool's incremental global route again removed the wires of 463
nets whose pins it saw change (the swapped cells' nets, GRT-1278) in its own
session; the edited DEF is written before that step, so those nets keep
their wiring.

First sign-off runs
===================

Try 1 (``--only timing,frozen``) read the grade at +28.4 ps of setup at SS
(u_decode.px_data[105]) and +9.77 ps of hold at FF
(u_gather.stage_data[18]/SI, the same path as release 2.0), every timing
check passing. The frozen check passed ports, logic, pins, pin order and
outline, and named exactly the rebuilt mux gate, its nets and the tree's
root buffer that the inverter now drives, which the configuration then
lists under ``except`` with its reason::

    fail placement: 1 changes: u_clkgen.u_coremux.u_clk_or (removed)
    fail clock_tree: 4 changes: clkbuf_0__13264_ (was ... on u_clkgen.u_coremux.u_clk_or.Y ...,
      is ... on u_clkgen.u_coremux.u_clk_inv.Y ...), u_clkgen.u_coremux.u_clk_inv (added), ...
    error layer/via: the layers are V0, M1, V1, M2, ...

The mux phase check on try 1's parasitics passed with the shortest phase at
413.7 ps (perf, FF, high phase, late arrivals):

======= ===== ========== ========== ========== ==========
mode    corner high late high early low late   low early
======= ===== ========== ========== ========== ==========
perf    SS    413.8      416.6      419.4      416.7
perf    FF    413.7      415.6      419.6      417.7
low     SS    886.1      888.9      891.6      888.9
low     FF    885.7      887.4      892.1      890.4
======= ===== ========== ========== ========== ==========

The rebuilt gate moves the clocks behind the mux (own clock check, build
folder checks_1200, against release 2.0's): core_clk insertion 311.3 to
321.4 ps at SS and 209.3 to 216.9 ps at FF, cfg_clk likewise, skews
unchanged. Of the 10.1 ps at SS, 3.1 ps are the core_a gate's, which the
NOR3x2's input loads more than the OR3x4's, 1.6 ps the gate itself and the
rest the rerouted output net. scan_clk's core branch follows: skew 55.3 to
66.3 ps at SS and 52.3 to 60.9 ps at FF, within the specification's 80 ps
but over the 60 ps key that revision 2.0 set itself, which the grade's own
checks leave out. Every other own check passed on the stage's layout:
cells (SLVT 4.24%), scan shift through 16 chains, four-state, chains,
hold buffers 2,292, the final netlist EQUIVALENT to the RTL (mode strict,
register by register, against the synthesized netlist) and the testbench
at 1,200 MHz (decoder rate 101.1%, no underflow across the stalls, both
switches within their bars).

A stale synthesis run
=====================

A first run of the grade's own checks set ``CORE_A_PERIOD=833.3`` in the
environment of make. Its four-state step needed the synthesized netlist,
whose stamp had changed with tools/tools.mk, and synthesis ran again under
the grade's period (35,730 cells, "the clock of 833 ps is met with 1 ps to
spare"); the next make then laid out the base again from that netlist. The
run was stopped at the tree stage and the build folder restored from the
empty-folder build of the same commit. Since then no recipe inherits the
variable (``unexport CORE_A_PERIOD`` in the Makefile): every step that
times a grade gets its period on its own command line, and the clock check
gets ``CHECK_CORE_A_PERIOD``. Synthesis under make then gave 39552ef4 again.
