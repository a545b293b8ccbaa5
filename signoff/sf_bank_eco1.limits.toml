# Bank partition after ECO 1 (sf_bank_eco1): the limits of sf_bank, unchanged
kind = "block"
kit = "asap7"
cells = 48000                   # twice the planned 24,000

[limits]
ir_drop_pct = 1.0               # the bank's share of 3% a rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_64x64 = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline fixed at RTL freeze: 164.16 x 110.16 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18084
