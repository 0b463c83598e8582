===========
Release 1.0
===========

Release 1.0 is commit af2b058. Its layout is the final layout of run R10,
rebuilt from the committed files.

Run
===

A clean clone of main was given an empty build folder and ``make release``
at commit aec8409. That run rebuilt the netlist, every layout stage and the
hand-off views, and stopped at its first sign-off call because sign-off
refuses ``--record`` together with ``--release``::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit af2b058 took ``--record`` out of the release recipe, and changed
nothing else. ``make release SIGNOFF_ARGS="-j 6"`` then ran in the same
clone, at af2b058, on the build of the first run, so no stage was built
again. The rebuilt layout equals R10's: the DEF and the synthesized netlist
have the same SHA-256 as R10's, and the GDS differs from R10's in 1,398
bytes, from its library date record on, which were not compared further.

The second invocation took 4,537 s (sign-off 3,915 s at -j 6, then the own
checks), and the first about 11 minutes to rebuild synthesis, the layout and
the views. The sign-off report reads::

   PASS  rebuilt      7 of 7 items passed, 16 s
   PASS  slack        51 of 51 items passed, 1275 s
         setup/perf/SS: 0.019957 ns, u_decode.window_offset[90] to u_decode.px_data[105]
         hold/perf/FF: 0.012229 ns, u_pixfifo.pix_data[7] to u_pixfifo.pix_data[16]/SI
   PASS  drc          3 of 3 items passed, 3634 s
   PASS  mutants      2 of 2 items passed, 3688 s
         note: survivor 105 (control): rtl/dtl_decode.sv:278 ... u_decode.skid_last
         note: survivor 106 (control): rtl/dtl_rdfifo.sv:141 ... u_rdfifo.rd_cleared
   PASS  goals        5 of 5 items passed, 0 s
         die_area_um2 56046 (at most 56046), bench_switch_to_low_ns 12.9, bench_switch_to_perf_ns 10.6
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults

and ``make own-checks`` then passed: clock skew and insertion in every mode
and corner (scan_clk skew 79.7 ps at SS, core insertion 313.0 ps), the cell
mix (SLVT 3.21%, starting utilization 51.94%), 16 of 16 scan chains, and no
unknown control output after reset on the RTL and the synthesized netlist.

The figures of the run were recorded in runs/signoff.csv by a run of their
own (``make signoff SIGNOFF_ARGS="--record -j 5"`` on the same layout), since
a release compares its figures with that file. It also ended SIGNOFF PASS
(29 passed; not applicable: frozen, antenna, levels, faults, record) with
the same goals, its own checks passed, and it wrote the same figures as
before, so runs/signoff.csv is unchanged.

Figures
=======

============================================= ==========================
figure                                        release 1.0
============================================= ==========================
setup, perf at SS                             +20.0 ps (low +45.4, scan shift +1,248.3)
hold, every mode at FF                        +12.2 ps
die area                                      56,045.5 um2 (334.8 x 167.4 um)
mode switch to LOW and back to PERF           12.9 ns and 10.6 ns
decoder rate, scan-out rate                   100% and 100%
power at TT, perf, workload (estimate)        87.65 mW
IR drop, VDD and VSS (estimate)               1.60%, 1.30%
============================================= ==========================

Not checked here
================

The hand-off views of this build are those of commit af2b058. The check of
the timing models against the block (run record Hand-off views and model
check) followed the release, found the 1.0 models looser than the block and
led to corrected models, released with release 1.1 (run record Release
1.1).
