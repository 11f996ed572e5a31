# Change request 1: symmetric saturation

ECO_DIR ?= $(BUILD)/eco1
ECO_CONFIG = signoff/bwl_fir_eco1.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Files that the copy takes from release 1.1 before the patches
ECO_COPIED = rtl tb tests/cases model design.json doc/specification.rst constraints flow/flow.mk
ECO_SOURCES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null)

ECO_RTL = $(patsubst %,$(ECO_DIR)/%,$(RTL))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/bwl_fir.v

.PHONY: eco-copy eco-synth eco-function-checks

eco-copy: $(ECO_DIR)/design.json

# Copy release 1.1's sources, apply the patches in order, then let the
# patched model write the test cases again
$(ECO_DIR)/design.json: $(call content,$(ECO_PATCHES) $(ECO_SOURCES))
	rm -rf $(addprefix $(ECO_DIR)/,rtl tb tests model design.json doc constraints flow)
	mkdir -p $(ECO_DIR)
	cp -r --parents $(ECO_COPIED) $(ECO_DIR)/
	find $(ECO_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(ECO_DIR) && python3 model/write_cases.py --out tests/cases
	touch $@

$(ECO_RTL): $(ECO_DIR)/design.json

# Synthesis of the patched RTL, for the equivalence of the ECO's netlist
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(call content,tools/synth.tcl $(ECO_RTL) constraints/bwl_fir_func.sdc) $(call settings,$(ECO_SYNTH_DIR),synth)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) $(TAPS) $(ECO_SYNTH_DIR) $(THREADS) $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# Testbench, coverage and mutants on the patched copy
eco-function-checks: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/so_eco1_function

# Cross checks of the two testbenches on the two netlists
-include eco/bench.mk

# Mask comparison of the two releases
-include eco/masks.mk

# ECO stage on release 1.1's routed database
ECO_FLOW = $(ECO_DIR)/layout
ECO_FINAL = $(ECO_FLOW)/final
ECO_LAYOUT = $(ECO_FLOW)/8_final.odb $(ECO_FLOW)/8_final.spef $(ECO_FINAL)/bwl_fir.def $(ECO_FINAL)/bwl_fir.v \
	$(ECO_FINAL)/bwl_fir.spef

# Make targets of the flow on the ECO's layout: $(call eco_make,TARGETS)
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) FLOW_FINAL_GIVEN=1 HANDOFF_DIR=$(ECO_DIR)/handoff \
	CHECK_DIR=$(ECO_DIR)/checks

.PHONY: eco eco-views eco-handoff eco-own-checks

eco: $(ECO_FINAL)/bwl_fir.gds

# The flow's targets on the ECO's layout run in a second make, which must
# not make the ECO itself again
ifeq ($(FLOW_FINAL_GIVEN),)
SETTINGS_eco_saturation = $(FLOW_SETTINGS)

$(ECO_LAYOUT) &: $(call content,flow/eco_saturation.tcl $(FLOW_COMMON) $(FUNC_SDC)) $(call settings,$(ECO_FLOW),eco_saturation) \
		$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef
	@test -n "$(PNR)" || { echo "eco: PNR is not set; tools/tools.mk names the layout tool" >&2; exit 1; }
	mkdir -p $(ECO_FLOW)/logs
	FLOW_OUT=$(ECO_FLOW) ECO_START=$(FLOW_DIR) FLOW_SDC=$(FUNC_SDC) $(PNR) flow/eco_saturation.tcl 2>&1 \
		| tee $(ECO_FLOW)/logs/eco_saturation.log

$(ECO_FINAL)/bwl_fir.gds: $(ECO_LAYOUT)
	$(ECO_MAKE) $@
endif

eco-views: $(ECO_LAYOUT)
	$(ECO_MAKE) views

eco-handoff: $(ECO_LAYOUT)
	$(ECO_MAKE) views handoff-views

# Equivalence of the ECO's netlist with the patched RTL, and the same proof
# on release 1.1's netlist, which must fail at a bit 0 of out_data
.PHONY: eco-equiv eco-equiv-release

eco-equiv: $(ECO_FINAL)/bwl_fir.v $(ECO_SYNTH_NETLIST)
	$(call prove_equivalence,$(ECO_FINAL)/bwl_fir.v,$(ECO_DIR)/equiv,$(ECO_SYNTH_DIR),$(ECO_RTL))

eco-equiv-release: $(FINAL_DIR)/bwl_fir.v $(ECO_SYNTH_NETLIST)
	$(call refute_equivalence,$(FINAL_DIR)/bwl_fir.v,$(ECO_DIR)/equiv_release,$(ECO_SYNTH_DIR),$(ECO_RTL),out_data\[(0|12|24|36)\])

# Copy the ECO's LEF and Liberty to views/eco1/, for a commit of the views
.PHONY: eco-update-views

eco-update-views: eco-views
	mkdir -p views/eco1
	cp $(ECO_FINAL)/bwl_fir.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(ECO_FINAL)/bwl_fir_$(mode)_$(corner).lib)) views/eco1/

# The project's own checks on the ECO's layout, as on release 1.1's: stage
# table, SLVT share, scan shift, four-state reset of the patched RTL, hold
# buffers, and the floorplan check with the spares counted as used and free
eco-own-checks: $(ECO_LAYOUT) $(ECO_DIR)/design.json $(FLOW_DIR)/3_scan.json
	$(ECO_MAKE) RESET_RTL="$(ECO_RTL)" stage-table slvt-share scan-shift reset-four-state hold-buffers \
		$(ECO_FLOW)/8_final.json
	python3 scripts/floorplan_check.py --start $(FLOW_DIR)/3_scan.json $(ECO_FLOW)/8_final.json --srams $(FLOORPLAN_SRAMS) \
		--spares-used-in output | tee $(ECO_DIR)/checks/floorplan.log

# Release 1.1's and the ECO's final DEFs must stay those of their release
# runs, so_release11 and so_release12, whose checksums are kept beside the
# run records: $(call check_def_sum,DEF,SUM FILE,RELEASE)
RELEASE_DEF_SUM = runs/release11_def.md5
RELEASE12_DEF_SUM = runs/release12_def.md5

define check_def_sum
	@expected=$$(cut -d' ' -f1 $(2)); actual=$$(md5sum < $(1) | cut -d' ' -f1); \
	if [ "$$expected" = "$$actual" ]; then \
		echo "release-def: PASS: $(1) is release $(3)'s final DEF byte for byte (md5 $$actual)"; \
	else \
		echo "release-def: FAIL: $(1) has md5 $$actual, release $(3)'s final DEF has $$expected"; exit 1; \
	fi
endef

.PHONY: release-def release12-def eco-checks eco-checks-bad

release-def: $(FINAL_DIR)/bwl_fir.def
	$(call check_def_sum,$<,$(RELEASE_DEF_SUM),1.1)

release12-def: $(ECO_FINAL)/bwl_fir.def
	$(call check_def_sum,$<,$(RELEASE12_DEF_SUM),1.2)

# Every check of the ECO beside the sign-off command
eco-checks:
	status=0; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-handoff || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) eco-equiv-release || status=1; \
	$(MAKE) eco-bench-cross || status=1; \
	$(MAKE) eco-masks || status=1; \
	exit $$status

# The ECO's checks of the project's own on broken inputs: the DEF check on
# the ECO's DEF, release 1.1's testbench expected to fail on 1.1's own
# netlist, the refusal of equivalence on the ECO's netlist, which is equal to
# the patched RTL, and the mask comparison on broken copies of its GDS
eco-checks-bad: BAD_DIR = $(ECO_DIR)/checks/bad
eco-checks-bad: $(ECO_FINAL)/bwl_fir.def
	mkdir -p $(BAD_DIR)
	$(call expect_failure,release_def,$(MAKE) --no-print-directory release-def FINAL_DIR=$(ECO_FINAL),release-def: FAIL: .* has md5)
	$(call expect_failure,release12_def,$(MAKE) --no-print-directory release12-def ECO_FINAL=$(FINAL_DIR),release-def: FAIL: .* has md5)
	$(call expect_failure,bench_same_netlist,$(MAKE) --no-print-directory eco-gates-release-on-eco \
		ECO_NETLIST=$(FINAL_DIR)/bwl_fir.v BENCH_CHECK_DIR=$(BAD_DIR)/bench_same_netlist,eco-bench: FAIL: gates_release_on_eco passed)
	$(call expect_failure,refute_equal_netlist,($(call refute_equivalence,$(ECO_FINAL)/bwl_fir.v,$(BAD_DIR)/refute_equal_netlist,\
		$(ECO_SYNTH_DIR),$(ECO_RTL),out_data\[(0|12|24|36)\])),equivalence: FAIL: the proof did not find the difference)
	$(MAKE) eco-masks-bad
	@echo "eco-checks-bad: PASS: every check of the ECO failed on its broken input"
