# Testbenches of both releases on both designs

BENCH_CHECK_DIR = $(ECO_DIR)/bench_checks
BENCH_CHECK_SECONDS ?= 600

# Give ECO_NETLIST=$(ECO_SYNTH_NETLIST) to use the synthesis of the patched
# copy before the ECO's layout is written
RELEASE_NETLIST ?= $(FINAL_DIR)/bwl_fir.v
ECO_NETLIST ?= $(ECO_DIR)/layout/final/bwl_fir.v

RELEASE_BENCH = tb/bwl_fir_tb_pkg.sv tb/bwl_fir_port_checker.sv tb/bwl_fir_tb.sv
ECO_BENCH = $(addprefix $(ECO_DIR)/,$(RELEASE_BENCH))
RELEASE_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_64x28.sv
ECO_MODELS = $(addprefix $(ECO_DIR)/,$(RELEASE_MODELS))

# What each testbench must print on the other design: release 1.1's finds 801
# where its expected file has 800, and the patched one finds 800 in a
# hand-worked word that has 801
RELEASE_BENCH_SEES = ERROR directed: expected file word [0-9]+: got marker [01] data ([0-9a-f]{3})*801([0-9a-f]{3})*, file has [01]([0-9a-f]{3})*800
ECO_BENCH_SEES = ERROR clamp: word taken at edge [0-9]+, phase [0-3]: reads 800, expected 801

# Write the cell models of a netlist into folder NAME: $(call netlist_models,NAME,NETLIST)
define netlist_models
	@test -f $(2) || { echo "eco-bench: FAIL: $(2) is missing" >&2; exit 1; }
	mkdir -p $(BENCH_CHECK_DIR)/$(1)
	python3 scripts/cell_models.py $(2) --platform $(PLATFORM_DIR) --macros fakeram7_64x28 \
		--out $(BENCH_CHECK_DIR)/$(1)/cells.v
endef

# Run one testbench on one design in folder NAME and judge its log. With no
# MESSAGE the run must pass, with one it must fail and print MESSAGE:
# $(call bench_run,NAME,DESIGN FILES,BENCH FILES,PLUSARGS,MESSAGE)
define bench_run
	@mkdir -p $(BENCH_CHECK_DIR)/$(1)
	@printf '%s\n' $(2) $(3) > $(BENCH_CHECK_DIR)/$(1)/files.f
	@printf '%s\n' $(4) > $(BENCH_CHECK_DIR)/$(1)/plusargs.f
	@echo "eco-bench: $(1): $(4), which must $(if $(5),fail,pass)"
	@log=$(BENCH_CHECK_DIR)/$(1)/sim.log; start=$$SECONDS; \
	timeout $(BENCH_CHECK_SECONDS) \
		$(call simulate_top,bwl_fir_tb,$(BENCH_CHECK_DIR)/$(1)/files.f $(BENCH_CHECK_DIR)/$(1)/plusargs.f) > $$log 2>&1; \
	status=$$?; \
	echo "eco-bench: $(1): the simulator ended with exit code $$status after $$((SECONDS - start)) s"; \
	$(if $(5),$(call judge_failure,$(1),$(5)),$(call judge_pass,$(1)))
endef

judge_pass = if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
		echo "eco-bench: $(1): BENCH PASS"; \
	else \
		echo "eco-bench: FAIL: $(1) did not pass (see $$log)"; exit 1; \
	fi

# A time-out or a crash prints no BENCH FAIL, so it never counts as the failure sought
judge_failure = if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $$log; then \
		echo "eco-bench: FAIL: $(1) passed (see $$log)"; exit 1; \
	elif ! grep -q 'BENCH FAIL' $$log || ! grep -q -E '$(2)' $$log; then \
		echo "eco-bench: FAIL: $(1) failed, but not with '$(2)' (see $$log)"; exit 1; \
	else \
		echo "eco-bench: $(1) failed as it must: $$(grep -m1 -E '$(2)' $$log)"; \
		echo "eco-bench: $(1): $$(grep -m1 'BENCH FAIL' $$log)"; \
	fi

.PHONY: eco-bench-cross eco-bench-gates eco-bench-rtl
.PHONY: eco-gates-release-on-release eco-gates-eco-on-eco eco-gates-release-on-eco eco-gates-eco-on-release
.PHONY: eco-rtl-release-on-release eco-rtl-eco-on-eco eco-rtl-release-on-eco eco-rtl-eco-on-release

eco-bench-cross: eco-bench-rtl eco-bench-gates

# Netlists with the kit's cell models. The testbench holds scan_en, test_mode
# and scan_in at 0, so the stitched chains of a routed netlist stay in
# functional mode.
eco-bench-gates: eco-gates-release-on-release eco-gates-eco-on-eco eco-gates-release-on-eco eco-gates-eco-on-release
	@echo "eco-bench: PASS: each testbench passes on its own netlist and fails on the other"

eco-gates-release-on-release:
	$(call netlist_models,gates_release_on_release,$(RELEASE_NETLIST))
	$(call bench_run,gates_release_on_release,$(BENCH_CHECK_DIR)/gates_release_on_release/cells.v tb/models/fakeram7_64x28.sv \
		$(RELEASE_NETLIST),$(RELEASE_BENCH),+test=directed)

eco-gates-eco-on-eco: $(ECO_DIR)/design.json
	$(call netlist_models,gates_eco_on_eco,$(ECO_NETLIST))
	$(call bench_run,gates_eco_on_eco/directed,$(BENCH_CHECK_DIR)/gates_eco_on_eco/cells.v $(ECO_DIR)/tb/models/fakeram7_64x28.sv \
		$(ECO_NETLIST),$(ECO_BENCH),+test=directed)
	$(call bench_run,gates_eco_on_eco/clamp,$(BENCH_CHECK_DIR)/gates_eco_on_eco/cells.v $(ECO_DIR)/tb/models/fakeram7_64x28.sv \
		$(ECO_NETLIST),$(ECO_BENCH),+test=clamp)

eco-gates-release-on-eco:
	$(call netlist_models,gates_release_on_eco,$(ECO_NETLIST))
	$(call bench_run,gates_release_on_eco,$(BENCH_CHECK_DIR)/gates_release_on_eco/cells.v tb/models/fakeram7_64x28.sv \
		$(ECO_NETLIST),$(RELEASE_BENCH),+test=directed,$(RELEASE_BENCH_SEES))

# Raise the error limit so that the run reaches the hand-worked words, which
# come after the first differences that the testbench's own model finds
eco-gates-eco-on-release: $(ECO_DIR)/design.json
	$(call netlist_models,gates_eco_on_release,$(RELEASE_NETLIST))
	$(call bench_run,gates_eco_on_release,$(BENCH_CHECK_DIR)/gates_eco_on_release/cells.v $(ECO_DIR)/tb/models/fakeram7_64x28.sv \
		$(RELEASE_NETLIST),$(ECO_BENCH),+test=clamp +error_limit=400,$(ECO_BENCH_SEES))

# The same four runs on the RTL
eco-bench-rtl: eco-rtl-release-on-release eco-rtl-eco-on-eco eco-rtl-release-on-eco eco-rtl-eco-on-release
	@echo "eco-bench: PASS: each testbench passes on its own RTL and fails on the other"

eco-rtl-release-on-release:
	$(call bench_run,rtl_release_on_release,$(RTL) $(RELEASE_MODELS),$(RELEASE_BENCH),+test=directed)

eco-rtl-eco-on-eco: $(ECO_DIR)/design.json
	$(call bench_run,rtl_eco_on_eco/directed,$(ECO_RTL) $(ECO_MODELS),$(ECO_BENCH),+test=directed)
	$(call bench_run,rtl_eco_on_eco/clamp,$(ECO_RTL) $(ECO_MODELS),$(ECO_BENCH),+test=clamp)

eco-rtl-release-on-eco: $(ECO_DIR)/design.json
	$(call bench_run,rtl_release_on_eco,$(ECO_RTL) $(RELEASE_MODELS),$(RELEASE_BENCH),+test=directed,$(RELEASE_BENCH_SEES))

eco-rtl-eco-on-release: $(ECO_DIR)/design.json
	$(call bench_run,rtl_eco_on_release,$(RTL) $(ECO_MODELS),$(ECO_BENCH),+test=clamp +error_limit=400,$(ECO_BENCH_SEES))
