=====================================
Clock gating and the second synthesis
=====================================

The first synthesis inferred no clock gate. Its own analysis does not trace
a clock through the root multiplexers and gates of the clock generation, so
the registers behind them had no clock there: no enable was turned into a
gate, and their paths were built without timing. A synthesis copy of the flow
constraints (constraints/synth.sdc) now starts each clock at its root cell
output.

============================== ============ ============
figure (S1, S2)                S1 5a6501e   S2 03144eb
============================== ============ ============
cells, macros included         41,725       36,352
registers                      10,945       11,085
clock gates                    4            1,004
standard-cell area             6,134.6 um2  5,761.9 um2
SLVT share                     3.3%         4.6%
============================== ============ ============

S2 also has the frozen RTL: registered AXI4-Lite readies, kit-cell root
multiplexers and a 64-entry descriptor FIFO. The flow constraints timed the
S2 netlist with positive setup slack on every clock at SS with ideal clocks.

With about 8,000 tree, hold and repair cells the plan expects about 44,000
instances at DECODE_PIXELS = 4 and about 38,000 at 2, so the width stays at 4.
The routed final layout (R6) holds 48,693 standard cells and 10 macros, so
the planned size of about 50,000 is corrected to about 49,000.
