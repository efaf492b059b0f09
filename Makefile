# Dalyra-RPC build and checks. Every result goes under build/.

PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all cases test-model bench-probe bench-rpc early-probe early-rpc check-floorplan check \
  scan-shift-placed four-state-synth \
  signoff signoff-probe signoff-rpc floorplan-final handoff rpc-picture

all: rpc-place

# INPUT DATES
# The flow rebuilds a stage when one of its inputs is newer than its result,
# and a checkout dates every file anew. Each time this file is read,
# scripts/input_dates.py gives each tracked file whose content is unchanged
# since it was first seen here its recorded date back (build/input_dates.txt),
# so that a build folder kept beside a new checkout is rebuilt only where an
# input's content changed.
INPUT_DATES := $(shell $(PYTHON) scripts/input_dates.py build/input_dates.txt || echo failed)
ifneq ($(INPUT_DATES),)
$(error scripts/input_dates.py failed, so the flow cannot tell changed inputs by their dates)
endif

# STAGE RESTARTS
# The flow rebuilds a stage when its input database is newer, not when one of
# the project's hook scripts changes. Each level's make file therefore keeps, beside a
# stage's first database, the checksums of that stage's hooks
# (NAME.odb.hooks), written once the stage is there. A stage whose hooks'
# content differs from its record is removed, so that the run restarts there.
# With the input dates above, content, not dates, decides: a checkout, or an
# edit taken back, restarts nothing. A stage made before these records existed
# adopts the current hooks. $(1) is the stage's database, $(2) the hooks.
stage_sums = for hook in $(2); do md5sum < $$hook; done
stage_restart = if [ -f $(1) ] && [ -f $(1).hooks ] && [ "$$($(stage_sums))" != "$$(cat $(1).hooks)" ]; then \
  echo "hooks of $(notdir $(1)) changed, redoing it"; rm -f $(1) $(1).hooks; fi
stage_record = if [ -f $(1) ]; then $(stage_sums) > $(1).hooks; fi

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# SIGN-OFF GROUPS RUN IN CI
# A run empties its folder, and the top's levels and LVS checks read the
# partition's sign-off from build/signoff/dalyra_probe: the partial runs
# write to folders of their own. A bench run there had left the partition's
# record PARTIAL, and the top's LVS stopped on it (rpc-53).
PARTIAL_OUT = build/signoff-partial
# Mutants joined the bench once every run passed on the RTL, and coverage at
# the RTL freeze.
bench-rpc:
	$(SIGNOFF) run signoff/dalyra_rpc.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(PARTIAL_OUT)/dalyra_rpc-bench

bench-probe:
	$(SIGNOFF) run signoff/dalyra_probe.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(PARTIAL_OUT)/dalyra_probe-bench

early-probe: probe-place
	$(SIGNOFF) run signoff/dalyra_probe.toml --early build/dalyra_probe/results/3_place.odb --out $(PARTIAL_OUT)/dalyra_probe-early

# The top's early run reads the partition's views, so the partition goes
# through its clock tree first, or takes the routed block's views where they
# exist.
early-rpc:
	$(MAKE) --no-print-directory probe-abstract \
	  PROBE_ABSTRACT_SOURCE=$(if $(wildcard build/dalyra_probe/results/6_final.odb),6_final,4_cts)
	$(MAKE) --no-print-directory rpc-synth
	$(SIGNOFF) run signoff/dalyra_rpc.toml --early build/dalyra_rpc/results/1_synth.v --out $(PARTIAL_OUT)/dalyra_rpc-early

check-floorplan: probe-place
	$(PYTHON) scripts/check_floorplan.py --level dalyra_probe

# The chain flush and its self-test run on the placed partition, and the
# four-state run on the synthesized netlists of both levels.
scan-shift-placed: probe-place
	$(MAKE) --no-print-directory scan-shift-probe scan-shift-selftest \
	  SCAN_PROBE_NETLIST=build/dalyra_probe/results/3_place.odb

# The SRAM model's check on port conflicts, seen to stop a bad run and to
# pass a good one (tb/sram_model_selftest.sv).
SRAM_SELFTEST_BUILD = build/sram_model_selftest
sram-model-selftest:
	@for bad in 0 1; do \
	  rm -rf $(SRAM_SELFTEST_BUILD)/$$bad; mkdir -p $(SRAM_SELFTEST_BUILD); \
	  verilator --binary --timing -Wno-fatal -DBAD=$$bad --top-module sram_model_selftest -Mdir $(SRAM_SELFTEST_BUILD)/$$bad \
	    tb/sram_model_selftest.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv > /dev/null || exit 1; \
	  $(SRAM_SELFTEST_BUILD)/$$bad/Vsram_model_selftest > $(SRAM_SELFTEST_BUILD)/$$bad.log 2>&1; rc=$$?; \
	  if [ $$bad = 0 ] && { [ $$rc != 0 ] || ! grep -q "run ended" $(SRAM_SELFTEST_BUILD)/$$bad.log; }; then \
	    echo "sram model self-test: FAIL, the good run did not end"; cat $(SRAM_SELFTEST_BUILD)/$$bad.log; exit 1; fi; \
	  if [ $$bad = 1 ] && ! grep -q "port 0 writes and port 1 reads address 7" $(SRAM_SELFTEST_BUILD)/$$bad.log; then \
	    echo "sram model self-test: FAIL, the bad run was not stopped"; cat $(SRAM_SELFTEST_BUILD)/$$bad.log; exit 1; fi; \
	done; echo "sram model self-test: PASS, the check stopped the bad run and passed the good one"

four-state-synth: probe-synth
	$(MAKE) --no-print-directory rpc-synth
	$(MAKE) --no-print-directory four-state four-state-selftest

CHECKS = test-model bench-rpc bench-probe early-probe early-rpc check-floorplan scan-shift-placed \
  four-state-synth sram-model-selftest gds-antenna-selftest

# Each step runs even when an earlier one fails; the last line counts them.
check:
	@passed=0; failed=0; \
	for step in $(CHECKS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# FULL RUN
# Every level from a clean checkout to GDS, the partition first, then the
# sign-off command on each level and the project's own checks on the final
# databases. Each step runs even when an earlier one fails.
signoff-probe: probe-final
	$(SIGNOFF) run signoff/dalyra_probe.toml --record -j $(NUM_CORES)

# The top reads the routed partition's views, which must exist before make
# reads flow/rpc.mk, so the top is built by a make of its own.
# The feed points are committed with the configuration. A floorplan that moves
# the supply pins makes them stale, and the run stops until they are copied.
signoff-rpc:
	$(MAKE) --no-print-directory probe-abstract
	$(MAKE) --no-print-directory rpc-final
	cmp build/dalyra_rpc/power_sources.toml signoff/dalyra_rpc.power.toml
	$(SIGNOFF) run signoff/dalyra_rpc.toml --record -j $(NUM_CORES)

# The small picture of the routed top in runs/: the flow's final routing
# image of rpc-final's report, scaled with ImageMagick.
rpc-picture:
	convert build/dalyra_rpc/reports/final_routing.webp.png -resize 1024x -colors 256 PNG8:runs/dalyra_rpc_final.png

floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --level dalyra_probe --odb build/dalyra_probe/results/6_final.odb
	$(PYTHON) scripts/check_floorplan.py --level dalyra_rpc --odb build/dalyra_rpc/results/6_final.odb

SIGNOFF_STEPS = signoff-probe signoff-rpc floorplan-final scan-shift-probe scan-shift-rpc scan-shift-selftest \
  four-state four-state-selftest flat-timing insertion-delay flat-timing-selftest gds-antenna gds-antenna-selftest

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# HAND-OFF VIEWS
# Both levels are built, and their views go under HANDOFF, one folder a level,
# with each SDC's read-back under HANDOFF/check. HANDOFF_PROBE and HANDOFF_RPC
# name the build folders of finished layouts instead, which are only read: the
# partition's must hold its abstract, and the top's abstract is written under
# HANDOFF/abstract.
HANDOFF := build/handoff
HANDOFF_PROBE ?=
HANDOFF_RPC ?=
HANDOFF_RPC_LIBS = slow $(RPC_BUILD)/views/$(RPC_SRAM)_slow.lib \
  typ $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(RPC_SRAM)_TT_1p8V_25C.lib \
  fast $(RPC_BUILD)/views/$(RPC_SRAM)_fast.lib \
  $(foreach corner,slow typ fast,$(corner) $(HANDOFF)/dalyra_probe/dalyra_probe_$(corner).lib)
handoff:
	$(if $(HANDOFF_PROBE),,$(MAKE) --no-print-directory probe-abstract)
	$(if $(HANDOFF_RPC),,$(MAKE) --no-print-directory rpc-final)
	$(MAKE) --no-print-directory rpc-abstract $(if $(HANDOFF_RPC),RPC_ABSTRACT_ODB=$(abspath $(HANDOFF_RPC))/results/6_final.odb \
	  RPC_ABSTRACT_DIR=$(abspath $(HANDOFF))/abstract RPC_PROBE_VIEWS=$(abspath $(or $(HANDOFF_PROBE),build/dalyra_probe))/results)
	rm -rf $(HANDOFF)/dalyra_probe $(HANDOFF)/dalyra_rpc $(HANDOFF)/check
	mkdir -p $(HANDOFF)/dalyra_probe $(HANDOFF)/dalyra_rpc $(HANDOFF)/check
	p=$(or $(HANDOFF_PROBE),build/dalyra_probe); o=$(HANDOFF)/dalyra_probe; \
	test $$p/abstract.6_final -nt $$p/results/6_final.odb || { echo "$$p: the abstract is older than the database"; exit 1; }; \
	cp $$p/results/6_final.gds $$o/dalyra_probe.gds && cp $$p/results/6_final.odb $$o/dalyra_probe.odb && \
	cp $$p/results/dalyra_probe.lef $$p/results/dalyra_probe_slow.lib $$p/results/dalyra_probe_typ.lib \
	  $$p/results/dalyra_probe_fast.lib $$o/ && \
	for corner in slow typ fast; do cp $$p/results/abstract_$$corner.spef $$o/dalyra_probe_$$corner.spef || exit 1; done
	r=$(or $(HANDOFF_RPC),build/dalyra_rpc)/results; a=$(if $(HANDOFF_RPC),$(HANDOFF)/abstract,build/dalyra_rpc)/results; \
	o=$(HANDOFF)/dalyra_rpc; \
	cp $$r/6_final.gds $$o/dalyra_rpc.gds && cp $$r/6_final.odb $$o/dalyra_rpc.odb && \
	cp $$a/dalyra_rpc.lef $$a/dalyra_rpc_slow.lib $$a/dalyra_rpc_typ.lib $$a/dalyra_rpc_fast.lib $$o/ && \
	for corner in slow typ fast; do cp $$a/abstract_$$corner.spef $$o/dalyra_rpc_$$corner.spef || exit 1; done
	for level in dalyra_probe dalyra_rpc; do \
	  HANDOFF_STEP=netlist HANDOFF_DESIGN=$$level HANDOFF_DIR=$(HANDOFF)/$$level \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff.tcl \
	  > $(HANDOFF)/check/$${level}_netlist.log 2>&1 || { tail -n 5 $(HANDOFF)/check/$${level}_netlist.log; exit 1; }; \
	done
	for run in dalyra_probe:func dalyra_probe:shift dalyra_rpc:func dalyra_rpc:mbist dalyra_rpc:shift; do \
	  level=$${run%:*}; mode=$${run#*:}; check=$(HANDOFF)/check/$${level}_$$mode; \
	  export HANDOFF_DESIGN=$$level HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_CHECK=$$check \
	    HANDOFF_MACRO_LIBS="$$(test $$level = dalyra_probe || echo '$(HANDOFF_RPC_LIBS)')"; \
	  HANDOFF_STEP=sdc openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/handoff.tcl > $$check.sdc.log 2>&1 && \
	  HANDOFF_STEP=check sta -no_splash -threads $(NUM_CORES) -exit scripts/handoff.tcl > $$check.check.log 2>&1 && \
	  diff $$check.sdc.txt $$check.check.txt && cmp $(HANDOFF)/$$level/$${level}_$$mode.sdc $$check.read.sdc \
	  || { tail -n 5 $$check.*.log; exit 1; }; \
	  echo "$$level $$mode: read back in sta, same slack at all $$(wc -l < $$check.check.txt) ports"; \
	done
	ls -l $(HANDOFF)/dalyra_probe $(HANDOFF)/dalyra_rpc

include flow/probe.mk
include flow/rpc.mk
include scripts/scan_shift.mk
include scripts/four_state.mk
include scripts/flat_timing.mk
