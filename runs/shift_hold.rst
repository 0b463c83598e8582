==============================================
Header queue, SRAM clock copies and shift hold
==============================================

Three layouts followed R7. R8 is the R7 flow on the netlist of the header
queue change (commit f79cc1e), which the decoder-rate goal called for. R9
changed how the SRAM clock pins join the tree, and R10 added an ECO round for
hold in scan shift. R10 is the final layout.

R8
==

The whole sign-off run on R8 was stopped once its timing had run. Every check
up to then passed, bench, coverage, rtl, equivalence, grid, power and
electrical among them, except one item::

   FAIL  slack        50 of 51 items passed
         fail hold/scan_shift/FF: -0.012562 ns (at least 0), u_regs.active[94]$_SDFFE_PP0P_/QN
              to u_fetch.src_base[17]$_SDFFE_PP0P_/D; 17 of 24632 endpoints miss, by 0.09389 ns in all

The project's clock check read 81.0 ps of scan_clk skew at SS (limit 80),
with banks 6 and 7 the latest sinks at 349.1 and 350.0 ps.

SRAM clock copies (R9)
======================

The tree step of R7 copied only leaves of the deepest level. On R8 the
nearest such leaf to banks 6 and 7 lay 67 um away, behind the channel's
gated registers, and the long wire made both copies 20 ps later than the
leaf's own registers. Bank 1 and bank 7 had also copied the copies made for
banks 0 and 6, because a copy joined the tree before the next search.

The tree step now times every leaf once, before the first copy, by the
arrival at its registers, and gives each SRAM pin the leaf whose arrival
plus 0.3 ps a micrometre of wire to the pin comes nearest the median of the
root. The rate of 0.3 ps a micrometre is what R8 showed: the copies 29.5 um
and 67 um from their leaves came 7 and 20 ps after its registers.

Shift-mode hold (R10)
=====================

In scan_shift every flop's D pin is still timed, and the cfg registers launch
on a branch through the cfg clock gate. The flow times hold with both corners
loaded, and the cfg clock's latency at the fast corner then takes the slow
delays up to its gate, so the flow did not see the paths that sign-off
failed. The ECO stage now runs twice. The first round reads the scan_shift
constraints with the fast corner alone, as sign-off does, and repairs hold.
The second round is the functional one of before, at both corners.

========================================= ========== ========== ==========
figure                                    R8         R9         R10
========================================= ========== ========== ==========
core_clk skew at SS (own check)           54.9 ps    41.0 ps    41.0 ps
scan_clk skew at SS (own check)           81.0 ps    74.2 ps    74.1 ps
worst hold, scan_shift, fast, flow        not seen   -11.3 ps   +12.7 ps
flow setup slack, core_clk, SS            +30.8 ps   +15.4 ps   +15.4 ps
flow hold slack, fast                     n/a        +10.0 ps   +9.9 ps
standard cells (no taps or fill)          n/a        49,745     50,071
========================================= ========== ========== ==========

The R9 hold figure in shift is the first ECO round's own reading before its
repair on R10, whose database before that round is the one of R9. The R8
layout was replaced before its flow hold figure and cell count were kept.

Sign-off on R10
===============

``make signoff SIGNOFF_ARGS=--record`` on R10 (commit 82962eb) ran the whole
sign-off in perf, low and scan_shift at SS, TT and FF, and then every own
check. It ended::

   SIGNOFF PASS toroa_dtl: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

and ``make own-checks`` passed: clock skew and insertion in every mode and
corner, the cell mix, 16 of 16 scan chains, and the four-state reset check
on the RTL and the synthesized netlist. Excerpts of the report::

   PASS  slack        51 of 51 items passed
         setup/perf/SS: 0.019957 ns, u_decode.window_offset[90] to u_decode.px_data[105]
         hold/perf/FF: 0.012229 ns, u_pixfifo.pix_data[7] to u_pixfifo.pix_data[16]/SI
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.6044 % (at most 3), 11.2 mV at clkbuf_leaf_14__13264_ (124.092, 47.25)
         drop/VSS: 1.3021 % (at most 3), 9.12 mV at clkbuf_leaf_14__13264_ (124.092, 46.98)
   PASS  clocks       24 of 24 items passed
         slew/perf/TT: 44.44 ps (at most 60), u_pixfifo.storage[14][36]/CLK
   PASS  goals        2 of 2 items passed
         bench_decoder_rate_pct: 100 (at least 100)
   PASS  mutants      all 30 of 30 caught; control 18 of 20 caught
   PASS  drc          ran 258 rules, 0 violations
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The two control mutants that survive, 105 and 106, cannot be seen at any
port, and the unit benches catch them (see the verification notes). The
drop figures and the paths into the SRAMs rest on the assumed SRAM power and
the typical-only SRAM views, and are estimates. The run took 90 minutes.
