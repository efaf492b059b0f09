include = "signoff/dalyra_probe.limits.toml"
design = "designs/dalyra_probe.json"

[files]
synth = "build/dalyra_probe/results/1_2_yosys.v"
odb = "build/dalyra_probe/results/6_final.odb"
gds = "build/dalyra_probe/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/dalyra_probe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dalyra_probe_shift.sdc"]

# MACROS
# The partition holds no SRAM. Its bench runs inside the top, whose banks take
# the project's SRAM model.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the clock gates' test enable is joined to scan_en and scan_mode there"

# PORTS
# Every port is a register on each side of the edge, the top's one in the
# strip beside the partition. Each side gets 40% of the period, and the other
# 20% covers the skew between the partition's tree and the top's.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
