RPC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RPC_FLOW_DIR := $(RPC_ROOT)/flow/dalyra_rpc
export RPC_COMMON_DIR := $(RPC_ROOT)/flow/common
export RPC_FLOW_DIR
RPC_BUILD ?= $(RPC_ROOT)/build/dalyra_rpc
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8

# DESIGN
export DESIGN_NAME = dalyra_rpc
export DESIGN_NICKNAME = dalyra_rpc
export PLATFORM = sky130hd
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(RPC_ROOT)/flow/sdc/dalyra_rpc_flow.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# MACRO VIEWS
# flow/rpc.mk names the partition's views: a copy of its abstract, or
# provisional views before the abstract exists.
RPC_PROBE_VIEWS ?= $(RPC_BUILD)/probe
export ADDITIONAL_LEFS = $(RPC_BUILD)/views/$(SRAM).lef $(RPC_PROBE_VIEWS)/dalyra_probe.lef
export ADDITIONAL_LIBS = $(RPC_BUILD)/views/$(SRAM)_slow.lib $(RPC_PROBE_VIEWS)/dalyra_probe_slow.lib
RPC_PROBE_GDS ?= $(RPC_ROOT)/build/dalyra_probe/results/6_final.gds
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(RPC_PROBE_GDS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(RPC_BUILD)/views/$(SRAM)_slow.lib \
  $(RPC_PROBE_VIEWS)/dalyra_probe_slow.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(RPC_BUILD)/views/$(SRAM)_fast.lib \
  $(RPC_PROBE_VIEWS)/dalyra_probe_fast.lib

# SYNTHESIS
# The partition is a black box known from its Liberty view alone. Its RTL
# stays out, since a black box taken from the RTL keeps the module's
# parameters on the instance, which the timer's netlist reader rejects.
export VERILOG_FILES = $(filter-out $(RPC_ROOT)/rtl/dalyra_probe%,$(sort $(wildcard $(RPC_ROOT)/rtl/*.sv)))
export SYNTH_SCRIPT = $(RPC_COMMON_DIR)/synth.tcl
export SYNTH_TIMING_LIB = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_REGISTERS = 8
# Each strip keeps its own registers. Flattened, the four strips' copies of
# the rule write registers merge into one set that drives every partition.
# The AXI clock gate keeps its instance path, which the SDC names. The merger
# keeps its own, so that the floorplan can hold it to a region near its pins,
# and the scanner, so that it can be held to the middle of the bank column.
# Each bank wrapper keeps its collar and capture registers for its fence:
# flattened, the eight banks' write data muxes merged into one set that drove
# every bank's din0.
# Each read port keeps its own, so that it can be held beside its two banks.
export SYNTH_KEEP_MODULES = dalyra_strip dalyra_clock_gate dalyra_merger dalyra_scanner dalyra_bank \
  dalyra_read_port

# SCAN
# Flops become scan flops in the floorplan and are stitched after a first
# global placement.
export SCAN_MAX_LENGTH = 1400
# The bank-side lane buffers took the top past three chains of 1,400.
export SCAN_MAX_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_MODE_PORT = scan_mode
export SCAN_IN_PATTERN = scan_in[{}]
export SCAN_OUT_PATTERN = scan_out[{}]
export CLOCK_GATE_TEST_OR_CELL = sky130_fd_sc_hd__or2_2

# FLOORPLAN
# Die, core and macro places come from floorplan.py.
-include $(RPC_BUILD)/floorplan.mk
export RPC_FLOORPLAN_JSON = $(RPC_BUILD)/floorplan.json
export RPC_POWER_SOURCES = $(RPC_BUILD)/power_sources.toml
export MACRO_PLACEMENT_TCL = $(RPC_FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS = $(RPC_FLOW_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(RPC_COMMON_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RPC_FLOW_DIR)/scan_stitch.tcl
export PDN_TCL = $(RPC_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(RPC_FLOW_DIR)/power_pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# PLACEMENT
export PLACE_DENSITY = 0.55
# The timing-driven rounds' rebuffering stopped with RSZ-2008 on a port net
# once the bank channels had no rows. The top has over 1.4 ns of slack after
# placement, and the resizer still repairs slew and timing afterwards.
export GPL_TIMING_DRIVEN = 0
# With the bank fences the routability rounds diverged twice (GPL-0307 after
# inflating cells by 139% and 23%, rpc-24 and rpc-25b). Congestion is judged
# at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
# On the views of probe-11, global placement diverged at its 240th round
# (GPL-0307) at 4 and at 8 threads, in one of the regions. A smaller largest
# step (stock 1.05) placed it in 820 rounds and 87 seconds (rpc-27).
export MAX_PLACE_STEP_COEF = 1.03
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
# Each SRAM data output's capture register is held beside its pin before
# global placement (flow/dalyra_rpc/capture_place.tcl). Placed anywhere in
# its bank's fence, it had stood up to 280 um from its pin behind a chain of
# repeaters, and 256 data outputs ended over the SRAM's 27.56 fF
# (signoff-rpc-16).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RPC_FLOW_DIR)/capture_place.tcl
export RPC_CAPTURE_SRAM = $(SRAM)
export PRE_DETAIL_PLACE_TCL = $(RPC_FLOW_DIR)/detail_place.tcl
# The stock placement improvement after legalization swaps cells without
# regard to the fences, which are only a property by then: on rpc-27 it put
# 7 to 68 cells of other logic into the fences of banks 2, 3, 6 and 7 of the
# placed database, which the legalization of the tree stage took out again.
export ENABLE_DPO = 0
export PRE_LEGALIZE_TCL = $(RPC_FLOW_DIR)/fence_strays.tcl

# CLOCK TREE
# flow/dalyra_rpc/clock_plan.tcl builds the trunks and taps of the clock plan
# (the specification's Clock plan) before the tree builder runs, and the tree
# builder builds only the trees below the region taps. Clock gates with more
# than 32 registers are copied first; the AXI gate keeps its single instance,
# on whose output the SDC creates axi_clk. Timing is repaired in
# POST_CTS_TCL, once the groups are balanced and the SDC has been read again
# with the tree built.
# The tree builder gives the root nets of the gated trees double spacing. When
# global routing keeps overflow, it drops that rule from one net and starts
# its 30 rounds again (rpc-14: GRT-0273 on clknet_0__3524_ after 30 rounds),
# once for each such net, which is where rpc-9's four hours went. The clock
# nets get the default rule.
export CLOCK_GATE_MASTER = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_GROUP = 32
export CLOCK_GATE_KEEP = u_axi_clock_gate/*
export RPC_GATE_GROUP = 8
export RPC_GATE_SPAN = 100
export RPC_BANK_TAP_SINKS = 4
export RPC_CLOCK_REGION_SINKS = 200
export RPC_CLOCK_SEGMENT = 1200
export RPC_CLOCK_PAD_CELL = sky130_fd_sc_hd__clkbuf_2
export RPC_CLOCK_PAD_DELAY = 0.16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export LAYER_PARASITICS_FILE = $(RPC_FLOW_DIR)/set_rc.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RPC_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(RPC_FLOW_DIR)/post_cts.tcl

# ROUTING
# Repairs before routing keep a margin for the routed wires, and the routed
# top is extracted and repaired once more, as the partition is.
export SLEW_MARGIN = 20
# The banks and partitions are open to global routing on met5 above their
# obstructions (flow/common/grt_macros.tcl). As blocks they left met5 no
# capacity over 42% of the die, and the nets between the centre gap and the
# strips went round the bank columns: in signoff-rpc-6, 1,188 of the 2,166
# nets over a slew or capacitance limit ran across a macro.
export GRT_OPEN_MACROS = 1
export CAP_MARGIN = 20
export PRE_GLOBAL_ROUTE_TCL = $(RPC_FLOW_DIR)/global_route.tcl
# Global routing of the top still overflowed by about 5,400 after 15 extra
# rounds, nearly all in and beside the centre gap. The detailed router takes
# the rest, within a bounded number of rounds.
# rpc-15 ended 30 rounds at 1,824. With 20 rounds (rpc-16) the final
# overflow was 8,917 and the router stopped with GRT-0116.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The stock repair after global routing took 4 minutes a thousand nets on
# the top's 37,362 (rpc-15), two and a half hours, and its incremental routing
# stops on any overflow left (GRT-0116, rpc-16 and rpc-17). flow/rpc.mk runs
# flow/dalyra_rpc/grt_stage.tcl instead, which repairs antennas only
# (POST_GLOBAL_ROUTE_TCL); the routed repair after detailed routing repairs
# against extracted wires, and checks antennas again.
export SKIP_INCREMENTAL_REPAIR = 1
# flow/dalyra_rpc/grt_stage.tcl repairs slew and capacitance on the global
# routes instead, before the antenna repair, in GRT_REPAIR_DESIGN passes.
# A second pass on rpc-44 stopped in its legalization (DPL-0017,
# u_bank_5/wire8348: bank 5's fence had no room left for its buffers).
export GRT_REPAIR_DESIGN ?= 1
export DETAILED_ROUTE_END_ITERATION = 24
export POST_GLOBAL_ROUTE_TCL = $(RPC_COMMON_DIR)/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1
# The legalization ahead of detailed routing holds the antenna diodes where
# the antenna repair put them (flow/dalyra_rpc/diode_legalize.tcl); the
# global routing stage has already legalized and routed the level so.
export PRE_DETAIL_ROUTE_TCL = $(RPC_FLOW_DIR)/diode_legalize.tcl
export POST_DETAIL_ROUTE_TCL = $(RPC_COMMON_DIR)/route_repair.tcl
# Each round of the routed repair and each antenna repair ends in a detailed
# routing of the whole top, which reruns the router's search rounds on any
# violations left; the top gets one repair round, and the stock antenna
# repair after routing is left to the routed repair, which repairs antennas
# before and after its round.
export ROUTE_REPAIR_ROUNDS = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ROUTE_REPAIR_MARGIN = 10
export ROUTE_REPAIR_HOLD_MARGIN = 0.1
# Clock leaves over the slew limit are split ahead of the routed repair's
# rounds (flow/dalyra_rpc/clock_leaves.tcl).
# It also puts delay cells on the AXI inputs for hold in shift, which the
# round leaves out with axi_clk (flow/dalyra_rpc/axi_input_delay.tcl).
export ROUTE_REPAIR_ECO_TCL = $(RPC_FLOW_DIR)/clock_leaves.tcl
# The setup repair removes no buffers (GRT-0703 on a removed buffer's routes
# in rpc-29r's resumed routed repair), and the hold repair leaves axi_clk's
# endpoints to sign-off, since the two corners loaded together give that
# generated clock the other corner's source latency (flow/common/route_repair.tcl).
# Legalization keeps new and moved cells out of the bank fences
# (flow/dalyra_rpc/route_legalize.tcl).
export ROUTE_REPAIR_SETUP_ARGS = -skip_buffer_removal
export ROUTE_REPAIR_HOLD_SKIP_CLOCKS = axi_clk
export ROUTE_REPAIR_LEGALIZE_TCL = $(RPC_FLOW_DIR)/route_legalize.tcl
# The round's extraction runs in a process of its own, since the detailed
# router misread wires after an extraction in its process (DRT-1010).
export ROUTE_REPAIR_EXTRACT_APART = 1
# The round repairs setup and hold only, and routes their changes around
# the other wires (flow/common/route_repair.tcl). Its repair of slew and
# capacitance did not hold once routed: routed among the other wires it did
# not converge (rpc-31), and with the whole top routed again from a global
# routing (ROUTE_REPAIR_REROUTE_ALL, rpc-32 and rpc-33) the repaired nets
# came back over their limits and setup fell to -12.828 ns at ss. For
# ROUTE_REPAIR_REROUTE_ALL the round would also take these settings of the
# level's global routing stage:
#   ROUTE_REPAIR_GRT_TCL = $(RPC_FLOW_DIR)/global_route.tcl
#   ROUTE_REPAIR_GRT_ANTENNA_TCL = $(RPC_COMMON_DIR)/antenna.tcl
export ROUTE_REPAIR_TIMING_ONLY = 1
# The round repairs with the guides taken off and routes its changed nets
# globally as the level's global routing stage does, with that stage's
# layers and arguments (flow/common/route_guides.tcl).
export ROUTE_REPAIR_HIDE_GUIDES = 1
export ROUTE_REPAIR_GRT_LAYERS_TCL = $(RPC_FLOW_DIR)/grt_layers.tcl
export ROUTE_REPAIR_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
# The closing antenna passes after the round stopped on DRT-0352 (rpc-34).
export ROUTE_REPAIR_SKIP_CLOSING_ANTENNAS = 1

# The routed ECO (flow/dalyra_rpc/route_eco.tcl) repairs setup to this
# margin on estimates for the nets that it changes, since rpc-38's round
# lost 0.32 ns from its estimates to its routed wires; hold cells on the
# paths under the margin whose hold slack allows it become this buffer.
export ROUTE_ECO_SETUP_MARGIN = 0.2
export ROUTE_ECO_FAST_CELL = sky130_fd_sc_hd__buf_2
# One ECO pass (ROUTE_ECO_EDITS, flow/rpc.mk) also repairs slew and
# capacitance with a margin of ROUTE_ECO_DESIGN_MARGIN percent, and makes
# the clock edits of flow/dalyra_rpc/clock_eco.tcl: port
# registers of ROUTE_ECO_CLOCK more than ROUTE_ECO_PORT_SKEW ns from the
# mean arrival at ss move to a free-running leaf within ROUTE_ECO_PORT_REACH
# um; register clock pins over ROUTE_ECO_CLOCK_SLEW ns at ss (about 0.14 ns
# at tt, against sign-off's 0.15) get a clock buffer for their loads within
# ROUTE_ECO_CLOCK_SPAN um.
export ROUTE_ECO_DESIGN_MARGIN = 40
# The nets that the edit step takes the diodes off (route_eco_edits.tcl):
# electrical, antenna or both. rpc-42 took both, and its routing of their
# 1,806 changed nets failed timing; rpc-43 took the antenna nets alone, and
# the antenna passes after it stopped on a segmentation fault.
export ROUTE_ECO_EDIT_NETS = antenna
export ROUTE_ECO_CLOCK = core_clk
# scan_out stays in: the func mode times it, and the last register of each
# chain drives it (4 of the 97 port registers on the clock tree of rpc-44).
export ROUTE_ECO_PORT_SKIP = core_rst_n axi_rst_n scan_en scan_mode scan_in*
export ROUTE_ECO_FREE_CLOCK_NETS = *clktap_region_*
export ROUTE_ECO_PORT_SKEW = 0.3
export ROUTE_ECO_PORT_REACH = 250
export ROUTE_ECO_CLOCK_SLEW = 0.22
export ROUTE_ECO_CLOCK_SPAN = 100
export ROUTE_ECO_CLOCK_BUFFER_LARGE = sky130_fd_sc_hd__clkbuf_8
export ROUTE_ECO_CLOCK_BUFFER_SMALL = sky130_fd_sc_hd__clkbuf_4

# The closing ECO (flow/dalyra_rpc/route_close.tcl): a run of buffers on a
# setup path whose hops exceed CLOSE_DETOUR_RATIO times the direct way plus
# CLOSE_DETOUR_SLACK um is taken out, with a CLOSE_REPEATER_CELL every
# CLOSE_REPEATER_SPACING um of the direct way. Nets without wires are timed
# with a lumped load of CLOSE_WIRE_CAP pF a micron of their half perimeter
# (times CLOSE_STEINER_FACTOR for three pins or more); rpc-53's long repeater
# nets extracted at about 0.31 fF/um at ss.
export CLOSE_DETOUR_RATIO = 2
export CLOSE_DETOUR_SLACK = 100
export CLOSE_REPEATER_CELL = sky130_fd_sc_hd__buf_8
export CLOSE_REPEATER_SPACING = 600
export CLOSE_WIRE_CAP = 0.00032
export CLOSE_STEINER_FACTOR = 1.2
# Sizing repairs setup to CLOSE_SIZE_MARGIN ns on that timing. A changed
# net whose guides span more than CLOSE_GUIDE_RATIO times its pins' half
# perimeter plus CLOSE_GUIDE_SLACK um is routed again with the macros open.
export CLOSE_SIZE_MARGIN = 0.05
export CLOSE_GUIDE_RATIO = 2
export CLOSE_GUIDE_SLACK = 150
# With CLOSE_DESIGN_MARGIN set, every pass repairs slew and capacitance
# with repair_design and that margin in percent; it is left unset, since in
# rpc-56 (30) the routing of the first pass's 9,700 changed nets did not
# converge (flow/dalyra_rpc/route_close.tcl). The first pass
# (CLOSE_CLOCK_EDITS) moves each port register of ROUTE_ECO_CLOCK more than
# CLOSE_PORT_SKEW ns from the mean arrival at ss to a region tree leaf within
# CLOSE_PORT_REACH um, with ports matching CLOSE_PORT_SKIP left out of the
# search, and upsizes the driver of each clock net with a register clock pin
# over CLOSE_CLOCK_SLEW ns at ss.
export CLOSE_PORT_SKIP = core_rst_n axi_rst_n scan_en scan_mode
export CLOSE_PORT_SKEW = 0.48
export CLOSE_PORT_REACH = 100
export CLOSE_CLOCK_SLEW = 0.2
# An early port register that no leaf within reach can take gets pad cells
# on its clock pin, to within CLOSE_PORT_PAD_LEAD ns of the mean.
export CLOSE_PORT_PAD_LEAD = 0.25
# A macro input pin that the closing ECO's first antenna run leaves over a
# rule gets this buffer beside it (flow/dalyra_rpc/route_close_lib.tcl).
export CLOSE_PIN_BUFFER_CELL = sky130_fd_sc_hd__buf_4

# FINISHING
export USE_FILL = 0
export SKIP_REPORT_METRICS = 1
