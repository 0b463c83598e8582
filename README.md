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

## Release 1.1

Release 1.1 is commit b5b4b00. `make release` on a clean checkout rebuilt
the netlist, the final layout and its hand-off views from an empty build
folder, and ran the whole sign-off with the release bars in PERF, LOW and
scan shift, then every check of the project's own: "SIGNOFF PASS
toroa_dtl: 30 passed; not applicable: frozen, antenna, levels, faults", and
every own check passed (run record Release 1.1). The layout is that of run
R10 and of release 1.0, rebuilt unchanged (same DEF and netlist checksums),
and its figures are those recorded in runs/signoff.csv. Release 1.1
replaces the timing models of release 1.0, which were looser than the block
(doc/release_notes.rst); later commits change documents and run records
only, and rtl/, constraints/ and flow/ change only with a new release entry.

Closed in this release: every target of the specification in the status
table, the hand-off views (LEF abstract and timing models committed in
views/ and held equal by sign-off, models no looser than the block by more
than 0.125 ps at any port group), and the closure record of the final layout
(runs/closure_record.rst). What is open or thin is listed under Open items
below. The block is flat, so its sign-off timing is already flat timing,
and signoff/pending lists nothing.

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

Figures come from the release 1.1 run on the final layout (run R10, rebuilt
at commit b5b4b00, as for release 1.0): the sign-off run (`make release`; the same figures
recorded by `make signoff SIGNOFF_ARGS=--record` in runs/signoff.csv), the
project's own checks run by it, and the testbench on the RTL. Figures that touch the SRAM macros rest on their typical-only views
and assumed power, and are estimates.

| target (specification) | limit | measured | source | status |
|---|---|---|---|---|
| placed timing at SS, perf, before the tree | within about 5% of each period | core -49.2 (5.5%) as placed, +33.4 after a trial setup repair; fab +54.1, cfg +304.5, cfg_clk_out +596.2, pix +782.3 ps, scan lockup paths aside | placement report and `make place-estimate` of R10 | met with the trial repair; 0.5 point over as placed (cause in the closure record) |
| setup at SS, 0.63 V, 100 C, perf (core 1.125 GHz, fab 1.0 GHz, cfg, pix 360 MHz) | slack >= 0 | +20.0 ps worst | sign-off slack | met |
| setup at SS, low (core 562.5 MHz, pix 150 MHz) | slack >= 0 | +45.4 ps worst | sign-off slack | met |
| setup at SS, scan shift (100 MHz) | slack >= 0 | +1,248.3 ps worst | sign-off slack | met |
| hold at FF, every mode | slack >= 0 | +12.2 ps worst | sign-off slack | met |
| setup uncertainty 3% of each period, hold 8 ps; port budgets | as specified | held to the limits file | sign-off sdc, constrained, exceptions, clocks | met |
| skew within each domain | 80 ps | fab 40.8, core 40.8, cfg 20.2, pix 21.9, scan 79.7 ps at SS | own check | met, scan by 0.3 ps |
| insertion delay, core (through the mux), fab, pix | 350 ps | core 313.0, fab 263.7, pix 188.0 ps at SS | own check | met |
| insertion delay, cfg_clk | 420 ps | 303.1 ps at SS | own check | met |
| starting utilization | 52% | 51.94% with the frozen outline | own check | met |
| outline | 2:1, west-east | 334.800 x 167.400 um | own check | met |
| clock-pin slew at TT (sign-off) | 60 ps | 44.4 ps | sign-off clocks | met |
| SLVT share | 32% of cells | 3.21% | own check | met |
| static IR drop per rail | 3% | VDD 1.60%, VSS 1.30% (estimate) | sign-off ir | met |
| decoder throughput on coded tiles | 100% of 4 px/cycle | 100% | bench workload | met |
| four-beat coded tiles (port bound) | reported | 83.7% | bench fourbeat | reported |
| scan-out throughput | 2 px per pix_clk | 100% | bench workload | met |
| no underflow across a 10 us fabric stall, PERF, 90 degrees | none | none, two stalls | bench stall | met |
| mode switch PERF-LOW-PERF | 30 ns, no phase under 400 ps | 12.9 / 10.6 ns at the pins; no short phase in the clock-generation bench | bench modeswitch, make clkgen-test | met |
| pass-through latency | exactly 2 fab_clk cycles | 2 cycles in every run | bench | met |
| instances | about 50,000 | 35,827 synthesized; 50,071 standard cells placed and routed, taps and fill aside | synthesis, layout | met |
| scan shift through every chain | 16 chains | 16 of 16 pass | own check | met |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage | pass | pass | release 1.1 sign-off | met |
| mutants | every survivor answered | 30 of 30 and 18 of 20 caught; 105 and 106 seen by no port, caught by unit benches | sign-off mutants, make unit-tests | met |
| no control output unknown after reset (four states) | none | none on the RTL and the synthesized netlist | own check | met |

## Open items

Each item below is open or thin on release 1.1. Figures name their run.

| item | figure | run or record |
|---|---|---|
| setup margin, perf at SS | +20.0 ps (2.2% of the period); 16 of the 20 worst paths are the decoder's field extraction, whose launch registers sit behind one inferred clock gate and are clocked about 63 ps after their capture registers | sign-off; Worst setup paths and scan_clk skew |
| scan_clk skew in scan shift | 79.7 ps against 80 ps, between a pix-tree lockup latch and the core tree's far corner | own check; Worst setup paths and scan_clk skew |
| placed timing as placed | -49.2 ps (5.5%) before any setup repair; +33.4 ps after a trial repair, 13.4 ps above the sign-off figure | Closure record (placed timing before the tree) |
| fabric latency | the decoder rate holds up to 105 ns only with FETCH.OUTSTANDING programmed to 48; at the reset value of 32 it holds to 75 ns and reads 86.2% at the plan's 100 ns | Fabric latency tolerance |
| timing models of release 1.0 | looser than the block at every output (about 5%) and at the fab and pix inputs (8.5 to 8.9 ps); replaced by those of release 1.1, which a top must use | Hand-off views and model check |
| timing models of release 1.1 | up to 0.125 ps looser than the block (wb_in hold at SS; the two timers' clock-tree delays below the assigned slews and the tables' two decimals); the AXI4-Lite ports 20 to 36 ps tighter, as a model cannot credit the clock path they share with cfg_clk_out, so their hold slack at FF reads -3.0 ps (perf) and -3.4 ps (low) in the model and a top needs a few hold buffers there; exceptions given with -through or -to are left out (none ends at a port) | Hand-off views and model check |
| mutants 105 and 106 | survive the top-level bench in every sign-off run; no port can see them, and the unit benches catch them | sign-off mutants; verification notes |
| SRAM views | typical only, with assumed power: SRAM paths, IR drop (VDD 1.60%, VSS 1.30%) and power (87.65 mW) are estimates | sign-off |
| the layout tool's extraction | differs from sign-off's on 52,818 of 53,268 nets, so the flow's own slack reads +15.4 ps where sign-off reads +20.0 ps, and the ECO rounds repair on it; the hand-off SPEF and the own checks use OpenROAD's extraction, which equals sign-off's | Hand-off views and model check |
| scan_clk at the core mux's scan gate | OpenSTA passes no rising edge through an ICG whose ENA is held at 1, as that gate's is in scan shift, so the own clock check times its 9,132 core sinks on the falling transition (sign-off times them itself) | Worst setup paths and scan_clk skew |

The hold buffers of the two ECO rounds (2,040 and 670) are accounted for in
the closure record, and the rounds repair different endpoints; nothing is
open there.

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
| `make final` | floorplan to the ECO stage and its GDS (`build/layout/7_eco.*`) |
| `make handoff` | GDS, routed database and DEF, netlists, LEF abstract, SPEF, Liberty and port SDC per mode and corner, sign-off SDC, manifest (`build/handoff`) |
| `make views` | copies the LEF abstract and the six Liberty models from build/handoff to views/ (committed; sign-off holds them equal) |
| `make handoff-check` | each model against the block per port group, and the abstract against the routed DEF |
| `make release` | the final layout, its hand-off views, the whole sign-off with `--release`, then every own check |
| `make place-estimate`, `make path-report` | placed timing after a trial repair; one setup path at a stage |
| `make signoff` | the whole sign-off run on the final layout, then every own check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker |
