# Mask comparison of release 1.1 and the ECO

MASKS_OLD ?= $(FLOW_DIR)/final/bwl_fir.gds
MASKS_NEW ?= $(ECO_DIR)/layout/final/bwl_fir.gds
MASKS_NAMES ?= 1.1 1.2
MASKS_DIR ?= $(ECO_DIR)/masks
MASKS_JOBS ?= 2
MASK_DIFF = $(PYTHON_EXE) scripts/mask_diff.py --platform $(PLATFORM_DIR)

.PHONY: eco-masks eco-masks-bad

# Compare the two GDS files layer by layer. They are not prerequisites, so
# the check never rebuilds release 1.1's layout, and a missing file fails it.
eco-masks:
	mkdir -p $(MASKS_DIR)
	$(MASK_DIFF) compare $(MASKS_OLD) $(MASKS_NEW) --names $(MASKS_NAMES) --jobs $(MASKS_JOBS) \
		--rst $(MASKS_DIR)/masks.rst --csv $(MASKS_DIR)/masks.csv 2>&1 | tee $(MASKS_DIR)/masks.log
	grep -q '^mask_diff: PASS' $(MASKS_DIR)/masks.log

# Broken copies of the ECO's GDS, each of which the comparison must reject,
# and one with a changed M3 wire, which it must pass. MASKS_BAD_BASE can name
# release 1.1's GDS before the ECO's exists.
MASKS_BAD_BASE ?= $(MASKS_NEW)
MASKS_BAD_DIR = $(MASKS_DIR)/bad
MASK_COMPARE_BAD = $(MASK_DIFF) compare $(MASKS_OLD) $(MASKS_BAD_DIR)/$(1).gds --names $(firstword $(MASKS_NAMES)) $(1) \
	--jobs $(MASKS_JOBS)

eco-masks-bad: BAD_DIR = $(MASKS_BAD_DIR)
eco-masks-bad:
	$(if $(filter undefined,$(origin expect_failure)),$(error eco-masks-bad: expect_failure of scripts/checks.mk is not defined))
	mkdir -p $(MASKS_BAD_DIR)

# Write the copies
	$(MASK_DIFF) edit m3-wire $(MASKS_BAD_BASE) $(MASKS_BAD_DIR)/m3_wire.gds
	$(MASK_DIFF) edit move-cell $(MASKS_BAD_BASE) $(MASKS_BAD_DIR)/moved_cell.gds
	$(MASK_DIFF) edit m8-shape $(MASKS_BAD_BASE) $(MASKS_BAD_DIR)/m8_shape.gds
	$(MASK_DIFF) edit boundary-shape $(MASKS_BAD_BASE) $(MASKS_BAD_DIR)/boundary_shape.gds
	$(MASK_DIFF) edit unknown-layer $(MASKS_BAD_BASE) $(MASKS_BAD_DIR)/unknown_layer.gds
	head -c 1000000 $(MASKS_BAD_BASE) > $(MASKS_BAD_DIR)/truncated.gds
	: > $(MASKS_BAD_DIR)/empty.gds

# Compare each with release 1.1
	@echo "eco-masks-bad: m3_wire, which must pass"
	$(call MASK_COMPARE_BAD,m3_wire) > $(MASKS_BAD_DIR)/m3_wire.log 2>&1 || \
		{ echo "eco-masks-bad: FAIL: the comparison rejected a changed M3 wire (see $(MASKS_BAD_DIR)/m3_wire.log)"; exit 1; }
	@grep -m1 '^mask_diff: PASS' $(MASKS_BAD_DIR)/m3_wire.log
	$(call expect_failure,moved_cell,$(call MASK_COMPARE_BAD,moved_cell),mask_diff: FAIL: [0-9]+ frozen layers differ .* and 2 cell placements differ)
	$(call expect_failure,m8_shape,$(call MASK_COMPARE_BAD,m8_shape),mask_diff: FAIL: 1 frozen layer differs \(M8 drawing 80/0 with 1 changed shape\))
	$(call expect_failure,boundary_shape,$(call MASK_COMPARE_BAD,boundary_shape),mask_diff: FAIL: 1 frozen layer differs \(DIEAREA 235/0 with 1 changed shape\))
	$(call expect_failure,unknown_layer,$(call MASK_COMPARE_BAD,unknown_layer),mask_diff: FAIL: layers missing from the layer map of the kit: [0-9]+/0)
	$(call expect_failure,truncated,$(call MASK_COMPARE_BAD,truncated),mask_diff: FAIL: cannot read .*truncated.gds)
	$(call expect_failure,empty,$(call MASK_COMPARE_BAD,empty),mask_diff: FAIL: .*empty.gds is empty)
	@echo "eco-masks-bad: PASS: the comparison rejected every broken copy"
