# Dalyra-RPC build and checks. Every result goes under build/.

PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 6
export NUM_CORES

.PHONY: all cases test-model bench-probe bench-rpc early-probe early-rpc check-floorplan check

all: rpc-place

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# SIGN-OFF GROUPS RUN IN CI
# Mutants join the bench now that every run passes on the RTL.
bench-rpc:
	$(SIGNOFF) run signoff/dalyra_rpc.toml --only lock,design,bench,mutants -j $(NUM_CORES)

bench-probe:
	$(SIGNOFF) run signoff/dalyra_probe.toml --only lock,design,bench,mutants -j $(NUM_CORES)

early-probe: probe-place
	$(SIGNOFF) run signoff/dalyra_probe.toml --early build/dalyra_probe/results/3_place.odb

# The top's early run reads the partition's views, so the partition goes
# through its clock tree first.
early-rpc: probe-abstract rpc-synth
	$(SIGNOFF) run signoff/dalyra_rpc.toml --early build/dalyra_rpc/results/1_synth.v

check-floorplan: probe-place
	$(PYTHON) scripts/check_floorplan.py --level dalyra_probe

CHECKS = test-model bench-rpc bench-probe early-probe early-rpc check-floorplan

# Each step runs even when an earlier one fails; the last line counts them.
check:
	@passed=0; failed=0; \
	for step in $(CHECKS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include flow/probe.mk
include flow/rpc.mk
