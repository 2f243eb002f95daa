# Rankweil-IME limits
kind = "block"
kit = "asap7"

# about 40,000 placed cells (33,000 synthesized) at two block rows a cycle, after trial synthesis; the bar is twice that
cells = 80000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# reference refill port, north
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# current pixels, west
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# command stream, west
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# results to mode decision, east
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# every other port, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained workload, cycles per block
[[goal]]
figure = "bench_cycles_per_block"
max = 240

# outline fixed at RTL freeze: die 198.342 x 133.650 um, 54% starting utilization at about 1.5:1
[[goal]]
figure = "die_area_um2"
min = 26500
max = 26520
