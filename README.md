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

## Revision 2.0 and release 1.3

Release 1.3 (commit f8bbc49) is the signed-off hand-off until release 2.0
passes. Its release run signed off the layout of timing ECO 2 with the
release bars (6,228 s, run record Release 1.3):

    SIGNOFF PASS toroa_dtl_eco2: 31 passed; not applicable: antenna, levels, faults

That run rebuilt its layouts to the recorded checksums (ECO 2 DEF
b22378de..., netlist 8fac584e...). Release 1.3 stands on that recorded run:
the lock now holds the testbench with ECO 1's change, so a sign-off of a
checkout of f8bbc49 fails the lock on tb/toroa_dtl_tb.sv, the one file that
ECO 1 changed (1 of 58 locked files; seen here with `--only lock`).

Main holds revision 2.0: ECO 1 rolled into rtl/, the reference model, the
testbench and the register unit bench (FETCH.OUTSTANDING resets to 48), and
the block laid out again by the flow with the outline, floorplan, macro
places, pins, power grid and pin order of release 1.3 (run record Revision
2.0). The flow takes what ECO 2 taught: clock gates whose registers launch
setup paths under 50 ps at SS take the SLVT gate of the same outline, and
the scan-only buffer in front of the fab root mux is left out. Hold repair
changes at its causes: the scan chains, still stitched at placement, are
walked again after the tree by clock leaf within each stretch of one clock
domain, and each of the four hold rounds repairs to the 8 ps hold goal plus
the measured difference between its estimate and sign-off (8.5 ps before
routing, 8.6 ps in the two routed rounds, which now read OpenROAD's
extraction, equal to sign-off's). A clock gate whose registers lie in
groups more than 40 um apart gets a copy for each group. The hand-off
abstract equals release 1.3's by content (`make abstract-compat`), and
doc/pin_order.csv is unchanged, so a top level changes only its Liberty
views.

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
| `make check-chains`, `make hold-count`, `make final-equiv` | the chain check on a DEF (default the final one); the hold buffers of a build by round against the limit; the final netlist against the RTL in two steps |
| `make hold-account`, `make hold-estimates`, `make revision-table` | hold buffers by round, endpoint and clock relation with sign-off's slack with and without them; each round's estimate against sign-off on release 1.3's layout; the table of release 1.3 against the revision |
| `make compare-sinks`, `make hold-buffers` | the clock check's scan_clk arrivals against sign-off's; the shift round's hold buffers by cause |
| `make place-estimate`, `make path-report` | placed timing after a trial repair; one setup path at a stage |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker |
