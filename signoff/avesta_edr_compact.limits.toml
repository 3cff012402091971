# AVESTA-EDR compact derivative (release 2.0) sign-off limits, from the block specification
kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0                # static drop per rail

[routing]
top_layer = "M7"                 # signals up to M7
top_supply_layer = "M9"          # supply straps on M8 and M9

[power]
macro_mw.fakeram_256x64 = 2.2      # 2 mW at 1.0 GHz, scaled with the clock
macro_mw.fakeram_256x128 = 3.3     # 3 mW at 1.0 GHz, scaled with the clock

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench
[[goal]]
figure = "bench_line_clocks"        # FIGURE line_clocks, +test=workload
max = 288

[[goal]]
figure = "bench_latency_clocks"     # FIGURE latency_clocks, every run
min = 24                            # the chip's chroma path is aligned to 24
max = 24

# Outline of the derivative: at most 80% of the 25,216.11 um2 die of releases 1.0 to 1.4
[[goal]]
figure = "die_area_um2"
max = 20172.8
