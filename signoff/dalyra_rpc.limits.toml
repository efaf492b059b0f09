kind = "block"
kit = "sky130hd"
cells = 32000                       # twice the estimate of 16,000 for the top's own logic

[limits]
ir_drop_pct = 2.0                   # top share of the 3% static drop; the partition keeps 1%

[timing]
max_delay_ns = 12.0                 # asynchronous resets into their synchronizers

# CLOCKS
# The shift entry comes first, because the first entry that matches binds.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.36]

# PORTS
[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "viol_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "axi_clk_phase"
modes = ["func", "mbist"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port and mode: 40% of the delay's clock, as for AXI and scan.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each bank at full access, from a typical-only model

# GOALS
# With RAY_UNITS at 8 a probe takes two passes, and the target is one probe
# every 32 cycles for the four partitions together.
[[goal]]
figure = "bench_cycles_per_probe"   # FIGURE cycles_per_probe from the sustained workload
max = 32.0

[[goal]]
figure = "bench_mbist_cycles"       # FIGURE mbist_cycles, one march pass over all banks
max = 6000

# OUTLINE
# 45% starting utilization, counting the banks and partitions by their outlines,
# gives a die of about 9.42 mm2 for the frozen RTL.
[[goal]]
figure = "die_area_um2"
min = 9.30e6
max = 9.55e6
