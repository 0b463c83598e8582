# Toroa-DTL

Toroa-DTL is one scan-out pipe of a phone display processor: a detiler with
90/270-degree rotation and mirror. It reads 4x4 tiles of RGBA1010102 pixels
(raw or coded) over a 128-bit AXI4 read port, expands them at four pixels per
core cycle, rotates and mirrors them into line order in eight 256x256 SRAM line
banks, and drains the lines at two pixels per pix_clk on a 60-bit RGB101010
valid/ready output. A neighbour pipe's 576-bit writeback bus passes through in
two fab_clk flop stages. The block is flat, hardened on ASAP7 at a 1.125 GHz
core clock (PERF), with a 562.5 MHz LOW mode and scan shift on one layout, and
is placed four times in a west-east row. A 1,200 MHz speed grade
(`toroa_dtl_1200`) is made from the same routed database by a scripted ECO
stage, with the same abstract and pin order and timing models of its own.

![layout](runs/layout.png)

## Release 2.1

Release 2.1 is commit 64256c0. It hands off two speed grades of one routed
database: the base grade, release 2.0's layout at 1,125 MHz, and the
1,200 MHz grade, made from it by the scripted stage 8_grade (137 cells
swapped to a faster threshold class in place, the core clock mux's output
gate rebuilt as an SLVT NOR3 and inverter with balanced edges, five nets
rerouted with every other net held). `make release` on a clean checkout
with an empty build folder rebuilt both layouts to their recorded checksums
and signed off both grades side by side with the release bars beside every
own check (4,907 s, run record Speed grade 1,200 MHz, section Release 2.1):

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS toroa_dtl_1200: 31 passed; not applicable: antenna, levels, faults

The timing models of both grades now credit the clock path that
cfg_clk_out shares with the cfg registers (integration notes, section
AXI4-Lite timing); this holds only where each copy's register master is
clocked from its own cfg_clk_out. A top that stays at 1,125 MHz changes
only the four perf and low Liberty views; one that takes the 1,200 MHz
grade changes the views to views_1200/, its SDC, cfg_clk_out to 600 MHz in
PERF and the SRAM power assumed at 1.2 GHz (integration notes, section
1,200 MHz grade). Its sign-off runs the testbench derived for 1,200 MHz,
since sign-off's power check needs the workload at the signed-off period;
tb/ is unchanged.

## Release 2.0

Release 2.0 is commit 794ba0d, the signed-off hand-off: revision 2.0, with
ECO 1 rolled into rtl/, the reference model, the testbench and the register
unit bench (FETCH.OUTSTANDING resets to 48), and the block laid out again
by the flow (run R2-J) with the outline, floorplan, macro places, pins,
power grid and pin order of release 1.3. `make release` on a clean checkout
of 794ba0d with an empty build folder rebuilt the layout of record byte for
byte and signed it off with the release bars beside every own check
(3,464 s, run record Revision 2.0, section Release 2.0):

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults

The flow takes what ECO 2 taught: clock gates whose registers launch setup
paths under 50 ps at SS take the SLVT gate of the same outline, and the
scan-only buffer in front of the fab root mux is left out. Hold repair
changes at its causes: the scan chains, still stitched at placement, are
walked again after the tree by clock leaf within each stretch of one clock
domain; each of the four hold rounds repairs to the 8 ps hold goal plus the
measured difference between its estimate and sign-off (8.5 ps before
routing, 8.6 ps in the two routed rounds, which read OpenROAD's extraction,
equal to sign-off's); the tree's links are weighed at both corners, so that
branches with long wires do not clock late at FF; and the functional round
takes out the hold buffers that the earlier rounds put in beyond need,
SRAM pins apart. A clock gate whose registers lie in groups more than 40 um
apart gets a copy for each group, and a lockup latch that clocks before
every scan flop in shift gets a clock buffer. The hand-off abstract equals
release 1.3's by content (`make abstract-compat`), and doc/pin_order.csv is
unchanged, so a top level changes only its Liberty views.

Release 1.3 (commit f8bbc49) stands on its recorded release run (6,228 s,
run record Release 1.3), which rebuilt its layouts to the recorded
checksums (ECO 2 DEF b22378de..., netlist 8fac584e...). The lock now holds
the testbench with ECO 1's change, so a sign-off of a checkout of f8bbc49
fails the lock on tb/toroa_dtl_tb.sv, the one file that ECO 1 changed (1
of 58 locked files; seen here with `--only lock`).

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: formats, walk order, line slots, flush, clocks, floorplan, sizes and margins |
| doc/interface.rst | ports and registers, with the outcome wherever requests meet |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/verification.rst | reference model, test cases and testbench runs |
| doc/integration.rst | pin order, abutment, clocks, fabric latency, power, supplies and hand-off views for the top level |
| doc/release_notes.rst | changes since the RTL freeze, hand-off views and known limitations of each release |
| runs/runs.rst | table of runs and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Status

### Base grade, 1,125 MHz

Figures come from the record run of revision 2.0 on run R2-J's layout
(`make signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS toroa_dtl, 29 passed,
figures in runs/signoff.csv), the project's own checks on that layout and
the rolled-in testbench, with release 1.3's (run E3's layout) beside them.
The layout is unchanged in release 2.1; only its timing models changed (the
AXI4-Lite credit). Figures that touch the SRAM macros rest on their
typical-only views and assumed power, and are estimates.

| target (specification or goal) | limit | revision 2.0 | release 1.3 | source | status |
|---|---|---|---|---|---|
| setup at SS, every mode (goal +40 ps) | slack >= 0 | +61.9 ps | +41.2 ps | sign-off slack | met |
| hold at FF, every mode (goal +8 ps) | slack >= 0 | +9.74 ps | +12.2 ps | sign-off slack | met |
| cell area (goal 7,973.2 um2) | | 7,696.6 um2 | 8,157.19 um2 | sign-off | met |
| power, workload, TT (goal 87.605 mW) | | 86.895 mW (estimate) | 87.667 mW | sign-off power | met |
| hold buffers (own, at most 3,400) | | 2,292 | 6,847 | make hold-count | met |
| skew within each domain at SS | 80 ps | core 48.1, fab 25.2, cfg 22.1, pix 19.2, scan 55.3 ps | 41.2, 40.8, 20.2, 21.9, 50.0 ps | own check | met |
| scan_clk skew key (own, rising edge) | 60 ps | 55.3 ps | 50.0 ps | own check | met |
| insertion, core (through the mux), fab, pix | 350 ps | 311.3 (low 313.7), 243.5, 190.2 ps | 313.0, 263.7, 187.9 ps | own check | met |
| insertion, cfg_clk | 420 ps | 303.2 ps | 303.1 ps | own check | met |
| static IR drop, worst rail | 3% | 1.34% (estimate) | 1.60% | sign-off ir | met |
| SLVT share | 32% of cells | 3.95% | 3.24% | own check | met |
| starting utilization, outline | 52%, 334.8 x 167.4 um | 51.92%, same outline and pins | 51.94% | own check, make abstract-compat | met |
| shift hold between branches, FF | 8 ps | 29.7 ps worst, 147 paths | 26.3 ps | make shift-hold | met |
| scan shift, chain check | 16 chains | 16 of 16; chains check on the final DEF | 16 of 16 | own checks | met |
| four-state reset check | none unknown | none | none | own check | met |
| final netlist against the RTL (own) | equal | EQUIVALENT in two steps (RTL to synthesized, synthesized to routed register by register) | ECO chain, EQUIVALENT | make final-equiv | met |
| timing models against the block | at most 0.2 ps looser; AXI4-Lite in perf and low also at most 2 ps tighter | every group within 0.2 ps or tighter (hold constraints with a 0.5 ps guard); AXI4-Lite credited, s_axil_in hold at FF +3.3 ps in the model against +3.9 ps in the block | 0.1 ps | make handoff-check | met |
| decoder rate at 100 ns, the workload's coded tiles of one to three beats | 100% | 100% at the reset value 48 | 100% | bench workload | met |
| decoder rate at 100 ns, coded tiles of four beats, 90 degrees | 100% | 83.7% | 83.7% | bench fourbeat run (bench_fourbeat_rate_pct) | missed: the 128-bit port at 1.0 GHz, not the decoder, since a tile takes 4.25 beats with its header share |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage, mutants | pass | pass | pass | sign-off | met |

### 1,200 MHz grade

Figures come from the record run of the grade on stage 8_grade
(`signoff run signoff/toroa_dtl_1200.toml --record`: 29 passed, goals 9 of
9, figures in runs/signoff.csv; its rebuilt check then passed on the
committed views), and the grade's own checks (run record Speed grade
1,200 MHz). Release 2.0's layout at 1,200 MHz (run B1200) is beside them;
runs/grade_table.rst gives every mode and corner.

| target (specification or goal) | limit | grade | release 2.0's layout at 1,200 MHz | source | status |
|---|---|---|---|---|---|
| setup at SS, every mode (goal +25 ps) | slack >= 0 | +28.4 ps | +8.0 ps | sign-off slack | met |
| hold at FF, every mode (goal +8 ps) | slack >= 0 | +9.77 ps | +9.74 ps | sign-off slack | met |
| shortest phase at the core mux output, perf and low, SS and FF | 400 ps | 413.7 ps | 386.4 ps | make mux-phase | met |
| cell area (goal 7,696.841 um2) | | 7,696.84 um2 | 7,696.59 um2 | sign-off | met |
| power, workload at 1,200 MHz, TT (goal 91.39 mW) | | 91.372 mW (estimate) | 91.366 mW (estimate, run B1200P) | sign-off power | met |
| threshold swaps, hold buffers added | | 137 swaps (11 RVT to LVT, 125 LVT to SLVT, 1 RVT to SLVT), 0 hold buffers | | stage report | |
| hold buffers (own, at most 3,400) | | 2,292 | 2,292 | make hold-count | met |
| skew within each domain at SS | 80 ps | core 48.1, fab 25.2, cfg 22.1, pix 19.2, scan 66.3 ps | scan 55.3 ps | own check | met |
| insertion, core (through the mux), fab, pix | 350 ps | 321.4 (low 324.5), 243.5, 190.2 ps | 311.3 ps | own check | met |
| insertion, cfg_clk | 420 ps | 313.2 ps | 303.2 ps | own check | met |
| static IR drop, worst rail | 3% | 1.38% (estimate) | | sign-off ir | met |
| SLVT share | 32% of cells | 4.24% | 3.95% | own check | met |
| shift hold between branches, FF | 8 ps | 29.7 ps worst, 118 paths | | make shift-hold | met |
| scan shift, chain check, four-state reset | 16 chains, none unknown | 16 of 16; chains pass on 8_grade; none unknown | | own checks | met |
| final netlist against the RTL (own) | equal | EQUIVALENT (synthesized to 8_grade register by register) | | make final-equiv | met |
| frozen against release 2.0's routed database | unchanged but the mux gate | 25 of 25 (the gate's cells, nets and root buffer listed) | | sign-off frozen | met |
| abstract, pin order | equal to release 2.0's | equal by content; pin order unchanged | | make abstract-compat, handoff-check | met |
| timing models against the block | as for the base grade | AXI4-Lite at most 1.3 ps tighter, every group within 0.2 ps or tighter | | make handoff-check | met |
| testbench at 1,200 MHz (derived bench), the workload's coded tiles of one to three beats | decoder 100%, no underflow, switch 30 ns | decoder 101.1%, no underflow, 13.5 and 11.1 ns | | sign-off bench, make grade-bench | met |
| decoder rate at 100 ns, coded tiles of four beats, 90 degrees (derived bench) | 100% | 78.4% | | bench fourbeat run (bench_fourbeat_rate_pct) | missed: the 128-bit port at 1.0 GHz, not the decoder, since a tile takes 4.25 beats with its header share |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage, mutants | pass | pass | | sign-off | met |

## Open items

Each item below is open or thin on revision 2.0 or the 1,200 MHz grade. Figures name their run.

| item | figure | run or record |
|---|---|---|
| timing-model hold guard | the models read input hold up to 0.22 ps looser than the block (wb_in at FF, runs R2-F and R2-J); the cause is not separated, and every hold constraint carries a 0.5 ps guard | make handoff-check; run record Revision 2.0, section Record run |
| SRAM pins in the hold recovery | the functional round leaves the hold buffers in front of SRAM pins (998), since a removal there changes the slew that their hold requirement follows; a first version that took them out left seven SRAM data pins at +3.0 to +6.8 ps | run record Revision 2.0, run R2-J |
| final equivalence selftest | a changed gate makes the final job end INCONCLUSIVE (exit 2, the differing port named), not NOT EQUIVALENT, while the clock-gate copies stand unpaired | make final-equiv-selftest |
| layout-session hold figures | the flow's own reports, with both corners loaded, read hold lower than sign-off (fab_clk +4.0 ps at FF in R2-J against sign-off's +9.74 ps) | runs/runs.rst |
| mutants 105 and 106 | survive the top-level bench in every sign-off run; no port can see them, and the unit benches catch them | sign-off mutants; verification notes |
| SRAM views | typical only, with assumed power: SRAM paths, IR drop and power are estimates | sign-off |
| placed timing as placed | R10's -49.2 ps (5.5%) before any setup repair; not measured again on the revision | Closure record |
| grade: scan_clk skew | 66.3 ps at SS in the grade against revision 2.0's own 60 ps key (55.3 ps in release 2.0), within the specification's 80 ps: the rebuilt mux gate delays the core branch by about 11 ps; the grade's clock check holds the specification's limit only, and sign-off's shift hold and the shift-hold check (29.7 ps worst) pass | run record Speed grade 1,200 MHz |
| grade: fabric latency | at 1,200 MHz the decoder rate on the workload's coded tiles holds up to a fabric latency of about 101 ns (101.1% at 100 ns), against 105 ns at 1,125 MHz | make grade-bench; integration notes, section 1,200 MHz grade |
| grade: goals restated | sign-off's power check refused the locked bench's workload at 1,125 MHz, so the grade signs off with the bench derived for 1,200 MHz (tb/ unchanged) and its power goal became 91.39 mW from release 2.0's layout with that workload (first 88.72 mW); the area goal first rounded release 2.0's area down by 0.0003 um2 | run record Speed grade 1,200 MHz, section Try 2 |
| grade: timing-model output arcs | where the AXI4-Lite credit makes an output's early arc exceed its late arc (up to 8.5 ps at 33 to 38 outputs of the grade), both meet 1 ps below the early arc, so such an output's setup in the model is up to 7.5 ps tighter than the block; the group's worst setup is not one of them (at most 1.3 ps tighter) | make handoff-check |
| mux phase check, mixed edges | phases pair late with late and early with early arrivals; a late fall against an early rise would read 375.9 ps on release 2.0's gate at 833.3 ps, which the check does not judge | make mux-phase |
| grade's plan sessions in scan_shift | the plan's scan_shift session at FF reads the worst hold at 11.75 ps (u_fetch.hdr_base[7]/SI) where sign-off reads 9.77 ps (u_gather.stage_data[18]/SI); the swaps keep at least 17.6 ps through every swapped cell | run record Speed grade 1,200 MHz |

## Building and testing

The project needs the installed `signoff` command (the sign-off tool of this
flow; only its SIGNOFF PASS signs the block off), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA, Verilator, KLayout
and the four tools named in tools/README.rst. `build/` may be a link to a
scratch folder.

The test command, which CI runs, is

    signoff run signoff/toroa_dtl.toml --only lock,design,bench,mutants,coverage

`.ci/run` runs it beside the flow through global placement (`make place`),
the equivalence check of the placed netlist (`make equiv`), the early
constraint check on the placed DEF for both grades (`make early`, `make
early-grade`), the floorplan and scan check (`make check-layout`), the
clock-generation bench, the decoder-width check, the unit benches (`make
unit-tests`) and the testbench derived for 1,200 MHz with its selftest
(`make grade-bench-selftest grade-bench`).

| make target | result |
|---|---|
| `make cases` | test cases from the reference model |
| `make synth` | netlist, cell report and timing per mode |
| `make final` | floorplan to the two routed hold rounds and the GDS (`build/layout/7_eco.*`) |
| `make handoff` | from the final database: GDS, routed database and DEF, netlists, LEF abstract, SPEF, Liberty and port SDC per mode and corner, sign-off SDC, manifest (`build/handoff`) |
| `make views` | copies the LEF abstract and the six Liberty models from build/handoff to views/ (committed; sign-off holds them equal); with the grade's variables, from build/handoff_1200 to views_1200/ |
| `make handoff-check` | each model against the block per port group, and the abstract against the routed DEF |
| `make abstract-compat` | the hand-off abstract against release 1.3's by content (size, every pin's layer and shapes, obstructions) |
| `make signoff` | both layouts, then both grades side by side (`make signoff-base`, `make signoff-grade`): each grade's hand-off views, its whole sign-off beside every own check, then the shift hold between branches and the mux phase check on the run's timing (`SIGNOFF_ARGS=--record` or `GRADE_SIGNOFF_ARGS=--record` renews that grade's rows of runs/signoff.csv) |
| `make release` | the same with the release bars (`--release`) for both grades |
| `make layout-checks` | every own check on the base layout: clock skew and insertion with the 60 ps scan_clk key, cell mix and outline, scan shift, four-state reset, chain check on the final DEF, hold-buffer count (at most 3,400), final netlist equivalence, abstract against release 1.3, timing models against the block |
| `make grade-plan`, `make grade`, `make grade-final` | the 1,200 MHz grade's swap plan on release 2.0's layout, its ECO stage and GDS (`build/layout/8_grade.*`) |
| `make grade-layout-checks` | every own check on the grade's layout, at the specification's clock limits, with the abstract against release 2.0's and the testbench at 1,200 MHz |
| `make mux-phase`, `make mux-phase-selftest` | phases at the core mux output in perf and low at SS and FF from a sign-off run (at least 400 ps); the check on a period that must fail |
| `make grade-bench`, `make grade-bench-selftest` | the locked testbench derived for 1,200 MHz, and its workload, stall and mode-switch runs on the RTL; the derivation on a bench that must be refused |
| `make grade-baseline`, `make grade-table`, `make early-grade` | release 2.0's layout timed under the grade's constraints; the before-and-after table of the grade (runs/grade_table.rst); the grade's early constraint check |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make check-chains`, `make hold-count`, `make final-equiv`, `make final-equiv-selftest` | the chain check on a DEF (default the final one); the hold buffers of a build by round against the limit; the final netlist against the RTL in two steps; the second step with one gate changed, which must not pass |
| `make hold-account`, `make hold-estimates`, `make revision-table` | hold buffers by round, endpoint and clock relation with sign-off's slack with and without them; each round's estimate against sign-off on release 1.3's layout; the table of release 1.3 against the revision |
| `make compare-sinks`, `make hold-buffers` | the clock check's scan_clk arrivals against sign-off's; the shift round's hold buffers by cause |
| `make place-estimate`, `make path-report` | placed timing after a trial repair; one setup path at a stage |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker |
