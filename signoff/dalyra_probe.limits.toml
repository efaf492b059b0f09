kind = "block"
kit = "sky130hd"
cells = 36000                       # twice the partition estimate of 18,000

[limits]
ir_drop_pct = 1.0                   # partition share of the 3% static drop; the top keeps 2%

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.36]

[routing]
top_layer = "met4"

# OUTLINE
# 50% starting utilization gives a die of about 526 x 792 um for the frozen RTL.
[[goal]]
figure = "die_area_um2"
min = 4.08e5
max = 4.25e5
