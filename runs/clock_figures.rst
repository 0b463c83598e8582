=====================================
Clock figures for the integration
=====================================

The top level places four copies of the block, so it needs each clock's
insertion delay from its pin and the timing of the forwarded clock
``cfg_clk_out``. The figures below are of the final layout R10 (run R10, flow
at commit 82962eb), with the R10 sign-off run's parasitics (one SPEF for both
corners, because the kit has one set of extraction rules), propagated clocks
and each mode's SDC, one mode and one corner a session. They are generated
by ``make clock-figures``: scripts/clock_figures.tcl runs once for each of
perf, low and scan_shift at SS and FF, and scripts/clock_table.py writes
``clock_figures_table.rst`` from the session logs. The table generator fails
when a session log lacks its closing PASS line or a figure, and it did so
on the first run, when four sessions stopped at an error.

Every figure is the late arrival of the sink's active edge (5% late derate
on cells and nets) counted from the clock edge at the clock pin, so it
includes the modeled input driver (BUFx4, 7 to 10 ps at SS). A sink is a
clock pin of a register, latch or macro that the clock reaches, clock gates
aside. Registers include the lockup latches, and the SRAM clock pins are
listed apart: the eight line banks and the read clocks of the two FIFO
macros on the core tree, and the FIFO macros' write clocks on the fab tree.
The write clocks carry no check in the macro's view, so the timer counts
them as no register's clock pin, and the script takes every macro input
that a clock reaches. In perf and low, ``core_clk`` is the glitch-free mux output
and its sinks exclude those of ``cfg_clk``. In scan_shift the one clock
scan_clk is split by the root cell that each sink hangs from. The SRAM rows
rest on the typical-only SRAM views and are estimates.

.. include:: clock_figures_table.rst

Reading
=======

The core clock reaches its registers in 269.7 to 310.6 ps at SS from
``core_a_clk`` in perf, and 2.4 ps later from ``core_b_clk`` in low, the
difference being the other gate of the mux. FF takes about 0.66 of the SS
delay. The SRAM clock pins lie inside the register spread, at 288.1 to
310.1 ps. fab_clk lands at 222.9 to 253.1 ps at its registers and 263.7 ps at the
FIFO macros' write clocks, and pix_clk at 166.2 to 188.0 ps,
so at the median the pix tree is 60 ps shorter than the fab tree and
113 ps shorter than the core tree. Each maximum is under the specification's
350 ps (420 ps for cfg). The project's clock check reads 6 to 9 ps less on
the same layout, because its own extraction leaves the via resistance at
zero. It also misses the two write clocks, which make the fab_clk spread
40.8 ps at SS instead of the 30.2 ps of its registers (within the 80 ps
limit). The eight clock-generation flops on each PLL pin take no tree:
core_a's are balanced with the core tree (280 ps), core_b's sit right after
its pin buffer (33 ps), and the top needs neither for its own timing. In
scan_shift every clock pin carries the shift clock, and scan_clk reaches the
core and cfg registers 309 to 355 ps after its pin, later than in perf
because the fab and pix roots' scan input and the core mux's scan gate are
slower entries than the functional ones.

Forwarded clock
===============

``cfg_clk_out`` is ``cfg_clk`` buffered to its pin: from ``core_a_clk`` (perf)
or ``core_b_clk`` (low) through the mux gate, the OR of the core mux, four
buffers of the core tree, the cfg gate ``u_clkgen.u_cfg_gate`` (ICGx4) and two
buffers (``clkbuf_0_cfg_clk_out_root``, ``cfg_clk_out_driver``). The SDC
generates cfg_clk from core_clk with edges 1, 2 and 5: its period is two core
periods and it is high for the first core phase (444.5 ps of 1,777.8 ps in
perf, 888.9 ps of 3,555.6 ps in low, a 25% duty cycle).

The rising edge reaches the pin 291.3 ps after the source edge at SS (perf,
late) and the falling edge 332.6 ps after its own source edge, because the
OR3x4 of the core mux falls 26 ps slower than it rises and every buffer after
it adds a few ps more. The high phase at the pin is therefore 485.8 ps in
perf at SS instead of the generated 444.5 ps (466.8 ps at FF), and 930.9 ps
in low. The AXI4-Lite budgets are timed against this pin in the SDC, so
the difference is already inside the sign-off; it matters to a top that
uses the falling edge of ``cfg_clk_out``.

Not checked
===========

The typical corner was not run. Early arrivals are given only for the
forwarded clock. The figures use the kit's own cell views, not the sign-off
run's copies, and were compared with the sign-off run's mean arrivals and
its slack list only through the paths of the worst-path record
(runs/worst_paths.rst), which agree to the 0.1 ps.
