# Channel bandwidth-limit filter

BUILD ?= build
TAPS ?= 20
THREADS ?= 4

# Folder of the runs of sign-off and equivalence; a grade sets its own
RUN_DIR ?= $(BUILD)

# The 1.25 GHz grade's settings come before every rule, in the grade's own
# make (g1250/grade.mk)
GRADE ?=
ifeq ($(GRADE),1250)
include g1250/settings.mk
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE) is not a grade of this block; only 1250 is)
endif

# The 16-tap derivative's settings, in the same way (t16/derivative.mk)
DERIVATIVE ?=
ifeq ($(DERIVATIVE),t16)
include t16/settings.mk
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE=$(DERIVATIVE) is not a derivative of this block; only t16 is)
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

CONFIG ?= signoff/bwl_fir.toml

# Stages follow their inputs' content and their settings (flow/content.mk)
include flow/content.mk

include tools/tools.mk

.PHONY: ci synth equiv-synth early-synth bench mutants function-checks handoff
.PHONY: floorplan place cts route final views signoff

# Synthesis
synth: $(SYNTH_NETLIST)

equiv-synth: $(SYNTH_NETLIST)
	$(call prove_equivalence,$(SYNTH_NETLIST),$(RUN_DIR)/equiv_synth)

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out $(RUN_DIR)/so_early_synth

# Testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/so_bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/so_mutants

# Testbench, mutants and coverage on the RTL, as every landing runs them
function-checks:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/so_function

# Checks on every landing, the layout through global placement included,
# the testbench, coverage and mutants of the ECO's patched copy, and the
# testbench, synthesis and layout through placement of the 1.25 GHz grade
# and of the 16-tap derivative. The three levels run side by side, each in
# a make of its own that keeps its steps in order, because the steps of one
# level share its synthesis and layout.
CI_LANES = ci-release11 ci-g1250 ci-t16

.PHONY: $(CI_LANES)

ci: tools-present
	$(MAKE) -j3 --output-sync=target $(CI_LANES)

ci-release11:
	$(MAKE) -j1 function-checks eco-function-checks equiv-synth early-synth ci-flow

ci-g1250:
	$(MAKE) -j1 g1250-ci

ci-t16:
	$(MAKE) -j1 t16-ci

# Layout stages, filled in by flow/flow.mk
-include flow/flow.mk

# Whole sign-off from the netlist to GDS of release 1.1, of its ECO, of the
# 1.25 GHz grade and of the 16-tap derivative: for each, the sign-off
# command, the project's own checks and the read-back of the hand-off views,
# for the ECO the equivalence proofs, both testbenches on both netlists and
# the mask comparison, and for every level the final DEF of its release
# run, with release 1.3's grade rebuilt beside the current one. These run
# even when one fails, so every miss is reported in one pass.
# SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
signoff: final views eco-copy eco-synth eco eco-views g1250-views t16-views
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bwl_fir || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff-views || status=1; \
	$(MAKE) release-def release12-def || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bwl_fir_eco1 || status=1; \
	$(MAKE) eco-checks || status=1; \
	signoff run $(G1250_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bwl_fir_1250 || status=1; \
	$(MAKE) g1250-checks || status=1; \
	$(MAKE) release15-def || status=1; \
	$(MAKE) release13-def || status=1; \
	signoff run $(T16_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bwl_fir_t16 || status=1; \
	$(MAKE) t16-checks || status=1; \
	$(MAKE) release14-def || status=1; \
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

# Speed grade at 1.25 GHz
-include g1250/grade.mk

# Derivative with 16 taps and four SRAMs
-include t16/derivative.mk
