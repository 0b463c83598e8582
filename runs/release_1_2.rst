===========
Release 1.2
===========

Release 1.2 is commit 9ba2cfc. It hands off the layout of functional
ECO 1 (stage 8_eco1), in which FETCH.OUTSTANDING resets to 48 in place of
32, made on the routed database of release 1.1. The release 1.1 layout still
builds from rtl/, constraints/ and flow/ with the DEF and netlist of R10, and
both layouts are signed off: release 1.1's as ``toroa_dtl`` and the ECO's as
``toroa_dtl_eco1`` (release notes, section Release 1.2).

The ECO
=======

At the reset value of 32 the workload run reads ``decoder_rate_pct`` 86.2 at
the plan's 100 ns of fabric latency, where 48 holds 100 up to 105 ns (run
record Fabric latency tolerance). The field's bit 4 is the only one that
differs (32 is 0b100000 and 48 is 0b110000), so three register bits change:
bit 23 of the shadow, pending and active sets.

The registers' reset is synchronous, and synthesis folded it into each bit's
next-state gate (an AO32 whose enables carry the core reset). ``make eco1``
runs ``eco/eco1/layout.tcl`` on ``build/layout/7_eco.odb``. It finds the six
registers of the field in each set by name, checks that their names carry
the reset values of 32, and takes the three whose value changes. It follows
the core reset from the reset synchronizer's scan mux
(``u_clkgen.u_core_rst.u_scan_mux``) through its buffers and inverters,
checks that each register's next-state logic reads a copy of it within three
gates, and puts an OR2x2 of the old next state and the nearest active-high
copy of the reset before the D pin. Each gate takes the nearest run of
filler sites (three fillers) within six rows of its register, with every
existing cell where it was. The eight touched nets lose their wires and are
routed again (incremental global route, then detailed route), fillers close
the rest, and the stage writes its database, DEF, netlist and GDS. The
stage's report (``build/layout/8_eco1_edits.rpt``)::

   u_regs.shadow\[23\]$_SDFFE_PP0P_: next state reads net2800, net2813; eco1_reset_shadow_outstanding at (239.382, 8.910) um, 0.31 um from the D pin, 3 fillers taken, OR with _14834_ (driver 23.9 um away)
   u_regs.pending\[23\]$_SDFFE_PP0P_: next state reads _14834_; eco1_reset_pending_outstanding at (248.400, 24.570) um, 0.52 um from the D pin, 3 fillers taken, OR with net5341 (driver 28.9 um away)
   u_regs.active\[23\]$_SDFFE_PP0P_: next state reads _14834_, net2800; eco1_reset_active_outstanding at (250.290, 24.570) um, 0.31 um from the D pin, 3 fillers taken, OR with net5341 (driver 30.6 um away)
   cells added: 3
   fillers taken: 9
   nets rerouted: 8 (_14834_, _15448_, _15786_, _16129_, net5341, eco1_reset_shadow_outstanding_next, eco1_reset_pending_outstanding_next, eco1_reset_active_outstanding_next)

The detailed router left no marker and no antenna violation. In a copy of
the script that gives the old value as 40, the stage stopped before any
change::

   eco: u_regs.shadow\[22\]$_SDFFE_PP0P_ resets to 0, not to bit 3 of 40

The registers keep their names from synthesis, so three of them still end
in PP0P although they now reset to 1.

.. image:: eco1_cells.png

The picture (``make eco1-pictures``) shows the part of the register block
that holds the three gates (highlighted), 38 x 36 um.

Census
------

The goals of ``signoff/toroa_dtl_eco1.toml`` were set from the plan above
before the sign-off run, and its ``frozen`` check compares the ECO layout with
the release 1.1 DEF, keeping ports, pins, pin order, outline, clock tree and
placement.

============= ==== ===== ========================================================
figure        goal found what
============= ==== ===== ========================================================
cells_added   3    3     the three OR gates
cells_removed 0    0     the nine fillers under them are not counted as cells
cells_resized 0    0
cells_moved   0    0
nets_rerouted 8    8     three old next-state nets, three new ones and two copies
                         of the core reset that gain loads
============= ==== ===== ========================================================

Equivalence
===========

The patched RTL was synthesized by the release's script (``make
eco1-synth``) as the reference. Three runs of the equivalence checker, in
``make eco1-equiv`` and ``make eco1-diff``:

===================================== ================= ============== ====== ===========================
golden against candidate              mode              compare points time   verdict
===================================== ================= ============== ====== ===========================
patched RTL, its netlist              replace, free     3,179          28 s   EQUIVALENT
patched netlist, ECO netlist          settled, free     28,349         5 s    EQUIVALENT
release 1.1 netlist, ECO netlist      paired by name    50,473         3 s    NOT-EQUIVALENT, 3 points
===================================== ================= ============== ====== ===========================

The third run lists exactly the next states of the three changed registers,
each with a witness that holds ``core_rst_n`` low; ``scripts/eco_points.py``
fails it on any other point or a truncated list, and failed as expected when
given ``u_regs.pending[22]`` in place of ``u_regs.pending[23]`` and when given
an equivalent report::

   compare points: 50473 of 50473
   differing points: 3
     u_regs.active[23]$_SDFFE_PP0P_:data (witness: core_rst_n=0)
     u_regs.pending[23]$_SDFFE_PP0P_:data (witness: core_rst_n=0)
     u_regs.shadow[23]$_SDFFE_PP0P_:data (witness: core_rst_n=0)
   eco points: PASS, only the expected registers differ

The replace job run directly on a routed netlist gives no answer, on the
ECO netlist ("no relation between the registers was found" after 838 s) as
on the release 1.1 netlist, so the ECO netlist is proved against the patched
RTL through its synthesized netlist (tools README).

Sign-off's ``equiv`` (the ECO netlist against the patched netlist) and
``rtl`` (against the patched RTL) passed in the configuration
``toroa_dtl_eco1``. Their unproved points are those of release 1.1: in both,
the three scan lockup latches, which only the layout has and which are
compared in functional mode; in ``rtl`` also the eight upper bits of
``u_fetch.u_pages.page_index`` (6 to 13), which rest on 64 random runs of
20,000 cycles.

Testbench
=========

The patched testbench (verification notes, section ECO 1 testbench) reads
FETCH after power-on, after each core reset alone in mid-traffic and after
all resets together, and runs the workload, stall and mode-switch runs
without writing FETCH.OUTSTANDING. On the unpatched RTL (bench and model
patches alone) every run failed, and the workload run printed::

   BENCH FAIL 108.304 ns register port: register 038 read 00340020, expected 00340030 (mask ffffffff)
   FIGURE decoder_rate_pct 86.2

On the patched RTL (``make eco1-bench``)::

   fabric latency 100.0 ns, FETCH.OUTSTANDING 48 (reset value), at most 48 bursts in flight
   FIGURE decoder_rate_pct 100.0
   BENCH PASS

Release run
===========

A clean clone of main at 9ba2cfc was given an empty build folder and ran
``make release`` (no -j for make itself; each sign-off at -j 4) from 00:28
to 02:48 UTC, 8,398 s in all, with exit status 0:

* synthesis and every layout stage of release 1.1, the ECO stage and the
  synthesis of the patched RTL, 7 minutes;
* the sign-off of ``toroa_dtl`` with the release bars, 5,877 s, beside the
  hand-off views from the ECO database (two sessions at a time, 23 minutes)
  and then the sign-off of ``toroa_dtl_eco1`` with the release bars, 5,809 s;
* the own checks on the ECO layout and the ECO's equivalence runs, 13
  minutes.

Memory peaked at 35 GB with both sign-offs running. The rebuilt release 1.1
DEF and synthesized netlist have R10's SHA-256 (cb860d3a... and
22359695...), the ECO DEF (edd7c158...) and netlist (63372a4e...) equal
those of run E1, and the views built in the run equal those committed in
views/. The two reports read::

   SIGNOFF PASS toroa_dtl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS toroa_dtl_eco1: 31 passed; not applicable: antenna, levels, faults

and for ``toroa_dtl_eco1`` in full::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 83 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 91 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    11 of 11 items passed, 342 s
   PASS  frozen       6 of 6 items passed, 609 s
   PASS  grid         7 of 7 items passed, 854 s
   PASS  lvs          7 of 7 items passed, 924 s
   PASS  coverage     3 of 3 items passed, 999 s
   PASS  equiv        6 of 6 items passed, 1007 s
   PASS  placement    4 of 4 items passed, 1319 s
   PASS  rtl          7 of 7 items passed, 1666 s
   PASS  parasitics   3 of 3 items passed, 1807 s
   PASS  electrical   19 of 19 items passed, 1808 s
   PASS  slack        51 of 51 items passed, 1814 s
   PASS  corners      14 of 14 items passed, 1814 s
   PASS  power        6 of 6 items passed, 1933 s
   PASS  bench        16 of 16 items passed, 2023 s
   PASS  macros       11 of 11 items passed, 2234 s
   PASS  ir           2 of 2 items passed, 3109 s
   PASS  routing      6 of 6 items passed, 3272 s
   PASS  gatesim      18 of 18 items passed, 4744 s
   PASS  exceptions   3 of 3 items passed, 4887 s
   PASS  clocks       24 of 24 items passed, 4888 s
   PASS  constrained  26 of 26 items passed, 4898 s
   PASS  sdc          33 of 33 items passed, 4898 s
   PASS  mutants      2 of 2 items passed, 5705 s
   PASS  drc          3 of 3 items passed, 5809 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s

The notes are those of release 1.1 (mutant survivors 105 and 106, SRAM power
and paths as estimates, one set of RC rules for both corners, page_index on
random runs in ``rtl``). Every own check then passed on the ECO layout: clock
skew and insertion in every mode and corner (scan_clk 79.7 ps at SS), the
cell mix (SLVT 3.21%, starting utilization 51.94%), 16 of 16 scan chains,
no unknown control output after reset on the patched RTL and its netlist,
and the three equivalence runs above.

Before and after
================

The release 1.1 column holds the sign-off figures of ``toroa_dtl`` from this
run and the own-check figures of the release 1.1 run (runs/release_1_1.rst),
both on the same layout. The ECO 1 column holds ``toroa_dtl_eco1`` and the
own checks of this run. Rows whose change reads "none" agree to the digits
shown. The release 1.1 layout's sign-off figures in this run equal those of
the release 1.1 run in every figure but the simulator's run time.

.. include:: release_1_2_table.rst

The figures that move, and why:

* Three cells and 0.26 um2 of cell area, the three OR2x2 gates, which also
  add 0.0005 points of utilization.
* The synthesized netlist that sign-off holds as the equivalence reference
  is the patched RTL's, 35,614 logic cells against release 1.1's 35,785.
  Synthesis of the changed RTL came out 171 cells smaller; the layout still
  holds release 1.1's netlist plus the three gates.
* Power falls by 0.06 uW (87.65443 against 87.65450 mW): clock power by 0.07
  uW and combinational by 0.09 uW, internal power up by 0.02 uW. The
  rerouted nets change the coupling capacitance of 647 nets (the wire
  capacitance rises by 3.6 fF in all), and the activity comes from the
  patched bench's workload run, which starts 6 ns later because of the FETCH
  read after power-on (frame from 1,707 to 65,709 ns against 1,701 to 65,703).
* Below the digits of the table, clock arrivals move by less than 0.001 ps
  and slacks by at most 0.002 ps, through the same coupling changes.
* The bench's mode switches read 14.5 and 11.2 ns against 12.9 and 10.6 ns
  (limit 30 ns). The patched run reaches each request 6 ns later, so it
  meets core_a_clk and core_b_clk at other phases, and a switch's time
  depends on those phases through the synchronizers of the core mux. This
  was not traced further than the shifted start.
* The sign-off DRC counts three more markers of the stock rules that it does
  not judge (86,826 against 86,823), and the ECO adds 30 vias.

Hand-off
========

``make handoff`` wrote every view from the ECO database (run record Hand-off
views and model check, section Release 1.2). ``make handoff-check`` passes:
no model is looser than the block by more than 0.125 ps, and the abstract
agrees with the routed DEF.

CI
==

``.ci/run`` on a clean clone with an empty HOME passed 9 of 9 steps, the
ECO's bench among them: in 929 s on 51ec846, in 1,044 s on ff9974b (run
beside the release run) and in 795 s on 6525b79, which differs from the
release commit in documents, run records and the table's generator only.

Not checked
===========

The pending and active sets' reset value shows at no port and rests on the
equivalence runs. The patched unit bench of the registers was run in a
patched working copy and is not part of ``make unit-tests``, which runs the
release 1.1 benches. The ECO's timing was read from the flow's extraction in
the stage and from sign-off; no separate path report was made for the three
new gates, whose paths start at the core reset synchronizer and end at
cfg_clk registers with more than 300 ps of slack in the flow's report.
