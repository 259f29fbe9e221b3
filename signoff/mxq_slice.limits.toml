# prestwick-MXQ slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the slice estimate of 24,000

[limits]
ir_drop_pct = 1.0                  # of the 3% per rail; the top takes 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# outline fixed at RTL freeze: 124.74 x 124.74 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15561
