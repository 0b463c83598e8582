=================================
First synthesis and decoder width
=================================

The first synthesis of the whole design (commit 5a6501e, ``make synth``,
slow corner, three thresholds, flops restricted to scan-swappable DFFHQN)
counted the cells that decide DECODE_PIXELS.

================ ========= ========= ======================
DECODE_PIXELS    cells     registers standard-cell area um2
================ ========= ========= ======================
4                41,725    10,945    6,134.6
2                34,412    n/a       n/a
================ ========= ========= ======================

The count includes the ten macros. The plan adds about 8,000 clock-tree, hold
and repair buffers, so width 4 comes to about 49,700 instances and width 2 to
about 42,400. Width 4 is nearer 50,000 and stays. The planned size needs no
correction.

Thresholds at synthesis: RVT 90.6%, LVT 6.1%, SLVT 3.3% of standard cells,
against the 32% SLVT limit.

The synthesis estimate (ideal clocks, wires by fan-out) gave a worst slack of
-232.8 ps. The paths behind it were the AXI4-Lite ready outputs, which
depended on the core reset through logic and had almost no time against the
cfg_clk_out budget, and bounded crossing paths. The ready outputs were moved
onto registers before the RTL freeze.

Synthesis inferred no clock gate: registers behind the root multiplexers get
no clock in its own analysis. This was left open at this run.
