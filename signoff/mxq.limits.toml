# prestwick-MXQ top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0                  # of the 3% per rail; the slices take 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111               # AHB handshake and asynchronous resets, one clk period

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# port budgets in functional mode
[[timing.port]]
name = "cq_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
macro_mw = { fakeregfile_64x64 = 1.0 }

# sustained workload of the top-level testbench
[[goal]]
figure = "bench_row_bytes_per_cycle"
min = 56

[[goal]]
figure = "bench_engine_bytes_per_cycle"
min = 56

[[goal]]
figure = "bench_transposed_bytes_per_cycle"
min = 32                           # the rate given for one transpose stage; two must not fall below it

# outline fixed at RTL freeze: 540.0 x 195.48 um
[[goal]]
figure = "die_area_um2"
max = 105560
