# Baboon-ADF lookup slice: the specification's limits
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the estimate of 20,000 cells
cells = 40000

# the slice's share of the 2% drop per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5

# core clock, 900 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]
