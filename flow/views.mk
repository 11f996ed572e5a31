# Hand-off views

VIEW_MODES = func shift
VIEW_CORNERS = ss ff
VIEW_LIBS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/bwl_fir_$(mode)_$(corner).lib))

.PHONY: views

views: $(FINAL_DIR)/bwl_fir.lef $(VIEW_LIBS)

# Abstract as the layout tool writes it, the bounding box, with the outline
$(FINAL_DIR)/bwl_fir_box.lef $(FINAL_DIR)/bwl_fir_outline.json &: $(call stage_inputs,views,flow/views.tcl) $(FLOW_DIR)/8_final.odb
	$(call run_stage,flow/views.tcl,views_lef,VIEW_KIND=lef)

# Abstract with the notch cut out of every layer and the outline on OVERLAP
$(FINAL_DIR)/bwl_fir.lef: $(call content,flow/notch_lef.py) $(FINAL_DIR)/bwl_fir_box.lef $(FINAL_DIR)/bwl_fir_outline.json
	python3 flow/notch_lef.py $(FINAL_DIR)/bwl_fir_box.lef --outline $(FINAL_DIR)/bwl_fir_outline.json --out $@

# Constraints of a mode without the ports' driving cell, which
# write_timing_model would count into every arc
$(FINAL_DIR)/bwl_fir_%_views.sdc: $(call content,$(FUNC_SDC) $(SHIFT_SDC))
	mkdir -p $(FINAL_DIR)
	grep -v '^set_driving_cell' $(CONSTRAINTS_DIR)/bwl_fir_$*.sdc > $@

# SRAM views for the models alone. The model writer leaves derates out and
# the chip applies its own 5% to the model, while the block derates the
# typical-only SRAM by 10%. Each model is written twice, with the SRAM's
# delays scaled by the ratio of the late derates (1.10/1.05) and of the early
# ones (0.90/0.95), and each output's earliest arc is taken from the early
# version and every other arc from the late one. Once the chip's derates are
# applied, the arcs through an SRAM then give the block's own figures. The
# SRAM's setup and hold tables are not scaled, because a cell delay derate
# leaves them alone.
VIEW_WORK = $(FLOW_DIR)/views

$(VIEW_WORK)/fakeram7_64x28_%.lib: $(call content,flow/sram_liberty.py $(FUNC_SDC) $(SHIFT_SDC)) $(call settings,$(FLOW_DIR),views)
	mkdir -p $(dir $@)
	python3 flow/sram_liberty.py $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib --sdc $(FUNC_SDC) $(SHIFT_SDC) \
		--edge $* --out $@

# Liberty of each mode, corner and SRAM scaling, each from a session of its
# own: $(call model_rules,MODE,EDGE)
VIEW_MODEL = $(call stage_inputs,views,flow/views.tcl) $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef

define model_rules
$(VIEW_WORK)/bwl_fir_$(1)_%_$(2).lib: $(VIEW_MODEL) $(VIEW_WORK)/fakeram7_64x28_$(2).lib $(FINAL_DIR)/bwl_fir_$(1)_views.sdc
	$$(call run_stage,flow/views.tcl,views_$(1)_$$*_$(2),VIEW_KIND=lib VIEW_MODE=$(1) VIEW_CORNER=$$* VIEW_EDGE=$(2) \
		FLOW_SDC=$(FINAL_DIR)/bwl_fir_$(1)_views.sdc FLOW_SRAM_LIBERTY=$(VIEW_WORK)/fakeram7_64x28_$(2).lib)
endef
$(foreach mode,$(VIEW_MODES),$(foreach edge,late early,$(eval $(call model_rules,$(mode),$(edge)))))

# Each model from its late and early versions
$(FINAL_DIR)/bwl_fir_%.lib: $(call content,flow/merge_models.py) $(VIEW_WORK)/bwl_fir_%_late.lib $(VIEW_WORK)/bwl_fir_%_early.lib
	python3 flow/merge_models.py $(VIEW_WORK)/bwl_fir_$*_late.lib $(VIEW_WORK)/bwl_fir_$*_early.lib --out $@

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach edge,late early,\
	$(VIEW_WORK)/bwl_fir_$(mode)_$(corner)_$(edge).lib)))
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(FINAL_DIR)/bwl_fir_$(mode)_views.sdc)

# Set of views for chip integration, each read back once
# Files carry the name of the grade or derivative (HANDOFF_NAME). The cell is
# bwl_fir in every grade; a derivative's views name it VIEW_CELL, so that a
# chip library can hold it beside release 1.1's.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_NAME ?= bwl_fir
VIEW_CELL ?= bwl_fir
SETTINGS_handoff = VIEW_CELL
READ_DIR = $(HANDOFF_DIR)/read_back
HANDOFF_BUILT = $(HANDOFF_NAME).gds $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME).spef \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).lib))
HANDOFF_SDC = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BUILT) $(HANDOFF_SDC))
HANDOFF_LIBS = $(addprefix $(HANDOFF_DIR)/,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(HANDOFF_NAME)_$(mode)_$(corner).lib)))
READ_LOGS = $(addprefix $(READ_DIR)/,abstract.log abstract_box.log gds.log gds_box.log \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),netlist_$(mode)_$(corner).log \
	sdc_$(mode)_$(corner).log liberty_$(mode)_$(corner).log)) sdc_block.log)

.PHONY: handoff-views

handoff-views: $(HANDOFF_FILES) $(HANDOFF_DIR)/read_back.log $(HANDOFF_DIR)/insertion_delay.rst $(HANDOFF_DIR)/port_timing.rst \
		$(READ_DIR)/port_timing_nominal.log
	@echo "handoff: views in $(HANDOFF_DIR), read back as $(HANDOFF_DIR)/read_back.log lists"

# Written with the final DEF
$(FINAL_DIR)/bwl_fir.v $(FINAL_DIR)/bwl_fir.spef: $(FINAL_DIR)/bwl_fir.def

ifeq ($(VIEW_CELL),bwl_fir)
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BUILT)): $(HANDOFF_DIR)/$(HANDOFF_NAME)%: $(FINAL_DIR)/bwl_fir%
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
else
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_BUILT)): $(HANDOFF_DIR)/$(HANDOFF_NAME)%: $(FINAL_DIR)/bwl_fir% $(call content,flow/view_names.py) \
		$(call settings,$(HANDOFF_DIR),handoff)
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) flow/view_names.py $< --kind $(subst .,,$(suffix $@)) --name $(VIEW_CELL) --out $@
endif

# Reference pins of the port budgets, as each mode's constraints find them on
# the hand-off netlist with one corner loaded, as sign-off times it
SDC_REFERENCE_DIR = $(HANDOFF_DIR)/sdc_reference
SDC_REFERENCE = flow/sdc_reference.tcl $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME).spef

$(SDC_REFERENCE_DIR)/bwl_fir_func_%.csv: $(SDC_REFERENCE) $(FUNC_SDC)
	mkdir -p $(SDC_REFERENCE_DIR)
	$(call run_stage,flow/sdc_reference.tcl,sdc_reference_func_$*,FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=$* VIEW_CELL=$(VIEW_CELL) \
		READ_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v READ_SPEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).spef SDC_REFERENCES=$@)

$(SDC_REFERENCE_DIR)/bwl_fir_shift_%.csv: $(SDC_REFERENCE) $(SHIFT_SDC)
	mkdir -p $(SDC_REFERENCE_DIR)
	$(call run_stage,flow/sdc_reference.tcl,sdc_reference_shift_$*,FLOW_SDC=$(SHIFT_SDC) VIEW_CORNER=$* VIEW_CELL=$(VIEW_CELL) \
		READ_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v READ_SPEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).spef SDC_REFERENCES=$@)

.SECONDARY: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(SDC_REFERENCE_DIR)/bwl_fir_$(mode)_$(corner).csv))

# Constraints of each mode and corner that need no file of the sign-off command
$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_%.sdc: flow/handoff_sdc.py $(FUNC_SDC) $(SDC_REFERENCE_DIR)/bwl_fir_func_%.csv
	python3 flow/handoff_sdc.py $(FUNC_SDC) --references $(SDC_REFERENCE_DIR)/bwl_fir_func_$*.csv --corner $* --out $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_%.sdc: flow/handoff_sdc.py $(SHIFT_SDC) $(SDC_REFERENCE_DIR)/bwl_fir_shift_%.csv
	python3 flow/handoff_sdc.py $(SHIFT_SDC) --references $(SDC_REFERENCE_DIR)/bwl_fir_shift_$*.csv --corner $* --out $@

# Run one read-back script in the layout tool, logged to the target:
# $(call read_back,SCRIPT,VARIABLES)
define read_back
	@test -n "$(PNR)" || { echo "views: PNR is not set; tools/tools.mk names the layout tool" >&2; exit 1; }
	mkdir -p $(READ_DIR)
	FLOW_OUT=$(READ_DIR) VIEW_CELL=$(VIEW_CELL) $(2) $(PNR) $(1) 2>&1 | tee $@
endef

# The kit's technology LEF has its OVERLAP layer commented out, so the
# read-back takes a copy with that layer in, as the chip's must
$(READ_DIR)/tech_overlap.lef: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mkdir -p $(READ_DIR)
	sed -e 's/^#\(LAYER OVERLAP\|  TYPE OVERLAP ;\|END OVERLAP\)$$/\1/' $< > $@
	grep -q '^  TYPE OVERLAP ;' $@

READ_ABSTRACT = READ_TECH=$(READ_DIR)/tech_overlap.lef READ_OUTLINE=$(FINAL_DIR)/bwl_fir_outline.json

$(READ_DIR)/abstract.log: flow/abstract_check.tcl $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(READ_DIR)/tech_overlap.lef $(FINAL_DIR)/bwl_fir_outline.json
	$(call read_back,flow/abstract_check.tcl,$(READ_ABSTRACT) READ_LEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).lef)

# The check must fail on the layout tool's own abstract, the bounding box
$(READ_DIR)/abstract_box.log: flow/abstract_check.tcl $(FINAL_DIR)/bwl_fir_box.lef $(READ_DIR)/tech_overlap.lef $(FINAL_DIR)/bwl_fir_outline.json
	mkdir -p $(READ_DIR)
	if FLOW_OUT=$(READ_DIR) $(READ_ABSTRACT) READ_LEF=$(FINAL_DIR)/bwl_fir_box.lef VIEW_CELL=bwl_fir \
			$(PNR) flow/abstract_check.tcl > $@.run 2>&1; then \
		echo "views: FAIL: the notch check passed the bounding-box abstract (see $@.run)"; exit 1; \
	fi
	grep -q 'abstract_check: FAIL: no overlap shape' $@.run
	{ cat $@.run; echo "read_back: abstract bwl_fir_box.lef: failed as it must, $$(grep -c 'abstract_check: FAIL' $@.run) faults"; } > $@
	rm $@.run

$(READ_DIR)/gds.log: scripts/gds_read.py $(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(FINAL_DIR)/bwl_fir_outline.json
	mkdir -p $(READ_DIR)
	$(PYTHON_EXE) scripts/gds_read.py $(HANDOFF_DIR)/$(HANDOFF_NAME).gds --platform $(PLATFORM_DIR) --lef $(HANDOFF_DIR)/$(HANDOFF_NAME).lef \
		--outline $(FINAL_DIR)/bwl_fir_outline.json --top $(VIEW_CELL) 2>&1 | tee $@

# The check must fail on the GDS as the DEF alone gives it, whose boundary is
# the bounding box
$(READ_DIR)/gds_box.log: scripts/gds_read.py flow/merge_gds.py $(FINAL_DIR)/bwl_fir.def $(HANDOFF_DIR)/$(HANDOFF_NAME).lef \
		$(FINAL_DIR)/bwl_fir_outline.json
	mkdir -p $(READ_DIR)
	$(PYTHON_EXE) flow/merge_gds.py --platform $(PLATFORM_DIR) --def $(FINAL_DIR)/bwl_fir.def \
		--out $(READ_DIR)/bwl_fir_box.gds > $@.run 2>&1
	if $(PYTHON_EXE) scripts/gds_read.py $(READ_DIR)/bwl_fir_box.gds --platform $(PLATFORM_DIR) \
			--lef $(HANDOFF_DIR)/$(HANDOFF_NAME).lef --outline $(FINAL_DIR)/bwl_fir_outline.json >> $@.run 2>&1; then \
		echo "views: FAIL: the GDS check passed the bounding-box boundary (see $@.run)"; exit 1; \
	fi
	grep -q 'gds_read: FAIL: the boundary on' $@.run
	{ grep -E '^(read_back|gds_read):' $@.run; echo "read_back: gds bwl_fir_box.gds: failed as it must, $$(grep -c 'gds_read: FAIL' $@.run) faults"; } > $@
	rm $@.run $(READ_DIR)/bwl_fir_box.gds

# Netlist and parasitics under each mode's own constraints, one corner a
# session, then under the hand-off constraints with every source refused.
# Both must give the same slacks.
READ_NETLIST = READ_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v READ_SPEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).spef
READ_NETLIST_FILES = flow/netlist_read.tcl $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_DIR)/$(HANDOFF_NAME).spef

$(READ_DIR)/netlist_func_%.log: $(READ_NETLIST_FILES) $(FUNC_SDC)
	$(call read_back,flow/netlist_read.tcl,$(READ_NETLIST) FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=$* \
		READ_SLACKS=$(READ_DIR)/slack_func_$*.txt)

$(READ_DIR)/netlist_shift_%.log: $(READ_NETLIST_FILES) $(SHIFT_SDC)
	$(call read_back,flow/netlist_read.tcl,$(READ_NETLIST) FLOW_SDC=$(SHIFT_SDC) VIEW_CORNER=$* \
		READ_SLACKS=$(READ_DIR)/slack_shift_$*.txt)

$(READ_DIR)/sdc_func_%.log: $(READ_NETLIST_FILES) $(HANDOFF_DIR)/$(HANDOFF_NAME)_func_%.sdc $(READ_DIR)/netlist_func_%.log
	$(call read_back,flow/netlist_read.tcl,$(READ_NETLIST) FLOW_SDC=$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_$*.sdc VIEW_CORNER=$* \
		READ_STANDALONE=1 READ_AGAINST=$(READ_DIR)/slack_func_$*.txt)

$(READ_DIR)/sdc_shift_%.log: $(READ_NETLIST_FILES) $(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_%.sdc $(READ_DIR)/netlist_shift_%.log
	$(call read_back,flow/netlist_read.tcl,$(READ_NETLIST) FLOW_SDC=$(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_$*.sdc VIEW_CORNER=$* \
		READ_STANDALONE=1 READ_AGAINST=$(READ_DIR)/slack_shift_$*.txt)

# The same session must stop on the block's own constraints, which source
# the sign-off command's procedures
$(READ_DIR)/sdc_block.log: $(READ_NETLIST_FILES) $(FUNC_SDC) $(READ_DIR)/netlist_func_ss.log
	mkdir -p $(READ_DIR)
	if FLOW_OUT=$(READ_DIR) $(READ_NETLIST) FLOW_SDC=$(FUNC_SDC) VIEW_CORNER=ss READ_STANDALONE=1 VIEW_CELL=$(VIEW_CELL) \
			READ_AGAINST=$(READ_DIR)/slack_func_ss.txt $(PNR) flow/netlist_read.tcl > $@.run 2>&1; then \
		echo "views: FAIL: the stand-alone read-back passed $(FUNC_SDC), which sources the sign-off procedures (see $@.run)"; exit 1; \
	fi
	grep -q 'FLOW-FAIL: .* refused, because the constraints must stand alone' $@.run
	{ cat $@.run; echo "read_back: constraints $(notdir $(FUNC_SDC)) without the sign-off procedures: failed as they must, stopping at line $$(sed -n 's/.*sdc, \([0-9]*\) source.*/\1/p' $@.run | head -1)"; } > $@
	rm $@.run

# Each model in a wrapper, with the abstract; the functional ones also give
# the port timing that the top sees
READ_MODEL = flow/liberty_read.tcl flow/port_timing.tcl $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(READ_DIR)/tech_overlap.lef

$(READ_DIR)/liberty_func_%.log: $(HANDOFF_DIR)/$(HANDOFF_NAME)_func_%.lib $(READ_MODEL) $(HANDOFF_DIR)/$(HANDOFF_NAME)_func_%.sdc
	$(call read_back,flow/liberty_read.tcl,$(READ_ABSTRACT) READ_LEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).lef READ_LIBERTY=$< \
		READ_SDC=$(HANDOFF_DIR)/$(HANDOFF_NAME)_func_$*.sdc VIEW_MODE=func VIEW_CORNER=$* VIEW_TABLE_DIR=$(READ_DIR))

$(READ_DIR)/liberty_shift_%.log: $(HANDOFF_DIR)/$(HANDOFF_NAME)_shift_%.lib $(READ_MODEL)
	$(call read_back,flow/liberty_read.tcl,$(READ_ABSTRACT) READ_LEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).lef READ_LIBERTY=$< \
		VIEW_MODE=shift VIEW_CORNER=$* VIEW_TABLE_DIR=$(READ_DIR))

# Clock insertion and port timing of the routed block, one corner a session,
# under the constraints that the models were written from
$(READ_DIR)/block_%.log: flow/block_timing.tcl flow/port_timing.tcl $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef \
		$(FINAL_DIR)/bwl_fir_func_views.sdc
	@test -n "$(PNR)" || { echo "views: PNR is not set; tools/tools.mk names the layout tool" >&2; exit 1; }
	mkdir -p $(READ_DIR)
	FLOW_SDC=$(FINAL_DIR)/bwl_fir_func_views.sdc VIEW_CORNER=$* VIEW_TABLE_DIR=$(READ_DIR) \
		$(PNR) flow/block_timing.tcl 2>&1 | tee $@

$(HANDOFF_DIR)/read_back.log: $(READ_LOGS)
	grep -h -E '^read_back:|^(abstract_check|gds_read): PASS' $^ > $@
	cat $@

$(HANDOFF_DIR)/insertion_delay.rst: scripts/insertion_table.py $(HANDOFF_LIBS) $(READ_DIR)/block_ss.log $(READ_DIR)/block_ff.log
	python3 scripts/insertion_table.py --liberty $(HANDOFF_LIBS) \
		--routed $(READ_DIR)/insertion_routed_ss.csv $(READ_DIR)/insertion_routed_ff.csv \
		--csv $(HANDOFF_DIR)/insertion_delay.csv --rst $@

# The comparison must fail on the models without the chip's derate
$(READ_DIR)/port_timing_nominal.log: scripts/port_table.py $(READ_DIR)/liberty_func_ss.log $(READ_DIR)/liberty_func_ff.log \
		$(READ_DIR)/block_ss.log $(READ_DIR)/block_ff.log
	if python3 scripts/port_table.py --block $(READ_DIR)/ports_block_ss.csv $(READ_DIR)/ports_block_ff.csv \
			--model $(READ_DIR)/ports_model_nominal_ss.csv $(READ_DIR)/ports_model_nominal_ff.csv \
			--nominal $(READ_DIR)/ports_model_nominal_ss.csv $(READ_DIR)/ports_model_nominal_ff.csv \
			--csv $(READ_DIR)/port_timing_nominal.csv --rst $(READ_DIR)/port_timing_nominal.rst > $@.run 2>&1; then \
		echo "views: FAIL: the port comparison passed the models without derate (see $@.run)"; exit 1; \
	fi
	grep -q 'port_table: FAIL: .* differs by' $@.run
	{ cat $@.run; echo "read_back: port timing of the models without derate: failed as it must, $$(grep -c 'port_table: FAIL' $@.run) faults"; } > $@
	rm $@.run

# Ports whose model differs from the block for a listed reason; the
# hrdata[8] difference comes from the read multiplexer that synthesis built
PORT_EXCEPTIONS ?= rst_n hrdata[8]

$(HANDOFF_DIR)/port_timing.rst: scripts/port_table.py $(READ_DIR)/liberty_func_ss.log $(READ_DIR)/liberty_func_ff.log \
		$(READ_DIR)/block_ss.log $(READ_DIR)/block_ff.log
	python3 scripts/port_table.py --block $(READ_DIR)/ports_block_ss.csv $(READ_DIR)/ports_block_ff.csv \
		--model $(READ_DIR)/ports_model_ss.csv $(READ_DIR)/ports_model_ff.csv \
		--nominal $(READ_DIR)/ports_model_nominal_ss.csv $(READ_DIR)/ports_model_nominal_ff.csv \
		--csv $(HANDOFF_DIR)/port_timing.csv --rst $@ --exceptions $(PORT_EXCEPTIONS)

# Copy the built LEF and Liberty to views/, for a commit of the views
.PHONY: update-views

update-views: views
	mkdir -p views
	cp $(FINAL_DIR)/bwl_fir.lef $(VIEW_LIBS) views/
