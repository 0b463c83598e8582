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

The block is **signed off**: the whole sign-off run on the final layout (run
R10) ended SIGNOFF PASS in PERF, LOW and scan shift, and every check of the
project's own passed. The block is flat, so its sign-off timing is already
flat timing. The status table below gives every target of the specification
against its measured figure, and signoff/pending lists what is open (nothing
at present).

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: formats, walk order, line slots, flush, clocks, floorplan, sizes and margins |
| doc/interface.rst | ports and registers, with the outcome wherever requests meet |
| doc/design_review.rst | review findings and the test or run that covers each |
| doc/verification.rst | reference model, test cases and testbench runs |
| doc/integration.rst | pin order, bump pitch and abutment of the four copies |
| runs/runs.rst | table of runs and a record of each run that decided something |
| tools/README.rst | the synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Status

Figures come from the final layout (run R10, flow at commit 82962eb, RTL of
commit f79cc1e): the sign-off run on it (`make signoff SIGNOFF_ARGS=--record`,
recorded in runs/signoff.csv), the project's own checks (`make own-checks`)
and the testbench on the RTL. Figures that touch the SRAM macros rest on their
typical-only views and assumed power, and are estimates.

| target (specification) | limit | measured | source | status |
|---|---|---|---|---|
| placed timing at SS, perf, before the tree | within about 5% of each period | core -49.2 (5.5%), fab +54.1, cfg +304.5, cfg_clk_out +596.2, pix +782.3 ps, scan lockup paths aside | placement report of R10 | core 1 point over, met after the tree |
| setup at SS, 0.63 V, 100 C, perf (core 1.125 GHz, fab 1.0 GHz, cfg, pix 360 MHz) | slack >= 0 | +20.0 ps worst | sign-off slack | met |
| setup at SS, low (core 562.5 MHz, pix 150 MHz) | slack >= 0 | +45.4 ps worst | sign-off slack | met |
| setup at SS, scan shift (100 MHz) | slack >= 0 | +1,248.3 ps worst | sign-off slack | met |
| hold at FF, every mode | slack >= 0 | +12.2 ps worst | sign-off slack | met |
| setup uncertainty 3% of each period, hold 8 ps; port budgets | as specified | held to the limits file | sign-off sdc, constrained, exceptions, clocks | met |
| skew within each domain | 80 ps | fab 29.1, core 41.0, cfg 17.1, pix 21.2, scan 74.1 ps at SS | own check | met |
| insertion delay, core (through the mux), fab, pix | 350 ps | core 303.1, fab 243.8, pix 182.4 ps at SS | own check | met |
| insertion delay, cfg_clk | 420 ps | 292.5 ps at SS | own check | met |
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
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage | pass | pass | sign-off R10 | met |
| mutants | every survivor answered | 30 of 30 and 18 of 20 caught; 105 and 106 seen by no port, caught by unit benches | sign-off mutants, make unit-tests | met |
| no control output unknown after reset (four states) | none | none on the RTL and the synthesized netlist | own check | met |

`make handoff` writes the hand-off views of the final layout to
build/handoff: the GDS, the netlist, the LEF abstract, the SPEF, and a
Liberty timing model and SDC for each mode at SS and FF, each written in a
session of its own and without input drivers. The models leave out path
exceptions given with -through or -to, so they can be tighter than the
block. The pin order is in the integration notes.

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
| `make handoff` | GDS, netlist, LEF abstract, SPEF, Liberty and SDC per mode and corner (`build/handoff`) |
| `make signoff` | the whole sign-off run on the final layout, then every own check (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
| `make ci-faults` | planted faults that CI through placement must stop, after `make place` (doc/verification.rst) |
| `make unit-tests` | unit benches of the gather, reader, pixel FIFO, registers, flush, clock generation, decoder, FIFOs and walker |
