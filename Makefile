# Channel bandwidth-limit filter

BUILD ?= build
TAPS ?= 20
THREADS ?= 4

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

CONFIG = signoff/bwl_fir.toml

include tools/tools.mk

.PHONY: ci synth equiv-synth early-synth bench mutants function-checks handoff
.PHONY: floorplan place cts route final views signoff

# Synthesis
synth: $(SYNTH_NETLIST)

equiv-synth: $(SYNTH_NETLIST)
	$(call prove_equivalence,$(SYNTH_NETLIST),$(BUILD)/equiv_synth)

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/so_early_synth

# Testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/so_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/so_mutants

# Testbench, mutants and coverage on the RTL, as every landing runs them
function-checks:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/so_function

# Checks on every landing, the layout through global placement included,
# and the testbench, coverage and mutants of the ECO's patched copy
ci: tools-present function-checks eco-function-checks equiv-synth early-synth ci-flow

# Layout stages, filled in by flow/flow.mk
-include flow/flow.mk

# Whole sign-off from the netlist to GDS of release 1.1 and of its ECO: for
# each, the sign-off command, the project's own checks and the read-back of
# the hand-off views, and for the ECO the equivalence proofs, both
# testbenches on both netlists and the mask comparison. These run even when
# one fails, so every miss is reported in one pass. SIGNOFF_FLAGS=--release
# applies the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final views eco-copy eco-synth eco eco-views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bwl_fir || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff-views || status=1; \
	$(MAKE) release-def || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bwl_fir_eco1 || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Views for chip integration, each read back once (flow/views.mk)
handoff: final views handoff-views

ifeq ($(wildcard flow/flow.mk),)
floorplan place cts route final views signoff handoff:
	@echo "make $@: flow/flow.mk is missing, so there is no layout flow" >&2
	@exit 1
endif

-include scripts/checks.mk

# Change request 1 on the routed database of release 1.1
-include eco/eco.mk
