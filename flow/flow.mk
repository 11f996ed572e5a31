# Layout flow

FLOW_DIR ?= $(BUILD)/flow
FLOW_THREADS ?= 8
FLOW_LOGS = $(FLOW_DIR)/logs
FINAL_DIR = $(FLOW_DIR)/final
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Steps repair against FLOW_SDC; reports and checks read the functional
# constraints
CONSTRAINTS_DIR ?= constraints
FUNC_SDC = $(CONSTRAINTS_DIR)/bwl_fir_func.sdc
SHIFT_SDC = $(CONSTRAINTS_DIR)/bwl_fir_shift.sdc
FLOW_SDC ?= $(FUNC_SDC)

# Outline width, frozen with the RTL; the height is a third less, and the
# floorplan derives the notch from both
FLOW_DIE_WIDTH ?= 109.944

# Outline width whose south pin order is kept, spread over this outline;
# empty for the block's own
FLOW_PIN_WIDTH ?=

# Setup slack at SS that power recovery keeps, in ps: the specification's
# margin of 47 ps and 3 ps for the hold ECO's buffers. Repair after global
# routing aims at it too.
FLOW_POWER_MARGIN ?= 50

# Setup slack at SS that repair behind the clock tree aims at, in ps: the
# margin and room for routing
FLOW_CTS_MARGIN ?= 60

# Options that a grade or derivative adds to the clock tree builder, such as
# -no_timing, which keeps the builder from deepening a tree that no path
# needs; none for release 1.1
FLOW_CTS_OPTIONS ?=

# Target density of global placement, uniform (the core's utilization)
# unless set
FLOW_PLACE_DENSITY ?=

# Threshold flavour of the clock tree buffers, L (LVT) unless set
FLOW_CLOCK_FLAVOUR ?=

# Flip-flops that take the LVT scan twin, by name pattern; the others take RVT
FLOW_LVT_FLOPS ?=

# Hold ECO: margin at FF in ps, rounds of repair, and the floor of setup
# slack in ps that a repair may leave
FLOW_HOLD_MARGIN ?= 5.0
FLOW_HOLD_ROUNDS ?= 3
FLOW_HOLD_FLOOR ?= 0.0

export PLATFORM_DIR FLOW_THREADS FLOW_DIE_WIDTH FLOW_PIN_WIDTH FLOW_POWER_MARGIN FLOW_CTS_MARGIN FLOW_CTS_OPTIONS FLOW_CLOCK_FLAVOUR FLOW_PLACE_DENSITY FLOW_LVT_FLOPS
export FLOW_HOLD_MARGIN FLOW_HOLD_ROUNDS FLOW_HOLD_FLOOR
export FLOW_OUT = $(FLOW_DIR)
export FLOW_NETLIST = $(SYNTH_NETLIST)

# Settings that each stage reads (flow/content.mk): every stage reads the
# kit and the thread count, with which results repeat exactly
FLOW_SETTINGS = PLATFORM_DIR FLOW_THREADS
SETTINGS_1_floorplan = $(FLOW_SETTINGS) FLOW_DIE_WIDTH FLOW_PIN_WIDTH
SETTINGS_2_pdn = $(FLOW_SETTINGS)
SETTINGS_3_scan = $(FLOW_SETTINGS) FLOW_LVT_FLOPS
SETTINGS_5_place = $(FLOW_SETTINGS) FLOW_PLACE_DENSITY
SETTINGS_6_cts = $(FLOW_SETTINGS) FLOW_CTS_MARGIN FLOW_CTS_OPTIONS FLOW_CLOCK_FLAVOUR
SETTINGS_6_shift = $(FLOW_SETTINGS)
SETTINGS_7_route = $(FLOW_SETTINGS) FLOW_POWER_MARGIN
SETTINGS_7_power = $(FLOW_SETTINGS) FLOW_POWER_MARGIN
SETTINGS_7_eco = $(FLOW_SETTINGS) FLOW_HOLD_MARGIN FLOW_HOLD_ROUNDS FLOW_HOLD_FLOOR
SETTINGS_8_final = $(FLOW_SETTINGS)
SETTINGS_reports = $(FLOW_SETTINGS)
SETTINGS_views = $(FLOW_SETTINGS)
SETTINGS_gds = PLATFORM_DIR

# Prerequisites of a stage: its scripts and constraints by content, and its
# settings: $(call stage_inputs,STAGE,FILES)
FLOW_COMMON = flow/load.tcl flow/bands.tcl
FLOW_INPUTS = $(call content,$(FLOW_COMMON) $(FLOW_SDC) $(FUNC_SDC))
stage_inputs = $(call content,$(2)) $(FLOW_INPUTS) $(call settings,$(FLOW_DIR),$(1))

# Run one stage with its log: $(call run_stage,SCRIPT,LOG,VARIABLES). PNR,
# from tools/tools.mk, runs the layout tool on one script and exits.
define run_stage
	@test -n "$(PNR)" || { echo "flow: PNR is not set; tools/tools.mk names the layout tool" >&2; exit 1; }
	mkdir -p $(FLOW_LOGS)
	FLOW_SDC=$(FLOW_SDC) $(3) $(PNR) $(1) 2>&1 | tee $(FLOW_LOGS)/$(2).log
endef

.PHONY: floorplan pdn scan place cts route power eco final placed-picture final-picture
.PHONY: ci-flow flow-checks flow-early script-checks equiv-flow

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/5_place.def $(FLOW_DIR)/reports/5_place.summary
cts: $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/reports/6_cts.summary
route: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/reports/7_route.summary
power: $(FLOW_DIR)/7_power.odb
eco: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/reports/7_eco.summary
final: $(FINAL_DIR)/bwl_fir.gds $(FLOW_DIR)/reports/8_final.summary

$(FLOW_DIR)/1_floorplan.odb: $(call stage_inputs,1_floorplan,flow/floorplan.tcl $(SYNTH_NETLIST))
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_DIR)/2_pdn.odb: $(call stage_inputs,2_pdn,flow/pdn.tcl) $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(FLOW_DIR)/3_scan.odb: $(call stage_inputs,3_scan,flow/scan_swap.tcl) $(FLOW_DIR)/2_pdn.odb
	$(call run_stage,flow/scan_swap.tcl,3_scan)

# Global placement, stitching, repair and legalization; 4_global is saved on
# the way
$(FLOW_DIR)/5_place.odb: $(call stage_inputs,5_place,flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl) \
		$(FLOW_DIR)/3_scan.odb
	$(call run_stage,flow/place.tcl,5_place)

$(FLOW_DIR)/5_place.def $(FLOW_DIR)/5_place.v: $(FLOW_DIR)/5_place.odb

# Clock trees, then setup and hold repair behind them
$(FLOW_DIR)/6_cts.odb: $(call stage_inputs,6_cts,flow/cts.tcl flow/scan_order.tcl) $(FLOW_DIR)/5_place.odb
	$(call run_stage,flow/cts.tcl,6_cts)

# Hold repair against the scan shift constraints
$(FLOW_DIR)/6_shift.odb: $(call stage_inputs,6_shift,flow/shift_hold.tcl $(SHIFT_SDC)) $(FLOW_DIR)/6_cts.odb
	$(call run_stage,flow/shift_hold.tcl,6_shift,FLOW_SDC=$(SHIFT_SDC))

# Global route, repair, fill and detailed route
$(FLOW_DIR)/7_route.odb: $(call stage_inputs,7_route,flow/route.tcl) $(FLOW_DIR)/6_shift.odb
	$(call run_stage,flow/route.tcl,7_route)

# Power recovery on the extracted wires at SS, by RVT swaps that need no
# new routing
$(FLOW_DIR)/7_power.odb: $(call stage_inputs,7_power,flow/power_swap.tcl) $(FLOW_DIR)/7_route.odb
	$(call run_stage,flow/power_swap.tcl,7_power)

# Hold repair on the extracted wires at FF alone, and its routing
$(FLOW_DIR)/7_eco.odb: $(call stage_inputs,7_eco,flow/hold_eco.tcl) $(FLOW_DIR)/7_power.odb
	$(call run_stage,flow/hold_eco.tcl,7_eco)

# Final database, netlist and parasitics, then the GDS. FLOW_FINAL_GIVEN
# names a layout that another stage wrote, such as an ECO's, whose views
# and checks are then made here.
ifeq ($(FLOW_FINAL_GIVEN),)
$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(FINAL_DIR)/bwl_fir.def &: $(call stage_inputs,8_final,flow/final.tcl) \
		$(FLOW_DIR)/7_eco.odb
	$(call run_stage,flow/final.tcl,8_final)
else
$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(FINAL_DIR)/bwl_fir.def:
	@echo "flow: $@ is missing; the layout in $(FLOW_DIR) is written by another stage" >&2
	@exit 1
endif

$(FINAL_DIR)/bwl_fir.gds: $(call content,flow/merge_gds.py) $(call settings,$(FLOW_DIR),gds) $(FINAL_DIR)/bwl_fir.def \
		$(FINAL_DIR)/bwl_fir_outline.json
	$(PYTHON_EXE) flow/merge_gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DIR)/bwl_fir.def \
		--outline $(FINAL_DIR)/bwl_fir_outline.json --out $@ 2>&1 | tee $(FLOW_LOGS)/gds.log

# Hand-off views
include flow/views.mk

# Timing of a stage at SS and FF against the functional constraints
$(FLOW_DIR)/reports/%.summary: $(FLOW_DIR)/%.odb $(call stage_inputs,reports,flow/timing.tcl flow/report.tcl)
	$(call run_stage,flow/timing.tcl,$*_timing,FLOW_SDC=$(FUNC_SDC) REPORT_STAGE=$* REPORT_TREE=$(if $(filter 5_place 4_global,$*),0,1))

# Facts of a stage for the project's own checks
$(FLOW_DIR)/%.json: $(FLOW_DIR)/%.odb $(call stage_inputs,reports,flow/dump.tcl)
	$(call run_stage,flow/dump.tcl,$*_dump,FLOW_SDC=$(FUNC_SDC) DUMP_STAGE=$*)

# Hold buffers of a stage by the class of their endpoint
$(FLOW_DIR)/reports/%.hold_buffers.csv: $(FLOW_DIR)/%.odb $(call stage_inputs,reports,flow/hold_buffers.tcl)
	$(call run_stage,flow/hold_buffers.tcl,$*_hold_buffers,HOLD_STAGE=$*)

.PHONY: hold-buffers
hold-buffers: $(FLOW_DIR)/reports/8_final.hold_buffers.csv

# SRAMs that the floorplan check counts, one a bank
FLOORPLAN_SRAMS ?= 5

# Constraints, supplies and macros of the placed design, then the floorplan
# and scan targets
flow-checks: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/3_scan.json $(FLOW_DIR)/5_place.json
	$(call run_stage,flow/checks.tcl,5_place_checks,FLOW_SDC=$(FUNC_SDC) CHECK_STAGE=5_place)
	python3 scripts/floorplan_check.py --start $(FLOW_DIR)/3_scan.json $(FLOW_DIR)/5_place.json --srams $(FLOORPLAN_SRAMS)
	python3 scripts/utilization.py $(FLOW_DIR)/5_place.json --limits

# Early sign-off of the placed design
flow-early: $(FLOW_DIR)/5_place.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/5_place.def --out $(RUN_DIR)/so_early_flow

# Equivalence of the placed, scan-stitched netlist with the RTL
equiv-flow: $(FLOW_DIR)/5_place.v
	$(call prove_equivalence,$(FLOW_DIR)/5_place.v,$(RUN_DIR)/equiv_flow)

# Equivalence of the routed netlist with the RTL
.PHONY: equiv-final
equiv-final: $(FINAL_DIR)/bwl_fir.v
	$(call prove_equivalence,$(FINAL_DIR)/bwl_fir.v,$(RUN_DIR)/equiv_final)

ci-flow: flow-checks script-checks flow-early equiv-flow

# The project's checks must fail on broken copies of a real input
script-checks: $(FLOW_DIR)/3_scan.json $(FLOW_DIR)/5_place.json
	python3 scripts/layout_cases.py --start $(FLOW_DIR)/3_scan.json \
		--placed $(FLOW_DIR)/5_place.json --out $(RUN_DIR)/layout_cases

# Spare cell groups are framed in the pictures
SPARE_MARKS = -fill none -stroke '\#ff40ff' -strokewidth 3 -draw "$$(cat $(1))"

# Picture of the placed design for the run records
placed-picture: $(FLOW_DIR)/5_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/placed_full.png PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	convert $(FLOW_DIR)/placed_full.png $(call SPARE_MARKS,$(FLOW_DIR)/placed_full.png.marks) -resize 640x -colors 32 PNG8:runs/placed.png

# Picture of the routed design for the README
FINAL_PICTURE ?= runs/final.png

final-picture: $(FINAL_DIR)/bwl_fir.def
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/final_full.png PICTURE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_LOGS)/final_picture.log 2>&1
	convert $(FLOW_DIR)/final_full.png $(call SPARE_MARKS,$(FLOW_DIR)/final_full.png.marks) -resize 640x -colors 32 PNG8:$(FINAL_PICTURE)
