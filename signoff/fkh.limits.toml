# Titmouse-FKH slice: the specification's limits for sign-off of level fkh
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 instances
cells = 100000

# 3% of the supply at 1.25 times full-load power is 2.4% at the measured full-load power
[limits]
ir_drop_pct = 2.4

# core clock in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# tester clock on the same port in scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# descriptor link
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.360]

# result link
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.360]

# every pin in scan shift, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every pin in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAMs at full load with six banks: a bank is read and written back once every six cycles
# each, 0.2 + (2 / 6) * (4.0 - 0.2) = 1.47 mW; a key SRAM is written and read every cycle,
# 1.0 mW. Sign-off adds these to whatever power the SRAM views' own Liberty gives.
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.47
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_random_flow_keys_per_kcycle"
min = 850

[[goal]]
figure = "bench_single_flow_keys_per_kcycle"
min = 250

[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline frozen with the RTL: a die of 251.856 x 159.84 um around a 1.6:1 core at 52%
[[goal]]
figure = "die_area_um2"
max = 40257
