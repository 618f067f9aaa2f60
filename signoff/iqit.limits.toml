# Azuma-IQIT, flat: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the estimated 80,000 cells at 16 lanes
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.714

# clocks by mode
[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

# port budgets by interface and mode
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "resid_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# macro power estimates for IR drop
[power.macro_mw]
fakeregfile_64x64 = 0.5
fakeram7_64x256 = 1.0
fakeram_256x128 = 1.2

# 4K60 4:2:0 at 1.4 GHz is 533.2 residuals per 1,000 cycles
[[goal]]
figure = "bench_residuals_per_kcycle"
min = 534

[[goal]]
figure = "bench_latency_4x4_lfnst_cycles"
max = 74

# Outline at RTL freeze: 63% utilization of the 38,711 um2 of standard cells and macros measured
# then, at 1.6:1 with a 1.08 um die margin, held within 62.5% to 63.5%
[[goal]]
figure = "die_area_um2"
min = 62050
max = 63050
