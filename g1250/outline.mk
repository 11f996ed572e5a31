# Outline and pins of the 1.25 GHz grade

G1250_LEF = $(G1250_DIR)/layout/final/bwl_fir.lef
G1250_LEF_REFERENCE = views/bwl_fir.lef
G1250_LEF_LOG = $(G1250_DIR)/checks/lef_compare.log

.PHONY: g1250-lef-compare g1250-lef-compare-bad

# Compare the grade's abstract with release 1.1's. The abstract is not a
# prerequisite, so a missing one fails in the comparison with its own message
# (make g1250-views writes it).
g1250-lef-compare: scripts/lef_compare.py $(G1250_LEF_REFERENCE)
	mkdir -p $(dir $(G1250_LEF_LOG))
	python3 scripts/lef_compare.py $(G1250_LEF) --reference $(G1250_LEF_REFERENCE) > $(G1250_LEF_LOG) 2>&1; \
		status=$$?; cat $(G1250_LEF_LOG); exit $$status

# Broken copies of release 1.1's abstract and the message that each must fail with
G1250_LEF_BAD_DIR = $(G1250_DIR)/checks/lef_compare_bad
G1250_LEF_TECH = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
g1250_lef_copy = python3 scripts/lef_compare.py $(G1250_LEF_BAD_DIR)/$(1).lef --reference $(G1250_LEF_REFERENCE)

G1250_LEF_PIN_TRACK = lef_compare: FAIL: pin [^ ]+: M[0-9] RECT [-0-9. ]+, the reference has M[0-9] RECT
G1250_LEF_PIN_LAYER = lef_compare: FAIL: pin [^ ]+: on M[0-9], the reference has M[0-9]
G1250_LEF_PINS_SWAPPED = lef_compare: FAIL: pin order on the [a-z]+ side at [xy] = [0-9.]+ differs
G1250_LEF_SIZE = lef_compare: FAIL: SIZE [0-9.]+ BY [0-9.]+, the reference has
G1250_LEF_NOTCH = lef_compare: FAIL: outline: OVERLAP POLYGON [-0-9. ]+, the reference has OVERLAP POLYGON
G1250_LEF_SUPPLY = lef_compare: FAIL: supply pin V(DD|SS): M[0-9] RECT [-0-9. ]+ of the reference is missing
G1250_LEF_TRUNCATED = lef_compare: FAIL: [^ ]*truncated.lef: the file ends inside PIN
G1250_LEF_EMPTY = lef_compare: FAIL: [^ ]*empty.lef is empty
G1250_LEF_SECOND_MACRO = lef_compare: FAIL: [^ ]*second_macro.lef:[0-9]+: a second MACRO
G1250_LEF_MISSING = lef_compare: FAIL: cannot read [^ ]*missing.lef

# Copies with other obstructions or another order of PIN statements must pass
G1250_LEF_PASSING = obs_moved pins_reordered

g1250-lef-compare-bad: BAD_DIR = $(G1250_LEF_BAD_DIR)
g1250-lef-compare-bad: scripts/lef_compare.py scripts/lef_compare_cases.py $(G1250_LEF_REFERENCE)
	@test -n '$(if $(value expect_failure),defined)' || \
		{ echo "g1250-lef-compare-bad: FAIL: expect_failure is not defined, scripts/checks.mk must be read first"; exit 1; }
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	python3 scripts/lef_compare_cases.py $(G1250_LEF_REFERENCE) --tech $(G1250_LEF_TECH) --out $(BAD_DIR)
	$(call expect_failure,pin_track,$(call g1250_lef_copy,pin_track),$(G1250_LEF_PIN_TRACK))
	$(call expect_failure,pin_layer,$(call g1250_lef_copy,pin_layer),$(G1250_LEF_PIN_LAYER))
	$(call expect_failure,pins_swapped,$(call g1250_lef_copy,pins_swapped),$(G1250_LEF_PINS_SWAPPED))
	$(call expect_failure,size,$(call g1250_lef_copy,size),$(G1250_LEF_SIZE))
	$(call expect_failure,notch,$(call g1250_lef_copy,notch),$(G1250_LEF_NOTCH))
	$(call expect_failure,supply_shape,$(call g1250_lef_copy,supply_shape),$(G1250_LEF_SUPPLY))
	$(call expect_failure,truncated,$(call g1250_lef_copy,truncated),$(G1250_LEF_TRUNCATED))
	$(call expect_failure,empty,$(call g1250_lef_copy,empty),$(G1250_LEF_EMPTY))
	$(call expect_failure,second_macro,$(call g1250_lef_copy,second_macro),$(G1250_LEF_SECOND_MACRO))
	$(call expect_failure,missing,$(call g1250_lef_copy,missing),$(G1250_LEF_MISSING))
	@for case in $(G1250_LEF_PASSING); do \
		echo "g1250-lef-compare-bad: $$case, which must pass"; \
		$(call g1250_lef_copy,$$case) > $(BAD_DIR)/$$case.log 2>&1 || \
			{ echo "g1250-lef-compare-bad: FAIL: the check failed on $$case (see $(BAD_DIR)/$$case.log)"; exit 1; }; \
		grep -m1 '^lef_compare: info:' $(BAD_DIR)/$$case.log || \
			{ echo "g1250-lef-compare-bad: FAIL: $$case passed without a difference noted"; exit 1; }; \
		grep '^lef_compare: PASS' $(BAD_DIR)/$$case.log; \
	done
	@echo "g1250-lef-compare-bad: PASS: every broken abstract failed with its own message, and the other copies passed"
