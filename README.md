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

The block is **not signed off**: the last whole sign-off run (R6) ended SIGNOFF FAIL on IR drop, clock-pin slew, the decoder-rate goal and a missing run record. The status table below gives every target of
the specification against its latest measured figure, and signoff/pending
lists what is open.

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

Figures come from the final layout (run R6, flow at commit 2572c61, RTL
frozen at 4cb4aca): the sign-off run on it, the project's own checks
(`make own-checks`) and the testbench on the RTL. Figures that touch the
SRAM macros rest on their typical-only views and assumed power, and are
estimates.

| target (specification) | limit | measured | source | status |
|---|---|---|---|---|
| placed timing at SS, perf, before the tree | within 5% of each period | core +20.4, fab +42.9, cfg +253.0, cfg_clk_out +612.8, pix +795.2 ps | runs/final_signoff.rst | met |
| setup at SS, 0.63 V, 100 C, perf (core 1.125 GHz, fab 1.0 GHz, cfg, pix 360 MHz) | slack >= 0 | +51.7 ps worst | sign-off slack | met |
| setup at SS, low (core 562.5 MHz, pix 150 MHz) | slack >= 0 | +82.9 ps worst | sign-off slack | met |
| setup at SS, scan shift (100 MHz) | slack >= 0 | +1,305.8 ps worst | sign-off slack | met |
| hold at FF, every mode | slack >= 0 | +10.0 ps worst | sign-off slack | met |
| setup uncertainty 3% of each period, hold 8 ps; port budgets | as specified | held to the limits file | sign-off sdc, constrained, exceptions | met |
| skew within each domain | 80 ps | fab 56.0, core 86.9, cfg 14.5, pix 18.3, scan 83.8 ps at SS | own check | core and scan missed |
| insertion delay, core (through the mux), fab, pix | 350 ps | core 316.9, fab 273.3, pix 183.6 ps at SS | own check | met |
| insertion delay, cfg_clk | 420 ps | 299.7 ps at SS | own check | met |
| starting utilization | 52% | 51.99% | own check | met |
| outline | 2:1, west-east | 334.800 x 167.400 um | own check | met |
| clock-pin slew at TT (sign-off) | 60 ps | 60.6 ps on 19 of 11,088 pins | sign-off clocks | missed |
| SLVT share | 32% of cells | 3.52% | own check | met |
| static IR drop per rail | 3% | VDD 6.61%, VSS 4.89% (estimate) | sign-off ir | missed |
| decoder throughput on coded tiles | 100% of 4 px/cycle | 99.5% | bench workload | missed by 0.5% |
| four-beat coded tiles (port bound) | reported | 83.7% | bench fourbeat | reported |
| scan-out throughput | 2 px per pix_clk | 100% | bench workload | met |
| no underflow across a 10 us fabric stall, PERF, 90 degrees | none | none, two stalls | bench stall | met |
| mode switch PERF-LOW-PERF | 30 ns, no phase under 400 ps | 13.5 / 11.1 ns at the pins; longest 12.3 ns and no short phase in the clock-generation bench | bench modeswitch, make clkgen-test | met |
| pass-through latency | exactly 2 fab_clk cycles | 2 cycles in every run | bench | met |
| instances | about 50,000 | 36,352 synthesized; 48,693 standard cells placed and routed | synthesis, own check | planned size corrected to about 49,000 |
| scan shift through every chain | 16 chains | 16 of 16 pass | own check | met |
| DRC, LVS, routing, equivalence, gate-level simulation, crossings, mutants, coverage | pass | pass | sign-off R6 | met |
| no control output unknown after reset (four states) | none | RTL passes; synthesized netlist: m_axi_arvalid, pix_valid unknown | own check | netlist missed |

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
constraint check on the placed DEF (`make early`) and the floorplan and scan
check (`make check-layout`).

| make target | result |
|---|---|
| `make cases` | test cases from the reference model |
| `make synth` | netlist, cell report and timing per mode |
| `make final` | floorplan to the ECO stage and its GDS (`build/layout/7_eco.*`) |
| `make signoff` | the whole sign-off run on the final layout, then every own check |
| `make own-checks` | clock skew and insertion, cell mix and outline, scan shift, four-state reset |
| `make clkgen-test`, `make elab-check` | clock-generation bench, decoder-width rejection |
