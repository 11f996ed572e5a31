# Derivative with 16 taps and four SRAMs (release 1.4): release 1.1's
# sources with change request 1, the derivative's own patches, and the whole
# flow in build/t16/

T16_DIR ?= $(BUILD)/t16
T16_CONFIG = signoff/bwl_fir_t16.toml
T16_PATCHES := $(sort $(wildcard t16/*.patch))
T16_RTL = $(patsubst %,$(T16_DIR)/%,$(wildcard rtl/*.sv))
T16_FLOW = $(T16_DIR)/layout
T16_FINAL = $(T16_FLOW)/final

# The flow's targets on the derivative run in a second make that reads the
# derivative's settings before the rules (DERIVATIVE=t16 in the Makefile)
T16_MAKE = $(MAKE) --no-print-directory DERIVATIVE=t16

.PHONY: t16-copy t16-synth t16-equiv-synth t16-function-checks t16-bench t16-early-synth
.PHONY: t16-place t16-layout t16-views t16-handoff t16-ci-flow t16-ci t16-own-checks t16-checks

t16-copy: $(T16_DIR)/design.json

# Copy release 1.1's sources, apply the ECO's patches and then the
# derivative's, and let the patched model write the test cases again
$(T16_DIR)/design.json: $(call content,$(ECO_PATCHES) $(T16_PATCHES) $(ECO_SOURCES))
	rm -rf $(addprefix $(T16_DIR)/,rtl tb tests model design.json doc constraints flow)
	mkdir -p $(T16_DIR)
	cp -r --parents $(ECO_COPIED) $(T16_DIR)/
	find $(T16_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES) $(T16_PATCHES); do \
		echo "t16: applying $$patch"; \
		patch -d $(T16_DIR) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cd $(T16_DIR) && python3 model/write_cases.py --out tests/cases
	touch $@

$(T16_RTL) $(T16_DIR)/constraints/bwl_fir_func.sdc $(T16_DIR)/constraints/bwl_fir_shift.sdc: $(T16_DIR)/design.json

# Synthesis of the derivative's copy at 941 ps, and its equivalence with
# the derivative's RTL
t16-synth: $(T16_DIR)/design.json
	$(T16_MAKE) synth

t16-equiv-synth: $(T16_DIR)/design.json
	$(T16_MAKE) equiv-synth

t16-early-synth: $(T16_DIR)/design.json
	$(T16_MAKE) early-synth

# Testbench at 941 ps, and coverage and mutants, on the derivative's copy
t16-bench: $(T16_DIR)/design.json
	signoff run $(T16_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/so_t16_bench

t16-function-checks: $(T16_DIR)/design.json
	signoff run $(T16_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/so_t16_function

# Layout through placement, and the whole layout to GDS
t16-place: $(T16_DIR)/design.json
	$(T16_MAKE) place

t16-layout: $(T16_DIR)/design.json
	$(T16_MAKE) final

# Checks of the placed derivative on every landing: floorplan and scan
# checks, early sign-off and the equivalence of the placed netlist
t16-ci-flow: $(T16_DIR)/design.json
	$(T16_MAKE) flow-checks flow-early equiv-flow

# Checks of the derivative on every landing: the testbench at 941 ps,
# synthesis and its equivalence, and the layout through placement
t16-ci: t16-bench t16-equiv-synth t16-ci-flow

# Hand-off views named bwl_fir_t16 and their read-back
T16_HANDOFF = $(T16_DIR)/handoff
T16_VIEWS = $(T16_HANDOFF)/bwl_fir_t16.lef $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(T16_HANDOFF)/bwl_fir_t16_$(mode)_$(corner).lib))

t16-views: $(T16_DIR)/design.json
	$(T16_MAKE) final views $(T16_VIEWS)

t16-handoff: $(T16_DIR)/design.json
	$(T16_MAKE) final views handoff-views

# Copy the derivative's LEF and Liberty to views/t16/, for a commit of the views
t16-update-views: t16-views
	mkdir -p views/t16
	cp $(T16_VIEWS) views/t16/

# The project's own checks on the derivative's layout, as on release 1.1's,
# with the four SRAMs, the hold buffers against the derivative's ceilings,
# the density of each band at placement, and the pins against release 1.1's
# abstract
t16-own-checks: $(T16_DIR)/design.json
	$(T16_MAKE) stage-table slvt-share scan-shift reset-four-state hold-buffers \
		$(T16_FLOW)/3_scan.json $(T16_FLOW)/5_place.json $(T16_FLOW)/8_final.json
	python3 scripts/utilization.py $(T16_FLOW)/5_place.json --limits | tee $(T16_DIR)/checks/utilization.log
	python3 scripts/hold_buffer_count.py $(T16_FLOW)/reports/8_final.hold_buffers.csv --max-total 560 --max-scan 270 \
		| tee $(T16_DIR)/checks/hold_buffers.log
	python3 scripts/floorplan_check.py --start $(T16_FLOW)/3_scan.json $(T16_FLOW)/8_final.json --srams 4 \
		| tee $(T16_DIR)/checks/floorplan.log
	$(MAKE) t16-pin-compare

# Every check of the derivative beside the sign-off command
t16-checks:
	status=0; \
	$(MAKE) t16-own-checks || status=1; \
	$(MAKE) t16-handoff || status=1; \
	$(MAKE) t16-equiv-synth || status=1; \
	$(MAKE) t16-equiv || status=1; \
	exit $$status

# Equivalence of the derivative's routed netlist with its RTL
t16-equiv: $(T16_DIR)/design.json
	$(T16_MAKE) equiv-final

# The derivative's final DEF must stay that of its release run, so_release14
RELEASE14_DEF_SUM = runs/release14_def.md5

.PHONY: release14-def

release14-def: $(T16_FINAL)/bwl_fir.def
	$(call check_def_sum,$<,$(RELEASE14_DEF_SUM),1.4)

# Pins of the derivative's abstract against release 1.1's: the same pins on
# the same sides and layers, in the same order, on the same supply pitch. The
# abstract is not a prerequisite, so a missing one fails in the comparison
# with its own message (make t16-views writes it).
T16_LEF = $(T16_HANDOFF)/bwl_fir_t16.lef
T16_LEF_REFERENCE = views/bwl_fir.lef
T16_PIN_LOG = $(T16_DIR)/checks/pin_compare.log
t16_pin_compare = python3 scripts/lef_compare.py $(1) --reference $(T16_LEF_REFERENCE) --pins-only

.PHONY: t16-pin-compare t16-checks-bad

t16-pin-compare: scripts/lef_compare.py $(T16_LEF_REFERENCE)
	mkdir -p $(dir $(T16_PIN_LOG))
	$(call t16_pin_compare,$(T16_LEF)) > $(T16_PIN_LOG) 2>&1; status=$$?; cat $(T16_PIN_LOG); exit $$status

# The derivative's own checks on broken inputs: broken copies of its
# abstract, a hold-buffer list over each ceiling, a floorplan check that
# wants five SRAMs, and the port comparison with release 1.1's exception at
# hrdata[8], which the derivative's models do not show
T16_PIN_LAYER = lef_compare: FAIL: pin [^ ]+: on M[0-9], the reference has M[0-9]
T16_PINS_SWAPPED = lef_compare: FAIL: pin order on the [a-z]+ side at [xy] = [0-9.]+ differs
T16_SUPPLY = lef_compare: FAIL: supply pin V(DD|SS) on M9 \(upright\): [0-9.]+ um from the last stripe
T16_TRUNCATED = lef_compare: FAIL: [^ ]*truncated.lef: the file ends inside PIN
T16_EMPTY = lef_compare: FAIL: [^ ]*empty.lef is empty
T16_SECOND_MACRO = lef_compare: FAIL: [^ ]*second_macro.lef:[0-9]+: a second MACRO
T16_PASSING = pin_track size notch obs_moved pins_reordered
T16_HOLD_TOTAL = python3 scripts/hold_buffer_count.py $(BAD_DIR)/hold_buffers_total.csv --max-total 560 --max-scan 270
T16_HOLD_SCAN = python3 scripts/hold_buffer_count.py $(BAD_DIR)/hold_buffers_scan.csv --max-total 560 --max-scan 270
T16_READ = $(T16_HANDOFF)/read_back
T16_STALE_EXCEPTION = python3 scripts/port_table.py --block $(T16_READ)/ports_block_ss.csv $(T16_READ)/ports_block_ff.csv \
	--model $(T16_READ)/ports_model_ss.csv $(T16_READ)/ports_model_ff.csv \
	--nominal $(T16_READ)/ports_model_nominal_ss.csv $(T16_READ)/ports_model_nominal_ff.csv \
	--csv $(BAD_DIR)/port_timing.csv --rst $(BAD_DIR)/port_timing.rst --exceptions rst_n hrdata[8]
T16_FIVE_SRAMS = python3 scripts/floorplan_check.py --start $(T16_FLOW)/3_scan.json $(T16_FLOW)/8_final.json --srams 5

t16-checks-bad: BAD_DIR = $(T16_DIR)/checks/bad
t16-checks-bad: scripts/lef_compare.py scripts/lef_compare_cases.py
	@test -n '$(if $(value expect_failure),defined)' || \
		{ echo "t16-checks-bad: FAIL: expect_failure is not defined, scripts/checks.mk must be read first"; exit 1; }
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 scripts/lef_compare_cases.py $(T16_LEF) --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(BAD_DIR)
	$(call expect_failure,pin_layer,$(call t16_pin_compare,$(BAD_DIR)/pin_layer.lef),$(T16_PIN_LAYER))
	$(call expect_failure,pins_swapped,$(call t16_pin_compare,$(BAD_DIR)/pins_swapped.lef),$(T16_PINS_SWAPPED))
	$(call expect_failure,supply_shape,$(call t16_pin_compare,$(BAD_DIR)/supply_shape.lef),$(T16_SUPPLY))
	$(call expect_failure,truncated,$(call t16_pin_compare,$(BAD_DIR)/truncated.lef),$(T16_TRUNCATED))
	$(call expect_failure,empty,$(call t16_pin_compare,$(BAD_DIR)/empty.lef),$(T16_EMPTY))
	$(call expect_failure,second_macro,$(call t16_pin_compare,$(BAD_DIR)/second_macro.lef),$(T16_SECOND_MACRO))
	@for case in $(T16_PASSING); do \
		echo "t16-checks-bad: $$case, which must pass"; \
		$(call t16_pin_compare,$(BAD_DIR)/$$case.lef) > $(BAD_DIR)/$$case.log 2>&1 || \
			{ echo "t16-checks-bad: FAIL: the check failed on $$case (see $(BAD_DIR)/$$case.log)"; exit 1; }; \
		grep '^lef_compare: PASS' $(BAD_DIR)/$$case.log; \
	done
	{ head -1 $(T16_FLOW)/reports/8_final.hold_buffers.csv; \
		for index in $$(seq 561); do echo "extra$$index,HB1xp67_ASAP7_75t_R,register,capture,pin$$index"; done; } \
		> $(BAD_DIR)/hold_buffers_total.csv
	$(call expect_failure,hold_buffers_total,$(T16_HOLD_TOTAL),hold_buffer_count: FAIL: 561 hold buffers)
	{ head -1 $(T16_FLOW)/reports/8_final.hold_buffers.csv; \
		for index in $$(seq 271); do echo "extra$$index,HB1xp67_ASAP7_75t_R,register,scan shift,pin$$index"; done; } \
		> $(BAD_DIR)/hold_buffers_scan.csv
	$(call expect_failure,hold_buffers_scan,$(T16_HOLD_SCAN),hold_buffer_count: FAIL: 271 hold buffers before scan inputs)
	$(call expect_failure,five_srams,$(T16_FIVE_SRAMS),floorplan_check: FAIL: SRAM count: 4 fakeram7_64x28 of 4 macros, 5 wanted)
	$(call expect_failure,stale_port_exception,$(T16_STALE_EXCEPTION),port_table: FAIL: the exception for hrdata\[8\] clock_to_output_min matches no difference)
	$(call expect_failure,release14_def,$(MAKE) --no-print-directory release14-def T16_FINAL=$(FINAL_DIR),release-def: FAIL: .* has md5)
	@echo "t16-checks-bad: PASS: every check of the derivative failed on its broken input, and the other copies passed"
