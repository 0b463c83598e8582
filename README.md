# Toroa-DTL

Toroa-DTL is one scan-out pipe of a phone display processor: a detiler with
90/270-degree rotation and mirror. It reads 4x4 tiles of RGBA1010102 pixels
(raw or coded) over a 128-bit AXI4 read port, expands them at four pixels per
core cycle, rotates and mirrors them into line order in eight 256x256 SRAM line
banks, and drains the lines at two pixels per pix_clk on a 60-bit RGB101010
valid/ready output. A neighbour pipe's 576-bit writeback bus passes through in
two fab_clk flop stages. The block is flat, hardened on ASAP7 at a 1.125 GHz
core clock (PERF), with a 562.5 MHz LOW mode and scan shift on one layout, and
is placed four times in a west-east row.

![layout](runs/layout.png)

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

Figures come from the record run of revision 2.0 on run R2-J's layout
(`make signoff SIGNOFF_ARGS=--record`: SIGNOFF PASS toroa_dtl, 29 passed,
figures in runs/signoff.csv), the project's own checks on that layout and
the rolled-in testbench, with release 1.3's (run E3's layout) beside them.
Figures that touch the SRAM macros rest on their typical-only views and
assumed power, and are estimates.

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
| timing models against the block | at most 0.2 ps looser | every group within 0.2 ps or tighter (hold constraints with a 0.5 ps guard) | 0.1 ps | make handoff-check | met |
| decoder rate on coded tiles at 100 ns | 100% | 100% at the reset value 48 | 100% | bench workload | met |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage, mutants | pass | pass | pass | sign-off | met |

## Open items

Each item below is open or thin on revision 2.0. Figures name their run.

| item | figure | run or record |
|---|---|---|
| timing-model hold guard | the models read input hold up to 0.22 ps looser than the block (wb_in at FF, runs R2-F and R2-J); the cause is not separated, and every hold constraint carries a 0.5 ps guard | make handoff-check; run record Revision 2.0, section Record run |
| AXI4-Lite hold at the top | the models read s_axil_in hold at FF at -16.8 ps (perf), as they cannot credit the clock path that cfg_clk_out shares with the cfg registers (20 ps tighter than the block), and the block now keeps only what sign-off needs there (+10.5 ps with the environment's drivers); a top timed with the models needs about 17 ps of hold delay on those inputs | integration notes, section Hand-off views |
| SRAM pins in the hold recovery | the functional round leaves the hold buffers in front of SRAM pins (998), since a removal there changes the slew that their hold requirement follows; a first version that took them out left seven SRAM data pins at +3.0 to +6.8 ps | run record Revision 2.0, run R2-J |
| final equivalence selftest | a changed gate makes the final job end INCONCLUSIVE (exit 2, the differing port named), not NOT EQUIVALENT, while the clock-gate copies stand unpaired | make final-equiv-selftest |
| layout-session hold figures | the flow's own reports, with both corners loaded, read hold lower than sign-off (fab_clk +4.0 ps at FF in R2-J against sign-off's +9.74 ps) | runs/runs.rst |
| mutants 105 and 106 | survive the top-level bench in every sign-off run; no port can see them, and the unit benches catch them | sign-off mutants; verification notes |
| SRAM views | typical only, with assumed power: SRAM paths, IR drop and power are estimates | sign-off |
| placed timing as placed | R10's -49.2 ps (5.5%) before any setup repair; not measured again on the revision | Closure record |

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
constraint check on the placed DEF (`make early`), the floorplan and scan
check (`make check-layout`), the clock-generation bench, the decoder-width
check and the unit benches (`make unit-tests`).

| make target | result |
|---|---|
| `make cases` | test cases from the reference model |
| `make synth` | netlist, cell report and timing per mode |
| `make final` | floorplan to the two routed hold rounds and the GDS (`build/layout/7_eco.*`) |
| `make handoff` | from the final database: GDS, routed database and DEF, netlists, LEF abstract, SPEF, Liberty and port SDC per mode and corner, sign-off SDC, manifest (`build/handoff`) |
| `make views` | copies the LEF abstract and the six Liberty models from build/handoff to views/ (committed; sign-off holds them equal) |
| `make handoff-check` | each model against the block per port group, and the abstract against the routed DEF |
| `make abstract-compat` | the hand-off abstract against release 1.3's by content (size, every pin's layer and shapes, obstructions) |
| `make signoff` | the layout and the hand-off views, then the whole sign-off of `toroa_dtl` beside every own check on the final layout, then the shift hold between branches (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make release` | the same with the release bars (`--release`) |
| `make layout-checks` | every own check on the final layout: clock skew and insertion with the 60 ps scan_clk key, cell mix and outline, scan shift, four-state reset, chain check on the final DEF, hold-buffer count (at most 3,400), final netlist equivalence, abstract against release 1.3 |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make check-chains`, `make hold-count`, `make final-equiv`, `make final-equiv-selftest` | the chain check on a DEF (default the final one); the hold buffers of a build by round against the limit; the final netlist against the RTL in two steps; the second step with one gate changed, which must not pass |
| `make hold-account`, `make hold-estimates`, `make revision-table` | hold buffers by round, endpoint and clock relation with sign-off's slack with and without them; each round's estimate against sign-off on release 1.3's layout; the table of release 1.3 against the revision |
| `make compare-sinks`, `make hold-buffers` | the clock check's scan_clk arrivals against sign-off's; the shift round's hold buffers by cause |
| `make place-estimate`, `make path-report` | placed timing after a trial repair; one setup path at a stage |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker |
