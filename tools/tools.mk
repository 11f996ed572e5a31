# Tool commands

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# Layout tool on one script, ending with it
PNR = $(LAYOUT_TOOL) -no_init -no_splash -exit

# Four-state simulator, compiling and running at once
SIMULATE = $(SIMULATOR) sim

# Run testbench TOP on one thread, with delays in ps, from file lists of
# sources and plusargs: $(call simulate_top,TOP,LISTS)
simulate_top = $(SIMULATE) --timescale 1ps/1ps --threads 1 --top $(1) $(foreach list,$(2),-f $(list))

# Synthesis
RTL ?= $(wildcard rtl/*.sv)
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bwl_fir.v
SYNTH_SDC ?= constraints/bwl_fir_func.sdc
SYNTHESIZE = SYNTH_SDC=$(SYNTH_SDC) $(SYNTH_TOOL) tools/synth.tcl

# Settings that synthesis reads, tracked as flow/content.mk describes
SETTINGS_synth = TAPS THREADS FLOW_HOME

$(SYNTH_NETLIST): $(call content,tools/synth.tcl $(RTL) $(SYNTH_SDC)) $(call settings,$(SYNTH_DIR),synth)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(TAPS) $(SYNTH_DIR) $(THREADS) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of a netlist with the RTL, run in folder DIR, by default with
# the project's synthesis and RTL:
# $(call prove_equivalence,NETLIST,DIR[,SYNTH_DIR,RTL FILES])
EQUIVALENCE_WALL_S ?= 1800
equivalence_job = python3 tools/eqcheck_job.py --netlist $(1) --synth-dir $(or $(3),$(SYNTH_DIR)) --out $(2) \
	--taps $(TAPS) --threads $(THREADS) --wall $(EQUIVALENCE_WALL_S) $(or $(4),$(RTL))
prove_equivalence = $(call equivalence_job,$(1),$(2),$(3),$(4)) \
	&& cd "$$(realpath $(2))" && $(EQUIVALENCE_TOOL) --config job.yaml

# The same proof where it must fail: only a verdict of NOT-EQUIVALENT with
# a difference at an output matching POINT passes, and no answer, a time-out
# or a crash fails
# $(call refute_equivalence,NETLIST,DIR,SYNTH_DIR,RTL FILES,POINT)
refute_equivalence = $(call equivalence_job,$(1),$(2),$(3),$(4)) \
	&& cd "$$(realpath $(2))" && rm -f report.json && { $(EQUIVALENCE_TOOL) --config job.yaml > refute.log 2>&1; \
	status=$$?; verdict=$$(python3 -c "import json; report = json.load(open('report.json')); \
	print(report['verdict'], report['why'])" 2>&1); \
	echo "equivalence: exit code $$status, $$verdict"; \
	if [ $$status -eq 1 ] && echo "$$verdict" | grep -q -E '^NOT-EQUIVALENT the designs differ at $(5) '; then \
		echo "equivalence: the proof fails, as it must, at $(5)"; \
	else \
		echo "equivalence: FAIL: the proof did not find the difference at $(5) (see $(2)/refute.log)"; exit 1; \
	fi; }

# Stop at once where a tool of this folder is missing
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL); do \
		command -v $$tool >/dev/null || { echo "tools: $$tool is not installed on this machine" >&2; exit 1; }; \
		echo "tools: $$tool found"; \
	done
