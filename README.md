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

## Release 1.3

Release 1.3 is commit f8bbc49. It hands off the layout of timing ECO 2,
made on the routed database of release 1.2 (stage 9_eco2, run E3), which
recovers the two thin margins of release 1.2: the fifteen small clock gates
whose decoder registers launched setup paths under 50 ps go from RVT to
SLVT in place (same outline and pins), one scan input gets a delay buffer
for the hold that the earlier launch costs, and the scan-only clock buffer
in front of the fab root mux goes, so that the fab branch, latest in scan
shift, clocks 14.5 ps earlier. Only the three nets that these edits touch
were routed again; every other net keeps its wiring, held as fixed in the
routing session. Pins, outline, abstract and function stay; the ECO 2
netlist is proved equal to ECO 1's, and the hand-off views come from the
ECO 2 database. The own clock check now reads scan_clk on the rising edge
at every sink, so release 1.2's scan_clk skew reads 64.2 ps at SS, not the
79.7 ps of the falling edge. Plan, census, equivalence, worst paths and the
table before and after are in the run record ECO 2.

`make release` on a clean checkout rebuilt every layout and the hand-off
views from an empty build folder, found the release 1.1 and ECO 1 layouts
with release 1.2's checksums, and signed off the ECO 2 layout with the
release bars in PERF, LOW and scan shift (6,228 s, run record Release 1.3):

    SIGNOFF PASS toroa_dtl_eco2: 31 passed; not applicable: antenna, levels, faults

Every own check then passed on the ECO 2 layout, and the shift hold between
branches kept every path above 12 ps. The release run signs off the
hand-off layout only: the release 1.1 and ECO 1 layouts, unchanged by their
checksums, were signed off by release 1.2's run (`make signoff` signs off
all three). The record run E3 on the same layout recorded the figures in
runs/signoff.csv; its rebuilt check failed on the LEF abstract that the
hand-off rebuild beside it had rewritten, and passed once the views were
committed. signoff/pending is empty.

| figure | release 1.2 | release 1.3 (ECO 2) | source |
|---|---|---|---|
| worst setup, perf SS (goal +40 ps) | +20.0 ps | +41.2 ps (decoder; port path m_axi_arready +45.4) | sign-off slack |
| worst hold, FF (goal at least +12 ps) | +12.2 ps | +12.2 ps | sign-off slack |
| setup endpoints under 50 ps, perf SS | 25 | 8 | sign-off endpoint list |
| scan_clk skew, scan shift SS (target 60 ps, rising edge) | 64.2 ps | 50.0 ps (47.3 FF, 46.5 TT) | own check |
| scan_clk insertion, scan shift SS | 336.8 ps | 322.3 ps | own check |
| shift hold between branches, FF | 24.8 ps worst | 26.3 ps worst, none under 12 | sign-off endpoint list, make eco2-shift-hold |
| core_clk skew, perf SS | 40.8 ps | 41.2 ps | own check |
| cells added, removed, resized, moved | 3, 0, 0, 0 (ECO 1) | 1, 1, 15, 0 | sign-off frozen |
| nets rerouted (goal at most 7) | 8 (ECO 1) | 4 | sign-off frozen |
| SLVT share | 3.21% | 3.24% | own check |
| power, workload (estimate) | 87.654 mW | 87.667 mW | sign-off power |

Release 1.2 (commit 9ba2cfc) handed off functional ECO 1, in which
FETCH.OUTSTANDING resets to 48 in place of 32 (stage 8_eco1: three OR
gates with the core reset on free sites, eight nets routed again; run
record Release 1.2). Its release run signed off the release 1.1 layout as
`toroa_dtl` and the ECO 1 layout as `toroa_dtl_eco1`, both SIGNOFF PASS.
rtl/, constraints/ and flow/ are those of release 1.1; the RTL, reference
model and testbench changes are patches under eco/eco1 that make applies to
a copy of the sources. They change only with a new release entry
(doc/release_notes.rst).

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: formats, walk order, line slots, flush, clocks, floorplan, sizes and margins |
| doc/interface.rst | ports and registers, with the outcome wherever requests meet |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/verification.rst | reference model, test cases and testbench runs |
| doc/integration.rst | pin order, abutment, clocks, fabric latency, power, supplies and hand-off views for the top level |
| doc/release_notes.rst | changes since the RTL freeze, hand-off views and known limitations of each release |
| eco/eco1 | functional ECO 1: patches to the RTL, model and testbench, the ECO stage and its picture script |
| eco/eco2 | timing ECO 2: the plan, timed one corner a session, the ECO stage and its routing session with every other net held |
| runs/runs.rst | table of runs and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Status

Figures come from the release 1.3 run on the ECO 2 layout (run E3's
layout, rebuilt): its sign-off as `toroa_dtl_eco2` with the release bars
(the same figures recorded by run E3 in runs/signoff.csv), the project's
own checks on that layout, and ECO 1's patched testbench. The
placed-timing row is from R10, which neither ECO touched. Figures that
touch the SRAM macros rest on their typical-only views and assumed power,
and are estimates.

| target (specification) | limit | measured | source | status |
|---|---|---|---|---|
| placed timing at SS, perf, before the tree | within about 5% of each period | core -49.2 (5.5%) as placed, +33.4 after a trial setup repair; fab +54.1, cfg +304.5, cfg_clk_out +596.2, pix +782.3 ps, scan lockup paths aside | placement report and `make place-estimate` of R10 | met with the trial repair; 0.5 point over as placed (cause in the closure record) |
| setup at SS, 0.63 V, 100 C, perf (core 1.125 GHz, fab 1.0 GHz, cfg, pix 360 MHz) | slack >= 0 | +41.2 ps worst | sign-off slack | met |
| setup at SS, low (core 562.5 MHz, pix 150 MHz) | slack >= 0 | +45.4 ps worst | sign-off slack | met |
| setup at SS, scan shift (100 MHz) | slack >= 0 | +1,248.3 ps worst | sign-off slack | met |
| hold at FF, every mode | slack >= 0 | +12.2 ps worst | sign-off slack | met |
| setup uncertainty 3% of each period, hold 8 ps; port budgets | as specified | held to the limits file | sign-off sdc, constrained, exceptions, clocks | met |
| skew within each domain | 80 ps | fab 40.8, core 41.2, cfg 20.2, pix 21.9, scan 50.0 ps at SS (scan_clk on the rising edge) | own check | met |
| insertion delay, core (through the mux), fab, pix | 350 ps | core 313.0, fab 263.7, pix 187.9 ps at SS | own check | met |
| insertion delay, cfg_clk | 420 ps | 303.1 ps at SS | own check | met |
| starting utilization | 52% | 51.94% with the frozen outline | own check | met |
| outline | 2:1, west-east | 334.800 x 167.400 um | own check | met |
| clock-pin slew at TT (sign-off) | 60 ps | 44.4 ps | sign-off clocks | met |
| SLVT share | 32% of cells | 3.24% | own check | met |
| static IR drop per rail | 3% | VDD 1.60%, VSS 1.30% (estimate) | sign-off ir | met |
| decoder throughput on coded tiles | 100% of 4 px/cycle | 100% at FETCH.OUTSTANDING's reset value, 100 ns fabric latency | bench workload | met |
| four-beat coded tiles (port bound) | reported | 83.7% | bench fourbeat | reported |
| scan-out throughput | 2 px per pix_clk | 100% | bench workload | met |
| no underflow across a 10 us fabric stall, PERF, 90 degrees | none | none, two stalls | bench stall | met |
| mode switch PERF-LOW-PERF | 30 ns, no phase under 400 ps | 14.5 / 11.2 ns at the pins; no short phase in the clock-generation bench | bench modeswitch, make clkgen-test | met |
| pass-through latency | exactly 2 fab_clk cycles | 2 cycles in every run | bench | met |
| instances | about 50,000 | 35,827 synthesized (release 1.1); 50,074 standard cells placed and routed, taps and fill aside (release 1.1's 50,071, ECO 1's 3 gates, ECO 2's one buffer in and one out) | synthesis, layout | met |
| scan shift through every chain | 16 chains | 16 of 16 pass | own check | met |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage | pass | pass on the ECO 2 layout | release 1.3 sign-off | met |
| ECO census (own goals) | ECO 2: 1 cell added, 1 removed, 15 resized, at most 1 moved, at most 7 nets rerouted | 1, 1, 15, 0, 4 | sign-off frozen and goals | met |
| mutants | every survivor answered | 30 of 30 and 18 of 20 caught; 105 and 106 seen by no port, caught by unit benches | sign-off mutants, make unit-tests | met |
| no control output unknown after reset (four states) | none | none on the patched RTL and its synthesized netlist | own check | met |

## Open items

Each item below is open or thin on release 1.3. Figures name their run.

| item | figure | run or record |
|---|---|---|
| setup margin, perf at SS | release 1.3: +41.2 ps, 1.2 ps above the ECO's goal of +40 ps (the decoder path behind clockgate$_900, now ICGx1 SLVT in place; the port path of m_axi_arready follows at +45.4 ps); release 1.2: +20.0 ps. Run E2 reached +45.4 ps with that gate in ICGx2 SLVT one site to the left, which rerouted 24 nets; with every other net held, the move cost about 7 ps of detours and was dropped | sign-off; run record ECO 2, section Run E3 |
| scan_clk skew in scan shift | release 1.3: 50.0 ps at SS, 46.5 at TT, 47.3 at FF on the rising edge (target 60 ps); release 1.2: 64.2 ps (core tree earliest, 272.6 ps; fab tree latest, 336.8 ps at a FIFO macro's write clock) | own check; run record ECO 2 |
| placed timing as placed | -49.2 ps (5.5%) before any setup repair; +33.4 ps after a trial repair, 13.4 ps above the sign-off figure | Closure record (placed timing before the tree) |
| fabric latency | the decoder rate holds up to 105 ns at FETCH.OUTSTANDING's reset value of 48 (100% at the plan's 100 ns without writing the field); software that writes 32, release 1.1's reset value, gets 75 ns and 86.2% at 100 ns; above 105 ns the walker's header lookahead limits it | Fabric latency tolerance; Release 1.2 |
| timing models of release 1.0 | looser than the block at every output (about 5%) and at the fab and pix inputs (8.5 to 8.9 ps); replaced in release 1.1 and, from the ECO databases, in releases 1.2 and 1.3; a top must use those of release 1.3 | Hand-off views and model check |
| timing models of release 1.3 (from the ECO 2 database) | up to 0.1 ps looser than the block as the check's table rounds it (m_axi_in hold at SS); the AXI4-Lite ports 20 to 37 ps tighter, as a model cannot credit the clock path they share with cfg_clk_out, so their hold slack at FF reads -3.0 ps (perf) and -3.3 ps (low) in the model and a top needs a few hold buffers there; exceptions given with -through or -to are left out (none ends at a port) | Hand-off views and model check |
| ECO register names | the three registers of the ECO keep their names from synthesis, which end in PP0P (reset to 0), although they now reset to 1 | Release 1.2 |
| mutants 105 and 106 | survive the top-level bench in every sign-off run; no port can see them, and the unit benches catch them | sign-off mutants; verification notes |
| SRAM views | typical only, with assumed power: SRAM paths, IR drop (VDD 1.60%, VSS 1.30%) and power (87.65 mW) are estimates | sign-off |
| the layout tool's extraction | differs from sign-off's on 52,818 of 53,268 nets, so the flow's own slack reads +15.4 ps where sign-off reads +20.0 ps, and the ECO rounds repair on it; the hand-off SPEF and the own checks use OpenROAD's extraction, which equals sign-off's | Hand-off views and model check |
| shift-round hold buffers | 2,040, of which 1,777 on scan inputs keep at least +8.5 ps at FF without them and 242 on data inputs from the core mux to the fab root are needed (12 endpoints would fail, an estimate); input to a later power and area job | run record ECO 2, section Hold buffers by cause |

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

`.ci/run` runs it beside the ECO's bench (`make eco1-bench`: the patches
applied to a copy, then lock, design and bench of `toroa_dtl_eco1`), the
flow through global placement (`make place`),
the equivalence check of the placed netlist (`make equiv`), the early
constraint check on the placed DEF (`make early`), the floorplan and scan
check (`make check-layout`), the clock-generation bench, the decoder-width
check and the unit benches (`make unit-tests`).

| make target | result |
|---|---|
| `make cases` | test cases from the reference model |
| `make synth` | netlist, cell report and timing per mode |
| `make final` | floorplan to the ECO stage and its GDS (`build/layout/7_eco.*`, the release 1.1 layout) |
| `make eco1-final` | ECO 1 on the routed release 1.1 database and its GDS (`build/layout/8_eco1.*`) |
| `make eco1-source`, `make eco1-synth` | the patched copy of the sources (`build/eco1/source`) and its netlist by the release's synthesis script |
| `make eco1-equiv`, `make eco1-diff` | the ECO netlist against the patched RTL, and against the release 1.1 netlist (only the three changed registers may differ) |
| `make eco1-checks` | every own check on the ECO layout, then `eco1-diff` |
| `make eco1-bench`, `make eco1-pictures` | the ECO's testbench as CI runs it; the layout picture and the close-up of the ECO gates |
| `make eco2`, `make eco2-final`, `make eco2-plan` | ECO 2 on the routed release 1.2 database (`build/layout/9_eco2.*`), after its plan timed one corner a session (`build/eco2/plan.txt`) |
| `make eco2-equiv`, `make eco2-checks`, `make eco2-shift-hold` | the ECO 2 netlist against ECO 1's; every own check on the ECO 2 layout with the 60 ps scan_clk target; shift hold between branches from sign-off's list |
| `make compare-sinks`, `make hold-buffers`, `make eco2-pictures` | the clock check's scan_clk arrivals against sign-off's; the shift round's hold buffers by cause; the ECO 2 layout picture |
| `make handoff` | from the ECO 2 database: GDS, routed database and DEF, netlists, LEF abstract, SPEF, Liberty and port SDC per mode and corner, sign-off SDC, manifest (`build/handoff`) |
| `make views` | copies the LEF abstract and the six Liberty models from build/handoff to views/ (committed; sign-off holds them equal) |
| `make handoff-check` | each model against the block per port group, and the abstract against the routed DEF |
| `make release` | the three layouts, a check that the release 1.2 layouts rebuild with their SHA-256 (`make release-1-2-sums`), the sign-off of the hand-off layout (`toroa_dtl_eco2`) with `--release` beside the hand-off views, then every own check on the ECO 2 layout and its shift hold between branches |
| `make place-estimate`, `make path-report` | placed timing after a trial repair; one setup path at a stage |
| `make signoff` | the three layouts and the hand-off views, the whole sign-off of `toroa_dtl`, `toroa_dtl_eco1` and `toroa_dtl_eco2`, two at a time, then every own check on the ECO 2 layout (`SIGNOFF_ARGS=--record` renews runs/signoff.csv, one configuration after the other) |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker, and ECO 1's register bench on a patched copy |
