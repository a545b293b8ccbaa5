# Snoop filter top, 1 GHz grade (sf_top_1ghz): limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                   # twice the planned 15,000 of top logic

[limits]
ir_drop_pct = 2.0               # the top's share of 3% a rail; the bank has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets, from the neighbours' clock: the 800 MHz budgets at the same
# fraction of the cycle
[[timing.port]]
name = ["tp_*"]
modes = ["func"]
input_ns = [0.0, 0.648]
output_ns = [0.0, 0.648]

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.544]

[[timing.port]]
name = ["ha_*"]
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: lookups of the block, and evictions of one bank over the
# 80-cycle snoop round trip
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 950

[[goal]]
figure = "bench_evictions_per_kcycle"
min = 400

# Evictions of the same bank when every victim returns dirty data and the
# home agent is always ready
[[goal]]
figure = "bench_dirty_evictions_per_kcycle"
min = 400
