# ldl_preprocessor: the specification's limits
kind = "block"
kit = "asap7"

# Planned size of about 50,000 cells; synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static drop, per instance
[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_128x64 = 2.5

# Clocks: functional periods, then scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0417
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

# Port budgets by interface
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

# Sustained rate with four streams, and an eighth's 512 tones within the detector's 24 us
[[goal]]
figure = "bench_tone_interval_cycles"
max = 32

[[goal]]
figure = "bench_eighth_cycles"
max = 23040

# Outline fixed at RTL freeze: an L in a 246.780 x 123.390 um box, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30451
