# Switch alignments in the grade's bench runs

G1250_ALIGN_DIR = $(G1250_DIR)/alignments
G1250_ALIGN_BAD_DIR = $(G1250_ALIGN_DIR)/bad
G1250_ALIGN_CELLS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_64x28.sv
G1250_ALIGN_INPUTS = scripts/switch_alignment.py scripts/switch_alignment_monitor.sv $(G1250_ALIGN_CELLS)

# Run every bench run of a design file with the monitor bound to the
# testbench, at the file's clk period: $(call switch_alignments,DESIGN,DIR)
switch_alignments = python3 scripts/switch_alignment.py --design $(1) --out $(2) --jobs $(THREADS) \
	--cells $(G1250_ALIGN_CELLS) --monitor scripts/switch_alignment_monitor.sv \
	--simulate "$(call simulate_top,bwl_fir_tb,$(2)/files.f)"

.PHONY: g1250-alignments g1250-alignments-bad

g1250-alignments: $(G1250_DIR)/design.json $(G1250_ALIGN_INPUTS)
	mkdir -p $(G1250_ALIGN_DIR)
	$(call switch_alignments,$<,$(G1250_ALIGN_DIR)) 2>&1 | tee $(G1250_ALIGN_DIR)/check.log

# Give every run the same seed, so that hclk keeps one phase in all of them.
# The check must fail on the spread of phases.
g1250-alignments-bad: $(G1250_DIR)/design.json $(G1250_ALIGN_INPUTS)
	mkdir -p $(G1250_ALIGN_BAD_DIR)
	sed -E 's/\+seed=[0-9]+/+seed=1/' $< > $(G1250_ALIGN_BAD_DIR)/design.json
	! cmp -s $< $(G1250_ALIGN_BAD_DIR)/design.json
	@if $(call switch_alignments,$(G1250_ALIGN_BAD_DIR)/design.json,$(G1250_ALIGN_BAD_DIR)) \
		> $(G1250_ALIGN_BAD_DIR)/check.log 2>&1; then \
		echo "g1250-alignments-bad: FAIL: the check passed with one seed in every run (see $(G1250_ALIGN_BAD_DIR)/check.log)"; \
		exit 1; \
	elif ! grep -q -E '^switch_alignment: FAIL: the runs that switch put hclk at only 1 phase ' $(G1250_ALIGN_BAD_DIR)/check.log; then \
		echo "g1250-alignments-bad: FAIL: the check failed, but not on the spread of phases (see $(G1250_ALIGN_BAD_DIR)/check.log)"; \
		exit 1; \
	else \
		grep '^switch_alignment: FAIL' $(G1250_ALIGN_BAD_DIR)/check.log; \
		echo "g1250-alignments-bad: PASS: the check fails, as it must, with one seed in every run"; \
	fi
