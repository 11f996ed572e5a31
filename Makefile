# Channel bandwidth-limit filter

BUILD ?= build
TAPS ?= 20
THREADS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

CONFIG = signoff/bwl_fir.toml

include tools/tools.mk

.PHONY: ci synth eqcheck-synth early-synth bench mutants
.PHONY: floorplan place cts route final views signoff

# Synthesis
synth: $(SYNTH_NETLIST)

eqcheck-synth: $(SYNTH_NETLIST)
	$(call prove_equivalence,$(SYNTH_NETLIST),$(BUILD)/eqcheck_synth)

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/so_early_synth

# Testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/so_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/so_mutants

# Checks on every landing, the layout through global placement included
ci: bench eqcheck-synth early-synth ci-flow

# Layout stages, filled in by flow/flow.mk
-include flow/flow.mk

ifeq ($(wildcard flow/flow.mk),)
floorplan place cts route final views signoff:
	@echo "make $@: flow/flow.mk is missing, so there is no layout flow" >&2
	@exit 1
endif

-include scripts/checks.mk
