====
Runs
====

One row per run that reached a stage. Setup slack (WNS, TNS) is at the slow
corner with the flow constraints and the flow's own extraction, hold is the
worst hold slack at the fast corner, both in ps. Area is the standard-cell
area in um2 without macros, taps and fill. DRC counts the router's markers.
Each run that decided something has a record in this folder.

===== ========== =============== ========= ========= ========= ========== ===== ========== =============================
run   commit     stage reached   WNS       TNS       hold      overflow   DRC   area um2   record
===== ========== =============== ========= ========= ========= ========== ===== ========== =============================
S1    5a6501e    synthesis       -232.8    -8,044    n/a       n/a        n/a   6,134.6    ``first_synthesis.rst``
P1    2c2c5a0    placement       -336.1    -4,177    n/a       n/a        n/a   n/a        ``first_layout.rst``
R1    2339fff    ECO, GDS        -238.0    n/a       -17.6     2 tracks   0     8,127      ``first_layout.rst``
S2    03144eb    synthesis       +4        0         n/a       n/a        n/a   5,761.9    ``clock_gating.rst``
R2    1faf7c7    ECO, GDS        +43.7     0         +9.8      1 track    0     7,977      ``clock_tree.rst``
R3    (tree)     ECO, GDS        +22.0     0         +11.0     3 tracks   0     7,917      ``clock_tree.rst``
R4    (tree)     ECO, GDS        +52.0     0         +10.4     3 tracks   0     7,816      ``clock_tree.rst``
R5    (tree)     ECO, GDS        +41.1     0         +11.7     13 tracks  0     n/a        ``clock_tree.rst``
R6    2572c61    sign-off        +41.9     0         +10.2     6 tracks   0     7,969      ``final_signoff.rst``
R7    5a52b35    ECO, GDS        +27.9     0         +12.8     0 tracks   0     8,128      ``power_grid.rst``
R8    d31c8bb    sign-off        +30.8     0         n/a       n/a        0     n/a        ``shift_hold.rst``
R9    4c18e10    ECO, GDS        +15.4     0         +10.0     0 tracks   0     8,125      ``shift_hold.rst``
R10   82962eb    sign-off        +15.4     0         +9.9      0 tracks   0     8,151      ``shift_hold.rst``
1.0   af2b058    release         +15.4     0         +9.9      0 tracks   0     8,151      ``release_1_0.rst``
1.1   b5b4b00    release         +15.4     0         +9.9      0 tracks   0     8,151      ``release_1_1.rst``
E1    6fc2077    ECO, sign-off   +15.4     0         +9.9      n/a        0     8,151      ``release_1_2.rst``
1.2   9ba2cfc    release         +15.4     0         +9.9      n/a        0     8,151      ``release_1_2.rst``
E2    768a408    ECO, sign-off   +44.5     0         n/a       n/a        0     8,157      ``eco2.rst``
E3    14e50cd    ECO, sign-off   +39.9     0         n/a       n/a        0     8,157      ``eco2.rst``
1.3   f8bbc49    release         +39.9     0         n/a       n/a        0     8,157      ``release_1_3.rst``
R2-0  4d6d3da    ECO, GDS        +19.4     0         +10.3     0 tracks   0     8,067      ``revision_2_0.rst``
R2-A  (trial)    ECO, GDS        +43.6     0         +10.6     23 tracks  0     7,898      ``revision_2_0.rst``
R2-B  1a0eb18    sign-off        n/a       0         n/a       n/a        0     7,865      ``revision_2_0.rst``
R2-C  (trial)    ECO, GDS        +47.3     0         +3.6      4 tracks   0     7,844      ``revision_2_0.rst``
R2-D  5757cab    sign-off        +48.9     0         +7.5      18 tracks  0     7,871      ``revision_2_0.rst``
R2-E  (trial)    ECO, GDS        +48.6     0         +4.6      8 tracks   0     7,881      ``revision_2_0.rst``
R2-F  a400e74    sign-off        +55.5     0         +13.4     0 tracks   0     7,866      ``revision_2_0.rst``
R2-G  (trial)    ECO, GDS        +33.3     0         +10.8     15 tracks  0     7,841      ``revision_2_0.rst``
2.0rc d676e69    release         +55.5     0         +13.4     0 tracks   0     7,866      ``revision_2_0.rst``
R2-H  ac490cb    ECO, GDS        n/a       0         n/a       2 tracks   0     n/a        ``revision_2_0.rst``
R2-I  (trial)    ECO, GDS        n/a       0         n/a       n/a        0     n/a        ``revision_2_0.rst``
R2-J  b03025e    sign-off        +50.6     0         +4.0      2 tracks   0     7,697      ``revision_2_0.rst``
2.0   794ba0d    release         +50.6     0         +4.0      2 tracks   0     7,697      ``revision_2_0.rst``
B1200 29dbe58    timing          +8.0      0         +9.7      n/a        n/a   7,697      ``grade_1200.rst``
G1    bf5f63e    ECO, GDS        +28.4     0         +9.8      n/a        0     7,697      ``grade_1200.rst``
G2    ef845b3    sign-off        +28.4     0         +9.8      n/a        0     7,697      ``grade_1200.rst``
2.1   64256c0    release         +28.4     0         +9.8      n/a        0     7,697      ``grade_1200.rst``
F1    1558e9a    ECO, GDS        +50.6     0         +7.6      2 tracks   0     n/a        ``release_2_2.rst``
F2    9549431    ECO, GDS        +50.6     0         +2.2      2 tracks   0     7,701      ``release_2_2.rst``
F2P   9549431    power           n/a       n/a       n/a       n/a        n/a   7,701      ``release_2_2.rst``
FG    9549431    ECO, GDS        +30.0     0         +10.3     n/a        0     7,701      ``release_2_2.rst``
F2R   07f4c19    sign-off        +58.2     0         +10.3     n/a        0     7,701      ``release_2_2.rst``
FGR   07f4c19    sign-off        +30.0     0         +10.3     n/a        0     7,701      ``release_2_2.rst``
2.2   121ec94    release         +30.0     0         +10.3     n/a        0     7,701      ``release_2_2.rst``
===== ========== =============== ========= ========= ========= ========== ===== ========== =============================

Bench runs that decided something have records here too.
``fabric_latency.rst`` gives the fabric latency that the frozen design
tolerates.

Run 1.0 is R10 rebuilt from a clean checkout and signed off with the release
bars; its sign-off and the record run on the same layout both passed. Run
1.1 is the same layout, rebuilt again with the corrected timing models, and
signed off with the release bars. The
closure record of R10 (hold buffers, placed timing) is in
``closure_record.rst``, its worst paths and scan_clk skew in
``worst_paths.rst`` and its clock figures in ``clock_figures.rst``.

Run E1 is functional ECO 1 (FETCH.OUTSTANDING resets to 48) on the routed
database of release 1.1, signed off as ``toroa_dtl_eco1`` with ``--record``.
Run 1.2 rebuilt both layouts from a clean checkout and signed off both with
the release bars; its hand-off views come from the ECO layout.

Run E2 is timing ECO 2 on the routed database of release 1.2, signed off as
``toroa_dtl_eco2`` with ``--record``; every check passed but one goal of its
census (24 rerouted nets against 7). Its stage times in perf with OpenROAD's
extraction, not with the flow constraints and the layout tool's extraction,
so its WNS is not comparable with the rows above and its hold at the fast
corner is left out (sign-off: +45.4 ps setup, +12.2 ps hold). Run E3 is the
same ECO with every gate in place and the touched nets routed with every
other net's wiring held, signed off with ``--record``: every goal passed
(+41.2 ps setup, +12.2 ps hold, 4 rerouted nets); the rebuilt check failed
on the LEF abstract, which the hand-off rebuild beside the run had
rewritten, and passed once the views were committed. Run 1.3 rebuilt every layout
from a clean checkout, checked the release 1.2 layouts' checksums and
signed off the ECO 2 layout with the release bars (SIGNOFF PASS).

Runs R2-0 to R2-E lay the block out again from the rolled-in sources
(revision 2.0). R2-0 is the flow of release 1.3 on them, R2-A to R2-E the
revision's flow and its trials; their hold figures come from the layout
session with both corners loaded and the last round's own extraction, so
they read lower than sign-off's. R2-B's flow report was overwritten by
R2-D's in the same build folder; its sign-off stopped on crossings. R2-D's
own clock check then missed core_clk skew and insertion, which R2-F's
clock-gate copies mend; R2-F is the layout of record, signed off with
``--record`` (SIGNOFF PASS). R2-G tried lockup latches at the median and
was not taken. Run 2.0rc rebuilt R2-F from a clean checkout and signed it
off with the release bars (SIGNOFF PASS); three own keys and the routed
netlist's equivalence proof stay listed, so it is not release 2.0.
R2-H weighs the tree's links at both corners and buffers a lockup latch
that clocks first in shift (3,815 hold buffers, scan_clk 55.3 ps); its
flow figures were overwritten by R2-J's in the same build folder. R2-I
tried wider clock wires and was not taken. R2-J adds the hold-buffer
recovery of the functional round (2,292 hold buffers) and is the layout of
record, signed off with ``--record`` (SIGNOFF PASS, every own check
passing); its flow hold figure comes from the layout session with both
corners loaded (sign-off +9.74 ps).
Run 2.0 rebuilt R2-J from a clean checkout of 794ba0d and signed it off
with the release bars beside every own check (SIGNOFF PASS, make release
exit 0): release 2.0.

Runs B1200, G1 and G2 belong to the 1,200 MHz grade, whose rows give
sign-off's figures under the grade's constraints (core_a at 833.3 ps) on
OpenROAD's extraction, equal to the flow's for a stage that only swaps and
reroutes five nets. B1200 times release 2.0's layout under the grade; G1 is
the grade's ECO stage (137 threshold swaps, the mux gate rebuilt, five nets
rerouted with every other net held, 0 markers) with its first sign-off
tries; G2 is the grade's record run (29 passed, goals 9 of 9; its rebuilt
check passed once the grade's views were committed). Run 2.1 rebuilt both
layouts from a clean checkout of 64256c0 and signed off both grades with
the release bars beside every own check (SIGNOFF PASS for toroa_dtl and
toroa_dtl_1200, make release exit 0): release 2.1. Its row gives the
grade's figures; the base grade's are those of row 2.0.

Runs F1 to FGR belong to release 2.2, the repaired RTL laid out again. F1
is the flow unchanged: sign-off read hold +5.35 ps at the pass-through
inputs, under the 8 ps goal. F2 times the inputs 6 ps early in the
functional ECO round, so its own hold column reads 6 ps low. F2P is F2 with
the 1,200 MHz workload, for the grade's power goal; FG is the grade's stage
on F2 (211 swaps, the mux gate rebuilt, five nets rerouted, 0 markers), and
its row gives sign-off's figures under the grade's constraints. F2R and FGR
are the record runs of both grades (SIGNOFF PASS, 29 and 30 passed). Run
2.2 rebuilt both layouts from a clean checkout of 121ec94 byte for byte and
signed off both grades with the release bars (SIGNOFF PASS for toroa_dtl
and toroa_dtl_1200); make release exited 2 on the grade's model check
alone. Its row gives the grade's figures; the base grade's are those of row
F2R.

The hand-off views of R10 and the check of their timing models against the
block are recorded in ``handoff_views.rst``.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
configuration. It is
written by ``signoff run --record`` (``make signoff SIGNOFF_ARGS=--record``),
and later runs are held to it within 2%.
