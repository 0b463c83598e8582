===========
Release 1.1
===========

Release 1.1 is commit b5b4b00. Its layout is the final layout of run R10,
the layout of release 1.0, rebuilt from the committed files; its timing
models and the scripts that write them are those corrected after release
1.0 (release notes, section Release 1.1).

Run
===

A clean clone of main at b5b4b00 was given an empty build folder and ran
``make release SIGNOFF_ARGS="-j 6"`` (no -j for make itself) from 17:56 to
20:19 UTC, 8,626 s in all, with exit status 0:

* synthesis and every layout stage, 6 minutes;
* the hand-off views, 45 minutes, one session at a time; the scan_shift
  block sessions spend 14 minutes each on the latest register clock arrival;
* the whole sign-off with the release bars, 4,927 s at -j 6;
* the project's own checks, 11 minutes.

The rebuilt DEF and synthesized netlist have the same SHA-256 as R10's
(cb860d3a... and 22359695...), and the six models and the LEF abstract built
in the run are equal byte for byte to those committed in views/. The
sign-off report reads::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 23 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 92 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 291 s
   PASS  crossings    11 of 11 items passed, 348 s
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  equiv        6 of 6 items passed, 656 s
   PASS  lvs          7 of 7 items passed, 755 s
   PASS  placement    4 of 4 items passed, 811 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  power        6 of 6 items passed, 1468 s
   PASS  grid         7 of 7 items passed, 1552 s
   PASS  parasitics   3 of 3 items passed, 1964 s
   PASS  electrical   19 of 19 items passed, 1964 s
   PASS  slack        51 of 51 items passed, 1974 s
   PASS  corners      14 of 14 items passed, 1974 s
   PASS  macros       11 of 11 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2263 s
   PASS  routing      6 of 6 items passed, 2641 s
   PASS  gatesim      18 of 18 items passed, 2657 s
   PASS  drc          3 of 3 items passed, 3677 s
   PASS  mutants      2 of 2 items passed, 3694 s
   PASS  exceptions   3 of 3 items passed, 4916 s
   PASS  clocks       24 of 24 items passed, 4916 s
   PASS  sdc          33 of 33 items passed, 4925 s
   PASS  constrained  26 of 26 items passed, 4925 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults

with the notes of release 1.0 (mutant survivors 105 and 106, SRAM paths as
estimates, one set of RC rules for both corners). Its figures are those of
runs/signoff.csv: setup +19.957 ps (perf SS), hold +12.229 ps (FF), die area
56,046 um2, power 87.654 mW (estimate), mode switches 12.9 and 10.6 ns,
decoder and scan-out rates 100%.

``make own-checks`` then passed: clock skew and insertion in every mode and
corner (scan_clk skew 79.7 ps at SS; core insertion 310.6 ps in perf and
313.0 ps in low at SS), the cell mix (SLVT 3.21%, starting utilization
51.94%), 16 of 16 scan chains, and no unknown control output after reset on
the RTL and the synthesized netlist.

Timing models
=============

``make handoff-check`` on the same views (run record Hand-off views and
model check) passes at a limit of 0.2 ps: no model is looser than the block
by more than 0.125 ps (wb_in hold at SS). The AXI4-Lite ports are 20 to 36
ps tighter than the block, and the models' s_axil_in hold slack at FF is
-3.0 ps (perf) and -3.4 ps (low).

CI
==

``.ci/run`` on a clean clone at f7cfce9 (b5b4b00 and two commits of
documents), with an empty HOME, passed 8 of 8 steps in 1,086 s.
