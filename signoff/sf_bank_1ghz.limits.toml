# Bank partition, 1 GHz grade (sf_bank_1ghz): limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                   # twice the planned 24,000

[limits]
ir_drop_pct = 1.0               # the bank's share of 3% a rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The estimates of 2.0 and 0.5 mW at 800 MHz, scaled to 1 GHz
[power.macro_mw]
fakeram_256x128 = 2.5
fakeregfile_64x64 = 0.625

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Outline of release 1.3: 164.16 x 110.16 um
[[goal]]
figure = "die_area_um2"
max = 18084
