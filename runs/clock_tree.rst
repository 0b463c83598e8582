=================================
Clock insertion, skew and shift
=================================

R2 (commit 1faf7c7) was the first layout of the frozen RTL. The flow's own
timing met setup and hold at both corners, and the router left no marker.
The project's own checks (``make own-checks``, extracted parasitics, 5%
derates) then found three misses:

======================================= ========== ========== ==========
figure at SS, perf                      R2         R3         R4
======================================= ========== ========== ==========
core_clk insertion (limit 350 ps)       362.3      303.1      325.1
core_clk skew (limit 80 ps)             80.0       80.3       92.5
fab_clk insertion (limit 350 ps)        303.8      255.9      253.7
cfg_clk insertion (limit 420 ps)        352.1      293.7      295.9
scan shift, chains that fail            15 of 16   not run    0 of 16
======================================= ========== ========== ==========

Insertion. The root cells of the clock generation were in the netlist at
the smallest drive, as the RTL instantiates them: the core mux's gate
(ICGx1) and its OR (OR3x1) took 21.6 and 35.7 ps. R3 swaps every root cell
for its strongest SLVT form before the tree is built (ICGx4, OR3x4, AO22x2),
which took 59 ps off core_clk and 48 ps off fab_clk.

Skew. The earliest core_clk sinks are the SRAM clock pins, whose copies of
the nearest leaf buffer are fed ahead of the registers' clock gates, and the
latest are registers behind the inferred clock gates. R4 put one more tree
buffer in front of each SRAM pin. Bank 2 moved later by 10 ps, but bank 7's
buffer was legalized away from its pin and became the latest sink, so R4
made the skew worse and the buffer was taken out again. The skew stays a
listed miss at about 80 ps.

Shift. 15 of 16 chains failed the shift simulation on R2: the clock gates
that synthesis inferred had their test enable tied low, so in shift the
flops behind a closed gate took no clock. The scan stitch now joins the test
enable of every inferred clock gate to the scan_en tree (1,000 gates); all
16 chains pass on R4.

R5 took the extra SRAM buffer out again and was superseded before its own
checks ran, when sign-off on R2 showed ports without buffers and an IR-drop
miss; R6 (commit 2572c61) carries every change and is the final layout.
Its own checks read core_clk insertion 316.9 ps and skew 86.9 ps at SS, and
all 16 chains pass the shift simulation. R3 to R5 were runs of the working
tree into their own folders, made to judge these changes.
