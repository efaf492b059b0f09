# FLAT TIMING
# Both levels flat in sta, at ss and ff in every mode. The SPEF files and
# netlists are written from the final databases unless a FLAT_*_SPEF_* names
# another SPEF.
# FLAT_DEV=1 times the placed databases with estimated parasitics instead,
# under build/flat_timing/dev, for trying the scripts out only.
PYTHON ?= python3
FLAT_TIMING_DIR ?= build/flat_timing
FLAT_TIMING_JOBS ?= 4
FLAT_TIMING_TIMEOUT ?= 3600
FLAT_TOP_ODB ?= build/dalyra_rpc/results/6_final.odb
FLAT_PROBE_ODB ?= build/dalyra_probe/results/6_final.odb
FLAT_TOP_SPEF_SS ?=
FLAT_TOP_SPEF_FF ?=
FLAT_PROBE_SPEF_SS ?=
FLAT_PROBE_SPEF_FF ?=
FLAT_INSERTION_LIMIT ?= 5.5
FLAT_DEV ?=

FLAT_TIMING_OPTIONS = --out $(FLAT_TIMING_DIR) --jobs $(FLAT_TIMING_JOBS) --timeout $(FLAT_TIMING_TIMEOUT) \
  --top-odb $(FLAT_TOP_ODB) --probe-odb $(FLAT_PROBE_ODB) \
  --parasitics $(FLAT_TIMING_DIR)/parasitics --extract \
  $(if $(FLAT_TOP_SPEF_SS),--top-spef-ss $(FLAT_TOP_SPEF_SS)) \
  $(if $(FLAT_TOP_SPEF_FF),--top-spef-ff $(FLAT_TOP_SPEF_FF)) \
  $(if $(FLAT_PROBE_SPEF_SS),--probe-spef-ss $(FLAT_PROBE_SPEF_SS)) \
  $(if $(FLAT_PROBE_SPEF_FF),--probe-spef-ff $(FLAT_PROBE_SPEF_FF)) \
  $(if $(FLAT_DEV),--dev)

.PHONY: flat-timing-parasitics flat-timing insertion-delay flat-timing-selftest

flat-timing-parasitics:
	$(PYTHON) scripts/flat_timing.py parasitics $(FLAT_TIMING_OPTIONS)

flat-timing:
	$(PYTHON) scripts/flat_timing.py timing $(FLAT_TIMING_OPTIONS)

insertion-delay:
	$(PYTHON) scripts/flat_timing.py latency --limit $(FLAT_INSERTION_LIMIT) $(FLAT_TIMING_OPTIONS)

flat-timing-selftest:
	$(PYTHON) scripts/flat_timing.py selftest $(FLAT_TIMING_OPTIONS)

# PARTITION EDGES
# The top side of each partition port group and the clock arrival at each
# partition's core_clk pin, on the top's sign-off database and extraction
# (make signoff-rpc first), at ss and ff in func mode, for the integration
# notes (scripts/partition_edges.tcl).
EDGE_SIGNOFF ?= build/signoff/dalyra_rpc
EDGE_DIR ?= build/partition_edges
.PHONY: partition-edges
partition-edges:
	mkdir -p $(EDGE_DIR)
	for corner in ss ff; do \
	  case $$corner in \
	    ss) cell=sky130_fd_sc_hd__ss_100C_1v60; spef=ss_100C_1v60; probe=slow;; \
	    ff) cell=sky130_fd_sc_hd__ff_n40C_1v95; spef=ff_n40C_1v95; probe=fast;; \
	  esac; \
	  EDGE_ODB=$(EDGE_SIGNOFF)/layout/final.odb EDGE_SPEF=$(EDGE_SIGNOFF)/parasitics/$$spef.spef EDGE_CORNER=$$corner \
	  EDGE_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$$cell.lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib build/dalyra_rpc/probe/dalyra_probe_$$probe.lib" \
	  EDGE_OUT=$(EDGE_DIR)/$$corner.txt openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/partition_edges.tcl \
	  > $(EDGE_DIR)/$$corner.log 2>&1 || { tail -n 5 $(EDGE_DIR)/$$corner.log; exit 1; }; \
	  cat $(EDGE_DIR)/$$corner.txt; \
	done

# ANTENNA RATIOS ON THE GDS
# check_antennas sees a macro only through its LEF, so each level's final
# GDS is read flat through every cell, the partitions' and SRAMs' metal and
# gates included, with the technology LEF's side area rules
# (scripts/gds_antenna.py). Where a net breaks a rule, the gates are named
# from the level's final database (scripts/antenna_names.tcl). The self-test
# draws four small layouts that it must judge as expected.
GDS_ANTENNA_DIR ?= build/gds_antenna
GDS_ANTENNA_TLEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
.PHONY: gds-antenna gds-antenna-selftest
gds-antenna:
	mkdir -p $(GDS_ANTENNA_DIR)
	status=0; \
	for level in dalyra_probe dalyra_rpc; do \
	  rm -f $(GDS_ANTENNA_DIR)/$$level.txt $(GDS_ANTENNA_DIR)/$${level}_names.txt; \
	  $(PYTHON) scripts/gds_antenna.py --gds build/$$level/results/6_final.gds --top $$level \
	    --tlef $(GDS_ANTENNA_TLEF) --report $(GDS_ANTENNA_DIR)/$$level.txt --threads $(NUM_CORES); \
	  rc=$$?; [ $$rc = 0 ] || status=1; \
	  if [ $$rc = 1 ]; then \
	    ANT_ODB=build/$$level/results/6_final.odb ANT_REPORT=$(GDS_ANTENNA_DIR)/$$level.txt \
	      ANT_OUT=$(GDS_ANTENNA_DIR)/$${level}_names.txt openroad -no_init -no_splash -exit scripts/antenna_names.tcl \
	      > $(GDS_ANTENNA_DIR)/$${level}_names.log 2>&1 && cat $(GDS_ANTENNA_DIR)/$${level}_names.txt \
	      || { echo "gds antenna: naming the gates failed, see $(GDS_ANTENNA_DIR)/$${level}_names.log"; tail -n 3 $(GDS_ANTENNA_DIR)/$${level}_names.log; }; \
	  fi; \
	done; exit $$status

gds-antenna-selftest:
	$(PYTHON) scripts/gds_antenna_selftest.py --tlef $(GDS_ANTENNA_TLEF) --dir $(GDS_ANTENNA_DIR)/selftest
