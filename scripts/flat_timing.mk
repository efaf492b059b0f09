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
