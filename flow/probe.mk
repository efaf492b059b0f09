# PARTITION dalyra_probe
PROBE_BUILD := $(abspath build/dalyra_probe)
PROBE_RESULTS := $(PROBE_BUILD)/results
PROBE_CONFIG := $(abspath flow/dalyra_probe/config.mk)
PROBE_CORES ?= $(if $(NUM_CORES),$(NUM_CORES),6)
PROBE_PYTHON ?= python3
PROBE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

PROBE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROBE_CONFIG) \
  PROBE_BUILD=$(PROBE_BUILD) NUM_CORES=$(PROBE_CORES)

# A stage whose hooks' content changed is removed, so the run restarts there
# (stage_restart in the Makefile).
PROBE_FLOORPLAN_HOOKS := flow/dalyra_probe/pins.tcl flow/dalyra_probe/pdn.tcl \
  flow/common/scan_replace.tcl flow/common/dft_config.tcl $(PROBE_BUILD)/floorplan.mk
PROBE_PLACE_HOOKS := flow/common/scan_stitch.tcl flow/common/tie_padding.tcl flow/common/legalize.tcl
PROBE_CTS_HOOKS := flow/common/post_cts.tcl flow/common/clock_gate_clones.tcl flow/dalyra_probe/pre_cts.tcl
PROBE_GRT_HOOKS := flow/dalyra_probe/global_route.tcl flow/common/antenna.tcl

.PHONY: probe-synth probe-floorplan probe-place probe-report probe-cts probe-grt probe-final probe-abstract probe-clean

# SYNTHESIS
probe-synth:
	$(PROBE_ORFS) synth
	$(PROBE_MAKE) $(PROBE_BUILD)/floorplan.mk
	@sed -n 's/^# //p' $(PROBE_BUILD)/floorplan.mk

$(PROBE_BUILD)/floorplan.mk: $(PROBE_RESULTS)/1_2_yosys.v flow/dalyra_probe/floorplan.py
	$(PROBE_PYTHON) flow/dalyra_probe/floorplan.py --stat $(PROBE_BUILD)/reports/synth_stat.json \
	  --liberty $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --output $@

# FLOORPLAN
probe-floorplan: probe-synth
	@$(call stage_restart,$(PROBE_RESULTS)/2_1_floorplan.odb,$(PROBE_FLOORPLAN_HOOKS))
	$(PROBE_ORFS) floorplan
	@$(call stage_record,$(PROBE_RESULTS)/2_1_floorplan.odb,$(PROBE_FLOORPLAN_HOOKS))

# PLACEMENT
probe-place: probe-floorplan
	@$(call stage_restart,$(PROBE_RESULTS)/3_1_place_gp_skip_io.odb,$(PROBE_PLACE_HOOKS))
	$(PROBE_ORFS) place
	@$(call stage_record,$(PROBE_RESULTS)/3_1_place_gp_skip_io.odb,$(PROBE_PLACE_HOOKS))
	$(PROBE_MAKE) $(PROBE_BUILD)/reports/3_place_timing.txt

# Slack of the placed block, one corner a session as sign-off reads it.
probe-report:
	rm -f $(PROBE_BUILD)/reports/3_place_timing.txt
	$(PROBE_MAKE) $(PROBE_BUILD)/reports/3_place_timing.txt

$(PROBE_BUILD)/reports/3_place_timing.txt: $(PROBE_RESULTS)/3_place.odb flow/dalyra_probe/report.tcl
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
	  PROBE_CORNER=$${corner%%:*} PROBE_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$${corner#*:}.lib \
	  PROBE_ODB=$(PROBE_RESULTS)/3_place.odb PROBE_SDC=$(PROBE_RESULTS)/3_place.sdc \
	  PROBE_RC=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	  openroad -no_init -threads $(PROBE_CORES) -exit flow/dalyra_probe/report.tcl \
	  > $(PROBE_BUILD)/reports/3_place_timing_$${corner%%:*}.txt 2>&1 || exit 1; \
	done
	grep -h "^CORNER\|^worst slack\|^tns" $(PROBE_BUILD)/reports/3_place_timing_slow.txt \
	  $(PROBE_BUILD)/reports/3_place_timing_fast.txt | tee $@

# CLOCK TREE
probe-cts: probe-place
	@$(call stage_restart,$(PROBE_RESULTS)/4_1_cts.odb,$(PROBE_CTS_HOOKS))
	$(PROBE_ORFS) cts
	@$(call stage_record,$(PROBE_RESULTS)/4_1_cts.odb,$(PROBE_CTS_HOOKS))

# ROUTING
probe-grt: probe-cts
	@$(call stage_restart,$(PROBE_RESULTS)/5_1_grt.odb,$(PROBE_GRT_HOOKS))
	$(PROBE_ORFS) grt
	@$(call stage_record,$(PROBE_RESULTS)/5_1_grt.odb,$(PROBE_GRT_HOOKS))

# The flow's GDS merge runs at every 'finish' (its check-klayout step is
# phony), and each merge writes new bytes (KLayout dates the library). The
# top's sign-off passes its levels check only on the partition GDS that the
# partition's own sign-off judged, and 'make signoff' reaches this target
# again from the top's views (signoff-rpc-12 failed levels and LVS so). The
# stage runs again only where no final GDS is there, or a database of the
# flow is newer than the final one.
PROBE_FINAL_CURRENT = test -f $(PROBE_BUILD)/results/6_final.gds && test -f $(PROBE_BUILD)/results/6_final.odb && \
  test $(PROBE_BUILD)/results/6_final.gds -nt $(PROBE_BUILD)/results/6_final.odb && \
  test -z "$$(find $(PROBE_BUILD)/results -maxdepth 1 -name '*.odb' -newer $(PROBE_BUILD)/results/6_final.odb)"
probe-final: probe-grt
	if $(PROBE_FINAL_CURRENT); then echo "probe-final: the final database and GDS are current"; else $(PROBE_ORFS) finish; fi

# ABSTRACT
# The views come from the routed block, or from its clock tree where the top
# starts before the partition is routed (PROBE_ABSTRACT_SOURCE = 4_cts). Before
# the tree the clock is one unbuffered net, and the view would carry 12 to
# 18 ns of clock latency.
# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output and hide hold misses at the top. The typical view, which
# sign-off needs for every macro, comes from the platform's Liberty.
# The stock abstract step extracts with nominal rules and keeps the SDC's
# driving cells, so flow/common/abstract.tcl writes the views instead.
# Each view gets a library name of its own, since the timer keeps one library
# of a name when the top loads several.
PROBE_ABSTRACT_SOURCE ?= 6_final

probe-abstract: $(PROBE_BUILD)/abstract.$(PROBE_ABSTRACT_SOURCE)

# The empty recipes make make look at the database again once the stage has
# run; without them it kept the old date, and a partition routed again kept
# the previous run's views.
$(PROBE_RESULTS)/4_cts.odb: probe-cts ; @:
$(PROBE_RESULTS)/6_final.odb: probe-final ; @:

$(PROBE_BUILD)/abstract.%: $(PROBE_RESULTS)/%.odb
	rm -f $(PROBE_BUILD)/abstract.*
	for corner in fast slow typ; do \
	  $(PROBE_ORFS) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$* ABSTRACT_CORNER=$$corner CORNERS=$$(test $$corner = typ || echo $$corner) && \
	  sed -i "1s/^library (dalyra_probe)/library (dalyra_probe_$$corner)/" $(PROBE_RESULTS)/dalyra_probe_$$corner.lib \
	  || exit 1; \
	done
	touch $@

probe-clean:
	rm -rf $(PROBE_BUILD)
