include = ["signoff/dalyra_rpc.limits.toml", "signoff/dalyra_rpc.power.toml"]
design = "designs/dalyra_rpc.json"
patience = 6

[files]
synth = "build/dalyra_rpc/results/1_synth.v"
odb = "build/dalyra_rpc/results/6_final.odb"
gds = "build/dalyra_rpc/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/dalyra_rpc_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/dalyra_rpc_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dalyra_rpc_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/dalyra_rpc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "dalyra_probe"
lef = "build/dalyra_rpc/probe/dalyra_probe.lef"
gds = "build/dalyra_probe/results/6_final.gds"
lib = { slow = "build/dalyra_rpc/probe/dalyra_probe_slow.lib", typical = "build/dalyra_rpc/probe/dalyra_probe_typ.lib", fast = "build/dalyra_rpc/probe/dalyra_probe_fast.lib" }

# SRAM PINS
# The kit's SRAM view gives the address and mask pins a 0.04 ns transition
# limit that no cell meets. They are held to the SDC's 0.5 ns instead.
[[timing.macro_pin]]
name = [
  "u_bank_0/u_sram/addr0[0]", "u_bank_0/u_sram/addr0[1]", "u_bank_0/u_sram/addr0[2]", "u_bank_0/u_sram/addr0[3]",
  "u_bank_0/u_sram/addr0[4]", "u_bank_0/u_sram/addr0[5]", "u_bank_0/u_sram/addr0[6]", "u_bank_0/u_sram/addr0[7]",
  "u_bank_0/u_sram/addr0[8]", "u_bank_0/u_sram/addr1[0]", "u_bank_0/u_sram/addr1[1]", "u_bank_0/u_sram/addr1[2]",
  "u_bank_0/u_sram/addr1[3]", "u_bank_0/u_sram/addr1[4]", "u_bank_0/u_sram/addr1[5]", "u_bank_0/u_sram/addr1[6]",
  "u_bank_0/u_sram/addr1[7]", "u_bank_0/u_sram/addr1[8]", "u_bank_0/u_sram/wmask0[0]", "u_bank_0/u_sram/wmask0[1]",
  "u_bank_0/u_sram/wmask0[2]", "u_bank_0/u_sram/wmask0[3]", "u_bank_1/u_sram/addr0[0]", "u_bank_1/u_sram/addr0[1]",
  "u_bank_1/u_sram/addr0[2]", "u_bank_1/u_sram/addr0[3]", "u_bank_1/u_sram/addr0[4]", "u_bank_1/u_sram/addr0[5]",
  "u_bank_1/u_sram/addr0[6]", "u_bank_1/u_sram/addr0[7]", "u_bank_1/u_sram/addr0[8]", "u_bank_1/u_sram/addr1[0]",
  "u_bank_1/u_sram/addr1[1]", "u_bank_1/u_sram/addr1[2]", "u_bank_1/u_sram/addr1[3]", "u_bank_1/u_sram/addr1[4]",
  "u_bank_1/u_sram/addr1[5]", "u_bank_1/u_sram/addr1[6]", "u_bank_1/u_sram/addr1[7]", "u_bank_1/u_sram/addr1[8]",
  "u_bank_1/u_sram/wmask0[0]", "u_bank_1/u_sram/wmask0[1]", "u_bank_1/u_sram/wmask0[2]", "u_bank_1/u_sram/wmask0[3]",
  "u_bank_2/u_sram/addr0[0]", "u_bank_2/u_sram/addr0[1]", "u_bank_2/u_sram/addr0[2]", "u_bank_2/u_sram/addr0[3]",
  "u_bank_2/u_sram/addr0[4]", "u_bank_2/u_sram/addr0[5]", "u_bank_2/u_sram/addr0[6]", "u_bank_2/u_sram/addr0[7]",
  "u_bank_2/u_sram/addr0[8]", "u_bank_2/u_sram/addr1[0]", "u_bank_2/u_sram/addr1[1]", "u_bank_2/u_sram/addr1[2]",
  "u_bank_2/u_sram/addr1[3]", "u_bank_2/u_sram/addr1[4]", "u_bank_2/u_sram/addr1[5]", "u_bank_2/u_sram/addr1[6]",
  "u_bank_2/u_sram/addr1[7]", "u_bank_2/u_sram/addr1[8]", "u_bank_2/u_sram/wmask0[0]", "u_bank_2/u_sram/wmask0[1]",
  "u_bank_2/u_sram/wmask0[2]", "u_bank_2/u_sram/wmask0[3]", "u_bank_3/u_sram/addr0[0]", "u_bank_3/u_sram/addr0[1]",
  "u_bank_3/u_sram/addr0[2]", "u_bank_3/u_sram/addr0[3]", "u_bank_3/u_sram/addr0[4]", "u_bank_3/u_sram/addr0[5]",
  "u_bank_3/u_sram/addr0[6]", "u_bank_3/u_sram/addr0[7]", "u_bank_3/u_sram/addr0[8]", "u_bank_3/u_sram/addr1[0]",
  "u_bank_3/u_sram/addr1[1]", "u_bank_3/u_sram/addr1[2]", "u_bank_3/u_sram/addr1[3]", "u_bank_3/u_sram/addr1[4]",
  "u_bank_3/u_sram/addr1[5]", "u_bank_3/u_sram/addr1[6]", "u_bank_3/u_sram/addr1[7]", "u_bank_3/u_sram/addr1[8]",
  "u_bank_3/u_sram/wmask0[0]", "u_bank_3/u_sram/wmask0[1]", "u_bank_3/u_sram/wmask0[2]", "u_bank_3/u_sram/wmask0[3]",
  "u_bank_4/u_sram/addr0[0]", "u_bank_4/u_sram/addr0[1]", "u_bank_4/u_sram/addr0[2]", "u_bank_4/u_sram/addr0[3]",
  "u_bank_4/u_sram/addr0[4]", "u_bank_4/u_sram/addr0[5]", "u_bank_4/u_sram/addr0[6]", "u_bank_4/u_sram/addr0[7]",
  "u_bank_4/u_sram/addr0[8]", "u_bank_4/u_sram/addr1[0]", "u_bank_4/u_sram/addr1[1]", "u_bank_4/u_sram/addr1[2]",
  "u_bank_4/u_sram/addr1[3]", "u_bank_4/u_sram/addr1[4]", "u_bank_4/u_sram/addr1[5]", "u_bank_4/u_sram/addr1[6]",
  "u_bank_4/u_sram/addr1[7]", "u_bank_4/u_sram/addr1[8]", "u_bank_4/u_sram/wmask0[0]", "u_bank_4/u_sram/wmask0[1]",
  "u_bank_4/u_sram/wmask0[2]", "u_bank_4/u_sram/wmask0[3]", "u_bank_5/u_sram/addr0[0]", "u_bank_5/u_sram/addr0[1]",
  "u_bank_5/u_sram/addr0[2]", "u_bank_5/u_sram/addr0[3]", "u_bank_5/u_sram/addr0[4]", "u_bank_5/u_sram/addr0[5]",
  "u_bank_5/u_sram/addr0[6]", "u_bank_5/u_sram/addr0[7]", "u_bank_5/u_sram/addr0[8]", "u_bank_5/u_sram/addr1[0]",
  "u_bank_5/u_sram/addr1[1]", "u_bank_5/u_sram/addr1[2]", "u_bank_5/u_sram/addr1[3]", "u_bank_5/u_sram/addr1[4]",
  "u_bank_5/u_sram/addr1[5]", "u_bank_5/u_sram/addr1[6]", "u_bank_5/u_sram/addr1[7]", "u_bank_5/u_sram/addr1[8]",
  "u_bank_5/u_sram/wmask0[0]", "u_bank_5/u_sram/wmask0[1]", "u_bank_5/u_sram/wmask0[2]", "u_bank_5/u_sram/wmask0[3]",
  "u_bank_6/u_sram/addr0[0]", "u_bank_6/u_sram/addr0[1]", "u_bank_6/u_sram/addr0[2]", "u_bank_6/u_sram/addr0[3]",
  "u_bank_6/u_sram/addr0[4]", "u_bank_6/u_sram/addr0[5]", "u_bank_6/u_sram/addr0[6]", "u_bank_6/u_sram/addr0[7]",
  "u_bank_6/u_sram/addr0[8]", "u_bank_6/u_sram/addr1[0]", "u_bank_6/u_sram/addr1[1]", "u_bank_6/u_sram/addr1[2]",
  "u_bank_6/u_sram/addr1[3]", "u_bank_6/u_sram/addr1[4]", "u_bank_6/u_sram/addr1[5]", "u_bank_6/u_sram/addr1[6]",
  "u_bank_6/u_sram/addr1[7]", "u_bank_6/u_sram/addr1[8]", "u_bank_6/u_sram/wmask0[0]", "u_bank_6/u_sram/wmask0[1]",
  "u_bank_6/u_sram/wmask0[2]", "u_bank_6/u_sram/wmask0[3]", "u_bank_7/u_sram/addr0[0]", "u_bank_7/u_sram/addr0[1]",
  "u_bank_7/u_sram/addr0[2]", "u_bank_7/u_sram/addr0[3]", "u_bank_7/u_sram/addr0[4]", "u_bank_7/u_sram/addr0[5]",
  "u_bank_7/u_sram/addr0[6]", "u_bank_7/u_sram/addr0[7]", "u_bank_7/u_sram/addr0[8]", "u_bank_7/u_sram/addr1[0]",
  "u_bank_7/u_sram/addr1[1]", "u_bank_7/u_sram/addr1[2]", "u_bank_7/u_sram/addr1[3]", "u_bank_7/u_sram/addr1[4]",
  "u_bank_7/u_sram/addr1[5]", "u_bank_7/u_sram/addr1[6]", "u_bank_7/u_sram/addr1[7]", "u_bank_7/u_sram/addr1[8]",
  "u_bank_7/u_sram/wmask0[0]", "u_bank_7/u_sram/wmask0[1]", "u_bank_7/u_sram/wmask0[2]", "u_bank_7/u_sram/wmask0[3]"
]
reason = "the SRAM view's 0.04 ns transition limit on address and mask pins is below any cell's output transition; the SDC's 0.5 ns design limit applies"

# UNUSED REGISTER BITS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "register bits 31:16 read 0, and the responses are OKAY or SLVERR only, whose bit 0 is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "register bits 31:16 ignore writes"

# CROSSINGS
# In scan mode the reset pins bypass their synchronizers, whose flops are on
# the chains; the tester holds both pins high through shift and capture, and
# the shift mode's SDC holds them so (flow/sdc/dalyra_rpc_shift.sdc), so
# they cross nothing there.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronized on its own clock for assertion and release"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL drives scan_out low"

# POWER
# The supplies are fed at their pins on the die edge. The feed points are in
# signoff/dalyra_rpc.power.toml, which the floorplan's grid step writes.
[power]
workload = "test=workload"
mode = "func"
