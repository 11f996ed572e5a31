# Project checks beside the sign-off command

CHECK_DIR ?= $(BUILD)/checks
CHECK_LAYOUT ?= $(FINAL_DIR)
CHECK_DEF ?= $(CHECK_LAYOUT)/bwl_fir.def
CHECK_NETLIST ?= $(CHECK_LAYOUT)/bwl_fir.v
CHECK_SPEF ?= $(CHECK_LAYOUT)/bwl_fir.spef
CHECK_CHAINS ?= $(FLOW_DIR)/8_final.json
CHECK_SDC ?= $(FUNC_SDC)
RESET_RTL ?= $(RTL)
STAGE_MARGIN ?= 47

.PHONY: own-checks own-checks-bad stage-table slvt-share scan-shift reset-four-state prove-mutant bench-taps

own-checks: stage-table slvt-share scan-shift reset-four-state prove-mutant bench-taps

# Stage table of the routed layout at SS
$(CHECK_DIR)/stage_slack.csv: flow/stage_slack.tcl $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SDC)
	@test -n "$(PNR)" || { echo "stage-table: PNR is not set; tools/tools.mk names the layout tool" >&2; exit 1; }
	mkdir -p $(CHECK_DIR)
	FLOW_SDC=$(CHECK_SDC) FLOW_THREADS=$(THREADS) STAGE_DEF=$(CHECK_DEF) STAGE_SPEF=$(CHECK_SPEF) \
		STAGE_TABLE=$@ $(PNR) flow/stage_slack.tcl 2>&1 | tee $(CHECK_DIR)/stage_slack.log

stage-table: $(CHECK_DIR)/stage_slack.csv
	python3 scripts/stage_table.py $< --margin $(STAGE_MARGIN) --rst $(CHECK_DIR)/stage_table.rst

# SLVT share of the final layout
slvt-share: $(CHECK_DEF)
	python3 scripts/slvt_share.py $<

# Shift a pattern through every chain of the final netlist
SCAN_DIR = $(CHECK_DIR)/scan

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS) tb/scan_shift_tb.sv scripts/cell_models.py scripts/scan_chains.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/cell_models.py $(CHECK_NETLIST) --platform $(PLATFORM_DIR) --macros fakeram7_64x28 \
		--out $(SCAN_DIR)/cells.v
	python3 scripts/scan_chains.py --dump $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) --args $(SCAN_DIR)/chains.args
	printf '%s\n' $(SCAN_DIR)/cells.v tb/models/fakeram7_64x28.sv $(CHECK_NETLIST) tb/scan_shift_tb.sv \
		> $(SCAN_DIR)/files.f
	$(call simulate_top,scan_shift_tb,$(SCAN_DIR)/files.f $(SCAN_DIR)/chains.args) 2>&1 | tee $(SCAN_DIR)/sim.log
	grep -q '^scan_shift: PASS' $(SCAN_DIR)/sim.log

# Four-state simulation of the RTL through both resets
RESET_DIR = $(CHECK_DIR)/reset

reset-four-state: $(RESET_RTL) tb/reset_x_tb.sv
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(RESET_RTL) tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_64x28.sv tb/reset_x_tb.sv \
		> $(RESET_DIR)/files.f
	$(call simulate_top,reset_x_tb,$(RESET_DIR)/files.f) 2>&1 | tee $(RESET_DIR)/sim.log
	grep -q '^reset_x: PASS' $(RESET_DIR)/sim.log

# Each check must fail on a broken copy of its input, with its own message:
# $(call expect_failure,CASE,COMMAND,MESSAGE)
BAD_DIR = $(CHECK_DIR)/bad
BAD_CHECK = $(MAKE) --no-print-directory CHECK_DIR=$(BAD_DIR)/$(1)

define expect_failure
	@echo "own-checks-bad: $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
		echo "own-checks-bad: FAIL: the check passed on $(1) (see $(BAD_DIR)/$(1).log)"; exit 1; \
	elif ! grep -q -E '$(3)' $(BAD_DIR)/$(1).log; then \
		echo "own-checks-bad: FAIL: the check failed on $(1), but not with '$(3)' (see $(BAD_DIR)/$(1).log)"; exit 1; \
	else \
		echo "own-checks-bad: failed as it must: $$(grep -m1 -E '$(3)' $(BAD_DIR)/$(1).log)"; \
	fi
endef

# Broken copies and the checks run on them
BAD_OUT_RTL = $(filter-out rtl/bwl_fir.sv,$(RESET_RTL)) $(BAD_DIR)/out_valid_reset/bwl_fir.sv
BAD_BUS_RTL = $(filter-out rtl/bwl_ahb.sv,$(RESET_RTL)) $(BAD_DIR)/bus_ready_reset/bwl_ahb.sv
NEGATIVE_ROW = python3 scripts/stage_table.py $(BAD_DIR)/negative_row.csv
THIN_ROW = python3 scripts/stage_table.py $(BAD_DIR)/thin_row.csv
EMPTY_GROUP = python3 scripts/stage_table.py $(BAD_DIR)/empty_group.csv
FAST_CLOCK = $(call BAD_CHECK,fast_clock) stage-table CHECK_SDC=$(BAD_DIR)/fast_clock.sdc
SLVT_OVER = $(call BAD_CHECK,slvt_over_limit) slvt-share CHECK_DEF=$(BAD_DIR)/slvt_over_limit.def
ENABLE_LOW = $(call BAD_CHECK,scan_enable_low) scan-shift CHECK_NETLIST=$(BAD_DIR)/scan_enable_low.v
CHAIN_BYPASS = $(call BAD_CHECK,chain_bypass) scan-shift CHECK_NETLIST=$(BAD_DIR)/chain_bypass.v
OUT_VALID_RESET = $(call BAD_CHECK,out_valid_reset) reset-four-state RESET_RTL="$(BAD_OUT_RTL)"
BUS_READY_RESET = $(call BAD_CHECK,bus_ready_reset) reset-four-state RESET_RTL="$(BAD_BUS_RTL)"

# The hold ECO on a copy of the layout, one round that buffers every end
# within 20 ps and a floor of 30 ps that no layout keeps, must fail on the
# figure timed after that round's buffers
HOLD_ECO_DIR = $(BAD_DIR)/hold_eco_floor
HOLD_ECO_FLOOR = mkdir -p $(HOLD_ECO_DIR) && cp $(FLOW_DIR)/7_power.odb $(HOLD_ECO_DIR)/ && \
	FLOW_OUT=$(HOLD_ECO_DIR) FLOW_SDC=$(FUNC_SDC) FLOW_HOLD_MARGIN=20 FLOW_HOLD_ROUNDS=1 FLOW_HOLD_FLOOR=30 \
	$(PNR) flow/hold_eco.tcl

own-checks-bad: $(CHECK_DIR)/stage_slack.csv $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_CHAINS) $(FLOW_DIR)/7_power.odb
	mkdir -p $(BAD_DIR)
	python3 scripts/broken_copies.py --table $(CHECK_DIR)/stage_slack.csv --sdc $(CHECK_SDC) --def $(CHECK_DEF) \
		--netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --rtl rtl/bwl_fir.sv rtl/bwl_ahb.sv --out $(BAD_DIR)
	$(call expect_failure,negative_row,$(NEGATIVE_ROW),stage_table: csa registers keep -0.1 ps, under the margin)
	$(call expect_failure,thin_row,$(THIN_ROW),stage_table: rnd registers keep 46.9 ps, under the margin)
	$(call expect_failure,empty_group,$(EMPTY_GROUP),stage_table: SRAM inputs match no timed endpoint)
	$(call expect_failure,fast_clock,$(FAST_CLOCK),stage_table: [a-z ]+ keep -[0-9.]+ ps, under the margin)
	@echo "own-checks-bad: slvt_at_limit, which must pass"
	python3 scripts/slvt_share.py $(BAD_DIR)/slvt_at_limit.def > $(BAD_DIR)/slvt_at_limit.log
	$(call expect_failure,slvt_over_limit,$(SLVT_OVER),slvt_share: FAIL: [0-9]+ SLVT)
	$(call expect_failure,scan_enable_low,$(ENABLE_LOW),scan_shift: chain [0-9] does not shift)
	$(call expect_failure,chain_bypass,$(CHAIN_BYPASS),scan_chains: FAIL: chain [0-9]: the layout holds)
	$(call expect_failure,hold_eco_floor,$(HOLD_ECO_FLOOR),FLOW-FAIL: worst hold [0-9.]+ ps at FF after the ECO, under 30.0 ps)
	$(call expect_failure,out_valid_reset,$(OUT_VALID_RESET),reset_x: out_\* read)
	$(call expect_failure,bus_ready_reset,$(BUS_READY_RESET),reset_x: hreadyout)
	@echo "own-checks-bad: PASS: every check failed on its broken input"

# Testbench at the other allowed tap counts, which are simulated but not laid out
TAPS_SIMULATED = 14 16 18
TAPS_DIR = $(CHECK_DIR)/taps
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(arg.replace(' ', ',') for arg in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: bench-taps $(addprefix bench-taps-,$(TAPS_SIMULATED))

bench-taps: $(addprefix bench-taps-,$(TAPS_SIMULATED))
	@echo "bench-taps: PASS: every run passes at TAPS $(TAPS_SIMULATED)"

# Copy the top with another TAPS default, then run every testbench run on it
$(addprefix bench-taps-,$(TAPS_SIMULATED)): bench-taps-%: $(RTL) $(BENCH_FILES)
	mkdir -p $(TAPS_DIR)/$*
	sed 's/parameter int TAPS = 20/parameter int TAPS = $*/' rtl/bwl_fir.sv > $(TAPS_DIR)/$*/bwl_fir.sv
	grep -q 'parameter int TAPS = $*' $(TAPS_DIR)/$*/bwl_fir.sv
	printf '%s\n' $(filter-out rtl/bwl_fir.sv,$(RTL)) $(TAPS_DIR)/$*/bwl_fir.sv tb/models/ICGx1_ASAP7_75t_L.sv \
		tb/models/fakeram7_64x28.sv $(BENCH_FILES) > $(TAPS_DIR)/$*/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
		echo "bench-taps: TAPS $* $$run"; \
		printf '%s\n' $$(echo $$run | tr ',' ' ') > $(TAPS_DIR)/$*/$$name.args; \
		$(call simulate_top,bwl_fir_tb,$(TAPS_DIR)/$*/files.f $(TAPS_DIR)/$*/$$name.args) \
			> $(TAPS_DIR)/$*/$$name.log 2>&1; \
		if grep -q '^BENCH PASS' $(TAPS_DIR)/$*/$$name.log; then \
			echo "bench-taps: TAPS $* $$run passes"; \
		else \
			echo "bench-taps: FAIL: TAPS $* $$run (see $(TAPS_DIR)/$*/$$name.log)"; status=1; \
		fi; \
	done; \
	exit $$status

# Proof that the surviving mutant of sequence_busy changes no output of the bus
# unit under the AHB-Lite rule on HREADY. The same proof must fail on a copy
# whose bank 2 SRAM enable is stuck at 1.
FORMAL_DIR = $(CHECK_DIR)/formal
FORMAL_RTL = tb/models/ICGx1_ASAP7_75t_L.sv rtl/bwl_sync.sv rtl/bwl_reset_sync.sv rtl/bwl_clock_gate.sv rtl/bwl_ahb.sv
FORMAL_CASES = ctrl_capture sram_ce_stuck
FORMAL_EDIT_ctrl_capture = s/assign sequence_busy = ctrl_capture | /assign sequence_busy = /
FORMAL_EDIT_sram_ce_stuck = s/assign sram_ce\[bank\] = /assign sram_ce[bank] = (bank == 2) ? 1'b1 : /

.PHONY: prove-mutant

# Write the changed copy and the proof script of one case, and run it
$(FORMAL_DIR)/%.log: rtl/bwl_ahb.sv tb/formal/bwl_ahb_miter.sv $(FORMAL_RTL)
	rm -rf $(FORMAL_DIR)/$* && mkdir -p $(FORMAL_DIR)/$*
	sed -e 's/^module bwl_ahb #(/module bwl_ahb_changed #(/' -e "$(FORMAL_EDIT_$*)" rtl/bwl_ahb.sv > $(FORMAL_DIR)/$*/bwl_ahb_changed.sv
	! cmp -s <(sed 's/bwl_ahb_changed/bwl_ahb/' $(FORMAL_DIR)/$*/bwl_ahb_changed.sv) rtl/bwl_ahb.sv
	printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
		'read -define PROTOCOL' \
		'read -formal $(notdir $(FORMAL_RTL)) bwl_ahb_changed.sv bwl_ahb_miter.sv' \
		'prep -top bwl_ahb_miter' 'flatten' 'setundef -zero -init' '' '[files]' \
		$(addprefix $(CURDIR)/,$(FORMAL_RTL) tb/formal/bwl_ahb_miter.sv) bwl_ahb_changed.sv \
		> $(FORMAL_DIR)/$*/proof.sby
	cd $(FORMAL_DIR)/$* && sby -f proof.sby > ../$*.run 2>&1; echo "exit $$?" >> ../$*.run
	mv $(FORMAL_DIR)/$*.run $@

prove-mutant: $(addprefix $(FORMAL_DIR)/,$(addsuffix .log,$(FORMAL_CASES)))
	grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/ctrl_capture.log || { echo "prove-mutant: FAIL: the proof of ctrl_capture did not pass" >&2; exit 1; }
	echo "prove-mutant: ctrl_capture dropped from sequence_busy changes no output"
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/sram_ce_stuck.log || { echo "prove-mutant: FAIL: the proof passed a stuck SRAM enable" >&2; exit 1; }
	echo "prove-mutant: PASS: the proof fails, as it must, on a stuck SRAM enable"
