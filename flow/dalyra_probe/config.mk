PROBE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROBE_FLOW_DIR := $(PROBE_ROOT)/flow/dalyra_probe
PROBE_COMMON_DIR := $(PROBE_ROOT)/flow/common
PROBE_BUILD ?= $(PROBE_ROOT)/build/dalyra_probe
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# BUILD FOLDER
# Every stage writes under build/dalyra_probe, however ORFS is started.
export WORK_HOME = $(PROBE_BUILD)
override export RESULTS_DIR = $(PROBE_BUILD)/results
override export LOG_DIR = $(PROBE_BUILD)/logs
override export REPORTS_DIR = $(PROBE_BUILD)/reports
override export OBJECTS_DIR = $(PROBE_BUILD)/objects

# DESIGN
export DESIGN_NAME = dalyra_probe
export DESIGN_NICKNAME = dalyra_probe
export PLATFORM = sky130hd
export VERILOG_FILES = $(wildcard $(PROBE_ROOT)/rtl/dalyra_probe_pkg.sv) \
  $(PROBE_ROOT)/rtl/dalyra_probe.sv \
  $(filter-out %/dalyra_probe_pkg.sv,$(sort $(wildcard $(PROBE_ROOT)/rtl/dalyra_probe_*.sv)))
export SDC_FILE = $(PROBE_ROOT)/flow/sdc/dalyra_probe_flow.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# SYNTHESIS
# Modules keep their boundary, and ABC maps for delay against the slow corner
# with no adder cells.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROBE_COMMON_DIR)/synth.tcl
export SYNTH_TIMING_LIB = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4 GATE:CLK:GCLK
export CLOCK_GATE_TEST_PIN = SCE
export CLOCK_GATE_MIN_REGISTERS = 8

# SCAN
export SCAN_MAX_LENGTH = 1400
export SCAN_MAX_CHAINS = 4
export SCAN_ENABLE_PORT = scan_en
export SCAN_MODE_PORT = scan_mode
export SCAN_IN_PATTERN = scan_in[{}]
export SCAN_OUT_PATTERN = scan_out[{}]
export CLOCK_GATE_TEST_OR_CELL = sky130_fd_sc_hd__or2_2

# FLOORPLAN
# Die and core come from floorplan.py, which sizes them from the synthesized
# area for 50% utilization after scan replacement, 1.5 times as tall as wide.
-include $(PROBE_BUILD)/floorplan.mk
export FOOTPRINT_TCL = $(PROBE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROBE_COMMON_DIR)/scan_replace.tcl
export PDN_TCL = $(PROBE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROBE_COMMON_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROBE_COMMON_DIR)/legalize.tcl

# CLOCK TREE
# Clock gates are copied before the tree, one copy to every 32 of their
# registers. Timing is repaired in POST_CTS_TCL, once the SDC has been read
# again with the tree built.
export CLOCK_GATE_MASTER = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_GROUP = 32
# With sink clusters of 24 over 60 um as well (probe-10), leaf nets of 15
# registers spread over 170 um were left without a leaf buffer: 211 ps of
# clock slew at tt and port registers 0.45 ns early at ss.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROBE_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PROBE_COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# ROUTING
# Repairs before routing keep a margin for the routed wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL, with a margin that the
# stock step does not give.
export PRE_GLOBAL_ROUTE_TCL = $(PROBE_FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROBE_COMMON_DIR)/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(PROBE_COMMON_DIR)/legalize.tcl
export POST_DETAIL_ROUTE_TCL = $(PROBE_COMMON_DIR)/route_repair.tcl
export ROUTE_REPAIR_MARGIN = 10
export ROUTE_REPAIR_HOLD_MARGIN = 0.1

# FINISHING
export USE_FILL = 0
export SKIP_REPORT_METRICS = 1
