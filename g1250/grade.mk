# Speed grade at 1.25 GHz (release 1.3): release 1.1's sources with change
# request 1, the grade's own patches, and the whole flow in build/g1250/

G1250_DIR ?= $(BUILD)/g1250
G1250_CONFIG = signoff/bwl_fir_1250.toml
G1250_PATCHES := $(sort $(wildcard g1250/*.patch))
G1250_RTL = $(patsubst %,$(G1250_DIR)/%,$(wildcard rtl/*.sv))
G1250_FLOW = $(G1250_DIR)/layout
G1250_FINAL = $(G1250_FLOW)/final

# The flow's targets on the grade run in a second make that reads the
# grade's settings before the rules (GRADE=1250 in the Makefile)
G1250_MAKE = $(MAKE) --no-print-directory GRADE=1250

.PHONY: g1250-copy g1250-synth g1250-equiv-synth g1250-function-checks g1250-bench g1250-early-synth
.PHONY: g1250-place g1250-layout g1250-views g1250-handoff g1250-ci-flow g1250-own-checks g1250-checks

g1250-copy: $(G1250_DIR)/design.json

# Copy release 1.1's sources, apply the ECO's patches and then the grade's,
# and let the patched model write the test cases again
$(G1250_DIR)/design.json: $(call content,$(ECO_PATCHES) $(G1250_PATCHES) $(ECO_SOURCES))
	rm -rf $(addprefix $(G1250_DIR)/,rtl tb tests model design.json doc constraints flow)
	mkdir -p $(G1250_DIR)
	cp -r --parents $(ECO_COPIED) $(G1250_DIR)/
	find $(G1250_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES) $(G1250_PATCHES); do \
		echo "g1250: applying $$patch"; \
		patch -d $(G1250_DIR) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(G1250_DIR) && python3 model/write_cases.py --out tests/cases
	touch $@

$(G1250_RTL) $(G1250_DIR)/constraints/bwl_fir_func.sdc $(G1250_DIR)/constraints/bwl_fir_shift.sdc: $(G1250_DIR)/design.json

# Synthesis of the grade's copy at 800 ps, and its equivalence with the
# grade's RTL
g1250-synth: $(G1250_DIR)/design.json
	$(G1250_MAKE) synth

g1250-equiv-synth: $(G1250_DIR)/design.json
	$(G1250_MAKE) equiv-synth

g1250-early-synth: $(G1250_DIR)/design.json
	$(G1250_MAKE) early-synth

# Testbench at 800 ps, and coverage and mutants, on the grade's copy
g1250-bench: $(G1250_DIR)/design.json
	signoff run $(G1250_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/so_g1250_bench

g1250-function-checks: $(G1250_DIR)/design.json
	signoff run $(G1250_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/so_g1250_function

# Layout through placement, and the whole layout to GDS
g1250-place: $(G1250_DIR)/design.json
	$(G1250_MAKE) place

g1250-layout: $(G1250_DIR)/design.json
	$(G1250_MAKE) final

# Checks of the placed grade on every landing: floorplan and scan checks,
# early sign-off and the equivalence of the placed netlist
g1250-ci-flow: $(G1250_DIR)/design.json
	$(G1250_MAKE) flow-checks flow-early equiv-flow

# Checks of the grade on every landing: the testbench at 800 ps, synthesis
# and its equivalence, and the layout through placement
g1250-ci: g1250-bench g1250-equiv-synth g1250-ci-flow

# Hand-off views and their read-back
g1250-views: $(G1250_DIR)/design.json
	$(G1250_MAKE) final views

g1250-handoff: $(G1250_DIR)/design.json
	$(G1250_MAKE) final views handoff-views

# Copy the grade's LEF and Liberty to views/g1250/, for a commit of the views
g1250-update-views: g1250-views
	mkdir -p views/g1250
	cp $(G1250_FINAL)/bwl_fir.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(G1250_FINAL)/bwl_fir_$(mode)_$(corner).lib)) views/g1250/

# The project's own checks on the grade's layout, as on release 1.1's, with
# the grade's margin of 40 ps in the stage table, the hold buffers against
# their limits, and the abstract against release 1.1's
g1250-own-checks: $(G1250_DIR)/design.json
	$(G1250_MAKE) stage-table slvt-share scan-shift reset-four-state hold-buffers \
		$(G1250_FLOW)/3_scan.json $(G1250_FLOW)/8_final.json
	python3 scripts/hold_buffer_count.py $(G1250_FLOW)/reports/8_final.hold_buffers.csv \
		| tee $(G1250_DIR)/checks/hold_buffers.log
	python3 scripts/floorplan_check.py --start $(G1250_FLOW)/3_scan.json $(G1250_FLOW)/8_final.json --srams $(FLOORPLAN_SRAMS) \
		| tee $(G1250_DIR)/checks/floorplan.log
	$(MAKE) g1250-lef-compare

# Every check of the grade beside the sign-off command
g1250-checks:
	status=0; \
	$(MAKE) g1250-own-checks || status=1; \
	$(MAKE) g1250-handoff || status=1; \
	$(MAKE) g1250-equiv-synth || status=1; \
	$(MAKE) g1250-equiv || status=1; \
	$(MAKE) g1250-alignments || status=1; \
	exit $$status

# Equivalence of the grade's routed netlist with the grade's RTL
g1250-equiv: $(G1250_DIR)/design.json
	$(G1250_MAKE) equiv-final

# The grade's final DEF must stay that of its release run, so_release15
RELEASE15_DEF_SUM = runs/release15_def.md5

.PHONY: release15-def release13-def

release15-def: $(G1250_FINAL)/bwl_fir.def
	$(call check_def_sum,$<,$(RELEASE15_DEF_SUM),1.5)

# Release 1.3's layout of the grade, rebuilt from these sources in a folder
# of its own with the clock tree builder's timing mode that it used, must
# stay that of so_release13
RELEASE13_DEF_SUM = runs/release13_def.md5
G1250_R13_FLOW = $(BUILD)/g1250_r13/layout

release13-def: $(G1250_DIR)/design.json
	$(G1250_MAKE) FLOW_DIR=$(G1250_R13_FLOW) FLOW_CTS_OPTIONS= $(G1250_R13_FLOW)/final/bwl_fir.def
	$(call check_def_sum,$(G1250_R13_FLOW)/final/bwl_fir.def,$(RELEASE13_DEF_SUM),1.3)

-include g1250/outline.mk
-include g1250/alignment.mk

# The grade's own checks on broken inputs: a stage table with one row under
# the grade's margin, a hold-buffer list over the limit before scan inputs,
# broken copies of the abstract, and one seed in every bench run
.PHONY: g1250-checks-bad
G1250_THIN_ROW = python3 scripts/stage_table.py $(BAD_DIR)/thin_row.csv --margin 40
G1250_HOLD_OVER = python3 scripts/hold_buffer_count.py $(BAD_DIR)/hold_buffers_over.csv
g1250-checks-bad: BAD_DIR = $(G1250_DIR)/checks/bad
g1250-checks-bad:
	mkdir -p $(BAD_DIR)
	awk -F, -v OFS=, '$$1 == "rnd" { $$4 = "39.9" } { print }' $(G1250_DIR)/checks/stage_slack.csv \
		> $(BAD_DIR)/thin_row.csv
	$(call expect_failure,thin_row,$(G1250_THIN_ROW),stage_table: rnd registers keep 39.9 ps, under the margin of 40 ps)
	{ head -1 $(G1250_FLOW)/reports/8_final.hold_buffers.csv; \
		for index in $$(seq 341); do echo "extra$$index,HB1xp67_ASAP7_75t_R,register,scan shift,pin$$index"; done; } \
		> $(BAD_DIR)/hold_buffers_over.csv
	$(call expect_failure,hold_buffers_over,$(G1250_HOLD_OVER),hold_buffer_count: FAIL: 341 hold buffers before scan inputs)
	$(call expect_failure,release15_def,$(MAKE) --no-print-directory release15-def G1250_FINAL=$(FINAL_DIR),release-def: FAIL: .* has md5)
	$(MAKE) g1250-lef-compare-bad
	$(MAKE) g1250-alignments-bad
	@echo "g1250-checks-bad: PASS: every check of the grade failed on its broken input"
