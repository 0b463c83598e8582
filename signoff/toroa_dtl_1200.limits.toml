# Toroa-DTL, 1,200 MHz speed grade: the specification's limits with core_a at
# 1,200 MHz in PERF (cfg_clk 600 MHz); LOW, fab, pix and scan clocks unchanged
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 instances

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram7_256x256 = 3.2, fakeregfile_64x64 = 1.6 }   # 3 and 1.5 mW at 1.125 GHz, scaled to 1.2 GHz

# clocks: SS 0.63 V 100 C; setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["core_a", "core_a_clk"]
modes = ["perf", "low"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_b", "core_b_clk"]
modes = ["perf", "low"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = ["core_clk"]
modes = ["perf"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["low"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.05333]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["perf"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.05]

[[timing.clock]]
name = ["cfg_clk", "cfg_clk_out"]
modes = ["low"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1066]

[[timing.clock]]
name = ["fab_clk"]
modes = ["perf", "low"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["pix_clk"]
modes = ["perf"]
period_ns = 2.7778
uncertainty_ns = [0.008, 0.08333]

[[timing.clock]]
name = ["pix_clk"]
modes = ["low"]
period_ns = 6.6667
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ports: every input driven by a mid-size RVT buffer, every output loaded
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["m_axi_*"]
modes = ["perf", "low"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["perf", "low"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "pin"

[[timing.port]]
name = ["pix_data*", "pix_valid", "pix_sof", "pix_eol", "pix_ready"]
modes = ["perf", "low"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["wb_in*"]
modes = ["perf", "low"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["wb_out*"]
modes = ["perf", "low"]
output_ns = [0.0, 0.5]

# throughput: one decoder width per core cycle on coded tiles, two pixels per pix_clk out
[[goal]]
figure = "bench_decoder_rate_pct"
min = 100.0

[[goal]]
figure = "bench_scanout_rate_pct"
min = 100.0

# mode switch PERF to LOW and back within 30 ns
[[goal]]
figure = "bench_switch_to_low_ns"
max = 30.0

[[goal]]
figure = "bench_switch_to_perf_ns"
max = 30.0

# outline fixed at RTL freeze: 334.800 x 167.400 um, 2:1, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 56045.6
