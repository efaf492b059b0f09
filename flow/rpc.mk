# TOP LEVEL dalyra_rpc
RPC_BUILD := $(abspath build/dalyra_rpc)
RPC_CONFIG := $(abspath flow/dalyra_rpc/config.mk)
RPC_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

# The partition's abstract is copied in once all its views are there, so that
# a partition run in progress does not change the views under a top run.
# Before that, provisional views stand in.
RPC_PROBE_ABSTRACT ?= $(abspath build/dalyra_probe/results)
RPC_PROBE_FILES := dalyra_probe.lef dalyra_probe_slow.lib dalyra_probe_fast.lib
RPC_PROBE_READY := $(filter 3,$(words $(wildcard $(addprefix $(RPC_PROBE_ABSTRACT)/,$(RPC_PROBE_FILES)))))
RPC_PROBE_VIEWS := $(if $(RPC_PROBE_READY),$(RPC_BUILD)/probe,$(RPC_BUILD)/provisional)

RPC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RPC_CONFIG) \
  WORK_HOME=$(RPC_BUILD) RESULTS_DIR=$(RPC_BUILD)/results LOG_DIR=$(RPC_BUILD)/logs \
  REPORTS_DIR=$(RPC_BUILD)/reports OBJECTS_DIR=$(RPC_BUILD)/objects \
  RPC_BUILD=$(RPC_BUILD) RPC_PROBE_VIEWS=$(RPC_PROBE_VIEWS) NUM_CORES=$(NUM_CORES)

.PHONY: rpc-views rpc-synth rpc-floorplan rpc-place rpc-report rpc-congestion rpc-cts rpc-grt rpc-route rpc-final rpc-clean

# VIEWS
$(RPC_BUILD)/views/$(RPC_SRAM).lef $(RPC_BUILD)/views/$(RPC_SRAM)_slow.lib $(RPC_BUILD)/views/$(RPC_SRAM)_fast.lib &: flow/dalyra_rpc/views.py
	$(PYTHON) flow/dalyra_rpc/views.py --kit $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros --out $(RPC_BUILD)/views

$(RPC_BUILD)/provisional/dalyra_probe.lef: flow/dalyra_rpc/provisional_probe.py $(wildcard rtl/dalyra_probe*.sv)
	$(PYTHON) flow/dalyra_rpc/provisional_probe.py --rtl $(sort $(wildcard rtl/*.sv)) --out $(RPC_BUILD)/provisional

$(RPC_BUILD)/probe/dalyra_probe.lef: $(addprefix $(RPC_PROBE_ABSTRACT)/,$(RPC_PROBE_FILES)) flow/dalyra_rpc/views.py
	$(PYTHON) flow/dalyra_rpc/views.py --partition $(filter-out %.py,$^) $(RPC_PROBE_ABSTRACT)/dalyra_probe_typ.lib --out $(dir $@)

rpc-views: $(RPC_BUILD)/views/$(RPC_SRAM).lef $(RPC_PROBE_VIEWS)/dalyra_probe.lef

# A stage whose hooks' content changed is removed, so the run restarts there
# (stage_restart in the Makefile). A change to config.mk names its own stage:
# remove that stage's database.
RPC_SYNTH_HOOKS := flow/common/synth.tcl
RPC_FLOORPLAN_HOOKS := $(RPC_BUILD)/floorplan.json \
  $(addprefix flow/dalyra_rpc/,macro_place.tcl io.tcl pdn.tcl power_pins.tcl) \
  flow/common/scan_replace.tcl flow/common/dft_config.tcl
RPC_PLACE_HOOKS := flow/dalyra_rpc/capture_place.tcl flow/dalyra_rpc/detail_place.tcl flow/dalyra_rpc/scan_stitch.tcl \
  flow/common/scan_stitch.tcl flow/common/tie_padding.tcl flow/dalyra_rpc/fence_strays.tcl
RPC_CTS_HOOKS := flow/dalyra_rpc/cts.tcl flow/dalyra_rpc/clock_plan.tcl flow/dalyra_rpc/post_cts.tcl flow/common/post_cts.tcl flow/common/legalize.tcl \
  flow/common/clock_gate_clones.tcl flow/dalyra_rpc/fence_strays.tcl
RPC_GRT_HOOKS := flow/dalyra_rpc/global_route.tcl flow/dalyra_rpc/grt_stage.tcl flow/common/grt_macros.tcl \
  flow/common/antenna.tcl flow/common/route_settle.tcl flow/dalyra_rpc/route_legalize.tcl flow/dalyra_rpc/diode_legalize.tcl \
  flow/dalyra_rpc/fence_strays.tcl flow/common/legalize.tcl flow/common/tie_padding.tcl flow/dalyra_rpc/block_diodes.tcl

# SYNTHESIS
rpc-synth: rpc-views
	@$(call stage_restart,$(RPC_BUILD)/results/1_1_yosys_canonicalize.rtlil,$(RPC_SYNTH_HOOKS))
	$(RPC_ORFS) synth
	@$(call stage_record,$(RPC_BUILD)/results/1_1_yosys_canonicalize.rtlil,$(RPC_SYNTH_HOOKS))
	cp -p $(RPC_BUILD)/results/1_2_yosys.v $(RPC_BUILD)/results/1_synth.v

# FLOORPLAN
$(RPC_BUILD)/floorplan.json: $(RPC_BUILD)/results/1_2_yosys.v $(RPC_PROBE_VIEWS)/dalyra_probe.lef flow/dalyra_rpc/floorplan.py
	$(PYTHON) flow/dalyra_rpc/floorplan.py --netlist $(RPC_BUILD)/results/1_2_yosys.v \
	  --cell-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  --sram-lef $(RPC_BUILD)/views/$(RPC_SRAM).lef --probe-lef $(RPC_PROBE_VIEWS)/dalyra_probe.lef \
	  --json $@ --mk $(RPC_BUILD)/floorplan.mk | tee $(RPC_BUILD)/floorplan.txt

rpc-floorplan: rpc-synth
	$(MAKE) --no-print-directory $(RPC_BUILD)/floorplan.json
	@$(call stage_restart,$(RPC_BUILD)/results/2_1_floorplan.odb,$(RPC_FLOORPLAN_HOOKS))
	$(RPC_ORFS) floorplan
	@$(call stage_record,$(RPC_BUILD)/results/2_1_floorplan.odb,$(RPC_FLOORPLAN_HOOKS))

# PLACEMENT
rpc-place: rpc-floorplan
	@$(call stage_restart,$(RPC_BUILD)/results/3_1_place_gp_skip_io.odb,$(RPC_PLACE_HOOKS))
	$(RPC_ORFS) place
	@$(call stage_record,$(RPC_BUILD)/results/3_1_place_gp_skip_io.odb,$(RPC_PLACE_HOOKS))
	$(MAKE) --no-print-directory rpc-report

rpc-report:
	QT_QPA_PLATFORM=offscreen $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/report.tcl) RUN_LOG_NAME_STEM=3_place_report_slow \
	  CORNERS=slow RPC_STAGE=3_place RPC_IMAGE=$(RPC_BUILD)/reports/3_place.png | grep "WNS"
	$(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/report.tcl) RUN_LOG_NAME_STEM=3_place_report_fast \
	  CORNERS=fast RPC_STAGE=3_place | grep "WNS"

rpc-congestion:
	$(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/congestion.tcl) RUN_LOG_NAME_STEM=3_place_congestion \
	  CORNERS=slow RPC_STAGE=3_place | grep -A9 "Final congestion report"

# CLOCK TREE
# The tree takes the partitions' latency from their views, so a new abstract
# restarts it.
rpc-cts: rpc-place
	@$(call stage_restart,$(RPC_BUILD)/results/4_1_cts.odb,$(RPC_CTS_HOOKS) $(RPC_PROBE_VIEWS)/dalyra_probe.lef)
	$(RPC_ORFS) cts
	@$(call stage_record,$(RPC_BUILD)/results/4_1_cts.odb,$(RPC_CTS_HOOKS) $(RPC_PROBE_VIEWS)/dalyra_probe.lef)

# ROUTING
# flow/dalyra_rpc/grt_stage.tcl stands in for the stock stage, whose
# incremental routing after its repairs stops on any overflow left.
rpc-grt: rpc-cts
	@$(call stage_restart,$(RPC_BUILD)/results/5_1_grt.odb,$(RPC_GRT_HOOKS))
	if [ ! -f $(RPC_BUILD)/results/5_1_grt.odb ] || [ $(RPC_BUILD)/results/4_cts.odb -nt $(RPC_BUILD)/results/5_1_grt.odb ]; then \
	  $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/grt_stage.tcl) RUN_LOG_NAME_STEM=5_1_grt || exit 1; \
	fi
	@$(call stage_record,$(RPC_BUILD)/results/5_1_grt.odb,$(RPC_GRT_HOOKS))

# The detailed routing stage saves its database before the routed repair,
# again after the repair's antenna passes and again after the top's own edits
# (flow/common/route_repair.tcl). When only a later step's scripts change,
# flow/dalyra_rpc/route_resume.tcl takes the repair up from the latest of
# them, in place of routing the top again. Each saved database is removed
# when the scripts of its own steps change. The repaired database is kept
# as 5_2_route_repaired.odb; the routed ECO (flow/dalyra_rpc/route_eco.tcl,
# RPC_ECO_PASSES passes) makes 5_2_route_eco.odb from it, its antenna passes
# (flow/dalyra_rpc/route_eco_antennas.tcl) make 5_2_route_eco_antennas.odb,
# the fix of the nets that the router's last report names
# (flow/dalyra_rpc/route_fix.tcl) makes 5_2_route_fixed.odb, and the closing
# ECO makes 5_2_route.odb from it, which the final stage takes: passes of
# detoured repeater runs, slew and capacitance, sizing and hold in func,
# routed (flow/dalyra_rpc/route_close.tcl, RPC_CLOSE_PASSES passes,
# 5_2_route_closed<N>.odb; the first also makes the clock edits), with hold
# in the shift mode after the first (flow/dalyra_rpc/route_close_hold.tcl,
# 5_2_route_close_hold.odb), then antenna passes in two runs
# (flow/dalyra_rpc/route_close_antennas.tcl, 5_2_route_close_antennas.odb
# and 5_2_route.odb).
RPC_ANTENNA_STEP := flow/common/route_antennas.tcl flow/common/grt_macros.tcl
RPC_EDIT_STEP := $(RPC_ANTENNA_STEP) flow/common/route_settle.tcl flow/common/route_edits.tcl flow/dalyra_rpc/clock_leaves.tcl flow/dalyra_rpc/axi_input_delay.tcl \
  flow/dalyra_rpc/route_legalize.tcl flow/dalyra_rpc/fence_strays.tcl flow/common/tie_padding.tcl
RPC_REPAIR_HOOKS := $(RPC_EDIT_STEP) flow/dalyra_rpc/diode_legalize.tcl flow/common/route_repair.tcl flow/common/route_extract.tcl flow/common/detoured_nets.tcl \
  flow/dalyra_rpc/route_resume.tcl flow/common/route_guides.tcl flow/dalyra_rpc/grt_layers.tcl
RPC_ECO_HOOKS := $(RPC_REPAIR_HOOKS) flow/dalyra_rpc/route_eco.tcl flow/dalyra_rpc/route_eco_lib.tcl flow/dalyra_rpc/route_eco_settings.tcl \
  flow/dalyra_rpc/route_eco_edits.tcl flow/dalyra_rpc/clock_eco.tcl
RPC_ECO_ANTENNA_HOOKS := $(RPC_ECO_HOOKS) flow/dalyra_rpc/route_eco_antennas.tcl
RPC_FIX_HOOKS := $(RPC_ECO_ANTENNA_HOOKS) flow/dalyra_rpc/route_fix.tcl
RPC_CLOSE_HOOKS := $(RPC_FIX_HOOKS) flow/dalyra_rpc/route_close.tcl flow/dalyra_rpc/route_close_lib.tcl \
  flow/sdc/dalyra_rpc_shift.sdc flow/sdc/dalyra_rpc_flow.sdc
RPC_CLOSE_HOLD_HOOKS := $(RPC_CLOSE_HOOKS) flow/dalyra_rpc/route_close_hold.tcl
RPC_ROUTE_HOOKS := $(RPC_CLOSE_HOLD_HOOKS) flow/dalyra_rpc/route_close_antennas.tcl flow/dalyra_rpc/block_diodes.tcl
# Passes of the closing ECO (flow/dalyra_rpc/route_close.tcl), each on the
# routed and extracted result of the one before; the shift mode's hold
# repair comes between the first and the second.
RPC_CLOSE_PASSES := 2
RPC_RESULTS := $(RPC_BUILD)/results
# Each ECO pass repairs on its input's extraction, and each routing of its
# edits moves bank 5's read paths by about 0.2 ns: setup at ss went from
# -0.315 ns to -0.091 ns after one pass (rpc-39) and to -0.063 ns after two
# (rpc-40), each time on another read data bit; a third pass takes the
# second's result as it was routed (rpc-41). The fourth makes the edits
# below, and the fifth repairs their timing as routed (rpc-43).
RPC_ECO_PASSES := 5
# The pass that also makes the edits: an edit step in a process of its own
# (flow/dalyra_rpc/route_eco_edits.tcl and clock_eco.tcl) writes
# 5_2_route_eco<N>_edited.odb, and the pass repairs it (ROUTE_ECO_EDITS,
# flow/dalyra_rpc/route_eco.tcl). With the slew and capacitance nets among
# the stripped ones (rpc-42) it halved the slew and capacitance pins, but
# routed its 1,806 changed nets with 73 overflow left in global routing, and
# setup at ss fell to -4.317 ns (a 55 um net in bank 7 routed to 0.44 pF)
# and hold to -0.626 ns; the fifth pass stopped on RSZ-0074
# (runs/rpc_closure.rst, "rpc-42"). It strips the antenna nets alone
# (ROUTE_ECO_EDIT_NETS in flow/dalyra_rpc/config.mk) besides the clock edits
# (rpc-43).
RPC_ECO_EDIT_PASS := 4
# Each pass's database is kept, with the checksums of the
# ECO's scripts beside it, so that a stopped run takes the passes up from the
# last one that ended: a pass whose database is newer than its input is not
# run again (each takes 35 to 55 minutes). The last pass writes
# 5_2_route_eco.odb.
RPC_ECO_STEPS := $(foreach pass,$(shell seq 1 $$(($(RPC_ECO_PASSES) - 1))),$(RPC_RESULTS)/5_2_route_eco$(pass).odb) \
  $(RPC_RESULTS)/5_2_route_eco$(RPC_ECO_EDIT_PASS)_edited.odb
define rpc_route_record
	@$(call stage_record,$(RPC_RESULTS)/5_2_route.odb,$(RPC_ROUTE_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_close_antennas.odb,$(RPC_ROUTE_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_close_hold.odb,$(RPC_CLOSE_HOLD_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_fixed.odb,$(RPC_FIX_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_eco_antennas.odb,$(RPC_ECO_ANTENNA_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_eco.odb,$(RPC_ECO_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_repaired.odb,$(RPC_REPAIR_HOOKS))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_edits.odb,$(RPC_EDIT_STEP))
	@$(call stage_record,$(RPC_RESULTS)/5_2_route_antennas.odb,$(RPC_ANTENNA_STEP))
endef
rpc-route: rpc-grt
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route.odb,$(RPC_ROUTE_HOOKS))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_close_antennas.odb,$(RPC_ROUTE_HOOKS))
	@$(foreach pass,$(shell seq 2 $(RPC_CLOSE_PASSES)),$(call stage_restart,$(RPC_RESULTS)/5_2_route_closed$(pass).odb,$(RPC_CLOSE_HOLD_HOOKS));)
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_close_hold.odb,$(RPC_CLOSE_HOLD_HOOKS))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_closed1.odb,$(RPC_CLOSE_HOOKS))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_fixed.odb,$(RPC_FIX_HOOKS))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_eco_antennas.odb,$(RPC_ECO_ANTENNA_HOOKS))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_eco.odb,$(RPC_ECO_HOOKS))
	@$(foreach db,$(RPC_ECO_STEPS),$(call stage_restart,$(db),$(RPC_ECO_HOOKS));)
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_repaired.odb,$(RPC_REPAIR_HOOKS))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_edits.odb,$(RPC_EDIT_STEP))
	@$(call stage_restart,$(RPC_RESULTS)/5_2_route_antennas.odb,$(RPC_ANTENNA_STEP))
	if [ ! -f $(RPC_RESULTS)/5_2_route_repaired.odb ] || [ $(RPC_RESULTS)/5_1_grt.odb -nt $(RPC_RESULTS)/5_2_route_repaired.odb ]; then \
	  rm -f $(RPC_RESULTS)/5_2_route.odb; \
	  if [ -f $(RPC_RESULTS)/5_2_route_unrepaired.odb ] && [ $(RPC_RESULTS)/5_2_route_unrepaired.odb -nt $(RPC_RESULTS)/5_1_grt.odb ]; then \
	    $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_resume.tcl) RUN_LOG_NAME_STEM=5_2_route || exit 1; \
	  else \
	    $(RPC_ORFS) do-5_2_route || exit 1; \
	  fi; \
	  mv $(RPC_RESULTS)/5_2_route.odb $(RPC_RESULTS)/5_2_route_repaired.odb; \
	fi
	if [ ! -f $(RPC_RESULTS)/5_2_route_eco.odb ] || [ $(RPC_RESULTS)/5_2_route_repaired.odb -nt $(RPC_RESULTS)/5_2_route_eco.odb ]; then \
	  rm -f $(RPC_RESULTS)/5_2_route.odb; \
	  in=5_2_route_repaired.odb; drc=5_route_drc.rpt; \
	  for pass in $$(seq 1 $(RPC_ECO_PASSES)); do \
	    out=$$([ $$pass = $(RPC_ECO_PASSES) ] && echo 5_2_route_eco.odb || echo 5_2_route_eco$$pass.odb); \
	    edits=; \
	    if [ $$pass = $(RPC_ECO_EDIT_PASS) ]; then \
	      edited=5_2_route_eco$${pass}_edited.odb; \
	      if [ -f $(RPC_RESULTS)/$$edited.hooks ] && [ $(RPC_RESULTS)/$$edited -nt $(RPC_RESULTS)/$$in ]; then \
	        echo "routed ECO: $$edited kept"; \
	      else \
	        $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_eco_edits.tcl) RUN_LOG_NAME_STEM=5_2_route_eco$${pass}_edits \
	          ROUTE_ECO_IN=$$in ROUTE_ECO_EDITED=$$edited || exit 1; \
	        $(call stage_sums,,$(RPC_ECO_HOOKS)) > $(RPC_RESULTS)/$$edited.hooks; \
	      fi; \
	      in=$$edited; edits=ROUTE_ECO_EDITS=1; \
	    fi; \
	    if [ $$pass != $(RPC_ECO_PASSES) ] && [ -f $(RPC_RESULTS)/$$out.hooks ] && [ $(RPC_RESULTS)/$$out -nt $(RPC_RESULTS)/$$in ]; then \
	      echo "routed ECO: $$out kept"; \
	    else \
	      $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_eco.tcl) RUN_LOG_NAME_STEM=5_2_route_eco$$pass \
	        ROUTE_ECO_IN=$$in ROUTE_ECO_OUT=$$out ROUTE_ECO_DRC_IN=$$drc ROUTE_ECO_DRC_OUT=5_route_eco$${pass}_drc.rpt $$edits || exit 1; \
	      [ $$pass = $(RPC_ECO_PASSES) ] || $(call stage_sums,,$(RPC_ECO_HOOKS)) > $(RPC_RESULTS)/$$out.hooks; \
	    fi; \
	    in=$$out; drc=5_route_eco$${pass}_drc.rpt; \
	  done; \
	fi
	if [ ! -f $(RPC_RESULTS)/5_2_route_eco_antennas.odb ] || [ $(RPC_RESULTS)/5_2_route_eco.odb -nt $(RPC_RESULTS)/5_2_route_eco_antennas.odb ]; then \
	  rm -f $(RPC_RESULTS)/5_2_route.odb; \
	  $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_eco_antennas.tcl) RUN_LOG_NAME_STEM=5_2_route_eco_antennas || exit 1; \
	fi
	if [ ! -f $(RPC_RESULTS)/5_2_route_fixed.odb ] || [ $(RPC_RESULTS)/5_2_route_eco_antennas.odb -nt $(RPC_RESULTS)/5_2_route_fixed.odb ]; then \
	  rm -f $(RPC_RESULTS)/5_2_route.odb $(RPC_RESULTS)/5_2_route_closed1.odb; \
	  $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_fix.tcl) RUN_LOG_NAME_STEM=5_2_route_fix || exit 1; \
	fi
	in=5_2_route_fixed.odb; \
	for pass in $$(seq 1 $(RPC_CLOSE_PASSES)); do \
	  out=5_2_route_closed$$pass.odb; \
	  if [ ! -f $(RPC_RESULTS)/$$out ] || [ $(RPC_RESULTS)/$$in -nt $(RPC_RESULTS)/$$out ]; then \
	    rm -f $(RPC_RESULTS)/5_2_route.odb; \
	    $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_close.tcl) RUN_LOG_NAME_STEM=5_2_route_close$$pass \
	      CLOSE_IN=$$in CLOSE_OUT=$$out CLOSE_CLOCK_EDITS=$$([ $$pass = 1 ] && echo 1 || echo 0) || exit 1; \
	    $(call stage_sums,,$$([ $$pass = 1 ] && echo '$(RPC_CLOSE_HOOKS)' || echo '$(RPC_CLOSE_HOLD_HOOKS)')) > $(RPC_RESULTS)/$$out.hooks; \
	  fi; \
	  in=$$out; \
	  if [ $$pass = 1 ]; then \
	    if [ ! -f $(RPC_RESULTS)/5_2_route_close_hold.odb ] || [ $(RPC_RESULTS)/$$out -nt $(RPC_RESULTS)/5_2_route_close_hold.odb ]; then \
	      $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_close_hold.tcl) RUN_LOG_NAME_STEM=5_2_route_close_hold \
	        CLOSE_IN=$$out || exit 1; \
	      $(call stage_sums,,$(RPC_CLOSE_HOLD_HOOKS)) > $(RPC_RESULTS)/5_2_route_close_hold.odb.hooks; \
	    fi; \
	    in=5_2_route_close_hold.odb; \
	  fi; \
	done
	if [ ! -f $(RPC_RESULTS)/5_2_route_close_antennas.odb ] || [ $(RPC_RESULTS)/5_2_route_closed$(RPC_CLOSE_PASSES).odb -nt $(RPC_RESULTS)/5_2_route_close_antennas.odb ]; then \
	  $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_close_antennas.tcl) RUN_LOG_NAME_STEM=5_2_route_close_antennas \
	    CLOSE_IN=5_2_route_closed$(RPC_CLOSE_PASSES).odb CLOSE_OUT=5_2_route_close_antennas.odb CLOSE_ANTENNA_STRIP=1 || exit 1; \
	fi
	if [ ! -f $(RPC_RESULTS)/5_2_route.odb ] || [ $(RPC_RESULTS)/5_2_route_close_antennas.odb -nt $(RPC_RESULTS)/5_2_route.odb ]; then \
	  $(RPC_ORFS) run RUN_SCRIPT=$(abspath flow/dalyra_rpc/route_close_antennas.tcl) RUN_LOG_NAME_STEM=5_2_route_close_antennas2 \
	    CLOSE_IN=5_2_route_close_antennas.odb CLOSE_OUT=5_2_route.odb CLOSE_ANTENNA_STRIP=0 || exit 1; \
	fi
	$(rpc_route_record)

rpc-final: rpc-route
	$(RPC_ORFS) finish
	$(rpc_route_record)

# ABSTRACT
# The top's views are written as the partition's are, by
# flow/common/abstract.tcl from the routed database, one corner a session,
# and without driving cells (flow/dalyra_rpc/abstract.sdc). The banks have a
# typical view only: the slow and fast sessions read the flow's copies of it,
# which the SDC derates by 10% each way, and the typical session the kit's
# view itself. It takes the routed database as it is; make rpc-final first.
# RPC_ABSTRACT_DIR puts the views and logs in a folder of their own, beside a
# link to the database named by RPC_ABSTRACT_ODB.
.PHONY: rpc-abstract
RPC_ABSTRACT_ODB ?= $(RPC_BUILD)/results/6_final.odb
RPC_ABSTRACT_DIR ?= $(RPC_BUILD)
RPC_TYP_LIB_FILES = $(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(RPC_SRAM)_TT_1p8V_25C.lib $(RPC_PROBE_VIEWS)/dalyra_probe_typ.lib

rpc-abstract: $(RPC_ABSTRACT_DIR)/abstract.6_final

$(RPC_ABSTRACT_DIR)/abstract.6_final: $(RPC_ABSTRACT_ODB)
	rm -f $@ $(RPC_ABSTRACT_DIR)/results/dalyra_rpc.lef $(RPC_ABSTRACT_DIR)/results/dalyra_rpc_*.lib
	mkdir -p $(RPC_ABSTRACT_DIR)/results
	test $< -ef $(RPC_ABSTRACT_DIR)/results/6_final.odb || ln -s $(abspath $<) $(RPC_ABSTRACT_DIR)/results/6_final.odb
	for corner in fast slow typ; do \
	  $(RPC_ORFS) run WORK_HOME=$(abspath $(RPC_ABSTRACT_DIR)) RESULTS_DIR=$(abspath $(RPC_ABSTRACT_DIR))/results LOG_DIR=$(abspath $(RPC_ABSTRACT_DIR))/logs \
	    REPORTS_DIR=$(abspath $(RPC_ABSTRACT_DIR))/reports OBJECTS_DIR=$(abspath $(RPC_ABSTRACT_DIR))/objects \
	    RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=6_final ABSTRACT_CORNER=$$corner CORNERS=$$corner TYP_LIB_FILES="$(RPC_TYP_LIB_FILES)" \
	    SDC_FILE=$(abspath flow/dalyra_rpc/abstract.sdc) && \
	  sed -i "1s/^library (dalyra_rpc)/library (dalyra_rpc_$$corner)/" $(RPC_ABSTRACT_DIR)/results/dalyra_rpc_$$corner.lib \
	  || exit 1; \
	done
	test -s $(RPC_ABSTRACT_DIR)/results/dalyra_rpc.lef
	touch $@

rpc-clean:
	rm -rf $(RPC_BUILD)
