# Bank partition, wide derivative (sf_bank_wide): limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                   # twice the planned 24,000

[limits]
ir_drop_pct = 1.0               # the bank's share of 3% a rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The directory's 256x64 macros at the 256x128's estimate scaled by bits,
# above the 0.5 mW of smaller macros, for margin
[power.macro_mw]
fakeram_256x64 = 1.0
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

# Outline at 54% starting utilization in the derivative's 240 um region:
# about 196.6 x 92.3 um
[[goal]]
figure = "die_area_um2"
max = 18200
