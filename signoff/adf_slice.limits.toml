# Baboon-ADF lookup slice: the specification's limits
kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the corrected estimate of 5,000 cells
# (first synthesis 4,970 cells against the first estimate of 20,000)
cells = 10000

# the slice's share of the 2% drop per rail; the top keeps 1.75%
[limits]
ir_drop_pct = 0.25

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
