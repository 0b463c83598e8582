===========
Release 1.3
===========

Release 1.3 is commit f8bbc49. It hands off the layout of timing ECO 2
(stage 9_eco2, the layout of run E3), made on the routed database of
release 1.2: fifteen decoder clock gates in SLVT in place, one delay buffer
on a scan input, one scan-only clock buffer less in front of the fab root
mux, and only the touched nets routed again (release notes, section
Release 1.3; run record ECO 2 for the plan, census, equivalence and the
figures before and after).

Release run
===========

A clean clone of main at f8bbc49 was given an empty build folder and ran
``make release SIGNOFF_THREADS=8 HANDOFF_JOBS=2``:

* synthesis, the release 1.1 layout, ECO 1 and the ECO 2 plan and stage
  from an empty build folder, 1,644 s (the layout tool reproduced the
  earlier stages quickly; the ECO 2 plan, timed in plain OpenROAD sessions,
  took about 10 minutes and the stage 4);
* ``make release-1-2-sums``: the release 1.1 DEF (cb860d3a...), its
  synthesized netlist (22359695...), the ECO 1 DEF (edd7c158...) and
  netlist (63372a4e...) all OK;
* the hand-off views, two sessions at a time, 28 minutes; the built LEF
  abstract and six models equal those in views/ byte for byte;
* the sign-off of ``toroa_dtl_eco2`` with the release bars at -j 8, 2,833 s,
  beside every own check on the ECO 2 layout;
* the shift hold between branches from that sign-off's timing.

The whole run took 6,228 s. The ECO 2 DEF (b22378de...) and netlist
(8fac584e...) equal those of run E3.

The first start of the release, at commit 14e50cd, started the sign-off
beside the hand-off views; its rebuilt check found no LEF abstract in the
build folder yet and stopped with an error, so the run was ended and the
recipe changed to write the views first (commit f8bbc49). An accidental
``make -n release`` in the working copy ran the same ``--release`` sign-off
on run E3's layout (make runs a recipe line that calls make even with -n);
it is not the release run, and its result is given below only as that.

The report::

   SIGNOFF PASS toroa_dtl_eco2: 31 passed; not applicable: antenna, levels, faults
   figures: ... cell_area_um2=8157.2 wire_length_um=6.5483e+05 power_mw=87.667 period_ns=1 setup_slack_ns=0.041193 hold_slack_ns=0.012229 ...

and, line by line, lock, rebuilt (14 of 14), size, structure, design,
bench (16 of 16), coverage, equiv, frozen, crossings, lvs, grid, placement,
parasitics, electrical, slack (51 of 51), corners, rtl, macros, power,
gatesim, exceptions, clocks, constrained, sdc, routing, ir, mutants, drc,
goals (15 of 15) and record (22 of 22, every figure within 2% of run E3's)
passed; antenna (the kit has no antenna rules), levels (no hardened block)
and faults (none listed) had nothing to judge. The goals: setup 0.0412 ns
(at least 0.040), hold 0.0122 ns (at least 0.012), bench rates 100 and 100,
mode switches 14.5 and 11.2 ns, die area 56,046 um2, cells added 1, removed
1, resized 15, moved 0, nets rerouted 4.

Own checks in the same run, on the ECO 2 layout: the clock check with the
60 ps scan_clk key passed in all nine sessions (scan_clk skew 50.0 ps at
SS), ``check_cells: PASS`` (SLVT share 3.24%), ``SCAN PASS: 16 chains``,
``XPROP PASS`` on the patched RTL and on the netlist, and the three
equivalence jobs EQUIVALENT (patched RTL to its netlist, that netlist to
the ECO 1 netlist, the ECO 2 netlist to the ECO 1 netlist register by
register). Shift hold: 169 paths between branches or through a lockup
latch, none under 12 ps, the worst 26.3 ps.

The accidental ``--release`` sign-off in the working copy, on run E3's
layout at -j 4, also ended
``SIGNOFF PASS toroa_dtl_eco2: 31 passed; not applicable: antenna, levels,
faults``.

Figures
=======

Every figure of the release is that of run E3 (``runs/signoff.csv``; run
record ECO 2, sections Run E3 and Before and after, and the generated table
there): setup +41.2 ps in perf at SS (release 1.2: +20.0 ps), hold +12.2 ps
at FF, 8 setup endpoints under 50 ps (25), scan_clk skew 50.0 ps at SS on
the rising edge (64.2 ps), core_clk skew 41.2 ps (40.8 ps), power 87.667 mW
at TT on the workload (estimate: the SRAM power is assumed), IR drop VDD
1.60% and VSS 1.30% (estimate), clock-pin slew 44.4 ps at TT.

Scope
=====

The release run signs off the hand-off layout only. The release 1.1 layout
(``toroa_dtl``) and the ECO 1 layout (``toroa_dtl_eco1``) rebuilt from the
committed files with the SHA-256 that release 1.2's run gave them, which the
run checked; they were signed off with the release bars by release 1.2's
run and were not signed off again here (``make signoff`` signs off all
three).
