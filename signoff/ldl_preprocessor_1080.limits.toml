# ldl_preprocessor_1080: the specification's limits for the 1,080 MHz grade
kind = "block"
kit = "asap7"

# Planned size of about 50,500 cells, kept at the 1.x ceiling; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static drop, per instance, scaled from 960 to 1,080 MHz
[power.macro_mw]
fakeram7_64x256 = 4.5
fakeregfile_128x64 = 2.8125

# Clocks: functional periods, then scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.92593
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Port budgets by interface, the same in picoseconds as at 960 MHz
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fac_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The ten SRAM macros: two 64x256 and eight 128x64
[[goal]]
figure = "macro_area_um2"
min = 5359

# Sustained rate with four streams in cycles, and an eighth's 512 tones in the cycles that the
# 960 MHz grade has within the detector's 24 us
[[goal]]
figure = "bench_tone_interval_cycles"
max = 32

[[goal]]
figure = "bench_eighth_cycles"
max = 23040

# Outline of release 1.x: an L in a 246.780 x 123.390 um box
[[goal]]
figure = "die_area_um2"
max = 30451
