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

## Release 2.2

Release 2.2 is commit 121ec94. It repairs four functional defects of
release 2.1's RTL, each seen from the ports with legal input, and lays the
block out again:

- cfg_clk_out now keeps core_clk divided by two through a core reset (it ran
  at the full core_a rate for the whole reset);
- after a pix reset the output no longer offers pixels of the old frame
  before the new frame's first transfer;
- two READ_ERROR or two UNDERFLOW events inside one cfg_clk period, or while
  cfg_clk is stopped, now set their STATUS bit (they cancelled);
- a read raised after a fabric stall now carries QOS_URGENT when fewer than
  QOS_LINES lines are buffered ahead of the reader, each with its own
  frame's QoS values.

Each repair has a unit test that failed on release 2.1's RTL (verification
notes, section Unit benches). The repaired RTL is laid out by the flow (run
F2) with release 2.1's outline, floorplan, macro places, pins, power grid and
pin order; the functional ECO round now times the inputs 6 ps early for
hold, since its input-delay reference differed from sign-off's by 5.9 ps
(run F1 missed the 8 ps hold goal at +5.35 ps). The 1,200 MHz grade is made
from the new layout by the same scripted stage 8_grade (211 swaps and the
rebuilt mux gate). `make release` on a clean checkout with an empty build folder
rebuilt both layouts to the record runs' checksums (base DEF 6b609f9d,
netlist 72da2284; grade DEF a89c897d, netlist 3ae9d970) and signed off both
grades side by side with the release bars (3,889 s, run record Release 2.2,
section Release run):

    SIGNOFF PASS toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS toroa_dtl_1200: 31 passed; not applicable: antenna, levels, faults

Every own check passed but one of the grade's: its timing models read the
s_axil_out group's setup at FF 2.49 ps tighter than the block, beyond the
model check's 2 ps bar (open items), so `make release` exited 2. CI passed
10 of 10 in 586 s on 121ec94.

A top level that uses release 2.1 changes the six Liberty views of each
grade (views/ and views_1200/); both LEF abstracts, the pin order and the
port constraints are unchanged. No earlier ECO script is left outside the
build: eco/grade_1200 makes the grade on the new layout, and ECO 1 and ECO 2
were rolled into the flow at revision 2.0 (run record Release 2.2).

## Earlier releases

Release 2.1 (commit 64256c0) handed off release 2.0's layout and the first
1,200 MHz grade, made from it with 137 swaps; release 2.0 (commit 794ba0d)
is revision 2.0, laid out again by the flow (run R2-J); release 1.3 (commit
f8bbc49) is the layout of timing ECO 2. Each stands on its recorded release
run (run records Speed grade 1,200 MHz, Revision 2.0 and Release 1.3) and
doc/release_notes.rst. The lock holds the testbench with ECO 1's change, so
a sign-off of a checkout of f8bbc49 fails the lock on tb/toroa_dtl_tb.sv,
the one file that ECO 1 changed.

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

Figures come from the record run of release 2.2 on run F2's layout (`make
signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS toroa_dtl, 29 passed, figures
in runs/signoff.csv) and the project's own checks on that layout, with
release 2.1's (revision 2.0's layout, run R2-J) beside them. Figures that
touch the SRAM macros rest on their typical-only views and assumed power,
and are estimates.

| target (specification or goal) | limit | release 2.2 | release 2.1 | source | status |
|---|---|---|---|---|---|
| setup at SS, every mode (goal +40 ps) | slack >= 0 | +58.2 ps | +61.9 ps | sign-off slack | met |
| hold at FF, every mode (goal +8 ps) | slack >= 0 | +10.34 ps | +9.74 ps | sign-off slack | met |
| cell area (goal 7,973.2 um2) | | 7,701.24 um2 | 7,696.6 um2 | sign-off | met |
| power, workload, TT (goal 87.605 mW) | | 87.103 mW (estimate) | 86.895 mW | sign-off power | met |
| hold buffers (own, at most 3,400) | | 1,834 | 2,292 | make hold-count | met |
| skew within each domain at SS | 80 ps | core 41.7, fab 23.7, cfg 20.3, pix 19.3, scan 42.9 ps | 48.1, 25.2, 22.1, 19.2, 55.3 ps | own check | met |
| scan_clk skew key (own, rising edge) | 60 ps | 42.9 ps | 55.3 ps | own check | met |
| insertion, core (through the mux), fab, pix | 350 ps | 334.7 (low 334.0), 258.8, 197.3 ps | 311.3 (low 313.7), 243.5, 190.2 ps | own check | met |
| insertion, cfg_clk | 420 ps | 335.1 ps | 303.2 ps | own check | met |
| static IR drop, worst rail | 3% | 1.38% (estimate) | 1.34% | sign-off ir | met |
| SLVT share | 32% of cells | 3.61% | 3.95% | own check | met |
| starting utilization, outline | 52%, 334.8 x 167.4 um | 51.96%, same outline and pins | 51.92% | own check, make abstract-compat | met |
| shortest phase at the core mux output, perf and low, SS and FF | 400 ps | 415.1 ps | 414.2 ps | make mux-phase | met |
| shift hold between branches, FF | 8 ps | 15.3 ps worst, 187 paths | 29.7 ps, 147 paths | make shift-hold | met |
| scan shift, chain check | 16 chains | 16 of 16; chains check on the final DEF | 16 of 16 | own checks | met |
| four-state reset check | none unknown | none; cfg_clk_out at the divided rate | none | own check | met |
| final netlist against the RTL (own) | equal | EQUIVALENT in two steps (RTL to synthesized, synthesized to routed register by register) | EQUIVALENT | make final-equiv | met |
| timing models against the block | at most 0.2 ps looser; AXI4-Lite in perf and low also at most 2 ps tighter | every group within 0.2 ps or tighter; AXI4-Lite credited, s_axil_in hold at FF +2.6 ps in the model against +3.4 ps in the block | within the bars | make handoff-check | met |
| functional repairs of release 2.2 | each test passes | 4 of 4 unit tests pass; each failed on release 2.1's RTL | | make unit-tests | met |
| decoder rate at 100 ns, the workload's coded tiles of one to three beats | 100% | 100% at the reset value 48 | 100% | bench workload | met |
| decoder rate at 100 ns, coded tiles of four beats, 90 degrees | 100% | 83.7% | 83.7% | bench fourbeat run (bench_fourbeat_rate_pct) | missed: the 128-bit port at 1.0 GHz, not the decoder, since a tile takes 4.25 beats with its header share |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage, mutants | pass | pass | pass | sign-off | met |

### 1,200 MHz grade

Figures come from the record run of the grade on stage 8_grade of release
2.2 (`make signoff GRADE_SIGNOFF_ARGS=--record`: SIGNOFF PASS
toroa_dtl_1200, 30 passed, goals 9 of 9, figures in runs/signoff.csv) and
the grade's own checks on that stage, with release 2.1's grade (run G2)
beside them.

| target (specification or goal) | limit | release 2.2 | release 2.1 | source | status |
|---|---|---|---|---|---|
| setup at SS, every mode (goal +25 ps) | slack >= 0 | +30.0 ps | +28.4 ps | sign-off slack | met |
| hold at FF, every mode (goal +8 ps) | slack >= 0 | +10.34 ps | +9.77 ps | sign-off slack | met |
| shortest phase at the core mux output, perf and low, SS and FF | 400 ps | 413.9 ps | 413.7 ps | make mux-phase | met |
| cell area (goal 7,701.492 um2) | | 7,701.49 um2 | 7,696.84 um2 | sign-off | met |
| power, workload at 1,200 MHz, TT (goal 91.61 mW) | | 91.588 mW (estimate) | 91.372 mW | sign-off power | met |
| threshold swaps, hold buffers added | | 211 swaps (5 RVT to LVT, 203 LVT to SLVT, 3 RVT to SLVT), 0 hold buffers | 137 swaps, 0 hold buffers | stage report | |
| hold buffers (own, at most 3,400) | | 1,834 | 2,292 | make hold-count | met |
| skew within each domain at SS | 80 ps | core 41.7, fab 23.7, cfg 20.3, pix 19.3, scan 50.9 ps | scan 66.3 ps | own check | met |
| insertion, core (through the mux), fab, pix | 350 ps | 341.0 (low 341.6), 258.8, 197.3 ps | 321.4 (low 324.5), 243.5, 190.2 ps | own check | met |
| insertion, cfg_clk | 420 ps | 341.5 ps | 313.2 ps | own check | met |
| static IR drop, worst rail | 3% | 1.46% (estimate) | 1.38% | sign-off ir | met |
| SLVT share | 32% of cells | 4.07% | 4.24% | own check | met |
| shift hold between branches, FF | 8 ps | 17.4 ps worst, 183 paths | 29.7 ps, 118 paths | make shift-hold | met |
| scan shift, chain check, four-state reset | 16 chains, none unknown | 16 of 16; chains pass on 8_grade; none unknown | same | own checks | met |
| final netlist against the RTL (own) | equal | EQUIVALENT (synthesized to 8_grade register by register) | EQUIVALENT | make final-equiv | met |
| frozen against the base grade's routed database | unchanged but the mux gate | 25 of 25 (the gate's cells, nets and root buffer listed) | 25 of 25 | sign-off frozen | met |
| abstract, pin order | equal to the base grade's | equal by content; pin order unchanged | equal | make abstract-compat, handoff-check | met |
| timing models against the block | as for the base grade | s_axil_out setup at FF 2.49 ps tighter than the block in perf (2.10 in low), against the 2 ps bar; every other group within the bars | AXI4-Lite at most 1.3 ps tighter | make handoff-check | missed (tighter, not optimistic) |
| testbench at 1,200 MHz (derived bench), the workload's coded tiles of one to three beats | decoder 100%, no underflow, switch 30 ns | decoder 101.1%, no underflow, 13.5 and 11.1 ns | same | sign-off bench, make grade-bench | met |
| decoder rate at 100 ns, coded tiles of four beats, 90 degrees (derived bench) | 100% | 78.4% | 78.4% | bench fourbeat run (bench_fourbeat_rate_pct) | missed: the 128-bit port at 1.0 GHz, not the decoder, since a tile takes 4.25 beats with its header share |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage, mutants | pass | pass | pass | sign-off | met |

## Open items

Each item below is open or thin on release 2.2. Figures name their run.

| item | figure | run or record |
|---|---|---|
| grade: timing-model output arcs | the grade's credit (26.4 ps at FF, 42.6 ps at SS) makes the early arc exceed the late arc at 38 outputs, by up to 12.2 ps (irq); both meet 1 ps below the early arc, so the s_axil_out group's worst setup at FF is 2.49 ps tighter than the block in perf and 2.10 ps in low, against the model check's 2 ps bar; a meeting point of 1.75 ps left setup 2.001 ps and hold 2.047 ps tighter, so no meeting point meets both bars; the models are pessimistic there, not optimistic | make handoff-check with the grade's variables; run record Release 2.2 |
| input-delay reference in the flow's sessions | the input delays take the register nearest the mean clock arrival, and the flow's sessions pick another register than sign-off's (5.9 ps later at FF with both corners, 7 ps earlier at the fast corner alone, run F1); the functional round times the inputs 6 ps early for hold, a measured guard, not a fix of the cause | run record Release 2.2, runs F1 and F2 |
| cfg_clk_out through a core reset at the top level | the locked top-level testbench checks the cfg_clk_out period outside core resets only; the unit bench of the clock generation covers the waveform through core resets | verification notes, section Unit benches |
| walker QoS test | the unit test reads the walker's admit_band and released registers, which no port shows; a rename of either breaks the bench | tests/unit/fetch |
| timing-model hold guard | the models read input hold up to 0.22 ps looser than the block (wb_in at FF, runs R2-F and R2-J); the cause is not separated, and every hold constraint carries a 0.5 ps guard | make handoff-check; run record Revision 2.0, section Record run |
| SRAM pins in the hold recovery | the functional round leaves the hold buffers in front of SRAM pins, since a removal there changes the slew that their hold requirement follows; a first version that took them out left seven SRAM data pins at +3.0 to +6.8 ps | run record Revision 2.0, run R2-J |
| final equivalence selftest | a changed gate makes the final job end INCONCLUSIVE (exit 2, the differing port named), not NOT EQUIVALENT, while the clock-gate copies stand unpaired | make final-equiv-selftest |
| layout-session hold figures | the flow's own reports, with both corners loaded, read hold lower than sign-off (fab_clk +2.2 ps at FF in F2, with the inputs 6 ps early, against sign-off's +10.34 ps) | runs/runs.rst |
| mutants 105 and 106 | survive the top-level bench in every sign-off run; no port can see them, and the unit benches catch them | sign-off mutants; verification notes |
| SRAM views | typical only, with assumed power: SRAM paths, IR drop and power are estimates | sign-off |
| placed timing as placed | R10's -49.2 ps (5.5%) before any setup repair; not measured again on later layouts | Closure record |
| core_clk insertion | 334.7 ps in the base grade and 341.0 ps in the grade at SS, against the 350 ps limit (311.3 and 321.4 ps in release 2.1): the tree was built again for the new netlist and placement | own clock check |
| grade: fabric latency | at 1,200 MHz the decoder rate on the workload's coded tiles holds up to a fabric latency of about 101 ns (101.1% at 100 ns), against 105 ns at 1,125 MHz | make grade-bench; integration notes, section 1,200 MHz grade |
| mux phase check, mixed edges | phases pair late with late and early with early arrivals; a late fall against an early rise would read 375.9 ps on release 2.0's gate at 833.3 ps, which the check does not judge | make mux-phase |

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
| `make grade-plan`, `make grade`, `make grade-final` | the 1,200 MHz grade's swap plan on the base grade's layout, its ECO stage and GDS (`build/layout/8_grade.*`) |
| `make grade-layout-checks` | every own check on the grade's layout, at the specification's clock limits, with the abstract against the base grade's and the testbench at 1,200 MHz |
| `make mux-phase`, `make mux-phase-selftest` | phases at the core mux output in perf and low at SS and FF from a sign-off run (at least 400 ps); the check on a period that must fail |
| `make grade-bench`, `make grade-bench-selftest` | the locked testbench derived for 1,200 MHz, and its workload, stall and mode-switch runs on the RTL; the derivation on a bench that must be refused |
| `make grade-baseline`, `make grade-table`, `make early-grade` | the base grade's layout timed under the grade's constraints; the before-and-after table of release 2.1's grade (runs/grade_table.rst); the grade's early constraint check |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make check-chains`, `make hold-count`, `make final-equiv`, `make final-equiv-selftest` | the chain check on a DEF (default the final one); the hold buffers of a build by round against the limit; the final netlist against the RTL in two steps; the second step with one gate changed, which must not pass |
| `make hold-account`, `make hold-estimates`, `make revision-table` | hold buffers by round, endpoint and clock relation with sign-off's slack with and without them; each round's estimate against sign-off on release 1.3's layout; the table of release 1.3 against the revision |
| `make compare-sinks`, `make hold-buffers` | the clock check's scan_clk arrivals against sign-off's; the shift round's hold buffers by cause |
| `make place-estimate`, `make path-report` | placed timing after a trial repair; one setup path at a stage |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker |
