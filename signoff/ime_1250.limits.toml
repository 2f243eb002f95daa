# Rankweil-IME limits of the 1.25 GHz grade
# Written from the grade's targets: those of the locked limits of the 1.0 GHz grade, with the clock at 0.8 ns, the
# port budgets at the same shares of the period, and SRAM power scaled with the access rate.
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
fakeram_256x128 = 5.0
fakeram_256x64 = 2.5

# core clock, functional mode, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# reference refill port, north, 65% of the period
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# current pixels, west, 45% of the period
[[timing.port]]
name = "cur_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# command stream, west, 45% of the period
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
against = "mean"

# results to mode decision, east, 40% of the period
[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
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
